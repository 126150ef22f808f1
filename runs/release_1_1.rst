Release 1.1 candidate
=====================

The release 1.1 candidate is commit c789d4e. ``make signoff
SIGNOFF_FLAGS=--release`` ran on a fresh clone of it into an empty build
folder, on 21 December 2026 from 19:57, and took 89 min. It rebuilt both
levels to GDS and views in 579 s, then ran the whole sign-off of the lane
(2,396 s) and then of the top (2,369 s) with ``--release``, beside the own
checks (486 s), the Gray-bus report (49 s), the workload on the final
netlists (544 s) and the hand-off set. The lane gave SIGNOFF PASS. The top
gave SIGNOFF FAIL on clocks alone, with 29 checks passed, goals and record
among them, so release 1.1 is not signed off. Every own check, the reports
and the hand-off set passed.

The build matched the record run's (7884336) for the lane: same final DEF
and netlist, and GDS files that differ only in their time stamps. The top
differs from the record run's by the clock roots at an M5 strap and the ECO
stage (*Lane power, release 1.1*).

Two earlier starts of this run were stopped by hand before a verdict: at
1451f42, once an ``--only ir`` run beside it showed the top's VSS drop
still at 2.0% with the pad points corrected, and at cdc3e70, because the
top's setup slack had moved beyond the record's tolerance.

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
     - SIGNOFF FAIL on clocks, 29 checks passed
     - +8.1 ps / +10.4 ps
     - 1.14%
     - 68.98 ps (limit 60)
     - 90.83 mW (goal 92.0)
     - 29 of 30 / 20 of 20

From the top's report::

   FAIL  clocks       11 of 13 items passed, 1564 s
           fail slew/func/TT: 68.98 ps (at most 60), gen_hist[5].u_engine.gen_entry[0].entry[29]$_DFF_P_/CLK; 16 of 4163 pins over
           fail slew/shift/TT: 68.98 ps (at most 60), gen_hist[5].u_engine.gen_entry[0].entry[29]$_DFF_P_/CLK; 16 of 4163 pins over
   PASS  ir           2 of 2 items passed, 1774 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL kabru_cdr (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The failing pins hang on ``clknet_0__05371_``, which a BUFx16f drives
behind the clock gate of lane 5's histogram entry 0. The net came out of
the tree builder after the clock roots moved to the M5 strap at 207.4 um
(bd35674). The ``--only slack,electrical,clocks`` run on that layout had
already shown this failure beside its setup miss, and only the setup line
was read then. It stands in ``signoff/pending``. A next run can split or
drive that leaf net harder in the ECO stage and then run the release again.

Own checks and reports
----------------------

The own checks passed: flat setup +3.9 ps at core_clk and hold +8.2 ps,
core_clk insertion 483.5 ps with 68.1 ps of skew, cfg_clk insertion
325.8 ps, rx_clk skew 42.9 ps in every lane, SLVT 5.34% and 6.62%,
utilization 58.25% and 51.97%, the pad points equal to the layout's, no
unknown output after reset, and the scan shift of 8 chains and 41,339
flops. *Gray buses* gives a worst delay of 179.2 ps and a worst spread of
29.3 ps at SS. *Workload on the final netlists*: the simulator took 9 min
4 s, and every lane released its frames in the common release cycle with
the strobe's index, between 0.99972 and 1.00028 words per rx_clk cycle.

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
   e4710e6d52bc3a340b97aa87cc29007141002d91eaa297ec244cad9842e5c372  25408514  cdr_lane.gds
   fbc888bfa480a0b4c1f91571ce7605365cb6ef677ddf9de8ee6a1e75b4d0efc8     56234  cdr_lane.lef
   190d7d9fcd533aee49fe75151acea8c64fdf5cb3f834ffa3bf04e72d27ceb375  48394214  cdr_lane.odb
   9d958932f4bc39092b3e877d7ee4ab6a1394c7f8bf4691f1689e5c39d55960ff     23427  cdr_lane.pins.txt
   2d7b7e687371ccc871c4606f1870c4ed7e69fc548d936bc508541e690e1468ba     64509  cdr_lane.shift.sdc
   caedd926279f47083063d501f816760a90e3661baba3030f27529fee898bfb6b  16836768  cdr_lane.spef
   7c8fb211ff9257de9691cb39975839ddfffd0cda39668c14933e8ff1a85f54cf   1815959  cdr_lane.ss.lib
   b2aaaa64478e99a8c0b95a4f8cd1b424ad398d7f0f4170802382f80babbdf932   1836577  cdr_lane.tt.lib
   40dcbecb9a815c14361f80621e4ec9a5a354453e8d4ca3ba6eaf69e599084e36   5171836  cdr_lane.v

Top::

   fe08420092489e2eb7bd7404ee0ea828dda0eb4d13504d648febdc1751622213  41759381  kabru_cdr.def
   dd54cad104d2dfcf1601c56ec782b04a3996acb6d57de0ad58d53349da62e491   9123604  kabru_cdr.ff.lib
   4c151e32501fd36e74acb548efbae7858279decb3f04e96e3b2c39ddb99f2353    602291  kabru_cdr.func.sdc
   8c47983fde4815ba12209bf4106e92cdb0ce4993cadd5a730d58cda9d606176c  70396170  kabru_cdr.gds
   4b8edaee96b19c0d9aa1a85557cf3b8618e43b4b9b3b7d7020b7215b27eb7a26    315822  kabru_cdr.lef
   13cc668a61aabc36914923dfd23620352314c869b98aea61bf1bd35f1aeece5d  96390855  kabru_cdr.odb
   be0d845cc8677a43cbbbf2fd741780155decc8cff802d3a11c33bd8b79117c1d    126062  kabru_cdr.pins.txt
   6b0f13db33784ad226703889ac7d4ff05e616985e7f67e38bbd8a7371b8d2cc5    365023  kabru_cdr.shift.sdc
   634578ee4e446907f169559942ccf4449a28d92c0b8b0728f669cf4ecd4bc66e  17363916  kabru_cdr.spef
   cbd4036555ee873a312ede1d7bbbd1c2068c7069550430af8800eb26e819c915   8792602  kabru_cdr.ss.lib
   9e616b77c37dc49dffc99c460740fe807d7d6833741e72783036c75a8711c373   8990679  kabru_cdr.tt.lib
   468c6a516b7e118393bf20bf1a48d6d76b8d588be456041d46c6369cbf49880e  10170219  kabru_cdr.v

DRC draws
---------

Lane, on the record run's databases, which equal the candidate's, with
``--only drc --seed 2`` to ``6`` beside it; ``make drc-coverage`` counts
the windows::

   cdr_lane: drc pass, 36 windows (36 new), 0 markers, 13704 stock markers
   drc-cdr_lane-seed2: drc pass, 36 windows (15 new), 0 markers, 13494 stock markers
   drc-cdr_lane-seed3: drc pass, 36 windows (8 new), 0 markers, 13630 stock markers
   drc-cdr_lane-seed4: drc pass, 36 windows (4 new), 0 markers, 13799 stock markers
   drc-cdr_lane-seed5: drc pass, 36 windows (1 new), 0 markers, 13744 stock markers
   drc-cdr_lane-seed6: drc pass, 36 windows (0 new), 0 markers, 13350 stock markers
   covered 64 of 64 windows in 6 draws

Top, the candidate run's draw and seeds 2 to 6 on the same database, built
in the working tree at cdc3e70's flow (the same final DEF as the
candidate's)::

   kabru_cdr: drc pass, 130 windows (130 new), 0 markers, 121448 stock markers
   drc-kabru_cdr-seed2: drc pass, 130 windows (50 new), 0 markers, 120948 stock markers
   drc-kabru_cdr-seed3: drc pass, 130 windows (43 new), 0 markers, 120053 stock markers
   drc-kabru_cdr-seed4: drc pass, 130 windows (36 new), 0 markers, 124349 stock markers
   drc-kabru_cdr-seed5: drc pass, 130 windows (33 new), 0 markers, 122767 stock markers
   drc-kabru_cdr-seed6: drc pass, 130 windows (31 new), 0 markers, 124866 stock markers
   covered 323 of 649 windows in 6 draws

Every draw found no marker outside the rules that stock blocks break too.
The lane's 64 windows are all checked. The top's six draws reached 323 of
its 649 windows, short of the eight draws asked for: the top's database
changed at bd35674 and cdc3e70, and the draws on the earlier ones were
dropped.
