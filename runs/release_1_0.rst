Release 1.0
===========

Release 1.0 is commit 39a609a. ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of it into an empty build folder, on 21 December 2026
from 11:23. It rebuilt both levels from the frozen RTL (bcb045e) to GDS
and views in 432 s, then ran the whole sign-off of the lane and then of the
top with ``--release`` beside the own checks (385 s), the Gray-bus report
(27 s), the workload on the final netlists (549 s) and the hand-off set
(1 s), 5,358 s in all. Both levels gave SIGNOFF PASS, and every own check
passed. The further DRC draws below and a bench run on two cores ran on the
same machine from the lane's sign-off on.

A release run judges the record check too: its main figures must lie
within 2% of ``runs/signoff.csv``, written by the third-pass ``make
signoff`` run (*Third pass sign-off*). Every figure matched. The build
reproduced that run exactly: each stage of both layouts printed the same
figures, and the routed netlists have the same sha256 as the ones the
third-pass workload record lists.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
     - setup / hold
     - IR drop
     - power at TT
     - mutants, all / control
   * - ``cdr_lane``
     - SIGNOFF PASS, 28 checks, release
     - 2,120 s
     - +37.3 ps / +8.1 ps
     - 0.23%
     - 8.60 mW
     - 29 of 30 / 19 of 20
   * - ``kabru_cdr``
     - SIGNOFF PASS, 30 checks, release
     - 2,793 s
     - +42.9 ps / +12.1 ps
     - 1.32%
     - 98.4 mW
     - 30 of 30 / 19 of 20

From the lane's report::

   PASS  slack        39 of 39 items passed, 96 s
   PASS  power        4 of 4 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 1671 s
   PASS  drc          3 of 3 items passed, 1708 s
           note: the deck ran on 36 of the die's 64 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2120 s
           note: survivor 9 (all): rtl/lane/deskew.sv:66: u_elastic_buffer.u_deskew.accept stuck at 1 as the condition of 'end else if (accept) begin', in the logic of u_elastic_buffer.u_deskew.release_index
           note: survivor 93 (control): rtl/lane/level_stats.sv:44: '!rst_n | word_valid' stuck at 1, in the logic of u_level_stats.gate_enable
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

From the top's report::

   PASS  slack        45 of 45 items passed, 103 s
   PASS  power        11 of 11 items passed, 2310 s
   PASS  ir           2 of 2 items passed, 2411 s
   PASS  drc          3 of 3 items passed, 2632 s
           note: the deck ran on 130 of the die's 649 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2793 s
           note: survivor 100 (control): rtl/top/hist_engine.sv:155: gen_hist[3].u_engine.push stuck at 1 as the condition of 'if (push) begin', in the logic of gen_hist[3].u_engine.last_frame
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kabru_cdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks and reports
----------------------

The own checks (``make checks``, 385 s) gave the same figures as in the
third pass: flat setup +36.2 ps at core_clk and hold +6.9 ps (shift, FF),
core_clk insertion 445.8 ps with 56.4 ps of skew, cfg_clk insertion
345.1 ps, rx_clk skew 42.3 ps in every lane, SLVT 4.85% and 10.35%,
utilization 57.45% and 51.22%, no unknown output after reset, and the scan
shift of 8 chains and 41,299 flops with 55 input ports toggling.

- *Gray buses* was written by this run. The elastic buffer's write and read
  pointers, in the lane alone and in all eight lanes of the top, have a
  worst delay of 197.0 ps and a worst spread of 37.5 ps at SS, against
  889 ps and 100 ps.
- *Workload on the final netlists* was written by this run: the simulator
  took 9 min 9 s, and every lane released its ten frames in the common
  release cycle with the strobe's index, with ``ERRORS`` clear and between
  0.99972 and 1.00028 words per rx_clk cycle.
- ``make placed-cells`` on the release databases printed the table of
  *Kabru-CDR design plan*, Size, unchanged.

Hand-off set
------------

``make handoff`` wrote both folders with their manifests, 12 files each
(the top's 261,410,541 bytes). The manifests name every file with its size
and sha256. The ones below were copied from ``build/handoff``.

Lane::

   536f1bd3a0459c70548248ee9c25d8010f3ce4fc92f7672ffde50411b11c3698  23670474  cdr_lane.def
   3085c840467ba6960f88af72698cb85ba8acba2af573f3dd5fb9bedbacf49d6c   1882514  cdr_lane.ff.lib
   c1603b52443520983c9a653be33f019a2a498667f3b9089baebe0306747e8449      4935  cdr_lane.func.sdc
   946617c40c835d7264eeeb36a764caa7403a0b9a26cae60b5209ceb627acdf7b  26035202  cdr_lane.gds
   6038be2c49cb2219e361f535bd9ca01785624b95fc9e61715bf53349b990d07e     56407  cdr_lane.lef
   395f20da9c304600a630bca264e227de343e8ea9db5d18462e97996b861f6aa3  48788103  cdr_lane.odb
   b51984834695e43705518e7de89cd4bc8c682722b6fd8c8048c2eacc6d62c367     23427  cdr_lane.pins.txt
   bda0f00ce047eb6f713d431f79cd60b3dea8a3f0b0012ac0f8d3894ad484dc14      3025  cdr_lane.shift.sdc
   fd116e5f8d0ca748d792c393ca51108994b63ee2f69b7f1229588d5d508bd337  18573378  cdr_lane.spef
   51305b705a553ee8b008aa815ba585632ab24b4f67e8ea5cb8a2ee329d596889   1809916  cdr_lane.ss.lib
   db1a74834663fa2d62a58fcd6ee1824c5374f6bf8d86706ec656cfa36f1d23c7   1811436  cdr_lane.tt.lib
   7ff7a1e217dd4fa8e023e6ddc42081c62d35cacf672320a863696e17cc277721   5232948  cdr_lane.v

Top::

   28def5e05c669f5924ceb3d4430af8fd564977d04b3dd142992d065507da8013  41224533  kabru_cdr.def
   683fab22ff61bcaa25b9cbf7e80195f762f4d4ebcd30d4116de6b4d2eb80c019   9112595  kabru_cdr.ff.lib
   571c0ede19ad1fccc3c70fe4229d2c58ffd43cdd55cc7c82edbc1da0b52f9d91      5403  kabru_cdr.func.sdc
   bc1acacd5ff0b09d5953caeaab63679a72709ffc76c30ee73ab62ff9cb03aaa3  70379124  kabru_cdr.gds
   bb8e955efa6d81ff03cf046a675a7588913b2fd014fc95cb8e18f8dcb8a6b524    315786  kabru_cdr.lef
   b89070379bd6db1f384b351d2659b55cef565a589d0b69118b1ed76827ffe9a6  95489719  kabru_cdr.odb
   0543db173bdef70de70233dad790a59fe19337b984769014346efef8d7bb0ff8    126062  kabru_cdr.pins.txt
   bc60a7dffaabcaa656a391ed8d4dd843bf83e10eceaf7bb9c20bb6a091a6bfe3      2903  kabru_cdr.shift.sdc
   6d95f67b85852f9e203c83e8a2cacfb2cd3e67c37cc9ffe17e1ef7596f9785cd  16815235  kabru_cdr.spef
   e477ceae60dbd4034294af90deb7ae3bbd4b26d06cd80ee13aefec36518917df   8817082  kabru_cdr.ss.lib
   93bef42d3949f2dc3a40a48330fbb9107b43c80e27a60c14c74fde8516a6a6cb   8954553  kabru_cdr.tt.lib
   15aa61c9cb9124afc442403cd4c9768dc3961d93c578e6789057c9b2fb42eed0  10167546  kabru_cdr.v

DRC draws
---------

Each run of the deck covers a draw of the die's windows. On the release
databases the lane's deck also ran with ``--seed 2`` and ``--seed 3``
(``--only drc``, 572 s and 578 s on three cores). Each of the three draws
covered 36 of the 64 windows and found no marker outside the 11 rules that
stock blocks break too, and together they covered 57 of the 64 windows.
The top's deck ran with the same two seeds (3,900 s and 3,896 s on two
cores each, beside the release run). Each of its three draws covered 130 of
the 649 windows and found no marker outside the 16 rules that stock blocks
break too, and together they covered 222 of the 649 windows.

The windows were counted from the clipped GDS files that each run leaves in
its ``drc`` folder. Two files are the same window when every layer has the
same bounding box and shape count in both, and no two files of one draw
matched.

Surviving mutants
-----------------

Three mutants survived the release run, the same three as in the third
pass, and the design stays as it is.

- Lane 9, the deskew's ``accept`` stuck at 1 in the logic of
  ``release_index``. The top changes ``frame_index`` only in the cycle in
  which it raises ``frame_strobe``, so the stored index changes only with an
  accepted strobe and both designs load the same value. No input sequence
  at the top's ports tells them apart, and the lane is only tested through
  the top's bench.
- Lane 93, the level statistics' clock-gate enable stuck at 1. Every
  register behind the gate has its own enable or is a pipeline stage whose
  value is used only after it was loaded with the gate open, so the extra
  edges load values that are overwritten before use. signoff's proof did not
  settle it.
- Top 100, ``push`` stuck at 1 in the logic of ``last_frame`` in lane 3's
  histogram engine. ``HIST_FRAME`` then shows the frame of an update that
  the engine has not taken yet. After the release, b8738bd added a directed
  check to the bench's hist run: a clear holds ``hist_ready`` low while the
  lane's next update carries a new frame, and every ``HIST_FRAME`` read
  during the clear must give the frame of the last accepted update. It
  failed on a copy of the RTL with the mutant in every engine, but it ran
  on one lane only, and the CI run of b8738bd's successors still showed
  survivor 100, whose mutant sits in lane 3's engine alone. The next commit
  runs the check on every lane. Built on sign-off's own mutated model, the
  hist run then fails with mutant 100 (``HIST_FRAME lane 3 is 2 during a
  clear, 90 cycles after the previous one, but its last accepted update
  closed in frame 1``) and passes with no mutant, and the CI run on a fresh
  clone of 5293b3f caught 30 of 30 and 20 of 20 of the top's mutants. The
  bench changes touch no RTL, so release 1.0 stands.
