Lane first pass
===============

The first full pass took the 8-tap lane netlist (14,630 cells, 4,669 flops)
from synthesis to GDS and its three timing views, and then through one whole
sign-off run. Every layout, timing and deck check passed. The bench checks
failed on two reset runs of the top's AXI slave, which the lane does not
contain.

Floorplan and placement
-----------------------

The outline came from the scan-swapped cell area, a measured growth of 12%
and the 58% target, with an aspect of 1.0: 73.44 x 75.6 um. A first run with
the plan's 66 x 80 um shape and the table's pin order put ``rx_clk`` at the
west corner of the south edge, which would have added insertion to the AFE
output path, so the clock and its reset moved to the middle of the south
edge, between the AFE inputs and outputs.

At global placement core_clk missed by 82 ps on one path: the ``hist_ready``
input (450 ps budget) fans out through an OR3x1 to 32 loads with a 298 ps
slew. Placement-stage repair buffered it (+40.9 ps). The RTL was left alone,
because the fix costs nothing at the partition's own level.

Clock tree
----------

The 222 AFE pin registers are found by query, kept out of the tree
builder's run and given a hand-built branch (mux, root buffer, six leaves)
directly behind the rx_clk mux. The rest of the tree uses SLVT buffers with
the clock wire set to M5.

- A first run took that branch from the rx_clk port, ahead of the scan mux.
  The scan shift simulation then shifted only unknowns through the whole
  chain, because in shift mode those flops got no clock. The branch now
  starts behind the mux.
- The domain regions of placement pulled the tree's buffers up to 40 um
  from their registers (120 ps clock slew). They are removed before the tree
  is built.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - spread (ps)
   * - core_clk
     - 153 to 161
     - 8
   * - rx_clk, AFE pin registers
     - 120 to 125
     -
   * - rx_clk, other sinks
     - 142 to 156
     - 36 over all rx sinks (limit 80)

Shift-mode AFE inputs
---------------------

The top's first quick sign-off showed shift-mode hold failing by 15 to 42 ps
at 1,032 AFE input pins of the lanes, where the nets carry no top cell. The
lane had counted these inputs from its own mean scan_clk arrival, 218 ps
after its pin, while the top delivers them 9 to 44 ps after scan_clk reaches
the pin. The lane's shift constraints now count them from its scan_clk pin,
and the lane repairs that hold inside. This cost about 900 delay buffers and
took rx_clk setup from +88 ps to +15 ps at the AFE inputs, which is now the
lane's worst path.

Sign-off
--------

Lines from the whole run on the final database:

::

    pass setup/func/SS   | 0.015303 ns, afe_err[6] to u_afe_capture.rx_err[6]/D
    pass output_setup/func/SS | 0.047236 ns, u_afe_capture.afe_thresh[2]/QN to afe_thresh[2]
    pass hold/func/FF    | 0.009459 ns
    pass port_skew/func/SS/rx_clk | 0.028527 ns (at most 0.0497), 0 of 222 port registers over
    pass slew/func/TT    | 29.184 ps (at most 60)
    pass drop/VDD        | 0.253 % (at most 0.75)
    pass rules           | 0 violations
    pass deck (drc)      | ran 258 rules
    pass registers (rtl) | 4649 of 4669 next states proved, 0 differences in 64 random runs of 20000 cycles
    fail run/test=reset_core | ERROR AXI: a ready is high while the core is in reset

The reset runs failed because the AXI ready outputs had just been changed
to follow registered copies of the resets, and the bench still required
ready low at the first clock edge after the reset asserted. The bench now
allows that edge and requires SLVERR for an access taken at it. Power on the
workload was 9.12 mW at TT, of which 1.68 mW is clock.

Not checked in this run: mutants and coverage, which could not start while a
bench run failed.
