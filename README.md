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

Figures come from the runs named in the last column: run records in `runs/`,
or the synthesis at the commit given.

| target | limit | lane `cdr_lane` | top `kabru_cdr` | run |
|---|---|---|---|---|
| core_clk setup WNS at SS | >= 0 | +15.3 ps (worst of all clocks) | +22.0 ps core_clk, +197.3 ps cfg_clk, +48.8 ps rx_clk (flow, final stage; whole sign-off not clean) | *Lane first pass* (whole sign-off), *Top first pass* |
| rx_clk setup WNS at SS | >= 0 | +15.3 ps (AFE input) | | *Lane first pass* |
| hold WNS, SS and FF, func and shift | >= 0 | +9.5 ps | +8.9 ps (flow, final stage) | *Lane first pass*, *Top first pass* |
| AFE output setup / hold at the pin | 650 / 50 ps | +47 / +31 ps | | *Lane first pass* |
| core_clk insertion through the hierarchy | <= 595 ps | 153 to 161 ps in the lane | 480 ps, skew 80 ps (flow estimate) | run record *Top first pass* |
| cfg_clk insertion from the core_clk port | <= 420 ps | | 294 to 299 ps (flow estimate) | run record *Top first pass* |
| rx_clk skew per partition | <= 80 ps | 36 ps | | *Lane first pass* |
| clock slew at TT | <= 60 ps | 29.2 ps | | *Lane first pass* |
| static IR drop | 0.75% lane, 1.75% top | 0.25% | | *Lane first pass* |
| utilization | 58% lane, 52% top | 57.3% | 51.7% at the final stage | *Lane first pass*, *Top first pass* |
| SLVT share of cells | <= 28% | 4.8% | 7.5% | synthesis, 94d482d |
| cells | plan 24,000 / 13,000 | 14,630 (DFE_TAPS 8) | 13,264 and 8 SRAMs | synthesis, 94d482d |
| words per rx_clk cycle, lowest lane | >= 1.0 | 1.0 | | bench workload run, CI |
| mutants caught, all / control | 85% / 70% | 86.7% / 90% | 86.7% / 75% | `.ci/run` on a fresh clone of 1829d88 |
| router DRC, LVS, DRC deck | clean | 0, pass, pass | | *Lane first pass* |

Per-stage figures are in `runs/runs.rst`, and each run that decided
something has a record beside it.

## Status

Closed:

- Specification, reference model, full-size RTL of both levels, the
  top-level testbench with its ten runs, constraints by level and mode.
- `DFE_TAPS` set to 8 from the first synthesis counts.
- The lane through GDS, with a whole sign-off run in which every layout,
  timing and deck check passed.
- The top placed, routed and merged to GDS on its designed floorplan, with
  setup and hold met in the flow's own timing at the final stage.
- The benches of both levels pass in CI (all ten runs), and so does the
  mutant check at both levels.

Open (each stands in `signoff/pending` or below):

- Mutant survivors: the benches catch 26 of 30 mutants and 18 of 20 in
  control logic at the lane, and 26 of 30 and 15 of 20 at the top (bars 26
  and 14). The survivors (among them a lock-window constant, the deskew
  accept flag and one synchronizer's asynchronous set) still need directed
  tests.
- The top's whole sign-off stops on the names of its scan_clk delay cells,
  lacks parasitics on the AFE nets that take the partitions' pin metal, and
  misses the shift-mode port skew window by 18 ps.
- The settle count's floor of 16 words is too low (review finding R6): with
  another bench seed a sweeping lane filed one word sampled at the previous
  monitor offset under the new one (578 hits where 576 were expected), because
  about 14 words written before the offset change can still sit in the
  elastic buffer. The floor must rise to about 32, or the count must start at
  the first word written after the acknowledge. The committed bench runs seed
  1 only, which does not show it.
- Coverage has not been measured to its bar, and RTL freeze is not declared.
- The flat timing across the hierarchy and the other own checks on the final
  databases, the scan shift simulation of the stitched top, and
  `make signoff` are not finished.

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
