ECO 3: the core side waits for the rx side after a core reset
==============================================================

ECO 3 mends three faults of the lane that release 1.3 left open (*Design
review*, E13 to E15), in every lane of the block. All three follow from one
cause: after a core reset the core side trusted the rx side's state while
rx_clk could still be stopped and the rx side had not yet seen the reset.
The ECO is made on release 1.3's routed databases (commit ed2f9dd), which
make rebuilds, ECOs 1 and 2 included. The change is a patch
(``eco/eco3.patch``) that make applies to a copy of ECO 2's patched source
in ``build/eco3/source``. The top's RTL does not change.

- ``STATUS.RX_ACTIVE`` read 1 for eight core cycles after a core reset made
  while rx_clk was stopped with the rx toggle at 1, since the core side's
  copy of the toggle reset to 0. When rx_clk then started inside an rx
  reset, its first edge cleared the toggle while the rx side's synchronized
  core reset was still low, and ``RX_ACTIVE`` read 1 for eight more cycles
  inside the rx reset (E14).
- rx_clk stopped in the one rx cycle of a load and a core reset followed.
  The first send after the reset changed the held bundle while the stale
  load strobe was still 1, and the first rx edge after the restart loaded it
  (E13).
- With rx_clk stopped through the power-up core reset, the lane's netlist
  kept the handshake unknown in four states, and an acknowledge from before
  the reset could fire at the restart with no send (E15, E12).

The rx side's core reset, ``rx_core_reset_n``, is now synchronized back into
core_clk (``u_rx_core_ready_sync``). Until it shows the rx side out of the
reset, the activity detector holds ``rx_active`` and its count at 0, with
its copy of the toggle following the toggle's synchronizer, and for two
cycles more, because the toggle's synchronizer can resolve a cycle after
the ready one. The handshake holds its start count at 0 and keeps the
acknowledge copy cleared, so the first send comes eight cycles after the rx
side has cleared its strobe and its acknowledge toggle.

Tests
-----

The bench gains three tests inside the existing runs, since sign-off allows
twelve runs.

- ``test=reset_rx`` adds ``test_rx_active_core_reset``: 8 trials on lanes 0
  and 5. rx_clk stops at a falling edge, after an even or an odd number of
  rx edges since the last reset release, with or without an rx reset first,
  and a core reset of 16 cycles follows with the clock stopped. The clock
  restarts 40 cycles later, and the rx reset ends 30 rx cycles after that.
  ``STATUS`` is read back to back. Every read accepted at least 14 core
  cycles after the stop and the core reset, and answered while rx_clk is
  stopped or in rx reset, must show ``RX_ACTIVE`` 0, and every read accepted
  14 cycles after the clock runs out of reset must show 1.
- ``test=reset_core`` adds ``test_core_reset_stopped_load``: on lane 0, at 4
  rx phases and with both values of the request toggle, rx_clk stops in the
  load cycle of an ``ELEVEL`` write, a core reset of 30 cycles follows, and
  the clock restarts 40 cycles later. The pins may then show the old bundle,
  the one in flight and the reset values, in that order, and the reset
  values not before the third rx edge after the restart.
- ``test=reset_core`` also adds ``test_core_reset_lanes_equal``: every lane's
  rx_clk at exactly 1 ns and in phase, 9 core resets (6 rx phases with the
  clocks running, 3 with every clock stopped through the reset and restarted
  together). Each lane's list of AFE pin changes, with their rx edge times,
  must equal lane 0's.

The simulator, seed 1, the patched bench on release 1.3's RTL and on the
patched RTL::

   release 1.3  reset_rx    ERROR trial 7: lane 5 STATUS 00000086, RX_ACTIVE 1 with rx_clk in rx reset (rx reset first, odd stop; read accepted 49.334 ns after the core reset, answered 14.315 ns after the restart)   BENCH FAIL: 1 error
   release 1.3  reset_core  ERROR phase 1: AFE pins show the reset values (ELEVEL 40 THRESH0 -27) at rx edge 1 after the restart, before a request could be synchronized (old bundle ELEVEL 70 THRESH0 -10, in flight ELEVEL 90)
                            (phases 5, 10 and 14 the same)   BENCH FAIL: 4 errors
   ECO 3        reset_rx    rx_active_core_reset: 8 trials on lanes 0 and 5 (...), 28 STATUS reads with rx_clk stopped or in rx reset checked RX_ACTIVE 0 (nearest 14.1 core cycles after the stop or core reset), 16 after the clock ran checked 1 (nearest 14.3 core cycles after), 8 cut by the core reset   BENCH PASS
   ECO 3        reset_core  core_reset_stopped_load: 8 core resets on lane 0 with rx_clk stopped in the load cycle (...), reset values from rx edge 14 to 14 after the restart
                            core_reset_lanes_equal: 9 core resets (...), 0 lane comparisons differing from lane 0   BENCH PASS

Seeds 2 to 6 gave the same outcome on both trees, and the bench before
these tests passes both runs on release 1.3's RTL. The lanes test passes on
release 1.3's RTL too: it is there for release 1.3's surviving top mutant
20, the set input of lane 5's rx-side core reset synchronizer stuck at 1.
Planted in a scratch copy of the bench, that fault failed 7 of the 9 resets
on lane 5, and the same fault on lane 2 failed them too::

   ERROR round 0 (phase 0 of 6, rx_clk running): lane 5's AFE pins changed at 12.667 ns, lane 0's at 13.667 ns after the release

The four-state check's lane harness now runs four reset orders side by side.
In the order that releases the core reset with rx_clk stopped and starts
rx_clk inside the rx reset (``rx_clock_late``), release 1.3's final lane
netlist leaves 7 control outputs unknown (the AFE pins and ``lane_status``),
release 1.2's 3, and ECO 3's synthesized and final netlists none. The RTL of
either release passes, since an ``if`` on an unknown value takes its else
branch.

Weak points: release 1.3's false ``RX_ACTIVE`` lasts 8 to 9 cycles and reads
come every 16, so one trial of 8 catches it; a core reset alone with the
clock stopped never fails on release 1.3 in this test. The stopped-load test
forbids the reset values only at the first two rx edges, while ECO 3 shows
them at the 14th. The lanes test compares the AFE configuration pins only,
and the planted fault shows at 4 of its 6 running phases. The new tests
rely on the state that the earlier tests of their runs leave.

Estimates
---------

Written before the sign-off runs, from the patch's synthesis and the edit
stage.

- Lane: the patched lane synthesizes to 14,395 cells and 4,680 registers
  (ECO 2's: 14,365 and 4,676). The fan-in cones of the four new flops and of
  the eight changed registers (the detector's count and output, the start
  count and the acknowledge copy), traced back to registers
  (``scripts/eco_cones.py``), hold 25 gates, and the old cones leave 15
  gates that drive nothing. No hold buffer was needed at the edit stage. The
  goal allows 35 added cells.
- Top: no cell, as in ECO 2. Release 1.3's routed top, timed with the ECO'd
  lane views in every scene, meets setup and hold.

Flow
----

``make`` rebuilds release 1.1's databases, applies ECOs 1 and 2, then runs
ECO 3 (``flow/eco3.mk``) with ECO 1's stage scripts and ECO 3's settings
(``flow/eco3/lane.tcl``).

#. ``eco3-synth-lane``: the patched copy synthesized with release 1.1's
   settings; ``scripts/eco_cones.py`` writes the twelve registers' cones.
#. The edit on release 1.3's final lane: the four new flops are made as scan
   flops on the core_clk tree, each clocked from the leaf net of its nearest
   peer. Three are stitched into a chain between two core_clk flops; the
   synchronizer's first stage stays off the chains with its scan input tied
   to its data input, as the lane flow leaves such flops. The eight
   changed registers keep their place, clock and chain and take the copied
   cones; the 15 old gates are swept. Fill is removed in one window of
   6.5 x 6.5 um at the handshake's request toggle (578 fill cells, 16.0 um2
   free for 3.6 um2), new cells are legalized with every other cell locked,
   and 24 nets are routed again.
#. Repair: extraction and hold of the changed endpoints at every scene (no
   miss, no buffer).
#. Release 1.1's final stage, GDS merge, views (one session a corner) and
   pin order on the ECO's folder. The top follows as in ECO 2, with
   ``flow/eco2/top.tcl``; its final DEF, netlist and SPEF equal release
   1.2's (``make eco3-top-unchanged``).

Two faults of the ECO stages showed on the way, and both are mended in the
common stage scripts, with ECOs 1 and 2 rebuilding byte for byte as before:

- The first edit made the new flops with bare brackets in their names
  (``ready_wait[0]``). Its DEF then named another instance, and sign-off's
  parasitics check found 8 nets of the two flops without parasitics
  (*Design review*, E16). The stage now escapes the brackets as the netlist
  reader stores them.
- The stitching took every new flop into a chain, the synchronizer's first
  stage too, where the lane flow keeps first stages off the chains (E20).
  Sign-off passed that layout, the lane's record run among them. The stage
  now keeps such a flop off the chains; the edit is otherwise the same, and
  its final setup slack in the flow's timer moved from +8.8 to +9.0 ps.

The changed endpoints, in the flow's timer on each final lane database with
its SPEF (worst path to each group, ps)::

   endpoint group                      setup SS   hold FF
                                       1.3   1.4  1.3   1.4
   u_rx_activity.idle_count            411   451   37    61
   u_rx_activity.rx_active             423   532   79    56
   u_rx_activity.ready_wait (new)        -   522    -    38
   u_cfg_handshake.start_count         478   472   44    48
   u_cfg_handshake.u_ack_sync.sync     534   546   32    32
   u_rx_core_ready_sync (new)            -   582    -    30

The ECO'd lane's final netlist is proved equal to the patched RTL (``make
eco3-equivalence-lane``, 3.2 s). ``signoff/cdr_lane_eco3.toml`` adds two
crossing entries: the new synchronizer of ``u_rx_core_reset_sync.u_second``,
and the acknowledge's synchronizer, now gated by the ready synchronizer.

Runs
----

**Lane record run** in the main build at 637744e, with ``--record``, from
11:11 to 11:54 (``-j 13``): SIGNOFF PASS, 28 checks, figures written to
``runs/signoff.csv``. Its bench ran before the three tests above were added
to the patch; the bench check with them passed on its own (``--only
design,bench``, 17 of 17 items) before the top's record run.

**Top record run** in the main build at c6e8642, with ``--record``, from
11:55 to 12:44 (``-j 14``): SIGNOFF PASS, 30 checks, with the new tests in
its bench. All 30 top mutants were caught.

**Release run** at c922be7 (*Release 1.4*), after the chain fix: SIGNOFF
PASS with ``--release`` at both levels, the lock check included, every own
check, both reports and the hand-off set.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.3
     - lane 1.4
     - top 1.3
     - top 1.4
   * - setup / hold WNS
     - +23.4 / +8.2 ps
     - +23.4 / +8.2 ps
     - +9.1 / +10.4 ps
     - +9.1 / +10.4 ps
   * - power at TT
     - 7.648 mW
     - 7.657 mW
     - 90.87 mW
     - 90.93 mW
   * - static IR drop
     - 0.18%
     - 0.18%
     - 1.14%
     - 1.14%
   * - cells added / removed / moved (sign-off's count)
     - 6 / 2 / 0
     - 29 / 15 / 0
     - none from release 1.2
     - none from release 1.3
   * - nets rerouted
     - 16
     - 72
     - none
     - none
   * - scan chains, flops
     - 41,355
     - 41,379
     -
     -
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Not run or left open: the weak points of the tests above; the review's rows
E17 to E19 (*Design review*); the top's DRC beyond the whole run's draw,
since its own layout is release 1.3's.
