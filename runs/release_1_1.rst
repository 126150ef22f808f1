Release 1.1
===========

Release 1.1 is commit ba7ebc5. ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of it into an empty build folder, on 21 December 2026
from 23:37, and took 86 min. It rebuilt both levels to GDS and views in
345 s, then ran the whole sign-off of the lane (1,902 s) and then of the top
(2,907 s) with ``--release``, beside the own checks (273 s), the Gray-bus
report (22 s), the workload on the final netlists (426 s) and the hand-off
set. Both levels gave SIGNOFF PASS, goals and record included, and every
own check, both reports and the hand-off set passed.

The lane's final DEF, database, netlist and SPEF are those of the candidate
run at c789d4e (same checksums in the manifests below). The top differs from
the candidate by the ECO stage's split of one clock leaf net (402dc71,
*Runs*, "Top kabru_cdr, release 1.1 (clock slew ECO, 402dc71)"). The
commits after 402dc71 change records only.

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
     - mutants, all / control
   * - ``cdr_lane``
     - SIGNOFF PASS, 28 checks, release
     - +23.9 ps / +8.2 ps
     - 0.18%
     - 27.1 ps
     - 7.644 mW (goal 7.75)
     - 28 of 30 / 19 of 20
   * - ``kabru_cdr``
     - SIGNOFF PASS, 30 checks, release
     - +8.3 ps / +10.4 ps
     - 1.14%
     - 29.2 ps
     - 90.83 mW (goal 92.0)
     - 29 of 30 / 20 of 20

From the lane's report::

   PASS  slack        39 of 39 items passed, 46 s
   PASS  clocks       13 of 13 items passed, 169 s
   PASS  power        4 of 4 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 1899 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

From the top's report::

   PASS  slack        45 of 45 items passed, 137 s
   PASS  clocks       13 of 13 items passed, 657 s
   PASS  power        11 of 11 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 2089 s
   PASS  drc          3 of 3 items passed, 2681 s
   PASS  mutants      2 of 2 items passed, 2903 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kabru_cdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items behind the figures (from each ``report.json``)::

   cdr_lane   setup/func/SS   0.023899 ns, u_lms_bank.g_tree[10].u_correlator.delta[0] to u_lms_bank.g_thresh[1].u_integrator.acc[11]
   cdr_lane   slew/func/TT    27.087 ps (at most 60); 0 of 4675 pins over
   cdr_lane   drop/VSS        0.17943 % (at most 0.75)
   cdr_lane   power_mw        7.6436 (at most 7.75)
   kabru_cdr  setup/func/SS   0.008346 ns, mc_frame_strobe to u_frame.strobe_pin
   kabru_cdr  hold/func/FF    0.010442 ns
   kabru_cdr  slew/func/TT    29.197 ps (at most 60), gen_hist[4].u_engine.gen_entry[3].entry[1]/CLK; 0 of 4163 pins over
   kabru_cdr  drop/VDD        1.0233 % (at most 1.75); drop/VSS 1.1369 %
   kabru_cdr  power_mw        90.826 (at most 92)

The top's clock slew, which failed the candidate at 68.98 ps, is now
29.2 ps at its worst pin, the figure that the ``--only`` run on the same
layout gave (*Runs*). The IR drop of the whole run, 1.02% on VDD and 1.14%
on VSS, is the signed-off figure. The ``--only ir`` run recorded in *Runs*
gave 0.61% on the same layout, so the two kinds of run do not give the
same IR figure, and only the whole run's is quoted.

Own checks and reports
----------------------

The own checks passed: flat setup +2.8 ps at core_clk (SS) and hold
+8.2 ps (FF), core_clk insertion 483.5 ps with 68.2 ps of skew, cfg_clk
insertion 325.8 ps, rx_clk skew 42.9 ps in every lane, SLVT 5.34% and
6.62%, utilization 58.25% and 51.97%, the pad points equal to the layout's
(45 for VDD, 44 for VSS), no unknown output after reset at either level,
and the scan shift of 8 chains and 41,339 flops with every compared bit
right. *Gray buses* gives a worst delay of 179.2 ps and a worst spread of
29.3 ps at SS, as for the candidate. *Workload on the final netlists*: the
simulator took 7 min 6 s, and every lane released its frames in the common
release cycle with the strobe's index, the lowest lane at 0.99972 words per
rx_clk cycle, 1.000 to three decimals.

Hand-off set
------------

``make handoff`` wrote both folders with their manifests, 12 files each,
after the hand-off SDC test passed at both levels (every worst slack of
the clean session equal to the flow's to 0.00 ps, in both modes at SS, TT
and FF). From ``build/handoff``.

Lane::

   b37a39e20de93fd73a8502e2fbbdf3f0b0793132687b95eae270f309de7b0bae  23136215  cdr_lane.def
   895315cc217ee61b839edade1fc97409514da75040a8ba798265711cb75ab326   1864736  cdr_lane.ff.lib
   07946258a7023b655bb1ba3ec03858be6f9f59fda36f0b496ce52f02107fb157    495643  cdr_lane.func.sdc
   393f38e703a4bab7f365b126ad9004b0aa2bc8491e342fd6acbea386e869d7e6  25408514  cdr_lane.gds
   fbc888bfa480a0b4c1f91571ce7605365cb6ef677ddf9de8ee6a1e75b4d0efc8     56234  cdr_lane.lef
   190d7d9fcd533aee49fe75151acea8c64fdf5cb3f834ffa3bf04e72d27ceb375  48394214  cdr_lane.odb
   9d958932f4bc39092b3e877d7ee4ab6a1394c7f8bf4691f1689e5c39d55960ff     23427  cdr_lane.pins.txt
   2d7b7e687371ccc871c4606f1870c4ed7e69fc548d936bc508541e690e1468ba     64509  cdr_lane.shift.sdc
   caedd926279f47083063d501f816760a90e3661baba3030f27529fee898bfb6b  16836768  cdr_lane.spef
   7c8fb211ff9257de9691cb39975839ddfffd0cda39668c14933e8ff1a85f54cf   1815959  cdr_lane.ss.lib
   b2aaaa64478e99a8c0b95a4f8cd1b424ad398d7f0f4170802382f80babbdf932   1836577  cdr_lane.tt.lib
   40dcbecb9a815c14361f80621e4ec9a5a354453e8d4ca3ba6eaf69e599084e36   5171836  cdr_lane.v

Top::

   d84d1dd493d6e6068a0125428a89a8f05b16b763cf49724d3ee9d8917c9c6e9f  41771922  kabru_cdr.def
   833473bff5d43e6581b4baafd5489e5b3ed3b09b0d6ba422e92ae3a45934b9cb   9123556  kabru_cdr.ff.lib
   b73937beb77e928eca1e56865767942b47c2479291e034179043af54a7848d8e    602181  kabru_cdr.func.sdc
   35e64662c4df28f643d53617db2c0f665233c92446064c5ac1909b193b4c4600  70413578  kabru_cdr.gds
   4b8edaee96b19c0d9aa1a85557cf3b8618e43b4b9b3b7d7020b7215b27eb7a26    315822  kabru_cdr.lef
   f5b275474fb071e7a35d0f3ccbb77e62e3ce90b6ced34f5d4e160f62a75d1316  96397535  kabru_cdr.odb
   be0d845cc8677a43cbbbf2fd741780155decc8cff802d3a11c33bd8b79117c1d    126062  kabru_cdr.pins.txt
   ec2b31d105f9a73da93391b71a734314bcdba84453de34b6eee42b855fdf219f    365335  kabru_cdr.shift.sdc
   aa33d50b3efa1e2bd0221361004faac795914e6d5f5ae68c56f157653a1560a6  17367788  kabru_cdr.spef
   11ca69fac82ae9d9b16f393b6b0bac8b340d0fa6de89c1b5dedf9da4204b3d77   8792668  kabru_cdr.ss.lib
   f4e4242089a1c5b70e0e2dab8716035cf041f6f69dc968916d64c1b6ccbe0231   8990649  kabru_cdr.tt.lib
   71ee06894469a7949ec53a6e54c6fb49a5dc090eefccb9e1c85cf67aca706c46  10169824  kabru_cdr.v

The GDS files carry a time stamp, so their checksums change from build to
build while their content does not.

DRC draws
---------

Every draw ran on the release build's databases: the release run's own
draw of each level and further ``--only drc --seed N`` runs, each with its
own ``--out``, started once the run had written its GDS. ``make
drc-coverage``'s script counts the windows (``DRC_DRAWS_LANE`` and
``DRC_DRAWS_TOP`` set to these folders).

Lane, the release run's draw and seeds 2 to 6::

   cdr_lane: drc pass, 36 windows (36 new), 0 markers, 13704 stock markers
   drc-cdr_lane-seed2: drc pass, 36 windows (15 new), 0 markers, 13494 stock markers
   drc-cdr_lane-seed3: drc pass, 36 windows (8 new), 0 markers, 13630 stock markers
   drc-cdr_lane-seed4: drc pass, 36 windows (4 new), 0 markers, 13799 stock markers
   drc-cdr_lane-seed5: drc pass, 36 windows (1 new), 0 markers, 13744 stock markers
   drc-cdr_lane-seed6: drc pass, 36 windows (0 new), 0 markers, 13350 stock markers
   covered 64 of 64 windows in 6 draws

Top, the release run's draw and seeds 2 to 14::

   kabru_cdr: drc pass, 130 windows (130 new), 0 markers, 121442 stock markers
   drc-kabru_cdr-seed2: drc pass, 130 windows (50 new), 0 markers, 120947 stock markers
   drc-kabru_cdr-seed3: drc pass, 130 windows (43 new), 0 markers, 120047 stock markers
   drc-kabru_cdr-seed4: drc pass, 130 windows (36 new), 0 markers, 124343 stock markers
   drc-kabru_cdr-seed5: drc pass, 130 windows (33 new), 0 markers, 122761 stock markers
   drc-kabru_cdr-seed6: drc pass, 130 windows (31 new), 0 markers, 124860 stock markers
   drc-kabru_cdr-seed7: drc pass, 130 windows (32 new), 0 markers, 124805 stock markers
   drc-kabru_cdr-seed8: drc pass, 130 windows (29 new), 0 markers, 124475 stock markers
   drc-kabru_cdr-seed9: drc pass, 130 windows (17 new), 0 markers, 121614 stock markers
   drc-kabru_cdr-seed10: drc pass, 130 windows (19 new), 0 markers, 125755 stock markers
   drc-kabru_cdr-seed11: drc pass, 130 windows (15 new), 0 markers, 126100 stock markers
   drc-kabru_cdr-seed12: drc pass, 130 windows (11 new), 0 markers, 124577 stock markers
   drc-kabru_cdr-seed13: drc pass, 130 windows (15 new), 0 markers, 123389 stock markers
   drc-kabru_cdr-seed14: drc pass, 130 windows (10 new), 0 markers, 124023 stock markers
   covered 471 of 649 windows in 14 draws

No draw found a marker outside the rules that stock blocks break too. The
lane's 64 windows are all checked, and the top's 14 draws reached 471 of
its 649 windows. The first eight draws covered 384 windows, and seeds 9 to
14 ran on cores that stood idle after the release run. Each further draw
found fewer new windows (10 to 19 for the last six), so a full cover of the
top would take many more. The stock markers of
all draws together fall in these rules, none judged:

.. list-table::
   :header-rows: 1

   * - rule
     - lane markers, 6 draws
     - top markers, 14 draws
   * - ``V7.M8.AUX.2``
     - 0
     - 852,737
   * - ``V6.M7.AUX.2``
     - 0
     - 201,168
   * - ``V4.M5.AUX.2``
     - 31,050
     - 190,199
   * - ``V5.M6.AUX.2``
     - 0
     - 179,953
   * - ``M1.S.2``
     - 16,073
     - 97,465
   * - ``LIG.S.4-5``
     - 16,117
     - 97,158
   * - ``V2.M3.AUX.2``
     - 15,525
     - 70,263
   * - ``M4.S.5``
     - 2,514
     - 30,297
   * - ``M5.S.5``
     - 0
     - 5,606
   * - ``V0.S.1``
     - 142
     - 1,654
   * - ``GATE.S.1``
     - 0
     - 1,232
   * - ``LIG.LISD.S.7``
     - 52
     - 408
   * - ``M4.S.3``
     - 157
     - 401
   * - ``V1.S.4``
     - 32
     - 283
   * - ``M4.S.4``
     - 43
     - 176
   * - ``LIG.SDT.S.8``
     - 16
     - 138

After the release
-----------------

Two mutants survive on RTL changed for release 1.1, lane 3 and top 3
(*Lane power, release 1.1*). After the run they were added to
``signoff/pending`` as the project's own rows, since both levels' mutant
checks pass and a sign-off row under them would stand with nothing
failing. To see that such rows leave a release open to nothing, the lane's
whole sign-off ran again with ``--release`` on the release build's
databases from a clone holding them, and gave SIGNOFF PASS with the same
figures (28 passed, 7.6436 mW, setup +23.9 ps, hold +8.2 ps).

Candidate at c789d4e
--------------------

The first release run, on a fresh clone of c789d4e on 21 December 2026
from 19:57, took 89 min. The lane gave SIGNOFF PASS with ``--release``
(the same figures as above). The top gave SIGNOFF FAIL on clocks alone,
with 29 checks passed, goals and record among them::

   FAIL  clocks       11 of 13 items passed, 1564 s
           fail slew/func/TT: 68.98 ps (at most 60), gen_hist[5].u_engine.gen_entry[0].entry[29]$_DFF_P_/CLK; 16 of 4163 pins over
           fail slew/shift/TT: 68.98 ps (at most 60), gen_hist[5].u_engine.gen_entry[0].entry[29]$_DFF_P_/CLK; 16 of 4163 pins over
   SIGNOFF FAIL kabru_cdr (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The failing pins hung on ``clknet_0__05371_``, which a BUFx16f drove
behind the clock gate of lane 5's histogram entry 0. The net came out of
the tree builder after the clock roots moved to the M5 strap at 207.4 um
(bd35674). An ``--only slack,electrical,clocks`` run on that layout had
already shown this failure beside its setup miss, and only the setup line
had been read then. The ECO stage now splits such a net (402dc71), and the
run above is the release run that followed. Its other figures were setup
+8.1 ps and hold +10.4 ps at the top, and the same own checks, reports and
lane hand-off files as above.

Two earlier starts of the candidate's run were stopped by hand before a
verdict: at 1451f42, once an ``--only ir`` run beside it showed the top's
VSS drop still at 2.0% with the pad points corrected, and at cdc3e70,
because the top's setup slack had moved beyond the record's tolerance.
