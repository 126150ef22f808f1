Top first pass
==============

The first pass placed, routed and merged the top to GDS around the eight
hardened lanes and the eight R90 SRAMs, and started one whole sign-off run.

Floorplan
---------

The partitions abut in one row on the south edge, so the die is eight lane
widths wide: 587.52 um. Its height is the lane's 75.6 um, the channel and
the SRAM strip (18.88 um, an SRAM turned R90 and its halo). The channel
follows from the 52% target with an allowance for the growth that the tree,
the SRAM hold buffers and repair add, which measured 18% on the first
routed run: 9.18 um, within the 12 um limit. The die is 587.52 x 103.68 um,
5.67:1 against the requirement's 6:1. SRAMs 0 to 3 keep to the west of
their slots and 4 to 7 to the east, which leaves the middle of the strip to
the AXI slave, bridge, cfg_clk register and frame control beside the north
ports. Utilization by the plan's definition (own cells and SRAMs over the
die less the partitions) was 51.3% on the first routed run and 51.7% at the
final stage of the run in the table.

The SRAM abstract is a run-time copy of the platform's LEF. Turned R90, the
V4 pads on its M4 pins touched both the M4 obstruction and the rails, which
gave 1,573 router markers on one run, and the pin centres must sit on M4 as
well as M5 tracks (1,112 markers otherwise). The copy starts the obstruction
and the rails 0.144 um in from the pin edge.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - flow estimate at SS
   * - core_clk, port to any register through the hierarchy
     - 595 ps
     - 480 ps
   * - core_clk skew through the hierarchy
     - 100 ps
     - 80 ps
   * - cfg_clk, core_clk port to its registers
     - 420 ps
     - 294 to 299 ps
   * - scan_clk to the lanes' pins against their core_clk pins
     -
     - 315 against 320 ps (four delay cells)

These are the flow's own estimates; the project's insertion script has not
yet run on this database.

The lanes' reset arc
--------------------

The first routed top missed functional setup by 336.5 ps at every lane's
``rx_rst_n`` pin. The lane's timing views had been written with test_mode
free, so they timed the reset pin through the reset synchronizer's test
bypass into every register, a setup of about 1.2 ns against rx_clk. The
view constraints now leave that arc out, since test_mode keeps the bypass
shut in functional mode, and the rebuilt views give the pin 249 to 325 ps.
The top's clock stage then met rx_clk with +48.9 ps.

Before the tree the flow gives the partitions' clock pins an ideal network
delay of 100 ps, while the lanes' views already count their own insertion
into the setup of each AFE pin (277 ps at afe0_err[6]), so placement shows
AFE inputs at -65 ps. Once the tree is built the same paths meet by
+48.8 ps.

The last run met setup and hold at the final stage: core_clk +22.0 ps,
cfg_clk +197.3 ps, rx_clk +48.8 ps and hold +8.9 ps after the ECO stage,
which repaired the remaining shift-mode hold at FF (-1.3 ps after routing).
Global routing converged to no overflow after three extra iterations
(7 tracks short before the last), and detailed routing left no marker.

Sign-off
--------

The whole run on the database of the previous views showed, besides that
reset arc:

::

    ERROR rtl, structure, crossings, equiv, power, ir | Cannot add cell `\scan_clk_lanes_delay_0'
          because a signal with the same name was already created
    FAIL  parasitics SS | 1796 of 20907 loaded nets have no or partial parasitics: afe0_ctle[0], ...
    FAIL  port_skew/shift/SS/scan_clk | 0.2684 ns (at most 0.25), 114 of 1037 port registers over
    PASS  lvs, routing, macros, grid, placement, corners, sdc, constrained, exceptions

- The delay cells that balance the lanes' scan_clk share their names with
  their nets, which the netlist reader refuses.
- The AFE ports take the partitions' pin metal at the die edge and carry no
  wire, so extraction leaves those nets without parasitics.
- In shift mode the top's scan port registers sit 268 ps from their mean
  arrival, over the 250 ps window.

Each stands in ``signoff/pending``. Not run to the end: bench, gatesim,
coverage, mutants and drc of the top.
