Release 1.2
===========

Release 1.2 is commit 26b32f6, ECO 1 on release 1.1's routed databases
(*ECO 1: sticky loss of lock*). ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14`` ran on a fresh clone of it into an empty build folder, on 22 December 2026
from 15:44, and took 126 min (to 17:50). It rebuilt release 1.1's databases from the
frozen RTL and scripts to GDS and views, applied the ECO at both levels and
wrote their GDS and views (1006 s in all), then ran the whole
sign-off of the ECO'd lane (3091 s) and then of the ECO'd top
(3489 s) with ``--release``, beside the own checks on the ECO'd
databases (614 s), the Gray-bus report (55 s), the workload
on the final netlists (744 s) and the hand-off sets of release 1.2 and
release 1.1 (163 s). Both ECO configurations gave SIGNOFF PASS, the
frozen check, goals and record included, and every own check, both reports
and both hand-off sets passed.

The run did not sign off the base configurations (``signoff/cdr_lane.toml``,
``signoff/kabru_cdr.toml``) again. Their databases are release 1.1's: the
rebuilt final DEF, database, netlist and SPEF of both levels have the
checksums of release 1.1's manifests (*Release 1.1*), shown under *Release
1.1's databases* below.

The record rows of both ECO configurations in ``runs/signoff.csv`` come
from the ``--record`` run of ``make signoff`` on a fresh clone of 590c581
(22 December from 13:01 to 15:25, both levels SIGNOFF PASS), whose figures the
release run's record check held within 2%. The commits between 590c581 and
26b32f6 change the make targets of the hand-off sets and records only. A
first release start at 64f78db stopped in its layout step, because
``make``'s base targets still asked for ``handoff``, which now names release
1.2's set (*ECO 1*, "Runs so far").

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
   * - ``cdr_lane_eco1``
     - SIGNOFF PASS, 29 checks, release
     - +23.4 ps / +8.2 ps
     - 0.18%
     - 27.1 ps
     - 7.648 mW (goal 7.75)
     - 109 / 12 / 0 (goal at most 218 added, 0 moved)
     - 29 of 30 / 19 of 20
   * - ``kabru_cdr_eco1``
     - SIGNOFF PASS, 31 checks, release
     - +9.1 ps / +10.4 ps
     - 1.14%
     - 29.2 ps
     - 90.86 mW (goal 92.0)
     - 1 / 0 / 0 (goal at most 2 added, 0 moved)
     - 30 of 30 / 20 of 20

From the lane's report::

   PASS  frozen       6 of 6 items passed, 115 s
   PASS  slack        39 of 39 items passed, 131 s
   PASS  clocks       13 of 13 items passed, 307 s
   PASS  drc          3 of 3 items passed, 2041 s
   PASS  bench        17 of 17 items passed, 2070 s
   PASS  gatesim      24 of 24 items passed, 2735 s
   PASS  mutants      2 of 2 items passed, 2821 s
   PASS  power        4 of 4 items passed, 3043 s
   PASS  ir           2 of 2 items passed, 3082 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdr_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

From the top's report::

   PASS  slack        45 of 45 items passed, 142 s
   PASS  frozen       6 of 6 items passed, 163 s
   PASS  clocks       13 of 13 items passed, 756 s
   PASS  bench        24 of 24 items passed, 2415 s
   PASS  gatesim      24 of 24 items passed, 2820 s
   PASS  power        11 of 11 items passed, 2858 s
   PASS  ir           2 of 2 items passed, 3054 s
   PASS  drc          3 of 3 items passed, 3184 s
   PASS  mutants      2 of 2 items passed, 3480 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kabru_cdr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Items behind the figures (from each ``report.json``)::

   cdr_lane_eco1   setup/func/SS  0.023447 ns (at least 0), u_lms_bank.g_tree[10].u_correlator.delta[0]$_DFF_P_/QN to u_lms_bank.g_thresh[1].u_integrator.acc[11]$_SDFF_PP0_/D
   cdr_lane_eco1   hold/func/FF   0.008242 ns (at least 0), u_elastic_buffer.u_write.g_entry[15].entry[117]$_SDFF_PP0_/QN to u_elastic_buffer.u_write.g_entry[7].entry[65]$_SDFF_PP0_/SI
   cdr_lane_eco1   slew/func/TT   27.087 ps (at most 60), u_lms_bank.g_tree[12].u_correlator.g_two_valued.half_delta[11]$_DFF_P_/CLK; 0 of 4677 pins over
   cdr_lane_eco1   drop/VSS       0.17943 % (at most 0.75), 1.26 mV at afe_clock_leaf_buffer_1 (17.172, 2.7)
   cdr_lane_eco1   power_mw       7.6483 (at most 7.75)
   cdr_lane_eco1   cells_added    109 (at most 218)
   cdr_lane_eco1   cells_moved    0 (at most 0)
   kabru_cdr_eco1  setup/func/SS  0.009111 ns (at least 0), mc_frame_strobe to u_frame.strobe_pin$_SDFF_PP0_/D
   kabru_cdr_eco1  hold/func/FF   0.010442 ns (at least 0), gen_hist[4].u_engine.ram_wdata[0]$_SDFF_PP0_/QN to gen_hist[4].u_engine.ram_wdata[4]$_SDFF_PP0_/SI
   kabru_cdr_eco1  slew/func/TT   29.197 ps (at most 60), gen_hist[4].u_engine.gen_entry[3].entry[1]$_DFF_P_/CLK; 0 of 4163 pins over
   kabru_cdr_eco1  drop/VDD       1.0239 % (at most 1.75), 7.17 mV at u_lane7 (544.404, 37.26)
   kabru_cdr_eco1  drop/VSS       1.1374 % (at most 1.75), 7.96 mV at u_lane0 (36.18, 37.26)
   kabru_cdr_eco1  power_mw       90.865 (at most 92)
   kabru_cdr_eco1  cells_added    1 (at most 2)
   kabru_cdr_eco1  cells_moved    0 (at most 0)

Against release 1.1 the lane's setup slack fell 0.5 ps on the same path,
and the rest is unchanged at the printed precision but power (+0.005 mW)
and the nets that the ECO rerouted. The top's worst setup path is still
``mc_frame_strobe`` to ``u_frame.strobe_pin``, 0.8 ps better than in 1.1,
with the hold buffers that release 1.1's flow put on it (*ECO 1*, "Two
figures of release 1.1"). The top's mutants were all caught, where release
1.1 let top mutant 3 survive.

Own checks and reports
----------------------

The own checks passed on the ECO'd databases (``make eco-checks``): flat
setup +3.7 ps at core_clk (SS) and hold +8.2 ps (FF) in both modes,
core_clk insertion 480.0 ps with 64.7 ps of skew, cfg_clk insertion
325.8 ps, rx_clk skew 42.9 ps in every lane, SLVT 5.35% and 6.62%,
utilization 58.40% and 51.97%, the pad points equal to the layout's (45
for VDD, 44 for VSS), no unknown output after reset at either level on
the patched RTL and on the final netlists, the scan shift of 8 chains and
41,355 flops with every compared bit right (chain lengths in *Kabru-CDR
integration notes*, "Scan"), and every SRAM clock pin within 60 ps at TT::

   SRAM clock pin                                      TT ps    SS ps
   gen_hist[0].u_engine.u_ram.u_sram/clk                18.8     26.3
   gen_hist[1].u_engine.u_ram.u_sram/clk                54.8     67.6
   gen_hist[2].u_engine.u_ram.u_sram/clk                37.4     45.9
   gen_hist[3].u_engine.u_ram.u_sram/clk                39.7     48.4
   gen_hist[4].u_engine.u_ram.u_sram/clk                30.3     42.6
   gen_hist[5].u_engine.u_ram.u_sram/clk                45.2     67.2
   gen_hist[6].u_engine.u_ram.u_sram/clk                31.1     44.0
   gen_hist[7].u_engine.u_ram.u_sram/clk                36.9     49.4
   PASS 8 SRAM clock pins, worst 54.8 ps at TT (limit 60)

*Gray buses* gives a worst delay of 179.2 ps and a worst spread of 29.3 ps
at SS, as in release 1.1. *Workload on the final netlists*: the simulator took 12 min 23 s and exited with 0, and every lane released its frames in the common release cycle with the strobe's index, the lowest lane (4) at 0.99972 words per rx_clk cycle.

Flat timing with the top's port budgets counted from the mean arrival at
every register of the block (``make eco-flat-timing-block``, on the record
build, whose final netlists and SPEFs have the release build's
checksums): every endpoint meets setup and hold at SS and FF in both
modes, the worst shift hold at FF +4.8 ps at ``scan_out[2]``, so
``scan_out[4]``, 4.4 ps short in release 1.0, has at least that. Its
list of endpoints whose every arc is cut by case analysis shows
``u_lane7/u_rx_core_reset_sync.u_bypass/B1`` at -16.3 ps of setup at SS,
as in release 1.1; those endpoints are not judged.

Hand-off sets
-------------

``make handoff`` wrote release 1.2's set into ``build/handoff`` and
``make handoff-1.1`` release 1.1's into ``build/handoff-1.1``, 12 files a
level each, after the hand-off SDC test passed at both levels and for both
releases (every worst slack of the clean session equal to the flow's to
0.00 ps, in both modes at SS, TT and FF).

Release 1.2, lane::

   b6af50b77830b837930f408a49ed847b1219ab1b1d837067bf9347e0faaac883  23213845  cdr_lane.def
   9985ee60275415a1bd4035b55c191d77a2dda5b04186fb0c0ba7161f26f22c30   1865223  cdr_lane.ff.lib
   07946258a7023b655bb1ba3ec03858be6f9f59fda36f0b496ce52f02107fb157    495643  cdr_lane.func.sdc
   83406c392c6a6ec62f246055133850552f39da4940bd3795d21992e9fc11f10b  25516480  cdr_lane.gds
   fbc888bfa480a0b4c1f91571ce7605365cb6ef677ddf9de8ee6a1e75b4d0efc8     56234  cdr_lane.lef
   b42ecb429f08b9368b1c39f38d79379f950ef69e00846dd320d413175167a110  48503925  cdr_lane.odb
   9d958932f4bc39092b3e877d7ee4ab6a1394c7f8bf4691f1689e5c39d55960ff     23427  cdr_lane.pins.txt
   2d7b7e687371ccc871c4606f1870c4ed7e69fc548d936bc508541e690e1468ba     64509  cdr_lane.shift.sdc
   0acb630eb6a9e81290bd7327cc2855c5b64b3511a34a1fc10eb968c683ac460b  16924115  cdr_lane.spef
   7564405a08cfa2d0feab010a716c5da7a4d0e75c746fd3bd93c6a7a21bc7286a   1815941  cdr_lane.ss.lib
   4235c79b970260e474e714167d9892498b6d5ff0f0615ffde2e13154f0a9da7d   1836111  cdr_lane.tt.lib
   cfe41d42b8db8be9ef2c6a9920fa1b3e3222a6cc6ba5f0e4f4af117583b6a14d   5173143  cdr_lane.v

Release 1.2, top::

   8b9042323d69e780dfff3b3ecac6db4f4471add7f80ff60ee9bd64af28e2c2df  41772031  kabru_cdr.def
   daeede7549d17999f150c1a65ffc501b0d856effc4f5e787da8e8ba5ee47a2b7   9123511  kabru_cdr.ff.lib
   7776d721b32312f0098a63b8b12c9e8234995843642694a3c6e10d251cd94443    602423  kabru_cdr.func.sdc
   4a9be49370c4a89392aadeeb79508126a00a7be8e556e9fe3f1d7455b1f199e3  70521914  kabru_cdr.gds
   4b8edaee96b19c0d9aa1a85557cf3b8618e43b4b9b3b7d7020b7215b27eb7a26    315822  kabru_cdr.lef
   44dc86d728e81f0a52ac09778bda3f993f7508c894762530de316903717bd48f  96378847  kabru_cdr.odb
   be0d845cc8677a43cbbbf2fd741780155decc8cff802d3a11c33bd8b79117c1d    126062  kabru_cdr.pins.txt
   3ee48735969cd426d70295fa2a9292eaee525023b38ecbf3041d8f93671c0022    365595  kabru_cdr.shift.sdc
   24425ba4ef823e8e649734d22813962b5e607803709f608a32ca23c229e4b5f1  17368245  kabru_cdr.spef
   dc450c8e43ed97c1a71f61403101014481bb7c1552bdcbe40dcd2022b81d4fdd   8792650  kabru_cdr.ss.lib
   52738f1fd011f315ad95456e82090e0cc4968633e7dd2cd13d72cb319a44f347   8990608  kabru_cdr.tt.lib
   bdf7456c526b278acbba5baf80a0233dfe2828ff6831ece47601fa03bf002e08  10169602  kabru_cdr.v

The LEF and pin lists of both levels and the lane's two SDCs are release
1.1's files; the GDS files carry a time stamp, so their checksums change
from build to build while their content does not.

Release 1.1's databases
~~~~~~~~~~~~~~~~~~~~~~~

``build/handoff-1.1``'s manifests list for every file but the two GDS the
checksums of release 1.1's manifests (*Release 1.1*, "Hand-off set"), the
final DEF, database, netlist and SPEF of both levels among them::

   b37a39e20de93fd73a8502e2fbbdf3f0b0793132687b95eae270f309de7b0bae  23136215  cdr_lane.def
   895315cc217ee61b839edade1fc97409514da75040a8ba798265711cb75ab326   1864736  cdr_lane.ff.lib
   07946258a7023b655bb1ba3ec03858be6f9f59fda36f0b496ce52f02107fb157    495643  cdr_lane.func.sdc
   60f2c7447d6c2ec20f40b2dfd34dec40f4547c910829c941fc4d49c60a27a7a2  25408514  cdr_lane.gds
   fbc888bfa480a0b4c1f91571ce7605365cb6ef677ddf9de8ee6a1e75b4d0efc8     56234  cdr_lane.lef
   190d7d9fcd533aee49fe75151acea8c64fdf5cb3f834ffa3bf04e72d27ceb375  48394214  cdr_lane.odb
   9d958932f4bc39092b3e877d7ee4ab6a1394c7f8bf4691f1689e5c39d55960ff     23427  cdr_lane.pins.txt
   2d7b7e687371ccc871c4606f1870c4ed7e69fc548d936bc508541e690e1468ba     64509  cdr_lane.shift.sdc
   caedd926279f47083063d501f816760a90e3661baba3030f27529fee898bfb6b  16836768  cdr_lane.spef
   7c8fb211ff9257de9691cb39975839ddfffd0cda39668c14933e8ff1a85f54cf   1815959  cdr_lane.ss.lib
   b2aaaa64478e99a8c0b95a4f8cd1b424ad398d7f0f4170802382f80babbdf932   1836577  cdr_lane.tt.lib
   40dcbecb9a815c14361f80621e4ec9a5a354453e8d4ca3ba6eaf69e599084e36   5171836  cdr_lane.v
   d84d1dd493d6e6068a0125428a89a8f05b16b763cf49724d3ee9d8917c9c6e9f  41771922  kabru_cdr.def
   833473bff5d43e6581b4baafd5489e5b3ed3b09b0d6ba422e92ae3a45934b9cb   9123556  kabru_cdr.ff.lib
   b73937beb77e928eca1e56865767942b47c2479291e034179043af54a7848d8e    602181  kabru_cdr.func.sdc
   214bb9ba665b64a257c5a07d8cbbb894d9584e475ee61621f0ea9d11695de729  70413578  kabru_cdr.gds
   4b8edaee96b19c0d9aa1a85557cf3b8618e43b4b9b3b7d7020b7215b27eb7a26    315822  kabru_cdr.lef
   f5b275474fb071e7a35d0f3ccbb77e62e3ce90b6ced34f5d4e160f62a75d1316  96397535  kabru_cdr.odb
   be0d845cc8677a43cbbbf2fd741780155decc8cff802d3a11c33bd8b79117c1d    126062  kabru_cdr.pins.txt
   ec2b31d105f9a73da93391b71a734314bcdba84453de34b6eee42b855fdf219f    365335  kabru_cdr.shift.sdc
   aa33d50b3efa1e2bd0221361004faac795914e6d5f5ae68c56f157653a1560a6  17367788  kabru_cdr.spef
   11ca69fac82ae9d9b16f393b6b0bac8b340d0fa6de89c1b5dedf9da4204b3d77   8792668  kabru_cdr.ss.lib
   f4e4242089a1c5b70e0e2dab8716035cf041f6f69dc968916d64c1b6ccbe0231   8990649  kabru_cdr.tt.lib
   71ee06894469a7949ec53a6e54c6fb49a5dc090eefccb9e1c85cf67aca706c46  10169824  kabru_cdr.v

DRC draws
---------

The lane's draws ran on the record build at 590c581: the whole run's draw
and ``--only drc --seed N`` runs for seeds 2 to 5, each with its own
``--out``. That build's ECO'd lane GDS differs from the release build's in 1,116 bytes, all in the time fields of the library and cell headers: with those fields blanked, the two files give the same sha256 (an ad hoc comparison, not part of the repository). The final DEF, netlist and SPEF of both ECO'd levels have the same checksums in both builds. ``make
drc-coverage``'s script counted the windows::

   cdr_lane_eco1: drc pass, 36 windows (36 new), 0 markers, 13744 stock markers
   drc-cdr_lane_eco1-seed2: drc pass, 36 windows (15 new), 0 markers, 13532 stock markers
   drc-cdr_lane_eco1-seed3: drc pass, 36 windows (8 new), 0 markers, 13666 stock markers
   drc-cdr_lane_eco1-seed4: drc pass, 36 windows (4 new), 0 markers, 13841 stock markers
   drc-cdr_lane_eco1-seed5: drc pass, 36 windows (1 new), 0 markers, 13742 stock markers
   covered 64 of 64 windows in 5 draws

The ECO's new lane cells lie in windows (6, 5) and (6, 6) of the 8 x 8
grid, and both were drawn. Seed 6 was stopped before it ended, as the
first five draws already covered every window. At the top, the release
run's draw of 130 of 649 windows was clean (130 windows, 0 markers, 121,482 stock markers), but it did not
include window (0, 8), which holds the new SRAM clock buffer, and no
further top draw was run: the router reported no violation there, and
the top's window stays open (README, Open).
