ECO 1: sticky loss of lock
==========================

ECO 1 adds ``ERRORS[2] LOCK_LOST`` to every lane (*Kabru-CDR interface*,
"CDR"). It is made on release 1.1's routed databases (commit ba7ebc5),
which make rebuilds from the frozen RTL and flow scripts, so that every cell
that the change does not need keeps its place and its wires.

The change is a patch (``eco/eco1.patch``) that make applies to a copy of
``rtl/``, ``model/`` and ``tb/`` in ``build/eco1/source``. Two flops are new
in ``lane_regs``: ``locked_last`` holds the registered lock bit of the cycle
before, and ``lock_lost_seen`` is set when ``locked_last`` is 1 and the lock
bit is 0. The read data register's bit 2 reads the new flop at ``ERRORS``.
The top's RTL does not change.

Estimates
---------

Written before the release run, from the patch's synthesis and the trials.

- Lane: the patched lane is synthesized with release 1.1's settings
  (14,396 cells, 4,676 registers). The fan-in cones of the two new flops and
  of ``reg_rdata[2]``, traced back to registers, ports and the cells that the
  RTL instantiates by name (``scripts/eco_cones.py``), hold 107 gates. With
  the two flops that is 109 cells. The edit stage's timing with wires
  estimated from placement showed no changed endpoint below the 10 ps hold
  margin, so no hold buffer is counted. The goal allows 218 added cells.
- Top: one buffer for the one SRAM clock pin over 60 ps at TT, lane 0's
  (78.1 ps at TT and 103.2 ps at SS in release 1.1). The trial at placement
  (``TOP_ECO_TRIAL=1``) left every SRAM input's hold above the margin, so
  no hold buffer is counted. The goal allows 2 added cells. The next worst
  pin, lane 1's at 54.8 ps, is left alone: in the trial a buffer there made
  its SRAM's clock 13 ps later at SS and cut its hold at FF from 29.3 to
  19.9 ps.

Flow
----

``make signoff`` rebuilds release 1.1's databases with the frozen scripts,
then runs the ECO (``flow/eco1.mk``). Each stage saves a database.

Lane:

#. ``eco-synth-lane``: the patched copy synthesized with release 1.1's
   settings. ``scripts/eco_cones.py`` writes the cones of
   ``u_regs.lock_lost_seen``, ``u_regs.locked_last`` and
   ``u_regs.reg_rdata[2]`` as a Tcl table (``edit/cones.tcl``).
#. ``flow/eco1/lane_edit.tcl`` on release 1.1's final lane database: the
   cone gates are created under the prefix ``eco1_``, their inputs joined to
   the output nets of the registers and named cells they read, found by
   name. The two new flops are scan flops (``SDFHx1``) clocked from the leaf
   of the nearest ``u_regs`` flop that shares their clock, and
   ``reg_rdata[2]`` keeps its scan flop and gets only a new D net. The gates
   of the old cone that then drive nothing are swept. Fill is removed in a
   square around ``reg_rdata[2]``, grown until it frees three times the new
   cells' area, and the new cells are legalized there with every other cell
   locked. Each new flop is stitched after the nearest core_clk flop whose
   chain successor is on core_clk too. Hold of the changed endpoints is
   checked with wires estimated from placement. The database is saved
   (``edit/edit.odb``), then the nets whose pins changed lose their wires
   and are routed by incremental global routing and the router
   (``route/route.odb``).
#. ``flow/eco1/lane_repair.tcl``: extraction, hold of the changed endpoints
   at every scene against the flow's margin of 10 ps, a round of delay
   buffers where one misses, and antenna repair if needed
   (``route/eco.odb``).
#. Release 1.1's own final stage, GDS merge, views and pin order, run on the
   ECO's folder.

Top: ``flow/kabru_cdr/eco1_sram_clock.tcl`` on release 1.1's final top
database with the ECO'd lane's views. It measures every SRAM clock pin at TT,
puts a ``BUFx12f`` at each pin over 60 ps with fill removed only where it
goes, legalizes it with every other cell locked, checks the SRAM inputs'
hold and the histogram loops' setup at SS and FF, and routes the changed
nets (``route/eco.odb``). Release 1.1's final stage and views follow.

The changes of each level are written with their reasons
(``build/eco1/cdr_lane/edit/reports/changes.tsv``,
``build/eco1/kabru_cdr/eco1/reports/changes.txt``). The sign-off
configurations ``signoff/cdr_lane_eco1.toml`` and
``signoff/kabru_cdr_eco1.toml`` include the same locked limits and the same
shared settings as release 1.1's, and add the ``[frozen]`` table and the
ECO's goals.

Two figures of release 1.1
--------------------------

**The top's setup slack.** The +42.9 ps of release 1.0 and the +8.3 ps of
release 1.1 are not the same path. Release 1.0's worst was an AFE output
(``afe0_elevel[5]``) and its flat worst lay inside a lane. The path that is
worst in 1.1, ``mc_frame_strobe`` to ``u_frame.strobe_pin``, had +57.8 ps in
1.0 and +8.35 ps in 1.1 at sign-off (flat: +53.1 to +2.8 ps). Its terms at
SS, read in a session on sign-off's own layout and parasitics, which gives
sign-off's slacks:

.. list-table::
   :header-rows: 1

   * - term (ps)
     - 1.0 (39a609a)
     - new lane views (7884336)
     - 1.1 (ba7ebc5)
   * - launch (reference pin, +450 ps budget)
     - 463.2
     - 470.6
     - 478.3
   * - data path, port to D
     - 254.8
     - 281.2
     - 300.0
   * - of which hold buffers
     - 167.0 (3)
     - 194.9 (4)
     - 221.5 (4)
   * - capture clock, early
     - 381.2
     - 388.1
     - 398.0
   * - setup time
     - 17.2
     - 17.8
     - 23.2
   * - slack
     - +57.8
     - +30.3
     - +8.35

The launch and capture moved together (the mean core_clk arrival rose
14.7 ps). The loss is the data path: 54.5 ps more of hold buffers, of which
about 9 ps came back elsewhere on the path, and a 6 ps longer setup time on
a sharper leaf. Every hold buffer on the path came from the flow's own hold
repair at the clock and global-route stages. Those sessions pick the port
budget's reference register before any wire is timed, and in 1.1 the pick
sat 10.6 ps (FF) earlier than the mean arrival once routed, so global route
saw a hold margin of +6.2 ps at FF against the 10 ps aimed at and added
three cells (about 120 ps at SS) to cover 3.8 ps. Sign-off, which picks
after reading parasitics, sees +66.7 ps of hold on this path in 1.1. The
clock roots' move to the M5 strap (bd35674) accounts for 22.0 ps of the
loss and the new lane views for 27.5 ps. Removing the buffers would be a
change to release 1.1's flow, which the ECO keeps frozen, so the path stays
as it is in release 1.2.

**The top's IR drop.** An ``--only ir`` run on release 1.1's layout gives
the whole run's figures exactly (VDD 1.023%, VSS 1.137%), and so does
``--only power,ir``. The 0.61% came from a run in a build folder that held
no sign-off run of the lane: the check then takes each ``cdr_lane`` at
0 mW, since the lane's Liberty view carries no power, and says nothing of
it. The block's power falls from 90.83 to 29.68 mW that way, and the drop
to 0.61% on both rails. Release 1.1's record was wrong to say that
the two kinds of run differ. Every top IR figure of release 1.2 comes from
a whole run that follows the lane's.

Runs so far
-----------

**Whole run at 3c9a76a** (``make signoff``, default ``--record``, fresh
clone into an empty build folder, 22 December from 06:46). That commit's
patch held the RTL change alone, without the model and bench of the new
bit. The build rebuilt release 1.1's final DEFs with release 1.1's
checksums and applied the ECO at both levels. Every layout and timing check
passed at both levels, the frozen checks and goals included; both levels
failed on the bench, coverage, mutant and gate-level runs, because the
unpatched bench reads ``ERRORS`` = 4 after a loss of lock
(``lane 7 ERRORS 00000004`` in ``test=reset_rx``), and the top failed
levels on the lane's verdict. No record was written for these
configurations. The own checks, the Gray-bus report, the final-netlist
workload and the ECO's hand-off set passed.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.1
     - lane ECO
     - top 1.1
     - top ECO
   * - setup / hold WNS
     - +23.9 / +8.2 ps
     - +23.4 / +8.2 ps
     - +8.3 / +10.4 ps
     - +9.1 / +10.4 ps
   * - power at TT
     - 7.644 mW
     - 7.648 mW
     - 90.83 mW
     - 90.86 mW
   * - static IR drop
     - 0.18%
     - 0.18%
     - 1.14%
     - 1.14%
   * - clock slew at TT
     - 27.1 ps
     - 27.1 ps
     - 29.2 ps
     - 29.2 ps
   * - cells added / removed / moved / resized
     -
     - 109 / 12 / 0 / 0 (estimate 109)
     -
     - 1 / 0 / 0 / 0 (estimate 1)
   * - nets rerouted
     -
     - 215
     -
     - 2
   * - DRC windows drawn, clean
     -
     - 36 of 64
     -
     - 130 of 649

Own checks on the ECO'd hierarchy (``make eco-checks`` in the main build,
same databases): flat setup at SS +3.7 ps on core_clk (release 1.1 +2.8),
flat hold +8.2 ps at FF in both modes; core_clk insertion 480.0 ps and skew
64.7 ps at SS, cfg_clk insertion 325.8 ps, rx_clk skew 42.9 ps per lane;
SLVT 5.35% (lane) and 6.62% (top); utilization 58.40% and 51.97%; four-state
outputs after reset none unknown; scan shift through 8 chains of 41,355
flops (41,339 in 1.1, two more a chain); SRAM clock pins worst 54.8 ps at TT
(lane 0's 18.8 ps, 26.3 ps at SS). The ECO'd lane's final netlist is proved
equal to the patched RTL by ``make eco-equivalence-lane`` (exit 0) and by
sign-off's equiv and rtl checks. ``scan_out[4]``'s hold counted from every
register (``make eco-flat-timing-block``) was not run.

**Bench and mutants at a0a76b4**, with the whole patch: ``--only
lock,design,bench,coverage`` passed at both levels (lane 17 of 17 bench
items, top 24 of 24). In the CI dry run of the same commit the ECO
configurations' mutant runs passed with 96.7% / 95% (lane) and 100% / 100%
(top), and the base configurations' mutant runs passed with the two
survivors of release 1.1 caught. Seventeen hand-made mutations of the
changed lines were each caught by ``test=lock_lost``; no drawn mutant
landed on them.

**Record run at 590c581** (``make signoff``, default ``--record``, fresh
clone into an empty build folder, 22 December from 13:01 to 15:25): both
ECO configurations gave SIGNOFF PASS and wrote their rows into
``runs/signoff.csv``, with the figures of the release run (*Release 1.2*).
The rebuilt release 1.1 final DEF, database, netlist and SPEF had release
1.1's checksums again. The own checks, the Gray-bus report, the
final-netlist workload and the ECO's hand-off set passed. On the same
build: ``make eco-flat-timing-block`` (every output meets hold in shift at
FF with the budgets counted from every register, worst ``scan_out[2]`` at
+4.8 ps), ``make eco-placed-cells`` (README, Size) and the lane's DRC draws
of seeds 2 to 5 (*Release 1.2*, "DRC draws").

**Release run** at 26b32f6: *Release 1.2*. A first start at 64f78db stopped
in its layout step after 16 minutes, because ``make``'s base targets still
asked for ``handoff``, which now names release 1.2's set and needs the ECO's
databases (fixed in 26b32f6).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.1
     - lane 1.2
     - top 1.1
     - top 1.2
   * - cells added / removed / moved / resized
     -
     - 109 / 12 / 0 / 0 (estimate 109, goal at most 218)
     -
     - 1 / 0 / 0 / 0 (estimate 1, goal at most 2)
   * - nets rerouted
     -
     - 215
     -
     - 2
   * - setup / hold WNS, sign-off
     - +23.9 / +8.2 ps
     - +23.4 / +8.2 ps
     - +8.3 / +10.4 ps
     - +9.1 / +10.4 ps
   * - power at TT
     - 7.644 mW
     - 7.648 mW
     - 90.83 mW
     - 90.86 mW
   * - static IR drop
     - 0.18%
     - 0.18%
     - 1.14%
     - 1.14%
   * - worst SRAM clock pin slew, TT
     -
     -
     - 78.1 ps (lane 0's)
     - 54.8 ps (lane 1's; lane 0's 18.8 ps)
   * - flat setup / hold
     - +2.8 / +8.2 ps
     - +3.7 / +8.2 ps
     -
     -
   * - scan flops on the chains
     - 41,339
     - 41,355
     -
     -
   * - utilization
     - 58.25%
     - 58.40%
     - 51.97%
     - 51.97%
