Release 1.3
===========

Release 1.3 is commit ed2f9dd, ECO 2 on release 1.2's routed databases
(*ECO 2: RX_ACTIVE in rx reset and the held bundle in core reset*). ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` ran on a fresh clone of
it into an empty build folder, on 23 December 2026 from 07:11, and took
5,824 s (to 08:48). It rebuilt release 1.1's databases from the frozen RTL and scripts,
applied ECO 1 and then ECO 2 at both levels and wrote their GDS and views
(870 s in all), then ran the whole sign-off of the ECO'd lane (2432 s)
and then of the ECO'd top (2522 s) with ``--release``, beside the own
checks on ECO 2's databases (370 s), the Gray-bus report (35 s), the
workload on the final netlists (386 s) and the hand-off sets of release 1.3
and release 1.2 (178 s). Both configurations gave SIGNOFF PASS, the frozen
check, goals and record included, and every own check, both reports and
both hand-off sets passed.

The clone sat in ``/var/cache``, where sign-off finds no lock to compare
with, so the lock check of both whole runs stands as not applicable. The
sign-off files are those of the record runs, whose lock check passed at
both levels, and ``signoff lock`` on the release commit's tree in the main
checkout gave LOCK PASS (0 of 34 locked files missing or changed).

The record rows of both configurations in ``runs/signoff.csv`` come from
``--record`` runs in the main build (the lane at 05:23 on the tree that
c94c836 committed, the top at 06:07 on 8fc5b28's), whose figures the
release run's record check held within 2%. The release build's final DEF,
database, netlist and SPEF of the ECO'd lane, and the top's DEF, netlist
and SPEF, have the main build's checksums.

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
   * - ``cdr_lane_eco2``
     - SIGNOFF PASS, 28 checks, release
     - +23.4 ps / +8.2 ps
     - 0.18%
     - 27.1 ps
     - 7.648 mW (goal 7.75)
     - 6 / 2 / 0 (goal at most 10 added, 0 moved): 5 new cells and the
       renamed rx toggle; the swept gate and the old name
     - 29 of 30 / 19 of 20
   * - ``kabru_cdr_eco2``
     - SIGNOFF PASS, 30 checks, release
     - +9.1 ps / +10.4 ps
     - 1.14%
     - 29.2 ps
     - 90.87 mW (goal 92.0)
     - 1 / 0 / 0 (goal at most 1 added, 0 moved), counted from release
       1.1: ECO 1's buffer; none from release 1.2
     - 29 of 30 / 20 of 20

From the lane's report::

   PASS  frozen       6 of 6 items passed, 42 s
   PASS  slack        39 of 39 items passed, 57 s
   PASS  clocks       13 of 13 items passed, 176 s
   PASS  bench        17 of 17 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  mutants      2 of 2 items passed, 2068 s
   PASS  gatesim      24 of 24 items passed, 2318 s
   PASS  power        4 of 4 items passed, 2406 s
   PASS  ir           2 of 2 items passed, 2428 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdr_lane_eco2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

From the top's report::

   PASS  slack        45 of 45 items passed, 77 s
   PASS  frozen       6 of 6 items passed, 89 s
   PASS  clocks       13 of 13 items passed, 405 s
   PASS  bench        24 of 24 items passed, 1696 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  power        11 of 11 items passed, 2273 s
   PASS  ir           2 of 2 items passed, 2346 s
   PASS  mutants      2 of 2 items passed, 2518 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kabru_cdr_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Items behind the figures (from each ``report.json``)::

   cdr_lane_eco2   setup/func/SS  0.023447 ns (at least 0), u_lms_bank.g_tree[10].u_correlator.delta[0]$_DFF_P_/QN to u_lms_bank.g_thresh[1].u_integrator.acc[11]$_SDFF_PP0_/D
   cdr_lane_eco2   hold/func/FF   0.008242 ns (at least 0), u_elastic_buffer.u_write.g_entry[15].entry[117]$_SDFF_PP0_/QN to u_elastic_buffer.u_write.g_entry[7].entry[65]$_SDFF_PP0_/SI
   cdr_lane_eco2   slew/func/TT   27.087 ps (at most 60), u_lms_bank.g_tree[12].u_correlator.g_two_valued.half_delta[11]$_DFF_P_/CLK; 0 of 4677 pins over
   cdr_lane_eco2   drop/VSS       0.17943 % (at most 0.75), 1.26 mV at afe_clock_leaf_buffer_1 (17.172, 2.7)
   cdr_lane_eco2   power_mw       7.6483 (at most 7.75)
   cdr_lane_eco2   cells_added    6 (at most 10)
   cdr_lane_eco2   cells_moved    0 (at most 0)
   kabru_cdr_eco2  setup/func/SS  0.009111 ns (at least 0), mc_frame_strobe to u_frame.strobe_pin$_SDFF_PP0_/D
   kabru_cdr_eco2  hold/func/FF   0.010442 ns (at least 0), gen_hist[4].u_engine.ram_wdata[0]$_SDFF_PP0_/QN to gen_hist[4].u_engine.ram_wdata[4]$_SDFF_PP0_/SI
   kabru_cdr_eco2  slew/func/TT   29.197 ps (at most 60), gen_hist[4].u_engine.gen_entry[3].entry[1]$_DFF_P_/CLK; 0 of 4163 pins over
   kabru_cdr_eco2  drop/VDD       1.0239 % (at most 1.75), 7.17 mV at u_lane7 (544.404, 37.26)
   kabru_cdr_eco2  drop/VSS       1.1376 % (at most 1.75), 7.96 mV at u_lane0 (36.18, 37.26)
   kabru_cdr_eco2  power_mw       90.865 (at most 92)
   kabru_cdr_eco2  cells_added    1 (at most 1)
   kabru_cdr_eco2  cells_moved    0 (at most 0)

Against release 1.2 the lane's figures are unchanged at the printed
precision but power (+0.0001 mW) and the nets that the ECO rerouted (16,
counted by sign-off against release 1.2's final DEF). The same lane
mutants survive as in releases 1.0 to 1.2 (9 and 93, *Release 1.0*).
The top's figures equal release 1.2's at the printed precision, as its own
cells and wires are release 1.2's and the lanes' power is unchanged. Its
mutants are drawn afresh from the patched RTL: one of the 30 survived,
mutant 20, the set input of lane 5's ``u_rx_core_reset_sync.u_first``
stuck at 1, which lets that lane's rx side leave a core reset one rx edge
earlier than the others. No test catches it yet (README, Open).

Own checks and reports
----------------------

The own checks passed on ECO 2's databases (``make eco2-checks``, then
``make eco2-top-unchanged`` and ``make test-eco2-top-unchanged``): flat
setup +3.7 ps at core_clk (SS) and hold +8.2 ps (FF) in both modes,
core_clk insertion 480.0 ps with 64.7 ps of skew, cfg_clk insertion
325.8 ps, rx_clk skew 42.9 ps in every lane, SLVT 5.36% and 6.62%,
utilization 58.41% and 51.97%, no unknown output after reset at either
level on the patched RTL and on the final netlists, the scan shift of 8
chains and 41,355 flops with every compared bit right, every SRAM clock pin
within 60 ps at TT (worst 54.8 ps, lane 1's), and the top's final DEF,
netlist and SPEF equal to release 1.2's::

   kabru_cdr.def equals build/eco1/kabru_cdr/final/kabru_cdr.def
   kabru_cdr.v equals build/eco1/kabru_cdr/final/kabru_cdr.v
   kabru_cdr.spef equals build/eco1/kabru_cdr/final/kabru_cdr.spef
   ! make --no-print-directory TOP_UNCHANGED_FROM=build/kabru_cdr/final eco2-top-unchanged
   FAIL build/eco2/kabru_cdr/final/kabru_cdr.def differs from build/kabru_cdr/final/kabru_cdr.def, or one is missing

*Gray buses* gives a worst delay of 179.2 ps and a worst spread of 29.3 ps
at SS, as in release 1.2. *Workload on the final netlists*: the simulator
took 6 min 25 s and exited with 0, and every lane released its frames in
the common release cycle with the strobe's index, the lowest lanes (4 and
5) at 0.99972 words per rx_clk cycle.

Flat timing with the top's port budgets counted from every register of the
block (``make eco2-flat-timing-block``, in the main build, whose final
netlists and SPEFs have the release build's checksums): every endpoint
meets setup and hold at SS and FF in both modes, the worst shift hold at FF
+4.8 ps, as in release 1.2. Its list of endpoints whose every arc is cut by
case analysis shows ``u_lane7/u_rx_core_reset_sync.u_bypass/B1`` at
-16.3 ps of setup at SS, as before; those endpoints are not judged.

Hand-off sets
-------------

``make handoff`` wrote release 1.3's set into ``build/handoff`` and ``make
handoff-1.2`` release 1.2's into ``build/handoff-1.2``, 12 files a level
each, after the hand-off SDC test passed at both levels and for both
releases (every worst slack of the clean session equal to the flow's to
0.00 ps, in both modes at SS, TT and FF).

Release 1.3, lane::

   f133e1bf1bba632fdc40d3ded36cdd8eab825cf78aa71686308f68704536d8ee  23215701  cdr_lane.def
   ed8eaf86f04472aad36e6061fd5cac0eec29737747396a7b33721958a007bd9c   1865157  cdr_lane.ff.lib
   07946258a7023b655bb1ba3ec03858be6f9f59fda36f0b496ce52f02107fb157    495643  cdr_lane.func.sdc
   613906f8c6dd941b423abd082d536ea4691203248cba6e515c3d2fa1cb382730  25524984  cdr_lane.gds
   fbc888bfa480a0b4c1f91571ce7605365cb6ef677ddf9de8ee6a1e75b4d0efc8     56234  cdr_lane.lef
   ecfd5c20f02fa14f441e9952bef3a3438eeb0aa332f376f04120045022f146ef  48506122  cdr_lane.odb
   9d958932f4bc39092b3e877d7ee4ab6a1394c7f8bf4691f1689e5c39d55960ff     23427  cdr_lane.pins.txt
   2d7b7e687371ccc871c4606f1870c4ed7e69fc548d936bc508541e690e1468ba     64509  cdr_lane.shift.sdc
   85dd5dc850f55445dda2d4c6960af34347ecdb4d313631a30e99606f00dcf8a7  16928838  cdr_lane.spef
   af6d999be00134617ed629a29724b87fb30ecefd93f818b3f6c124c2cf0e74cf   1815802  cdr_lane.ss.lib
   90a28a48b485dffeb6562c95365743a40853f77c6280100f47707ec41a76995a   1836271  cdr_lane.tt.lib
   cab293812bee47101480720284ef55257be60a69cfeb5aef14d571007bfac69f   5173197  cdr_lane.v

Release 1.3, top::

   8b9042323d69e780dfff3b3ecac6db4f4471add7f80ff60ee9bd64af28e2c2df  41772031  kabru_cdr.def
   be9932746065db902d084101f7508ab7878f84d60e741e30698a2a24fc9e247f   9124520  kabru_cdr.ff.lib
   7776d721b32312f0098a63b8b12c9e8234995843642694a3c6e10d251cd94443    602423  kabru_cdr.func.sdc
   76dc0cb3f7d23392240089ee051b6bc1302b38e05b7fa2fca1d6670d78d92ef2  70530364  kabru_cdr.gds
   4b8edaee96b19c0d9aa1a85557cf3b8618e43b4b9b3b7d7020b7215b27eb7a26    315822  kabru_cdr.lef
   44dc86d728e81f0a52ac09778bda3f993f7508c894762530de316903717bd48f  96378847  kabru_cdr.odb
   be0d845cc8677a43cbbbf2fd741780155decc8cff802d3a11c33bd8b79117c1d    126062  kabru_cdr.pins.txt
   3ee48735969cd426d70295fa2a9292eaee525023b38ecbf3041d8f93671c0022    365595  kabru_cdr.shift.sdc
   24425ba4ef823e8e649734d22813962b5e607803709f608a32ca23c229e4b5f1  17368245  kabru_cdr.spef
   bb0aac0c692572e9729df44225bb86281e74a9b7fb022b4d825404defef2b2f9   8792146  kabru_cdr.ss.lib
   7b19ef623239de4fb168920ed189d9a5b13eaeebba9ab30b3f4b1f6ec7c7538e   8992160  kabru_cdr.tt.lib
   bdf7456c526b278acbba5baf80a0233dfe2828ff6831ece47601fa03bf002e08  10169602  kabru_cdr.v

The LEF, pin lists and SDCs of both levels, and the top's DEF, database,
netlist and SPEF, are release 1.2's files. The lane's Liberty views and the
top's are written again. The GDS files carry a time stamp, so their
checksums change from build to build while their content does not.

``build/handoff-1.2``'s manifests list, for every file but the two GDS, the
checksums of release 1.2's manifests (*Release 1.2*, "Hand-off sets").

DRC draws
---------

The lane's whole-run draw covered 36 of its 64 windows, clean, the windows
of ECO 2's cells among them: (7, 0) and (7, 1) for the rx toggle's cone,
(6, 5) for the held gate's enable (column, row of the 8 x 8 grid, by the
positions of the cells; both orders are in the draw). At the top, the
release run's draw and two further draws on the main build's databases
(``signoff run signoff/kabru_cdr_eco2.toml --only drc --seed N``, seeds 2
and 3; the same final DEF and lane) counted by ``make drc-coverage``'s
script::

   kabru_cdr_eco2: drc pass, 130 windows (130 new), 0 markers, 121482 stock markers
   drc-kabru_cdr_eco2-seed2: drc pass, 130 windows (50 new), 0 markers, 120979 stock markers
   drc-kabru_cdr_eco2-seed3: drc pass, 130 windows (43 new), 0 markers, 120089 stock markers
   covered 223 of 649 windows in 3 draws

Seed 3 drew window (0, 8), which holds ECO 1's SRAM clock buffer and the two
nets it split, left undrawn in release 1.2. Seeds 4 and 5 were stopped
before they ended, to leave the cores to the release run.
