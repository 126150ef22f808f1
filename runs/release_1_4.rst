Release 1.4
===========

Release 1.4 is commit c922be7, ECO 3 on release 1.3's routed databases
(*ECO 3: the core side waits for the rx side after a core reset*). ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` ran on a fresh clone of it
into an empty build folder, on 23 December 2026 from 12:45, and took
5,964 s (to 14:24). It rebuilt release 1.1's databases from the frozen RTL
and scripts, applied ECOs 1, 2 and 3 at both levels and wrote their GDS and
views (835 s in all), then ran the whole sign-off of the ECO'd lane
(2,574 s) and then of the ECO'd top (2,555 s) with ``--release``, beside
the own checks on ECO 3's databases (289 s), the Gray-bus report (24 s),
the workload on the final netlists (314 s) and the hand-off set (78 s).
Both configurations gave SIGNOFF PASS, the lock, frozen check, goals and
record included, and every own check, both reports and the hand-off set
passed. The clone sat beside the project's lock this time, so the lock
check ran in both whole runs and passed.

The record rows of both configurations in ``runs/signoff.csv`` come from
``--record`` runs in the main build, the lane at 637744e and the top at
c6e8642, whose figures the release run's record check held within 2%. The
lane's record run read the bench before ECO 3's tests were added, and a
layout in which the new synchronizer's first stage was still on a chain
(*ECO 3*, Flow); the release run signed off the commit as it stands.

The release commit's ``handoff-1.3`` target had lost its rule, so the run
wrote release 1.4's hand-off set alone. The rule was put back in 22fd2bc,
and ``make handoff-1.3`` in the release build then wrote release 1.3's set,
after its hand-off SDC test passed; its manifests list, for every file but
the two GDS, the checksums of release 1.3's manifests.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - IR drop
     - clock slew at TT
     - power at TT
     - cells added / removed / moved
     - mutants, all / control
   * - ``cdr_lane_eco3``
     - SIGNOFF PASS, 29 checks, release
     - +23.4 ps / +8.2 ps
     - 0.18%
     - 27.1 ps
     - 7.657 mW (goal 7.75)
     - 29 / 15 / 0 (goal at most 35 added, 0 moved)
     - 29 of 30 / 19 of 20
   * - ``kabru_cdr_eco3``
     - SIGNOFF PASS, 31 checks, release
     - +9.1 ps / +10.4 ps
     - 1.14%
     - 29.2 ps
     - 90.93 mW (goal 92.0)
     - 1 / 0 / 0 (goal at most 1 added, 0 moved), counted from release
       1.1: ECO 1's buffer; none from release 1.3
     - 30 of 30 / 20 of 20

From the lane's report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 45 s
   PASS  slack        39 of 39 items passed, 60 s
   PASS  clocks       13 of 13 items passed, 163 s
   PASS  bench        17 of 17 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  power        4 of 4 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1463 s
   PASS  gatesim      24 of 24 items passed, 2476 s
   PASS  mutants      2 of 2 items passed, 2571 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdr_lane_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

From the top's report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        45 of 45 items passed, 62 s
   PASS  frozen       6 of 6 items passed, 70 s
   PASS  clocks       13 of 13 items passed, 358 s
   PASS  bench        24 of 24 items passed, 1501 s
   PASS  power        11 of 11 items passed, 1609 s
   PASS  ir           2 of 2 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  gatesim      24 of 24 items passed, 2278 s
   PASS  mutants      2 of 2 items passed, 2550 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kabru_cdr_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Items behind the figures (from each ``report.json``)::

   cdr_lane_eco3   setup/func/SS  0.023445 ns (at least 0), u_lms_bank.g_tree[10].u_correlator.delta[0]$_DFF_P_/QN to u_lms_bank.g_thresh[1].u_integrator.acc[11]$_SDFF_PP0_/D
   cdr_lane_eco3   hold/func/FF   0.008243 ns (at least 0), u_elastic_buffer.u_write.g_entry[15].entry[117]$_SDFF_PP0_/QN to u_elastic_buffer.u_write.g_entry[7].entry[65]$_SDFF_PP0_/SI
   cdr_lane_eco3   slew/func/TT   27.087 ps (at most 60), u_lms_bank.g_tree[12].u_correlator.g_two_valued.half_delta[11]$_DFF_P_/CLK; 0 of 4681 pins over
   cdr_lane_eco3   drop/VSS       0.17943 % (at most 0.75), 1.26 mV at afe_clock_leaf_buffer_1 (17.172, 2.7)
   cdr_lane_eco3   power_mw       7.657 (at most 7.75)
   cdr_lane_eco3   cells_added    29 (at most 35)
   cdr_lane_eco3   cells_moved    0 (at most 0)
   kabru_cdr_eco3  setup/func/SS  0.009111 ns (at least 0), mc_frame_strobe to u_frame.strobe_pin$_SDFF_PP0_/D
   kabru_cdr_eco3  hold/func/FF   0.010442 ns (at least 0), gen_hist[4].u_engine.ram_wdata[0]$_SDFF_PP0_/QN to gen_hist[4].u_engine.ram_wdata[4]$_SDFF_PP0_/SI
   kabru_cdr_eco3  slew/func/TT   29.197 ps (at most 60), gen_hist[4].u_engine.gen_entry[3].entry[1]$_DFF_P_/CLK; 0 of 4163 pins over
   kabru_cdr_eco3  drop/VDD       1.025 % (at most 1.75), 7.17 mV at u_lane7 (544.404, 37.26)
   kabru_cdr_eco3  drop/VSS       1.1387 % (at most 1.75), 7.97 mV at u_lane0 (36.18, 37.26)
   kabru_cdr_eco3  power_mw       90.934 (at most 92)
   kabru_cdr_eco3  cells_added    1 (at most 1)
   kabru_cdr_eco3  cells_moved    0 (at most 0)

Against release 1.3 the lane's worst paths are the same, setup 0.002 ps
less, power 0.009 mW higher (the four new flops and their cones), and
sign-off counts 72 nets whose wires changed against release 1.3's final
DEF. The same lane mutants survive as in releases 1.0 to 1.3 (9 and 93,
*Release 1.0*). The top's own figures equal release 1.3's but power, 0.07
mW higher from the lanes. Its mutants are drawn afresh from the patched
RTL, and all 30 were caught. Mutant 21 of this draw is the fault that
survived release 1.3 (the set input of lane 5's
``u_rx_core_reset_sync.u_first`` stuck at 1); ``test=reset_core`` caught it.

Own checks and reports
----------------------

The own checks passed on ECO 3's databases (``make eco3-checks``, then
``make eco3-top-unchanged`` and ``make test-eco3-top-unchanged``): flat
setup +3.7 ps at core_clk (SS) and hold +8.2 ps (FF) in both modes,
core_clk insertion 480.0 ps with 64.7 ps of skew, cfg_clk insertion
325.8 ps, rx_clk skew 42.9 ps in every lane, SLVT 5.37% and 6.62%,
utilization 58.45% and 51.97%, no unknown output after reset at either
level on the patched RTL and on the final netlists (the lane's harness now
in four reset orders, 64 output and order pairs), the scan shift of 8
chains and 41,379 flops with every compared bit right, every SRAM clock pin
within 60 ps at TT (worst 54.8 ps, lane 1's), and the top's final DEF,
netlist and SPEF equal to release 1.2's.

*Gray buses* now traces 21 first stages a lane (the new synchronizer's
among them) and gives a worst delay of 179.2 ps and a worst spread of
29.3 ps at SS, as in release 1.3. *Workload on the final netlists*: the
simulator took 5 min 13 s and exited with 0, and every lane released its
frames in the common release cycle with the strobe's index, the lowest
lanes (4 and 5) at 0.99972 words per rx_clk cycle.

Flat timing with the top's port budgets counted from every register of the
block (``make eco3-flat-timing-block``, on a build of dd89825, whose final
netlists and SPEFs have the release build's checksums): every endpoint
meets setup and hold at SS and FF in both modes, the worst shift hold at FF
+4.8 ps, as in release 1.3. ``u_lane7/u_rx_core_reset_sync.u_bypass/B1``
stays in its list of endpoints that are not judged, at -16.3 ps of setup
at SS.

Hand-off set
------------

``make handoff`` wrote release 1.4's set into ``build/handoff``, 12 files a
level, after the hand-off SDC test passed at both levels (every worst slack
of the clean session equal to the flow's to 0.00 ps, in both modes at SS,
TT and FF).

Release 1.4, lane::

   d5fa6b58053da6e401a8c25cc2a9df71e4b439b9eb2fd1d4833dd72c0cb2d15c  23231743  cdr_lane.def
   1bcd1f891f1e754e718ef25ca3de115f289ab30b2ff63a175ab242624072e308   1865027  cdr_lane.ff.lib
   4d73ceab05edcada5e4f4f0f6c2a28bb71c093407b7298896a7e5a9ebe9f19c9    486793  cdr_lane.func.sdc
   8eaddfa9de3f5986b42d19d0e55aecf8d56e52d1ced7a0700b15ef02e58551e5  25548748  cdr_lane.gds
   fbc888bfa480a0b4c1f91571ce7605365cb6ef677ddf9de8ee6a1e75b4d0efc8     56234  cdr_lane.lef
   3b6ecd1bb6c353c5731cecc148b41595c46443a019cf00bf505b166582266d34  48526390  cdr_lane.odb
   9d958932f4bc39092b3e877d7ee4ab6a1394c7f8bf4691f1689e5c39d55960ff     23427  cdr_lane.pins.txt
   2d7b7e687371ccc871c4606f1870c4ed7e69fc548d936bc508541e690e1468ba     64509  cdr_lane.shift.sdc
   2ddc523f7a79423c7508b1448c77e3ffaa43da6712d6c8683a627827d1eee475  16970344  cdr_lane.spef
   f361b93ac3b2fcce61ac4925ee369e0983d9bc283b645d62c7c3265504653624   1815735  cdr_lane.ss.lib
   be004c8f8bc3ee232b9f7be8a42b59e3e5a16131b6e24bba85c91b962cbdab80   1836098  cdr_lane.tt.lib
   3f270055354e2e5b5318267f011087f34adf9fea61c137b47a6b45d8720ab87c   5173266  cdr_lane.v

Release 1.4, top::

   8b9042323d69e780dfff3b3ecac6db4f4471add7f80ff60ee9bd64af28e2c2df  41772031  kabru_cdr.def
   3064fe1fd4b277100cfccf2d24f594085c2f26917227e7836b495002c2989e5b   9124540  kabru_cdr.ff.lib
   7776d721b32312f0098a63b8b12c9e8234995843642694a3c6e10d251cd94443    602423  kabru_cdr.func.sdc
   e7ca66f789228958f87582688e2397878bb9c1775f999e9383cde96930513de3  70554128  kabru_cdr.gds
   4b8edaee96b19c0d9aa1a85557cf3b8618e43b4b9b3b7d7020b7215b27eb7a26    315822  kabru_cdr.lef
   44dc86d728e81f0a52ac09778bda3f993f7508c894762530de316903717bd48f  96378847  kabru_cdr.odb
   be0d845cc8677a43cbbbf2fd741780155decc8cff802d3a11c33bd8b79117c1d    126062  kabru_cdr.pins.txt
   3ee48735969cd426d70295fa2a9292eaee525023b38ecbf3041d8f93671c0022    365595  kabru_cdr.shift.sdc
   24425ba4ef823e8e649734d22813962b5e607803709f608a32ca23c229e4b5f1  17368245  kabru_cdr.spef
   96181b6e8f9a5b8665cac38d1fc810f04c411680222476351f0ca2bbfcccc5cb   8792194  kabru_cdr.ss.lib
   a745effd49d36499bd3f4cbfae3f428864a3cc4025ae26d2c4cde3a43fd6bbab   8992219  kabru_cdr.tt.lib
   bdf7456c526b278acbba5baf80a0233dfe2828ff6831ece47601fa03bf002e08  10169602  kabru_cdr.v

The LEFs, pin lists, the lane's ``shift.sdc``, the top's SDCs and the top's
DEF, database, netlist and SPEF are release 1.3's files. The lane's
``func.sdc`` is written again: its first-stage bound lists
``u_rx_core_ready_sync.meta$_DFF_P_``, and its port budgets name another
``-reference_pin``. The GDS files carry a time stamp, so their checksums
change from build to build while their content does not.

DRC draws
---------

The lane's whole-run draw covered 36 of its 64 windows, clean, but only one
of the four windows that hold ECO 3's cells (column 6 and 7, rows 4 and 5 of
the 8 x 8 grid, by the cells' positions). Two further draws on the release
build (``signoff run signoff/cdr_lane_eco3.toml --only drc --seed N``,
seeds 2 and 3, each with its own ``--out``) covered the other three, counted
by ``make drc-coverage``'s script::

   cdr_lane_eco3: drc pass, 36 windows (36 new), 0 markers, 13742 stock markers
   drc-cdr_lane_eco3-seed2: drc pass, 36 windows (15 new), 0 markers, 13536 stock markers
   drc-cdr_lane_eco3-seed3: drc pass, 36 windows (7 new), 0 markers, 13658 stock markers
   covered 58 of 64 windows in 3 draws

At the top, whose own layout is release 1.3's, only the whole run's draw
ran (130 of 649 windows, clean).
