# Kabru-CDR

Kabru-CDR is the eight-lane receive back end of a PCIe 6.0 retimer in ASAP7
at a 1.125 GHz core clock. Each lane recovers its clock from baud-rate PAM4
decisions, moves its samples into the core clock through an elastic buffer
aligned to a common frame strobe, adapts its AFE's equalizer by sign-sign
LMS and pre-bins level statistics. The top keeps a 256-bin histogram per lane
in an SRAM and carries the AXI4-Lite configuration port. The lane
`cdr_lane` is hardened and placed eight times in a row under the top
`kabru_cdr`.

![kabru_cdr after routing: eight lanes in a row on the south edge, the R90 SRAMs in the strip above them](runs/kabru_cdr_final.png)

**Both levels pass their whole sign-off** (SIGNOFF PASS for `cdr_lane` and
`kabru_cdr`, commit c14fa3c, layouts of the second pass). See *Status* for
what is still open.

## Targets and results

Layout figures come from the second pass (RTL frozen at bcb045e, layout
flow at 96fc715) and are recorded in `runs/second_pass.rst`. "Whole run"
means the whole sign-off of that level at c14fa3c, whose figures are in
`runs/signoff.csv`; "own check" means `make checks` on the same databases;
"CI" means `.ci/run` on a fresh clone of 68df424.

| target | limit | lane `cdr_lane` | top `kabru_cdr` | run |
|---|---|---|---|---|
| setup WNS at SS | >= 0 | +9.3 ps (AFE input) | +33.1 ps (mc_frame_strobe) | whole run |
| hold WNS, SS and FF, func and shift | >= 0 | +7.9 ps | +10.2 ps | whole run |
| static IR drop | 0.75% lane, 1.75% top | 0.22% | 1.39% | whole run |
| clock slew at TT | <= 60 ps | 26.1 ps | 30.1 ps | whole run |
| power on the workload at TT | | 9.08 mW | 102.3 mW (lanes and SRAMs included) | whole run |
| flat setup / hold across the hierarchy, SS and FF | >= 0 | both levels flat: setup +19.2 ps (rx_clk), hold +6.6 ps (shift, FF) | | own check |
| core_clk insertion through the hierarchy | <= 595 ps | | 469.1 ps, skew 66.2 ps | own check |
| cfg_clk insertion from the core_clk port | <= 420 ps | | 366.8 ps | own check |
| rx_clk skew per partition | <= 80 ps | 35.8 ps | | own check |
| Gray bus delay / spread | < 889 / 100 ps | 169.2 / 25.8 ps | | own check |
| utilization as the plan defines it | 58% lane, 52% top | 57.08% | 51.45% | own check |
| SLVT share of cells | <= 28% | 4.65% | 10.12% (5.26% over both levels) | own check |
| die | derived in `doc/plan.rst` | 73.872 x 75.600 um, 5,584.7 um2 | 590.976 x 103.410 um, 61,112.8 um2 (5.71:1) | whole run |
| cells after synthesis | plan 24,000 / 13,000 | 14,577 (DFE_TAPS 8) | 13,150 and 8 SRAMs | whole run |
| words per rx_clk cycle, lowest lane | >= 1.0 | 1.000 | 1.000 | whole run (bench workload) |
| coverage, lines / branches | >= 90% | 99.7% / 98.3% | 99.6% / 98.8% | CI |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% | 93.3% / 90% | CI |
| scan shift through every chain | every bit | 8 chains, 41,299 flops | | own check |
| four-state outputs after reset | none unknown | none of 16 | none of 58 | own check |

Per-stage figures are in `runs/runs.rst`, and each run that decided
something has a record beside it. Whole sign-off figures are in
`runs/signoff.csv`.

## Status

RTL freeze is declared at bcb045e. Later RTL changes need a reason from a
report, a review or a failing test. The outlines at freeze are in
`doc/plan.rst` (lane 5,584.7 um2, top 61,112.8 um2).

Closed:

- Specification, reference model, full-size RTL of both levels, the
  top-level testbench with its ten runs, constraints by level and mode.
- Both levels rebuilt from the frozen RTL through GDS, views and the
  hand-off set (`make handoff`).
- The project's own checks on the final databases: flat timing, clock
  insertion and skew, Gray buses, SLVT share and utilization, four-state
  runs after reset and the scan shift through every chain, all passing.
- `make signoff`, which rebuilds both levels, runs their whole sign-offs
  with `--record` and then the own checks.
- Coverage of lines and branches meets the bar at both levels, and CI runs
  the coverage check.
- The whole sign-off of `cdr_lane` and then of `kabru_cdr` passed (SIGNOFF
  PASS, 26 and 29 checks), every mode and corner, DRC and LVS included,
  with the top's levels check reading the lane's passing run. Report
  excerpts are in `runs/second_pass.rst`.
- The settle floor of level statistics is 32 words (review finding R6), and
  the bench's hist run fails a copy of the RTL with the old floor of 16.

Open (`signoff/pending` is empty, since no sign-off item fails):

- `make signoff` has not yet run end to end as one command. Its steps ran
  one by one at this pass: `make all` into an empty build folder, the two
  whole sign-offs with `--record`, then `make -k checks`.
- The whole runs are at c14fa3c. The commits after it add directed checks
  to the bench and give scan_clk its period in `designs/`, and CI passes
  them; no RTL, constraint or layout file changed.
- Surviving mutants (CI): the lane keeps the deskew accept flag stuck at 1
  and an elastic buffer write enable stuck at 1 (a write while full, which
  a faster reader never allows), and in control logic the level
  statistics' clock gate enable stuck at 1. The top keeps the settle floor
  constant changed from 32 to 34, a stuck asynchronous set of one reset
  synchronizer, and in control logic a sequencer resume flag. None has a
  directed test yet. The deskew mutant cannot show at the top's ports while
  the top holds `frame_index` between strobes, and the others need an exact
  count of blanked words or an edge that the synchronizers hide.
- The DRC deck ran on the windows that sign-off draws (36 of 64 at the
  lane, 132 of 660 at the top); `--seed` draws others.
- The SRAM has a typical view only, so paths through it and its power are
  estimates.
- The lane has 14,577 cells against the plan's 24,000; no value of
  `DFE_TAPS` comes near it, and no logic was added. The die is 5.71:1
  against about 6:1, because the partitions abut and the channel follows
  from the 52% target.
- CI took 28 minutes on the last fresh clone, beside a whole sign-off run,
  against an aim of 20; most of it is the mutant runs.

## Using it

The required tools are the sign-off command `signoff`, the EDA tools named
in [tools/README.rst](tools/README.rst) and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is a working folder and
is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the lane through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan check and the own checks' bad-input tests |
| `make` | synthesis of both levels, the equivalence check, the layout of both levels and their hand-off sets |
| `make layout-lane`, `make layout-top` | one level from its netlist to GDS and views |
| `make checks` | the own checks on the final databases |
| `make handoff` | each level's hand-off set in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order |
| `make signoff` | outside CI: rebuilds both levels, runs each level's whole sign-off with `--record`, then `make checks` |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the design plan, with clocking, floorplan, budgets and scan.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table, run records, cell counts and layout pictures.
