ECO 2: RX_ACTIVE in rx reset and the held bundle in core reset
===============================================================

ECO 2 mends two defects of the lane, at its ports and in every lane of the
block. It is made on release 1.2's routed databases (commit 26b32f6), which
make rebuilds, ECO 1 included, so that every cell that the change does not
need keeps its place and its wires.

The change is a patch (``eco/eco2.patch``) that make applies to a copy of
ECO 1's patched source in ``build/eco2/source``. The top's RTL does not
change.

- ``STATUS.RX_ACTIVE`` read 1 for about nine core cycles inside an rx reset
  (*Kabru-CDR interface*, ``STATUS``: "0 while rx_clk is stopped or in rx
  reset"). ``rx_activity`` cleared its rx toggle at the first rx_clk edge
  after the synchronized rx reset asserted. When rx_clk stopped before that
  edge with the toggle at 1, the first edge after the restart changed it to
  0, and the core side counted the change as activity. The toggle now holds
  while the rx reset is asserted, and only the core reset synchronized into
  rx_clk clears it.
- A core reset in the rx cycle of a load put the reset bundle on the AFE
  pins while the core reset was still asserted. The held register's gate
  opened on ``!core_rst_n | send``, so the held bundle took the bundle and
  then the reset bundle on the first two core edges of the reset, and the rx
  side, whose ``rx_load`` the synchronized reset clears only at the next rx
  edge, loaded it. In silicon the AFE pin registers and the rx copies of
  KP, KI and ``LOCK_THRESH`` sampled a bus that changed inside their setup
  window. The gate now opens on ``send`` alone; ``resend`` is 1 after a core
  reset, so the first send carries the reset bundle.

Tests
-----

Both tests are in the project's bench, inside the existing runs, since the
bench may have twelve runs at most.

- ``test=reset_rx`` adds ``test_rx_active_reset``: 16 trials on lane 0, each
  from locked and aligned. ``rx_rst_n0`` asserts and rx_clk stops at one
  falling edge, after an even or an odd number of rx edges since the last
  release, rx_clk restarts 20 to 40 core cycles later in the reset, and the
  reset ends 30 rx cycles after that. ``STATUS`` is read back to back, and
  every read answered in the reset, from 16 core cycles into the stop, must
  show ``RX_ACTIVE`` 0.
- ``test=reset_core`` adds ``test_core_reset_transfer``: lane 0's rx_clk at
  exactly 1 ns, ``ELEVEL`` 70 and ``THRESH0`` -10 at the pins, then a write
  of ``ELEVEL`` 90 at each of 18 rx phases against the AXI clock. A first
  write per phase finds the rx edge at which the load starts; eight core
  resets follow from -30 to +110 ps around that edge in 20 ps steps, and
  three further ones from the write's acceptance to about 6 ns after its
  response. Each reset is held 30 core cycles. At every rx edge in the reset
  the pins must show the old bundle or the one in flight, and after it they
  must reach the reset values. The test fails if no reset fell inside the
  window that it computes from the clock edges at the ports.

The simulator, seed 1, the patched bench on release 1.2's RTL
(``build/eco1/source``) and on the patched RTL::

   release 1.2  reset_rx    ERROR trial 1: lane 0 STATUS 00000086, RX_ACTIVE 1 in rx reset (read accepted -1.201 ns and answered 11.243 ns after rx_clk restarted, 18.257 ns before the release; odd stop)
                            (trials 13 and 15 the same)   BENCH FAIL: 3 errors in test reset_rx
   release 1.2  reset_core  ERROR lane 0, phase 4, core reset 0.010 ns after the rx edge that starts the load (-2.718 ns after the write response): AFE pins show ELEVEL 40 THRESH0 -27 at the rx edge at 11021.965 ns, while core_rst_n is asserted, in 27 rx edges (old bundle ELEVEL 70 THRESH0 -10, in flight ELEVEL 90)
                            (+0.030 and +0.050 ns the same)   BENCH FAIL: 3 errors in test reset_core
   ECO 2        reset_rx    rx_active_reset: 16 trials on lane 0 (8 even and 8 odd stops, restarts 0 to 14 core cycles after a read), 36 STATUS reads answered in rx reset, 34 of them after the restart, RX_ACTIVE checked 0 in each   BENCH PASS
   ECO 2        reset_core  core_reset_transfer: 18 phases, 198 core resets on lane 0 (load 11 to 12 rx edges after the placed one), 3 of them in the window at 1 phases, 5337 rx edges in reset checked, 0 pin faults   BENCH PASS

Seeds 1 to 8 on release 1.2's RTL failed both tests every time (3 to 5
errors in the first, 3 in the second). The first test sees about half of the
bad-parity trials, because back-to-back reads come every 16 core cycles and
the false ``RX_ACTIVE`` lasts about nine. In the second only one phase of 18
opens the window, and 3 of 198 resets fall in it.

Neither test checks the 14-cycle bound of ``RX_ACTIVE``: reads accepted in
the first 16 core cycles of a stop are not judged, and the return to 1 is
allowed 80 core cycles. Both exercise lane 0 alone, and the second only the
``ELEVEL`` and ``THRESH0`` case.

First try
---------

The first patch held the toggle through the rx reset and cleared it at the
first rx edge after the reset, through a new flop. The own check's
four-state run of the lane's final netlist then failed (``lane_status``
unknown on 2960 of 3024 cycles from 63.9 ns): the toggle had no value until
the first edge after the rx reset, and one unknown cycle of ``rx_active``
stayed in the buffer's reset counter. The review of the patch (*Design
review*, E11) showed a second fault by simulation: with the toggle held at
1, a core reset inside an rx reset reset the core side's copy to 0, and
``RX_ACTIVE`` read 1 for eight cycles after it. Clearing the toggle with the
synchronized core reset mends both, without the new flop, since the core
side is itself in reset when the clear acts.

Estimates
---------

Written before the sign-off runs, from the patch's synthesis and the edit
stage.

- Lane: the patched lane synthesizes to 14,365 cells and 4,676 registers
  (ECO 1's: 14,396). The rx toggle's fan-in cone, traced back to registers
  and the named reset synchronizer cells (``scripts/eco_cones.py``), holds 4
  gates (an AO33 and three inverters). The held gate's enable needs one
  AND2. That is 5 cells; the edit stage's timing with wires estimated from
  placement showed no changed endpoint below the 10 ps hold margin, so no
  hold buffer is counted. The goal allows 10 added cells.
- Top: no cell. Release 1.2's routed top, timed with the ECO'd lane views in
  every scene, meets setup and hold (``flow/eco2/top.tcl``), so it is kept
  as it is. The goal allows no added cell.

Flow
----

``make`` rebuilds release 1.1's databases with the frozen scripts, applies
ECO 1, then runs ECO 2 (``flow/eco2.mk``). Each stage saves a database.

#. ``eco2-synth-lane``: the patched copy synthesized with release 1.1's
   settings. ``scripts/eco_cones.py`` writes the cone of
   ``u_rx_activity.rx_toggle`` as a Tcl table.
#. ``flow/eco1/lane_edit.tcl`` with ECO 2's settings (``flow/eco2/lane.tcl``)
   on release 1.2's final lane: the scan flop ``rx_toggle$_SDFF_PP0_`` takes
   the patched synthesis's name ``rx_toggle$_DFFE_PP_`` and keeps its place,
   clock and chain, and its cone's gates are copied under the prefix
   ``eco2_``. The old cone's AND2 is swept. ``flow/eco2/held_enable.tcl``
   then finds the AO21 that drives the held gate's enable, checks that its
   B input is the inverted core reset, and drives the enable from a new
   AND2 of its two A inputs, placed in a window of its own beside it. Fill
   is removed only in the two windows (about 4.3 um and 2.2 um square), the
   new cells are legalized with every other cell locked, and the changed
   nets are routed again (10 nets).
#. ``flow/eco1/lane_repair.tcl`` with the same settings: extraction and
   hold of the changed endpoints at every scene (no miss, no buffer).
#. Release 1.1's own final stage, GDS merge, views and pin order, run on the
   ECO's folder.
#. Top: ``flow/eco2/top.tcl`` times release 1.2's routed top with the ECO'd
   lane's views and stops on any miss; release 1.1's final stage, the GDS
   merge with the ECO'd lane and the views follow. The top's final DEF,
   netlist and SPEF equal release 1.2's.

The changes are written with their reasons
(``build/eco2/cdr_lane/edit/reports/changes.tsv``)::

   renamed  u_rx_activity.rx_toggle$_DFFE_PP_   SDFHx1_ASAP7_75t_R   was u_rx_activity.rx_toggle$_SDFF_PP0_, the name of the unpatched synthesis
   rewired  u_rx_activity.rx_toggle$_DFFE_PP_   SDFHx1_ASAP7_75t_R   D from the patched cone; scan flop and chain kept
   added    eco2__15672_ INVx1_ASAP7_75t_SL, eco2__15673_ INVx6_ASAP7_75t_SL, eco2__24744_ INVx1_ASAP7_75t_R, eco2__24750_ AO33x2_ASAP7_75t_R   gates of a copied cone
   removed  _24593_      AND2x2_ASAP7_75t_R   old cone gate that drives nothing after the patch
   added    eco2_held_enable  AND2x2_ASAP7_75t_R   held bundle gate enable, a send alone
   rewired  u_cfg_handshake.u_held_gate.u_icg  ICGx1_ASAP7_75t_R   enable from the new gate

The ECO stages of ECO 1 took their settings from a fixed file and had two
paths that ECO 1 never reached, both broken (a hold miss in two scenes and
the placing of a hold buffer); they were mended, and ECO 1's lane rebuilt
with the mended scripts has release 1.2's final netlist and SPEF again.

The changed endpoints, in the flow's timer on each final lane database with
its SPEF (the worst path to each)::

   endpoint                                   release 1.2         ECO 2
   held gate enable, setup at SS              +120.2 ps           +126.4 ps
   held gate enable, hold at FF               +144.9 ps           +140.9 ps
   rx toggle D, setup at SS                   +432.5 ps           +598.8 ps
   rx toggle D, hold at FF                     +58.7 ps            +58.3 ps

The ECO'd lane's final netlist is proved equal to the patched RTL
(``make eco2-equivalence-lane``, 3.7 s). The sign-off configurations
``signoff/cdr_lane_eco2.toml`` and ``signoff/kabru_cdr_eco2.toml`` include
the locked limits and the shared settings, with release 1.2's final DEFs as
the ``[frozen]`` start and the ECO's goals.

Runs
----

**Record runs** in the main build, with ``--record``: the lane from 05:23
to 06:04 (``-j 14``) and the top from 06:07 to 07:02 (``-j 12``), both
SIGNOFF PASS, their figures written to ``runs/signoff.csv``. A first start
of the top's run stopped its frozen check at once ("frozen.start is the
final layout itself"): the top's final DEF was release 1.2's byte for byte,
and the configuration had named it as the start. The start is now release
1.1's routed top with ECO 1's buffer excepted, and ``make
eco2-top-unchanged`` holds the three files to release 1.2's.

**Release run** at ed2f9dd (*Release 1.3*): SIGNOFF PASS with ``--release``
at both levels, every own check, both reports and both hand-off sets.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.2
     - lane 1.3
     - top 1.2
     - top 1.3
   * - setup / hold WNS
     - +23.4 / +8.2 ps
     - +23.4 / +8.2 ps
     - +9.1 / +10.4 ps
     - +9.1 / +10.4 ps
   * - power at TT
     - 7.648 mW
     - 7.648 mW
     - 90.86 mW
     - 90.87 mW
   * - static IR drop
     - 0.18%
     - 0.18%
     - 1.14%
     - 1.14%
   * - cells added / removed / moved (sign-off's count)
     - 109 / 12 / 0
     - 6 / 2 / 0 (5 new, 1 swept, the rx toggle renamed)
     - 1 / 0 / 0
     - none (1 / 0 / 0 counted from release 1.1)
   * - nets rerouted
     - 215
     - 16
     - 2
     - none
   * - held gate enable, setup at SS (flow's timer)
     - +120.2 ps
     - +126.4 ps
     -
     -
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

Not run or left open: the two tests drive lane 0 alone; ``RX_ACTIVE``
after a core reset with rx_clk stopped (E14) and a stale load strobe across
an rx_clk stop and a core reset (E13) stay as in release 1.2; the
four-state check covers one reset order (E15). The lock check of the
release run found no lock to compare with (*Release 1.3*).
