Static functional pins in shift mode
====================================

The lane's worst setup path after the second pass was an AFE input: the
whole sign-off at c14fa3c read +9.3 ps at ``afe_data[63]``, the path that the
plan names as the lane's main risk. In the first pass the same inputs had
+88 ps at placement and +15 ps after the clock tree.

Cause
-----

The shift SDCs of both levels timed every functional port as scan_clk data,
the lane's AFE inputs against scan_clk at the pin with a minimum input delay
of 0. The lane's scan_clk reaches its AFE capture registers well after the
pin, so hold repair put 1,016 buffers on the 128 AFE input paths for shift
mode alone, and the functional setup of those paths paid for them. In shift
mode, though, ``scan_en`` holds every scan flop on its scan input and every
clock gate open, so no register captures a functional input and nothing
samples a functional output. The AFE drives these pins on its own clock,
asynchronous to scan_clk.

Fix
---

- Both shift SDCs bound every functional input and output (AFE, core-side,
  AXI, ``mc_*``, ``cfg_phase``) like a static pin: ``set_max_delay 888.9
  -ignore_clock_latency`` with ``set_false_path -hold``. Only ``scan_in*``,
  ``scan_out*`` and the resets keep the scan ports' budget on scan_clk. The
  resets stay timed, because the synchronizers' bypass passes them straight
  to the registers in this mode, and because bounded as static pins the top's
  ``core_rst_n`` missed the bound by 197.8 ps in flat timing (1,052.5 ps
  from the top's port through its reset buffers and the lane's bypass to a
  register of ``u_lane7.u_regs``).
- The shift port entries of both sign-off configurations list only the ports
  that shift times.
- The top's flow no longer moves delay cells on the partitions' scan_clk
  branch to balance AFE shift hold, which has nothing left to balance. Left
  in, it removed and put back a delay cell in the ECO stage and left two
  cells overlapping.
- The scan shift simulation now toggles every functional input at random in
  both phases of every shift cycle (55 ports, 1,119 bits), resets and the
  AFE clocks included, and still checks every bit of every chain. It fails a
  netlist in which one flop's scan enable is gated by an AFE input.
- Without the hold buffers the lane grew 7% from the scan netlist to routing
  instead of 11%, and its utilization fell to 55.1%, outside the plan's
  2-point tolerance. The lane outline was derived again with 8% growth, and
  the top followed (see *Kabru-CDR design plan*, Floorplan).

Before and after
----------------

Before is the second pass (layouts at c14fa3c). After is the rebuild with
the new outline, from the constraints and layout scripts that landed in
ab1899f; the release run at 39a609a rebuilt both levels with the same stage
figures. Setup and hold of the AFE inputs
are from ``scripts/port_slack.tcl`` on the final database with the routed
SPEF; hold buffers from ``scripts/hold_buffers.tcl``; area and utilization
from the final stage's summary.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane AFE input setup, func, SS
     - +9.2 ps (``afe_err[12]``)
     - +293.8 ps (``afe_mon[8]``)
   * - lane AFE input hold, func, SS / FF
     - +276.0 / +182.7 ps
     - +49.1 / +66.0 ps
   * - lane hold buffers on the AFE input paths
     - 1,016
     - 0
   * - lane hold buffers on ``rx_rst_n``
     - 21
     - 20
   * - lane hold buffers in total
     - 1,498
     - 423
   * - lane cell area, routed
     - 3,051.2 um2
     - 2,945.7 um2
   * - lane die
     - 73.872 x 75.600 um
     - 73.008 x 73.440 um
   * - lane utilization
     - 57.1%
     - 57.5%
   * - lane setup / hold, signoff ``--only slack``
     - +9.3 / +7.9 ps
     - +37.3 / +8.1 ps
   * - top hold buffers on port paths / in total
     - 12 / 1,210
     - 13 / 1,054
   * - top cell area, routed
     - 2,838.6 um2
     - 2,783.1 um2
   * - top die
     - 590.976 x 103.410 um
     - 584.064 x 101.520 um
   * - top utilization
     - 53.0%
     - 52.7%

A first rebuild kept the old outline: the lane then routed at 55.1% with
+19.9 ps at core_clk and +29.3 ps at rx_clk.

Flat timing and its port budget reference
-----------------------------------------

Flat timing counts the top's port budgets from the mean clock arrival at the
top's own registers. That is the reference that the hand-off view gives chip
integration: the view is written from the top's database, in which the lanes
are timing views, so its clock pins state the insertion to the top's own
registers (core_clk at SS from 51 ps at the cfg_clk divider to 466 ps), and
each lane's registers lie inside the lane's arcs. The top's own sign-off
counts from the same registers.

.. list-table::
   :header-rows: 1

   * - flat timing, shift mode
     - top's own registers (the check)
     - every register of the block
   * - setup, SS
     - +525.5 ps
     - +525.5 ps
   * - hold, SS / FF
     - +29.6 / +6.9 ps
     - +29.6 / -4.4 ps (``scan_out[4]``)

The functional mode is the same under both references to within a
picosecond (func FF setup +245.8 against +246.3 ps), since its port budgets
reach the top's own registers and the AFE pins, which count from the pin.
Counted from every register of the block, ``scan_out[4]`` would lack 4.4 ps
of output hold at FF (-4.4 ps, one endpoint). We keep this as a known
weakness, for a chip that would count the scan ports from the lanes'
registers rather than from the top's.

Not run here
------------

The whole sign-off of either level was not run on these layouts; that is
the ``make signoff`` run. ``--only slack,electrical,clocks,sdc,constrained,
exceptions`` passed at both levels, and ``make -k checks`` passed.
