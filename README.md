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

**Not signed off.** See *Status* below.

## Targets and results

Figures come from the runs named in the last column, on the commit given
there or its parent for the RTL and flow.

| target | limit | lane `cdr_lane` | top `kabru_cdr` | run |
|---|---|---|---|---|
| core_clk setup WNS at SS | >= 0 | +15.3 ps (worst of all clocks) | see *Status* | lane: whole sign-off, 6f2e682 |
| rx_clk setup WNS at SS | >= 0 | +15.3 ps (AFE input) | | lane: whole sign-off |
| hold WNS, SS and FF, func and shift | >= 0 | +9.5 ps | | lane: whole sign-off |
| AFE output setup / hold at the pin | 650 / 50 ps | +47 / +31 ps | | lane: whole sign-off |
| core_clk insertion through the hierarchy | <= 595 ps | 153 to 161 ps in the lane | 480 ps, skew 80 ps (flow estimate) | top layout of 19:37 |
| cfg_clk insertion from the core_clk port | <= 420 ps | | 294 to 299 ps (flow estimate) | top layout of 19:37 |
| rx_clk skew per partition | <= 80 ps | 36 ps | | lane clock stage |
| clock slew at TT | <= 60 ps | 29.2 ps | | lane: whole sign-off |
| static IR drop | 0.75% lane, 1.75% top | 0.25% | | lane: whole sign-off |
| utilization | 58% lane, 52% top | 57.3% | 51.8% at the final stage | flow reports |
| SLVT share of cells | <= 28% | 4.8% | 7.5% | synthesis, 94d482d |
| cells | plan 24,000 / 13,000 | 14,630 (DFE_TAPS 8) | 13,264 and 8 SRAMs | synthesis, 94d482d |
| words per rx_clk cycle, lowest lane | >= 1.0 | 1.0 | | bench workload run |
| router DRC, LVS, DRC deck | clean | 0, pass, pass | | lane: whole sign-off |

Per-stage figures are in `runs/runs.rst`, and each run that decided
something has a record beside it.

## Status

Closed:

- Specification, reference model, full-size RTL of both levels, the
  top-level testbench with its ten runs, constraints by level and mode.
- `DFE_TAPS` set to 8 from the first synthesis counts.
- The lane through GDS, with a whole sign-off run in which every layout,
  timing and deck check passed.
- The top placed, routed and merged to GDS on its designed floorplan.

Open (each stands in `signoff/pending` or below):

- Mutants: the benches caught 19 of 30 mutants and 11 of 20 in control
  logic on the first draw, against 26 and 14. Survivors need better tests.
- Coverage has not been measured to its bar, and RTL freeze is not declared.
- The top's whole sign-off run, the flat timing across the hierarchy on
  final netlists, and `make signoff` are not finished.

## Using it

The required tools are the sign-off command `signoff`, the EDA tools named
in [tools/README.rst](tools/README.rst) and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is a working folder and
is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, the lane through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan check and the own checks' bad-input tests |
| `make` | synthesis of both levels, the equivalence check and the layout of both levels |
| `make layout-lane`, `make layout-top` | one level from its netlist to GDS and views |
| `make checks` | the own checks on the final databases |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the design plan, with clocking, floorplan, budgets and scan.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table, run records, cell counts and layout pictures.
