# Kabru-CDR

Kabru-CDR is the eight-lane receive back end of a PCIe 6.0 retimer in ASAP7
at a 1.125 GHz core clock. Each lane recovers its clock from baud-rate PAM4
decisions, moves its samples into the core clock through an elastic buffer
aligned to a common frame strobe, adapts its AFE's equalizer by sign-sign
LMS and pre-bins level statistics. The top keeps a 256-bin histogram per lane
in an SRAM and carries the AXI4-Lite configuration port. The lane
`cdr_lane` is hardened and placed eight times in a row under the top
`kabru_cdr`.

<img src="runs/kabru_cdr_final.png" width="480" alt="kabru_cdr after routing: eight lanes in a row on the south edge, the R90 SRAMs in the strip above them">

**Release 1.4 is commit c922be7**, signed off at both levels
(`runs/release_1_4.rst`). It is ECO 3 (`runs/eco3.rst`): after a core reset
every lane's core side waits until it sees the lane's rx side out of the
reset, through a new synchronizer of the rx side's core reset. So
`STATUS.RX_ACTIVE` reads 0 through a core reset made while rx_clk is
stopped, also when rx_clk then starts inside an rx reset, and the AFE pins
never load a bundle that changed under a stale load strobe. The ECO is made
on release 1.3's routed databases, which make rebuilds, as a patch
(`eco/eco3.patch`) on ECO 2's patched source and layout settings
(`flow/eco3/`, `flow/eco3.mk`) that run ECO 1's stages, with its own
sign-off configurations (`signoff/cdr_lane_eco3.toml`,
`signoff/kabru_cdr_eco3.toml`). The lane gains 29 cells and loses 15; the
top's own cells and wires are release 1.2's byte for byte. `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone gave SIGNOFF PASS with
`--release` at both levels, the lock, frozen check, goals and record
included, and every own check, both reports and release 1.4's hand-off
set passed. Release 1.3's set, whose make rule the release commit had lost,
was written afterwards in the same build (22fd2bc) and matches release
1.3's manifests. Pins, pin order and outlines are release 1.1's.

**Release 1.3 is commit ed2f9dd** (`runs/release_1_3.rst`), ECO 2
(`runs/eco2.rst`): `STATUS.RX_ACTIVE` reads 0 through an rx reset, and a
core reset in the rx cycle of a load no longer puts the reset bundle on the
AFE pins. **Release 1.2 is commit 26b32f6** (`runs/release_1_2.rst`), ECO 1
(`runs/eco1.rst`): the sticky loss-of-lock bit `ERRORS[2] LOCK_LOST` in
every lane and a clock buffer at lane 0's SRAM. **Release 1.1 is commit
ba7ebc5** (`runs/release_1_1.rst`). It cut the
lane's power on the workload from 8.60 to 7.64 mW with clock gates on
register groups that load on an enable, and the block's from 98.4 to
90.8 mW. **Release 1.0 is commit 39a609a** (`runs/release_1_0.rst`). Each
is signed off at both levels and still builds from its commit.

## Targets and results

Each release's figures come from its release run, `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of its commit into an empty build
folder: release 1.3 at ed2f9dd and release 1.4 at c922be7, both on 23
December 2026 (earlier releases' are in their records). "Whole run" is that
level's whole sign-off, whose figures the record check holds within 2% of
`runs/signoff.csv` (renewed for release 1.4 by `--record` runs of both
configurations at 637744e and c6e8642). "Own check" is `make checks` in the
same run, on the ECO'd databases.

| target | limit | lane 1.3 | lane 1.4 | top 1.3 | top 1.4 | run |
|---|---|---|---|---|---|---|
| power on the workload at TT | goal 7.75 lane, 92.0 top | 7.65 mW | 7.66 mW | 90.9 mW | 90.9 mW | whole run |
| setup WNS at SS | >= 0 | +23.4 ps | +23.4 ps | +9.1 ps | +9.1 ps | whole run |
| hold WNS, SS and FF, func and shift | >= 0 | +8.2 ps | +8.2 ps | +10.4 ps | +10.4 ps | whole run |
| static IR drop | 0.75% lane, 1.75% top | 0.18% | 0.18% | 1.14% | 1.14% | whole run |
| clock slew at registers, TT | <= 60 ps | 27.1 ps | 27.1 ps | 29.2 ps | 29.2 ps | whole run |
| clock slew at SRAM clock pins, TT | <= 60 ps | | | 54.8 ps | 54.8 ps | own check |
| die, goal at RTL freeze | <= 5,600 / 61,300 um2 | 72.576 x 73.440 um, 5,330.0 um2 | the same | 580.608 x 101.520 um, 58,943.3 um2 (5.72:1) | the same | whole run |
| ECO cells added / moved | goal at most the estimate with margin / 0 | 6: 5 new (estimate 5) and the renamed rx toggle / 0 | 29 new (estimate 29), 15 swept / 0 | none; 1 counted from release 1.1, ECO 1's buffer / 0 | none; 1 counted from release 1.1 / 0 | whole run |
| frozen pins, pin order, outline, placement, clock tree | no change but `except` | no change | no change | no change; final DEF, netlist and SPEF release 1.2's byte for byte (own check) | the same | whole run |
| DRC, windows checked | no marker | 36 of 64 in the whole run's draw, clean | 58 of 64 in 3 draws (the whole run's and seeds 2 and 3), clean, the four windows of ECO 3's cells among them | 223 of 649 in 3 draws, clean | 130 of 649 in the whole run's draw, clean; the top's own layout is release 1.3's | whole run and `--only drc --seed N` |
| flat setup / hold across the hierarchy, SS and FF | >= 0 | +3.7 / +8.2 ps | +3.7 / +8.2 ps | | | own check |
| output hold in shift, budgets counted from every register, FF | >= 0 | +4.8 ps (`scan_out[2]`) | +4.8 ps | | | `make eco3-flat-timing-block` |
| core_clk insertion / skew through the hierarchy | <= 595 / 100 ps | | | 480.0 / 64.7 ps | 480.0 / 64.7 ps | own check |
| cfg_clk insertion from the core_clk port | <= 420 ps | | | 325.8 ps | 325.8 ps | own check |
| rx_clk skew per partition | <= 80 ps | 42.9 ps | 42.9 ps | | | own check |
| Gray pointer delay / spread, SS | < 889 / 100 ps | 179.2 / 29.3 ps | 179.2 / 29.3 ps, 21 first stages a lane | | | own check, `runs/gray_buses.rst` |
| utilization as the plan defines it | 58% lane, 52% top | 58.41% | 58.45% | 51.97% | 51.97% | own check |
| SLVT share of cells | <= 28% | 5.36% | 5.37% | 6.62% | 6.62% | own check |
| words per rx_clk cycle, lowest lane | >= 1.0 | 1.000 | 1.000 | 1.000 | 1.000 | whole run (bench workload) |
| deskew and buffers on the final netlists | every lane | all eight lanes pass | all eight lanes pass | | | `runs/final_netlist_workload.rst` |
| coverage, lines / branches | >= 90% | 99.7 / 96.9% | 99.7 / 96.9% | 99.6 / 97.9% | 99.6 / 97.9% | whole run |
| mutants caught, all / control | 85% / 70% | 96.7 / 95% | 96.7 / 95% | 96.7 / 100% | 100 / 100% | whole run |
| scan shift through every chain, inputs toggling | every bit | 8 chains, 41,355 flops | 8 chains, 41,379 flops | | | own check |
| four-state outputs after reset | none unknown | none of 16 (one reset order) | none of 64 (16 outputs in four reset orders) | none of 58 | none of 58 | own check |
| hand-off SDCs stand alone | same worst slacks within 0.5 ps | 0.00 ps; the files are release 1.2's | 0.00 ps; `func.sdc` written again (the new first stage, another `-reference_pin`) | 0.00 ps; the files are release 1.2's | 0.00 ps; the files are release 1.2's | `make handoff` |

Release 1.4's ECO goals, judged by sign-off: the lane added 29 cells
(estimate 29, at most 35), removed the 15 swept gates and moved none; the
top added none (sign-off counts ECO 1's buffer from release 1.1, at most 1)
and moved none; the power goals stay 7.75 and 92.0 mW. The frozen check
found no change to pins, pin order, outline, placement or clock tree beyond
the listed exceptions. The lane's power by group is in
`runs/lane_power.rst`, per-stage figures in `runs/runs.rst`, and each run
that decided something has a record beside it.

## Size

The plan's first estimates, 24,000 cells a lane and 205,000 for the block,
were made before the RTL. The counts of release 1.4 (`make
eco3-placed-cells` on the final databases of a build of dd89825, whose
final DEFs, netlists and SPEFs have the release run's checksums; the lane's
synthesized figure is the patched RTL's synthesis, from which the ECO
copied its cones):

| level | synthesized cells | flops | placed standard cells | with taps, tie cells and fill |
|---|---|---|---|---|
| `cdr_lane`, one of 8 | 14,395 | 4,680 | 16,581 | 92,590 |
| `kabru_cdr`, own cells | 13,150 | 4,161 | 17,917 | 220,163 |
| block, 8 lanes and the top | 128,310 | 41,601 | 150,565 | 960,883 |

The block synthesizes to 63% of the estimate, all of the difference in the
lanes. A lane has the flops that the estimate assumed (4,680 against about
4,500) but about half the combinational cells it left for them. No logic
was added and no function was cut (`doc/plan.rst`, Size, which gives
release 1.1's counts).

## Status

RTL freeze was declared at bcb045e for release 1.0. Release 1.1 changed the
lane's RTL for power alone, with a row for each change in
`doc/design_review.rst` (P1 to P5). Releases 1.2 to 1.4 leave `rtl/` as it
is at release 1.1: their changes are the patches `eco/eco1.patch`,
`eco/eco2.patch` and `eco/eco3.patch`, applied by make to copies, with rows
E1 to E8, E9 to E15 and E16 to E20 in `doc/design_review.rst`.

Closed:

- Specification, reference model, full-size RTL of both levels, the
  top-level testbench with its twelve runs (`test=lock_lost` added for
  1.2; the tests of ECOs 2 and 3 run inside `test=reset_rx` and
  `test=reset_core`), constraints by level and mode.
- Both levels signed off with `--release` from one `make signoff` on a
  fresh clone, with every own check, the Gray-bus report, the final-netlist
  workload and the hand-off set, for release 1.0 (39a609a), release 1.1
  (ba7ebc5), release 1.2 (26b32f6), release 1.3 (ed2f9dd) and release 1.4
  (c922be7), the ECO configurations' frozen checks and goals included.
- ECO 3: after a core reset the core side waits for the rx side, so
  `RX_ACTIVE` reads 0 through a core reset with rx_clk stopped and inside an
  rx reset when rx_clk starts again (design review E14), the first send
  after such a reset never meets a stale load strobe (E13), and the lane's
  netlist leaves nothing unknown when rx_clk is stopped through the
  power-up reset (E15). `test_rx_active_core_reset` and
  `test_core_reset_stopped_load` fail on release 1.3's RTL and pass on the
  patched RTL; `test_core_reset_lanes_equal` catches the top mutant that
  survived release 1.3 (lane 5's rx-side core reset synchronizer's set
  input stuck at 1), which release 1.4's draw holds as mutant 21. The
  four-state check runs four reset orders. The ECO'd lane is proved equal
  to the patched RTL, with 29 cells added and 15 removed, no cell moved
  (`runs/eco3.rst`).
- ECO 2: in every lane `STATUS.RX_ACTIVE` reads 0 through an rx reset in
  which rx_clk stops and starts again, and a core reset at any moment of a
  transfer leaves the old bundle or the one in flight on the AFE pins
  (`runs/eco2.rst`).
- ECO 1: `ERRORS[2] LOCK_LOST` in every lane, proved equal to the patched
  RTL at both levels, with 109 cells added to each lane and one to the top
  (`runs/eco1.rst`).
- Every SRAM clock pin within 60 ps at TT: at most 54.8 ps (lane 1's),
  lane 0's 18.8 ps behind its new buffer (78.1 ps in release 1.1), by the
  own check `make check-sram-clock-slew`, which fails on release 1.1's
  database.
- Lane power under its goal, 7.66 mW against 7.75, and the block's
  90.9 mW against 92.0, both judged by sign-off.
- Hand-off SDCs that source nothing, written from the final database and
  tested in a clean timing session against the flow's own
  (`doc/integration.rst`).
- In shift mode every functional pin is a static pin
  (`runs/shift_static_pins.rst`, design review L1). The scan shift
  simulation toggles every functional input on every shift cycle.
- Counted from every register of the block, every output meets hold at FF
  in shift on the release 1.4 databases, the worst at +4.8 ps
  (`make eco3-flat-timing-block`); `scan_out[4]` lacked 4.4 ps in
  release 1.0.

Open:

- Design review rows of ECO 3 left as they are: `HANDSHAKE_BUSY` reads 0
  while a write waits for the rx side after a core reset with rx_clk
  stopped (E17, documented); the detector's two-cycle wait has one cycle to
  spare under the constraints as written, and the bench, whose
  synchronizers are ideal, would not catch a one-cycle wait (E18); the
  first send after a core reset comes 1 to 2 core cycles later (E19).
- Weak points of the new tests: release 1.3's false `RX_ACTIVE` is caught
  by one trial of eight, the stopped-load test forbids the reset values only
  at the first two rx edges after the restart, and the lanes test compares
  the AFE configuration pins only (`runs/eco3.rst`).
- The lane's record run read the bench before ECO 3's tests were added and
  the layout before the first stage of the new synchronizer was taken off
  the chains; the release run, whose figures the record check held within
  2% of that run's, ran both as released.
- Surviving lane mutants, each above the bars: 9 (deskew `accept` stuck
  at 1, which no input at the top's ports can show) and 93 (a clock-gate
  enable stuck at 1, whose extra edges load only values overwritten before
  use), with their arguments in `runs/release_1_0.rst`.
- `test=lock_lost` checks the same-cycle set and clear only for a loss by
  the window rule, and leaves unchecked the reads that overlap a change of
  the lock bit (18 of 137 in one run).
- The top's `mc_frame_strobe` path keeps the hold buffers that release
  1.1's flow added at global route, since the ECOs keep the flow frozen
  (+9.1 ps of setup at SS).
- The placed-database power estimate (`make power-placed-lane`) has no
  clock tree, and its clock slews move the flops' power from build to build;
  it did not rank the three attempts as the routed figure did
  (`runs/lane_power.rst`).
- The bench cannot check on every core cycle that all lanes present the
  same frame word: signoff's design check refuses a bench that reaches
  inside the design, and the top's ports show the release per frame (the
  `FRAME` register) and `mc_lane_status` per cycle. The workload checks
  the frame index and release cycle of every lane against every strobe.
- CI time: `make ci` runs 26 steps, ECO 3's configurations' bench and
  mutants and the ECO'd lane's equivalence among them (ECO 3's patched
  source holds ECOs 1 and 2). A dry run of `.ci/run` on a fresh clone of
  c922be7 with an empty HOME passed its 26 steps in 1,806 s, niced beside
  the release run, so that is not an idle machine's figure; the 20-minute
  aim is not met.
- OpenSTA reads the hand-off SDCs without a message, but its slacks differ
  from the flow's timer (clock reconvergence credit at `-reference_pin`,
  and the kit's clock gates held open in shift mode), as
  `doc/integration.rst` lists.
- The SRAM has a typical view only, so paths through it, its power and the
  SRAM clock slew figures are estimates.
- 160 scan flops with their scan input tied to D sit off the chains and
  capture functional data while shifting; no chain bit depends on them.
  With ECO 3 the first stage of the new synchronizer is one more in each
  lane.
- The flat check's list of endpoints it does not judge (every arc cut by
  case analysis) shows `u_lane7/u_rx_core_reset_sync.u_bypass/B1` at
  -16.3 ps of setup at SS, in releases 1.1 to 1.4 alike.
- The constraint file's comment on the rx_clk to core_clk first stages
  names release 1.1's; its pattern takes ECO 3's new one too. The file
  is left as it is, since release 1.1's flow reads it.
- `flow/eco2.mk` and `flow/eco3.mk` repeat the shape of `flow/eco1.mk`'s
  rules with their own folders; one template for all was not written.

## Using it

The required tools are the sign-off command `signoff`, the EDA tools named
in [tools/README.rst](tools/README.rst) (which also says which tool runs each
step and its version) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` is a working folder and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, bench and mutants of ECO 3's configurations, the lane's ECOs and ECO 3's equivalence with the patched RTL, the lane through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan check and the own checks' bad-input tests |
| `make` | synthesis of both levels, the equivalence check, the layout of both levels to GDS and views (release 1.1's databases), ECO 1 on them (release 1.2's, in `build/eco1/`), ECO 2 on those (release 1.3's, in `build/eco2/`) and ECO 3 on those (release 1.4's, in `build/eco3/`) |
| `make layout-lane`, `make layout-top` | one level from its netlist to GDS and views |
| `make checks` | the own checks on the final databases |
| `make gray-report`, `make final-workload` | the Gray-bus report and the workload on the final netlists, each written into `runs/` |
| `make placed-cells` | the size table of `doc/plan.rst` from the final databases |
| `make handoff` | each level's hand-off set of release 1.4 in `build/handoff/` (`make handoff-1.3`, `make handoff-1.2`, `make handoff-1.1`: the earlier releases' in `build/handoff-1.3/`, `build/handoff-1.2/` and `build/handoff-1.1/`): database and DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode that stands alone (tested against the flow's timing first), pin order and a manifest with sizes and checksums |
| `make drc-coverage` | the DRC windows that the whole run and further `--only drc --seed N` draws covered, with every draw's markers |
| `make power-placed-lane` | the lane's power on the workload from its placed database (`POWER_STAGE=final` for the final one) |
| `make eco-layout`, `make eco-checks`, `make eco-flat-timing-block`, `make eco-placed-cells` | ECO 1 on release 1.1's databases in `build/eco1/`: patched copy, the patched lane's synthesis, both levels' ECO stages, final stage, GDS and views; then its own checks, flat timing with the port budgets counted from every register, and the size table |
| `make eco2-layout`, `make eco2-checks`, `make eco2-top-unchanged`, `make eco2-flat-timing-block`, `make eco2-placed-cells`, `make eco2-equivalence-lane` | ECO 2 on release 1.2's databases in `build/eco2/`, and the same checks on them; `eco2-top-unchanged` holds the top's final DEF, netlist and SPEF to release 1.2's (`test-eco2-top-unchanged` shows it failing against release 1.1's) |
| `make eco3-layout`, `make eco3-checks`, `make eco3-top-unchanged`, `make eco3-flat-timing-block`, `make eco3-placed-cells`, `make eco3-equivalence-lane` | ECO 3 on release 1.3's databases in `build/eco3/`, and the same checks on them |
| `make signoff` | outside CI: rebuilds release 1.1's databases, applies ECOs 1, 2 and 3, then runs the whole sign-off of each of ECO 3's configurations with `--record` (or `SIGNOFF_FLAGS=--release`) beside ECO 3's own checks, the two reports and the hand-off sets of release 1.4 and 1.3 |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the design plan, with clocking, floorplan, budgets, scan and the corrected size.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/integration.rst`: what the chip team needs to place, clock, feed and test the block.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table, run records, reports and layout pictures.
