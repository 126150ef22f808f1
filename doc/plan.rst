Kabru-CDR design plan
=====================

Kabru-CDR is the receive back end of eight PCIe 6.0 lanes in a retimer. Each
lane recovers its clock from baud-rate PAM4 decisions, moves its samples into
the core clock, adapts the equalizer weights of its AFE by sign-sign LMS and
pre-bins level statistics. The top keeps a 256-bin histogram per lane in an
SRAM, carries the AXI4-Lite configuration port and aligns all lanes to one
frame strobe. The kit is ASAP7 and the core clock is 1.125 GHz. Ports,
registers and behaviour at the ports are specified in *Kabru-CDR interface*;
this plan covers structure, clocking, floorplan and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - first estimate
   * - lane partition, hardened
     - ``cdr_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - 24,000 cells
   * - top
     - ``kabru_cdr``
     - 1
     - 13,000 cells of its own

The lane's size is set by ``DFE_TAPS`` (planned 4, allowed 2 to 8). Each tap
adds one correlation tree, one integrator and one weight bus. The value was
fixed once, after the first synthesis, at the count nearest 24,000 cells. No
allowed value comes near it, so ``DFE_TAPS`` is 8, the largest, and lives in
``kabru_pkg`` so that the top instantiates the lane with no parameter
override.

Size
~~~~

The estimates above, 205,000 cells for the block, were made before the RTL.
We correct them to the counts of the current databases: synthesis of the
RTL of release 1.1, with its clock gates, and its final databases, built at
7884336 by the record run. ``make placed-cells``, run on those databases,
prints this table from them and the synthesis counts. Release 1.0 had
14,577 synthesized and 16,277 placed cells a lane, and 129,766 and 147,077
in the block.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - of which flops
     - placed standard cells
     - taps
     - tie cells
     - fill
     - placed with taps, tie cells and fill
   * - ``cdr_lane``, one of 8
     - 14,316
     - 4,674
     - 16,466
     - 794
     - 4
     - 75,564
     - 92,828
   * - ``kabru_cdr``, own cells
     - 13,150
     - 4,161
     - 17,514
     - 1,647
     - 5
     - 202,059
     - 221,225
   * - block, 8 x ``cdr_lane`` and the top
     - 127,678
     - 41,553
     - 149,242
     - 7,999
     - 37
     - 806,571
     - 963,849

Placed standard cells are the synthesized logic with the clock trees, the
scan lockup latches and the buffers that repair added, tie cells apart. The
top's row counts its own cells, without the eight lanes and the eight SRAMs.
The lane places 1,150 fewer standard cells than in the second pass, 1,075
of them hold buffers that shift mode no longer needs (*Static functional
pins in shift mode*).

Against the first estimates, the lane synthesizes to 60% of its 24,000
cells, the top to 101% of its 13,000, and the block to 62% of 205,000, or
73% counted in placed standard cells.

The shortfall lies in the lane's combinational logic. The lane estimate was
made for about 4,500 flops (*First synthesis and the choice of DFE_TAPS*),
and the lane has 4,674, so the flops came within 4% of it. The other 9,642
cells are about half of the 19,500 that the estimate left for combinational
logic. The top's estimate held, so the whole difference of the block comes
from the eight lanes. No logic was added to reach the old figure and no
function was cut: every unit of the plan is built at the largest
``DFE_TAPS``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - where
   * - ``core_clk``
     - 888.9 ps
     - top port, north edge, and every lane's north pin
   * - ``cfg_clk``
     - 1777.8 ps
     - register in the top, follows the registered ``cfg_phase``
   * - ``rx_clk`` (lane), ``rx_clk0`` to ``rx_clk7`` (top)
     - 994 ps at the fastest
     - each lane's south pin, from its AFE
   * - ``scan_clk``
     - 5 ns
     - shift mode only, through a clock mux in front of every tree

The chip's clock controller gives ``cfg_phase``, which is high in each core
cycle that ends on a cfg_clk rising edge. We sample it in an ordinary core_clk
register at the north edge and load cfg_clk with its inverse each cycle, so
the external AXI master and our cfg_clk stay in phase. A slip of one cycle can
only hold cfg_clk one extra core cycle, and is flagged. Neither register is
reset by ``core_rst_n``, so cfg_clk keeps running through a core reset and the
AXI slave can finish a handshake that was under way.

Every domain synchronizes its own reset in a ``reset_sync`` (asynchronous
assert, synchronous release) and uses it synchronously, because ASAP7 has no
scan flop with an asynchronous reset. The reset synchronizers are the only
``DFFASRHQNx1`` cells and stay off the scan chains. Every clock gate's enable
includes its domain's synchronized reset, so gated registers are reset too.

Lane
----

The rx_clk logic fills the south half of the partition and the core_clk logic
the north half, with the elastic buffer between.

rx_clk side:

- ``afe_capture`` puts every AFE input into a register at its pin and drives
  every AFE output from a register at its pin.
- ``cdr_phase_detector`` forms the 32 Mueller-Muller terms of a word in one
  stage and sums them in the next.
- ``cdr_loop_filter`` holds the 24-bit saturating frequency register and the
  proportional term, then the 24-bit phase accumulator. The loop is six
  registers from pin to pin: capture, terms, sum, filter, phase, output.
  ``cdr_lock_detect`` judges lock over 64-word windows.
- The write side of ``elastic_buffer`` stores 16 entries of 128 sample bits
  and a frame-start flag behind one clock gate per entry, with a 5-bit Gray
  write pointer.

core_clk side:

- The read side of ``elastic_buffer`` and ``deskew`` pop whenever the
  synchronized write pointer shows a word, and hold a frame-start word until
  its release, ``DESKEW_DELAY`` (20) cycles after the strobe. core_clk is 12%
  faster than rx_clk, so the backlog built while waiting drains within about
  100 cycles.
- ``lms_bank`` registers the read word twice, one copy for its correlation
  trees and one for ``level_stats``, to split the fanout of 128 bits into the
  ``DFE_TAPS + 5`` trees and the eight level counts.
- ``adapt_sequencer`` adapts the error-slicer level and thresholds first and
  keeps them running, waits for lock, then adapts CTLE and DFE, and sweeps the
  monitor offset with blanking after each change.
- ``level_stats`` sends four bin updates per period to the top.
- ``lane_regs`` and ``cfg_handshake`` keep every register in core_clk and send
  the rx copies and weights across with one request/acknowledge handshake.
  ``rx_activity`` marks a stopped rx_clk.

Top
---

- ``axi_slave`` (cfg_clk) and ``reg_bridge`` (core_clk) turn one AXI access
  into one register-bus request. cfg_clk and core_clk are synchronous, so no
  synchronizer sits between them.
- ``reg_fabric`` is a pipelined request/acknowledge star to the eight lanes,
  the eight histogram engines and ``top_regs``.
- ``hist_engine`` (one per lane) applies updates by read-modify-write on its
  ``fakeram_256x64`` behind ``hist_ram``.
- ``frame_ctrl`` registers the strobe and freeze, counts the frame index and
  sends all three to every lane through the same number of stages.
- ``cfg_clock`` holds the cfg_clk register, the clock muxes and the reset
  synchronizers.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - elastic buffer pointers, rx_clk to core_clk and back
     - 5-bit Gray, two-flop synchronizers, bounded by set_max_delay under one
       core period, bits placed together for under 100 ps of spread
   * - frame strobe into rx_clk
     - toggle and synchronizer; the index stays in core_clk
   * - configuration and weights, core_clk to rx_clk
     - held bundle with a request/acknowledge handshake
   * - lock and activity, rx_clk to core_clk
     - synchronizers on single bits
   * - resets
     - ``reset_sync`` per domain
   * - the rx side's core reset, back into core_clk (from release 1.4)
     - a synchronizer; the activity detector and the handshake wait for it
       after a core reset
   * - core_clk and cfg_clk
     - synchronous and fully timed

Timing budgets
--------------

- core_clk: 888.9 ps less 27 ps of uncertainty and the 5% derate leaves about
  800 ps per stage at SS.
- AFE outputs: the AFE needs 650 ps of setup, and 30 ps of uncertainty leaves
  994 - 650 - 30 = 314 ps for the rx_clk tree, clock-to-output, the port
  buffer and wire. A three-level tree (about 183 ps) with a DFFHQNx2 and a
  BUFx4 misses this by 18 ps before wire, so the AFE pin registers take the
  first, shortest branch of the rx_clk tree and the rest of the tree lands
  within 80 ps of them.
- AFE inputs: data arrives 650 ps after the edge at the pin and is captured a
  period plus the insertion delay later. For hold at FF, the 150 ps minimum
  leaves about 117 ps of insertion at the input registers before delay cells
  are needed.
- SRAM: 218 ps of access plus a 10% derate, then a registered read before the
  32-bit add, because the access and the add do not fit one cycle together.
  Its inputs need about 50 ps of hold at every corner.
- The AXI, ``cfg_phase`` and ``mc_*`` budgets count from the mean clock
  arrival at their registers, because the chip's tree is balanced to ours.
  Counted from the pin, ``mc_lane_status`` would fail by about 180 ps on a
  595 ps tree.
- cfg_clk registers run about 175 ps ahead of core_clk registers once the
  tree is built (the divider sits on an early tap to meet the 420 ps cfg_clk
  insertion target), so cfg to core paths get hold buffers and core to cfg
  paths give up that much setup.
- Lane port budgets follow from the top's. The AFE ports keep the top's pin
  budgets less 10 ps for the top's wire between its pin and the lane's, so
  inputs are valid 140 to 660 ps after rx_clk at the lane pin and outputs
  need 660 ps of setup and 60 ps of hold. The core-side ports are registered
  at both ends, in the lane and in the top's fabric, and count from the mean
  core_clk arrival at the lane's registers. Of the 888.9 ps period the top
  keeps 450 ps in each direction: its register's clock-to-output (about
  95 ps at SS), a buffered route of up to about 300 um to the lane's north
  pins (about 200 ps), 10 ps at the pin, and up to 100 ps of skew between its
  register and the lane's mean. The lane keeps the remaining 412 ps after
  27 ps of uncertainty. In shift mode every port has the scan ports' 1.5 ns.

Floorplan
---------

The die is about 6:1, roughly 600 x 100 um. The eight partitions sit in one
row on the south edge in lane order, each directly above its ``afe<i>_*``
ports. Each partition's AFE pins are on its south edge in the AFE's bit order
and its core-side pins on its north edge.

North of the row lies a strip as tall as an SRAM and its halo. SRAM i sits
in it above partition i, turned R90, so that it is 42 um wide and 16.7 um
tall with its pins facing south toward its engine. Its origin puts the pin
centres on M5 tracks, because its M4 pins can only be reached by a V4 from
M5. Histogram engine i and the SRAM's hold buffers sit beside SRAM i and in
the channel below. Upright SRAMs would need a strip over 42 um tall and leave
the top below 30% utilization. The AXI slave, bridge, cfg_clk register and
frame control sit at the middle of the north edge beside the AXI, core_clk,
``cfg_phase``, ``mc_*`` and scan ports.

The outlines follow from the utilization targets: partitions 58% and the top
52%, where the top's utilization is its own cells and SRAMs over the die less
the partition footprints. The partition outline is sized from the
scan-swapped netlist, so that it allows for the larger scan flops and the
growth that repair adds. The channel width follows from the top's target and
is at most 12 um. The figures of the first synthesis and placement are in
``runs/``.

At RTL freeze the lane was 73.872 x 75.600 um (5,584.7 um2, 12% growth) and
the top 590.976 x 103.410 um (61,112.8 um2). Once the functional pins became
static in shift mode, the lane's hold buffers on the AFE inputs went away and
its growth from the scan netlist to routing fell from 11% to 7% (2,945.9 um2
routed), so its utilization fell to 55.1%, outside the 2-point tolerance.
The outlines were derived again with the measured growth, inside the locked
outline goals (lane 5,600 um2, top 61,300 um2), and are now:

.. list-table::
   :header-rows: 1

   * - level
     - cells after the scan swap
     - growth allowed
     - area needed at the target
     - die
     - die area
   * - ``cdr_lane``
     - 2,752.3 um2
     - 8%
     - 5,124.9 um2 of core at 58%
     - 73.008 x 73.440 um
     - 5,361.7 um2
   * - ``kabru_cdr``
     - 2,401.9 um2 and 5,617.9 um2 of SRAM
     - 17%
     - 16,207.9 um2 beside the partitions at 52%
     - 584.064 x 101.520 um
     - 59,294.2 um2

The lane's core is rounded up to whole sites and rows (5,127.0 um2). The
top's width is eight partition widths, and its height adds a channel of
8.37 um, the SRAM strip and the AFE wire gap under the partitions, which
leaves 16,400.5 um2 beside them, so the die is 5.75:1.

Layers: partitions route signals on M1 to M5 and bring their supply pins out
on M5. The top routes signals on M1 to M7 and carries power on M8 and M9,
stepping down to the partitions' M5 pins. The R90 SRAMs' M4 rails run north to
south, so M6 straps across each SRAM reach them by stacked vias. The static
drop budget of 2.5% a rail is split into 0.75% in the partition and 1.75% at
the top, because the drops of the two levels add.

Scan
----

Every flop but the reset synchronizers is a scan flop, swapped in after the
floorplan. Chains are stitched by location after the first placement, one
segment per clock tree, with a ``lockup_latch`` wherever a chain passes from
one tree to another, because in shift mode the trees are unbalanced by
several hundred picoseconds. No chain ends on a synchronizer's first stage.
Each lane has one chain, brought to its north edge; the top joins chain i of
lane i to ``scan_in[i]`` and ``scan_out[i]`` through part of its own flops.
Hold is repaired in shift mode too.
