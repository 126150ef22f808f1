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

**Release 1.2 is not made yet.** It is ECO 1 (`runs/eco1.rst`): every lane
gains the sticky loss-of-lock bit `ERRORS[2] LOCK_LOST`, and the top gains
one clock buffer at lane 0's SRAM, whose clock pin had 78.1 ps of slew at
TT. The ECO is made on release 1.1's routed databases, which make rebuilds
with release 1.1's checksums, as a patch (`eco/eco1.patch`) and layout
scripts (`flow/eco1/`, `flow/eco1.mk`), with its own sign-off
configurations (`signoff/cdr_lane_eco1.toml`, `signoff/kabru_cdr_eco1.toml`).
Its layout, timing, power, IR, DRC, frozen and goal checks all passed in a
whole run at 3c9a76a, but that commit's patch still lacked the bench of the
new bit, so the run failed on the bench checks; the bench passes at
a0a76b4 (`runs/eco1.rst`). The record and release runs of 1.2 are still to
be made, and every figure below is release 1.1's or 1.0's.

**Release 1.1 is commit ba7ebc5**, signed off at both levels
(`runs/release_1_1.rst`). It cuts the lane's power on the workload from
8.60 to 7.64 mW with clock gates on register groups that load on an
enable, and the block's from 98.4 to 90.8 mW, writes hand-off SDCs that
stand alone, and checks every DRC window of the lane. `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of it gave SIGNOFF PASS with
`--release` at both levels, power goals and record included, and every own
check, both reports and the hand-off set passed. **Release 1.0 is commit
39a609a** (`runs/release_1_0.rst`), signed off at both levels, and still
builds from its commit.

## Targets and results

Each release's figures come from its release run, `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of its commit into an empty build
folder: release 1.0 at 39a609a and release 1.1 at ba7ebc5, both on
21 December 2026. "Whole run" is that level's whole sign-off, whose
figures the record check holds within 2% of `runs/signoff.csv` (renewed for
release 1.1 by a `--record` run at 7884336 and, for the top's layout
figures, at c789d4e). "Own check" is `make checks` in the same run.

| target | limit | lane 1.0 | lane 1.1 | top 1.0 | top 1.1 | run |
|---|---|---|---|---|---|---|
| power on the workload at TT | goal 7.75 lane, 92.0 top (1.1) | 8.60 mW | 7.64 mW | 98.4 mW | 90.8 mW | whole run |
| setup WNS at SS | >= 0 | +37.3 ps | +23.9 ps | +42.9 ps | +8.3 ps | whole run |
| hold WNS, SS and FF, func and shift | >= 0 | +8.1 ps | +8.2 ps | +12.1 ps | +10.4 ps | whole run |
| static IR drop | 0.75% lane, 1.75% top | 0.23% | 0.18% | 1.32% | 1.14% | whole run |
| clock slew at TT | <= 60 ps | 28.2 ps | 27.1 ps | 35.2 ps | 29.2 ps | whole run |
| die, goal at RTL freeze | <= 5,600 / 61,300 um2 | 5,361.7 um2 | 72.576 x 73.440 um, 5,330.0 um2 | 59,294.2 um2 | 580.608 x 101.520 um, 58,943.3 um2 (5.72:1) | whole run |
| DRC, windows checked | no marker | 57 of 64, clean | 64 of 64 in 6 draws, clean | 222 of 649, clean | 471 of 649 in 14 draws, clean | whole run and `--only drc --seed N` |
| flat setup / hold across the hierarchy, SS and FF | >= 0 | +36.2 / +6.9 ps | +2.8 / +8.2 ps | | | own check |
| core_clk insertion / skew through the hierarchy | <= 595 / 100 ps | | | 445.8 / 56.4 ps | 483.5 / 68.2 ps | own check |
| cfg_clk insertion from the core_clk port | <= 420 ps | | | 345.1 ps | 325.8 ps | own check |
| rx_clk skew per partition | <= 80 ps | 42.3 ps | 42.9 ps | | | own check |
| Gray pointer delay / spread, SS | < 889 / 100 ps | 197.0 / 37.5 ps | 179.2 / 29.3 ps | | | own check, `runs/gray_buses.rst` |
| utilization as the plan defines it | 58% lane, 52% top | 57.45% | 58.25% | 51.22% | 51.97% | own check |
| SLVT share of cells | <= 28% | 4.85% | 5.34% | 10.35% | 6.62% | own check |
| words per rx_clk cycle, lowest lane | >= 1.0 | 1.000 | 1.000 | 1.000 | 1.000 | whole run (bench workload) |
| deskew and buffers on the final netlists | every lane | all eight lanes pass | all eight lanes pass | | | `runs/final_netlist_workload.rst` |
| coverage, lines / branches | >= 90% | 99.7 / 98.3% | 99.7 / 96.9% | 99.6 / 98.8% | 99.6 / 97.9% | whole run |
| mutants caught, all / control | 85% / 70% | 96.7 / 95% | 93.3 / 95% | 100 / 95% | 96.7 / 100% | whole run |
| scan shift through every chain, inputs toggling | every bit | 8 chains, 41,299 flops | 8 chains, 41,339 flops | | | own check |
| four-state outputs after reset | none unknown | none of 16 | none of 16 | none of 58 | none of 58 | own check |
| hand-off SDCs stand alone | same worst slacks within 0.5 ps | copies of `constraints/` | 0.00 ps at every mode and corner | copies | 0.00 ps | `make handoff` |

The lane's power by group, the attempts and what each change gained are in
`runs/lane_power.rst`. Per-stage figures are in `runs/runs.rst`, and each
run that decided something has a record beside it.

## Size

The plan's first estimates, 24,000 cells a lane and 205,000 for the block,
were made before the RTL. The counts of release 1.1 (`make placed-cells` on
the final databases of the record run, and synthesis at `DFE_TAPS` 8, the
largest allowed):

| level | synthesized cells | flops | placed standard cells | with taps, tie cells and fill |
|---|---|---|---|---|
| `cdr_lane`, one of 8 | 14,316 | 4,674 | 16,466 | 92,828 |
| `kabru_cdr`, own cells | 13,150 | 4,161 | 17,514 | 221,225 |
| block, 8 lanes and the top | 127,678 | 41,553 | 149,242 | 963,849 |

The block synthesizes to 62% of the estimate, all of the difference in the
lanes. A lane has the flops that the estimate assumed (4,674 against about
4,500) but about half the combinational cells it left for them. No logic
was added and no function was cut (`doc/plan.rst`, Size). Release 1.0 had
14,577 synthesized cells a lane and 129,766 in the block.

## Status

RTL freeze was declared at bcb045e for release 1.0. Release 1.1 changes the
lane's RTL for power alone: clock gates on register groups that load on an
enable, each with a row in `doc/design_review.rst` (P1 to P5). The
testbench and reference model are locked as they stood for release 1.0.

Closed:

- Specification, reference model, full-size RTL of both levels, the
  top-level testbench with its eleven runs, constraints by level and mode.
- Both levels signed off with `--release` from one `make signoff` on a
  fresh clone, and every own check passes, for release 1.0 (39a609a) and
  for release 1.1 (ba7ebc5), the Gray-bus report, the final-netlist
  workload and the hand-off set included.
- Lane power under its goal: 7.64 mW against 7.75 (release 1.0: 8.60), and
  the block 90.8 mW against 92.0 (98.4), both goals judged by sign-off.
  Both levels are proved equal to their RTL (`runs/lane_power.rst`).
- The top's clock slew at TT, 29.2 ps against 60. The release 1.1
  candidate (c789d4e) had failed on 16 pins of one leaf net at 68.98 ps,
  and the ECO stage now splits such a net (`runs/runs.rst`, design review
  L3).
- Hand-off SDCs that source nothing: written from the final database with
  every budget against a named register clock pin, and tested in a clean
  timing session against the flow's own (`doc/integration.rst`).
- DRC over the whole lane and at least eight draws at the top, on the
  release 1.1 databases: the lane's 6 draws covered all 64 windows, and the
  top's 14 draws (the release run's and seeds 2 to 14) covered 471 of its
  649 windows, all clean (`runs/release_1_1.rst`).
- In shift mode every functional pin is a static pin (`runs/shift_static_pins.rst`,
  design review L1). The scan shift simulation toggles every functional
  input on every shift cycle.
- The Gray-bus report and the workload on the final netlists, both written
  by the release run; the corrected size in `doc/plan.rst`; the
  integration notes `doc/integration.rst` with release 1.1's figures; the
  hand-off set with databases, SDCs and manifests (`make handoff`).

Open:

- Release 1.2 (ECO 1): `make signoff` with `--record` and then with
  `--release` on a fresh clone are not run yet; `runs/signoff.csv` has no
  rows for the ECO configurations. The README, `doc/integration.rst` and
  the hand-off set still describe release 1.1.
- CI now also runs the ECO configurations' bench and mutants and the
  ECO'd lane's equivalence: a fresh clone of a0a76b4 with an empty HOME
  passed all 26 steps in 32 min, beside two sign-off runs, so not an
  idle-machine figure; the 20-minute aim is not shown to be met.

- The top's DRC windows: 178 of 649 were never drawn. Each further draw
  found fewer new windows, 10 to 19 for the last six.
- Surviving mutants, each above the bars: lane 9 (deskew `accept` stuck
  at 1, which no input at the top's ports can show) and lane 93 (a
  clock-gate enable stuck at 1, whose extra edges load only values
  overwritten before use), with their arguments in `runs/release_1_0.rst`.
  The two that survived on RTL changed in 1.1 (lane 3, `hit_sum` bit 14;
  top 3, lane 0's `kp_field` bit 3) are now caught by `test=hist` and
  `test=cdr`, and `signoff/pending` is empty.
- The placed-database power estimate (`make power-placed-lane`) has no
  clock tree, and its clock slews move the flops' power from build to build;
  it did not rank the three attempts as the routed figure did
  (`runs/lane_power.rst`).
- The bench cannot check on every core cycle that all lanes present the
  same frame word: signoff's design check refuses a bench that reaches
  inside the design, and the top's ports show the release per frame (the
  `FRAME` register) and `mc_lane_status` per cycle. The workload checks
  the frame index and release cycle of every lane against every strobe.
- CI time: a fresh clone of 783f110 with an empty HOME passed all 20
  steps in 14 min, beside a lane sign-off at three threads.
- Counted from every register of the block rather than the top's own,
  flat timing showed `scan_out[4]` 4.4 ps short of output hold at FF in
  release 1.0 (`runs/shift_static_pins.rst`); not measured again for 1.1.
  The hand-off view counts from the top's own registers, as
  `doc/integration.rst` explains.
- OpenSTA reads the hand-off SDCs without a message, but its slacks differ
  from the flow's timer (clock reconvergence credit at `-reference_pin`,
  and the kit's clock gates held open in shift mode), as
  `doc/integration.rst` lists.
- The SRAM has a typical view only, so paths through it and its power are
  estimates.
- Release 1.1's SRAM clock pins (repaired by ECO 1, not yet released) see more slew than any register's: 78.1 ps at TT
  and 103.2 ps at SS on `gen_hist[0]`'s, 30 to 55 ps at TT on the others,
  measured on release 1.1's hand-off set (hand-off SPEF and func SDC) in a
  session of the flow's timer. Sign-off's clock slew check (60 ps at TT)
  counts the registers' clock pins, and its electrical check, which
  passed, holds the SRAM pins to their Liberty limits. The SRAM's view is
  an estimate, and the tree to these pins was left as built.
- 160 scan flops with their scan input tied to D sit off the chains and
  capture functional data while shifting; no chain bit depends on them.

## Using it

The required tools are the sign-off command `signoff`, the EDA tools named
in [tools/README.rst](tools/README.rst) (which also says which tool runs each
step and its version) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` is a working folder and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, bench and mutants of both ECO configurations, the lane's ECO and its equivalence with the patched RTL, the lane through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan check and the own checks' bad-input tests |
| `make` | synthesis of both levels, the equivalence check, and the layout of both levels to GDS and views |
| `make layout-lane`, `make layout-top` | one level from its netlist to GDS and views |
| `make checks` | the own checks on the final databases |
| `make gray-report`, `make final-workload` | the Gray-bus report and the workload on the final netlists, each written into `runs/` |
| `make placed-cells` | the size table of `doc/plan.rst` from the final databases |
| `make handoff` | each level's hand-off set in `build/handoff/`: database and DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode that stands alone (tested against the flow's timing first), pin order and a manifest with sizes and checksums |
| `make drc-coverage` | the DRC windows that the whole run and further `--only drc --seed N` draws covered, with every draw's markers |
| `make power-placed-lane` | the lane's power on the workload from its placed database (`POWER_STAGE=final` for the final one) |
| `make eco-layout`, `make eco-checks`, `make eco-handoff` | ECO 1 on release 1.1's databases in `build/eco1/`: patched copy, the patched lane's synthesis, both levels' ECO stages, final stage, GDS and views; then its own checks and hand-off set |
| `make signoff` | outside CI: rebuilds release 1.1's databases and hand-off set, applies ECO 1, then runs the whole sign-off of each ECO configuration with `--record` (or `SIGNOFF_FLAGS=--release`) beside the ECO's own checks, the two reports and its hand-off set |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the design plan, with clocking, floorplan, budgets, scan and the corrected size.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/integration.rst`: what the chip team needs to place, clock, feed and test the block.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table, run records, reports and layout pictures.
