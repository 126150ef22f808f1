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

**Release 1.0 is commit 39a609a.** `make signoff SIGNOFF_FLAGS=--release`
on a fresh clone of it gave SIGNOFF PASS with `--release` at both levels,
goals and record included, and every own check passed
(`runs/release_1_0.rst`).

## Targets and results

The figures come from the release run: `make signoff SIGNOFF_FLAGS=--release`
on a fresh clone of 39a609a into an empty build folder (21 December 2026,
1 h 29 min, with the further DRC draws beside it). It rebuilt both levels from the
frozen RTL (bcb045e) to GDS, ran the whole sign-off of each level with
`--release`, and beside them the own checks, the Gray-bus report, the
workload on the final netlists and the hand-off set. "Whole run" is that
level's whole sign-off; its figures lie within 2% of `runs/signoff.csv`,
which the record check compares. "Own check" is `make checks` in the same
run.

| target | limit | lane `cdr_lane` | top `kabru_cdr` | run |
|---|---|---|---|---|
| setup WNS at SS | >= 0 | +37.3 ps (AFE output) | +42.9 ps (AFE output through the lane) | whole run |
| hold WNS, SS and FF, func and shift | >= 0 | +8.1 ps | +12.1 ps | whole run |
| static IR drop | 0.75% lane, 1.75% top | 0.23% | 1.32% (lanes at their own power) | whole run |
| clock slew at TT | <= 60 ps | 28.2 ps | 35.2 ps | whole run |
| power on the workload at TT | | 8.60 mW | 98.4 mW (lanes and SRAMs included) | whole run |
| die, goal at RTL freeze | <= 5,600 / 61,300 um2 | 73.008 x 73.440 um, 5,361.7 um2 | 584.064 x 101.520 um, 59,294.2 um2 (5.75:1) | whole run |
| DRC, windows of the die checked | no marker | 57 of 64 in three draws, clean | 222 of 649 in three draws, clean | whole run and `--only drc --seed 2, 3` |
| flat setup / hold across the hierarchy, SS and FF | >= 0 | both levels flat: setup +36.2 ps (core_clk), hold +6.9 ps (shift, FF) | | own check |
| core_clk insertion through the hierarchy | <= 595 ps | | 445.8 ps, skew 56.4 ps | own check |
| cfg_clk insertion from the core_clk port | <= 420 ps | | 345.1 ps | own check |
| rx_clk skew per partition | <= 80 ps | 42.3 ps | | own check |
| Gray pointer delay / spread, SS and FF | < 889 / 100 ps | 197.0 / 37.5 ps (SS), both pointers of every lane | | own check, `runs/gray_buses.rst` |
| utilization as the plan defines it | 58% lane, 52% top | 57.45% | 51.22% | own check |
| SLVT share of cells | <= 28% | 4.85% | 10.35% (5.48% over the block) | own check |
| cells after synthesis | size estimate corrected in `doc/plan.rst` | 14,577 (DFE_TAPS 8) | 13,150 and 8 SRAMs | whole run |
| words per rx_clk cycle, lowest lane | >= 1.0 | 1.000 | 1.000 | whole run (bench workload) |
| deskew and buffers on the final netlists | every lane | all eight lanes: frames released together with the strobe's index, no overflow, missed frame or underflow, lowest 0.99972 words per rx cycle | | `runs/final_netlist_workload.rst` |
| coverage, lines / branches | >= 90% | 99.7% / 98.3% | 99.6% / 98.8% | whole run |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% | 100% / 95% | whole run |
| scan shift through every chain, inputs toggling | every bit | 8 chains, 41,299 flops, 55 inputs toggled | | own check |
| four-state outputs after reset | none unknown | none of 16 | none of 58 | own check |

Per-stage figures are in `runs/runs.rst`, and each run that decided
something has a record beside it. The release run's is
`runs/release_1_0.rst`; it reproduced the third-pass `make signoff` run
(`runs/third_pass_signoff.rst`) figure for figure.

## Size

The plan's first estimates, 24,000 cells a lane and 205,000 for the block,
were made before the RTL. The counts of release 1.0 (`make placed-cells` on
its final databases, and synthesis at `DFE_TAPS` 8, the largest allowed):

| level | synthesized cells | flops | placed standard cells | with taps, tie cells and fill |
|---|---|---|---|---|
| `cdr_lane`, one of 8 | 14,577 | 4,669 | 16,277 | 94,248 |
| `kabru_cdr`, own cells | 13,150 | 4,161 | 16,861 | 221,366 |
| block, 8 lanes and the top | 129,766 | 41,513 | 147,077 | 975,350 |

The block synthesizes to 63% of the estimate, all of the difference in the
lanes. A lane has the flops that the estimate assumed (4,669 against about
4,500) but about half the combinational cells it left for them. No logic
was added and no function was cut (`doc/plan.rst`, Size).

## Status

RTL freeze is declared at bcb045e, and no RTL has changed since.

Closed:

- Specification, reference model, full-size RTL of both levels, the
  top-level testbench with its eleven runs, constraints by level and mode.
- Both levels signed off with `--release` from one `make signoff` on a
  fresh clone, and every own check passes.
- In shift mode every functional pin is a static pin, since `scan_en`
  holds every scan flop on its scan input. The lane's AFE inputs lost their
  1,016 shift-mode hold buffers, and their setup at SS went from +9.2 to
  +293.8 ps (`runs/shift_static_pins.rst`, design review L1). The scan
  shift simulation toggles every functional input on every shift cycle.
- The outlines were derived again from the measured growth, inside the
  locked outline goals.
- Directed tests for the surviving mutants of the second pass (settle
  floor, write while full, slot load, reset synchronizer set, sequencer
  resume).
- The Gray-bus report and the workload on the final netlists, both written
  by the release run; the corrected size in `doc/plan.rst`; the
  integration notes `doc/integration.rst`; the hand-off set with databases
  and manifests (`make handoff`, listed in `runs/release_1_0.rst`).
- DRC draws: on the release databases the deck ran with two further
  seeds at each level. The lane's three draws covered 57 of its 64
  windows and the top's 222 of its 649, all clean.

Open (`signoff/pending` is empty, since no sign-off item fails):

- Surviving mutants, each with its argument in `runs/release_1_0.rst`:
  lane 9 (deskew `accept` stuck at 1, which no input at the top's ports
  can show) and lane 93 (a clock-gate enable stuck at 1, whose extra edges
  load only values overwritten before use); top 100 (a histogram engine's
  `push` stuck at 1 in the logic of `last_frame` in lane 3's engine). Top
  100 is caught since 5293b3f, bench changes after the release: the hist
  run reads `HIST_FRAME` of every lane while a clear holds a new frame's
  update. CI on a fresh clone of 5293b3f caught 30 of 30 and 20 of 20 of
  the top's mutants.
- The bench cannot check on every core cycle that all lanes present the
  same frame word: signoff's design check refuses a bench that reaches
  inside the design, and the top's ports show the release per frame (the
  `FRAME` register) and `mc_lane_status` per cycle. The workload checks
  the frame index and release cycle of every lane against every strobe.
- CI took 19 min 41 s (1,178 s of steps, 20 passed) on a fresh clone of
  5293b3f with an empty HOME and the machine otherwise idle, against the
  20-minute aim. The bench models spend most of it in the compiler; a bench
  that keeps its loops rolled built in under 2 minutes in a trial, which is
  not committed.
- Counted from every register of the block rather than the top's own,
  flat timing shows `scan_out[4]` 4.4 ps short of output hold at FF
  (`runs/shift_static_pins.rst`). The hand-off view counts from the top's
  own registers, as `doc/integration.rst` explains.
- The SRAM has a typical view only, so paths through it and its power are
  estimates. The hand-off SDCs source the sign-off command's helper
  (`/opt/signoff/sdc.tcl`), which the chip team needs too.
- 160 scan flops with their scan input tied to D sit off the chains and
  capture functional data while shifting; no chain bit depends on them.

## Using it

The required tools are the sign-off command `signoff`, the EDA tools named
in [tools/README.rst](tools/README.rst) (which also says which tool runs each
step and its version) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` is a working folder and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the lane through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan check and the own checks' bad-input tests |
| `make` | synthesis of both levels, the equivalence check, and the layout of both levels to GDS and views |
| `make layout-lane`, `make layout-top` | one level from its netlist to GDS and views |
| `make checks` | the own checks on the final databases |
| `make gray-report`, `make final-workload` | the Gray-bus report and the workload on the final netlists, each written into `runs/` |
| `make placed-cells` | the size table of `doc/plan.rst` from the final databases |
| `make handoff` | each level's hand-off set in `build/handoff/`: database and DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order and a manifest with sizes and checksums |
| `make signoff` | outside CI: rebuilds both levels, then runs each level's whole sign-off with `--record` (or `SIGNOFF_FLAGS=--release`) beside the own checks, the two reports and the hand-off set |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the design plan, with clocking, floorplan, budgets, scan and the corrected size.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/integration.rst`: what the chip team needs to place, clock, feed and test the block.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table, run records, reports and layout pictures.
