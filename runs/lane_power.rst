Lane power, release 1.1
=======================

Release 1.1 cuts the lane's power on the workload from 8.60 to 7.64 mW at
TT, under the 7.75 mW goal, with clock gates on register groups that load on
an enable. The chip carries 32 lanes, so each 0.1 mW of the lane counts
3.2 mW there. The block's figure follows, since it counts each lane at its
own run's power.

Cause
-----

The power check's per-instance table of release 1.0 (whole run, workload at
TT) put 4.82 of the lane's 8.60 mW in its 4,670 flops. A flop whose clock
runs every cycle and whose data rarely moves draws about 1.3 uW, against
0.36 uW behind the elastic buffer's entry gates. The activity file of the
same run shows how rarely the groups load. The configuration handshake sends
about once in ten core cycles, a register request comes about once in 370
cycles, and the level statistics' slots and port registers load once a
period. The sequencer blanks about half of the workload's words for level
statistics (``stats_blank``), yet their count registers loaded every word.

Changes
-------

Each gate is a ``clock_gate`` on core_clk with ``scan_en`` as its test
enable. The design review rows P1 to P5 give the case each could break and
the runs that cover it.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - gate opens on
     - release 1.0 mW
     - release 1.1 mW
   * - lane registers: request, settings, response, ``FRAME_WORDS``
     - 185 of 256
     - a request, a write, the cycle after a request, a frame's count
     - 0.353
     - 0.103
   * - configuration handshake, held bundle
     - 108 of 123
     - a send, core reset
     - 0.166
     - 0.038
   * - level statistics: slots and port registers
     - 138 of 489
     - the slot load, an accepted update
     - 0.634
     - 0.307
   * - level statistics: group counts, word totals, period sums
     - 304 of 489
     - a word that is not blanked
     - (in the row above)
     - (in the row above)
   * - LMS bank: statistics copy
     - 96 of 238
     - a word that is not blanked
     - 0.465
     - 0.408
   * - LMS integrators
     - 201
     - the cycle after their group takes a word, a weight write
     - 0.268
     - 0.241

Level statistics gained one flop (``sums_zero``) and the LMS bank four
(``take_last``). Fifteen clock gates were added, and the tree builder made 50
more clock buffers for their branches (253 against 203); the clock tree still
fell from 1.578 to 1.452 mW, since the gated branches rest most of the time.
The integrators gained least, because the workload adapts the level and
thresholds on nearly every word and the DFE on 79% of them.

Attempts
--------

Each attempt was built through the whole lane flow, which takes under two
minutes, and judged with sign-off's power check on the routed database
(``--only power``, about 25 minutes). The placed figure is
``make power-placed-lane`` on the attempt's placed database, the same
workload run on the placed netlist with parasitics estimated from
placement. It has no clock tree yet, so it lies about 1.2 mW under the
routed figure, and only its changes between attempts mean something.

.. list-table::
   :header-rows: 1

   * - attempt
     - changes
     - placed, mW
     - routed, sign-off's power check, mW
     - verdict
   * - release 1.0
     -
     - 7.409
     - 8.595
     -
   * - 1
     - lane registers, held bundle, level statistics' slots and ports, LMS
       integrators, AFE weight registers on rx_clk
     - 7.064
     - 7.917
     - AFE gate dropped (rx_clk skew)
   * - 2
     - attempt 1 without the AFE gate, and level statistics skip blanked
       words (counts, totals, sums, statistics copy)
     - 7.166
     - 7.644
     - taken, release 1.1
   * - 3
     - attempt 2 and the correlation trees' stages gated by their group
     - 7.112
     - 7.677
     - not taken

The placed figures did not rank the attempts as the routed ones did.
Without a tree, each clock net is one wire with its whole fanout, and the
flops' clock slews, and so their internal power, move from build to build
(the AFE pin registers, whose logic no attempt changed, gave 0.335, 0.690
and 0.528 mW in the three placed estimates). The routed figure decided each
attempt. A placed estimate with the tree's slews set on the clock pins
would judge clock gating better, and is not done.

Attempt 1 gated the AFE weight registers behind a gate on rx_clk too
(86 flops, 0.09 mW). Those registers drive AFE pins and sat on the
hand-built branch of the AFE pin registers, so the clock stage now keeps
registers behind a gate off that branch. Under the tree builder they pulled
the rest of the rx_clk tree later, and in the next build the rx_clk sinks
spread over 80.1 ps (pin registers 105.2 to 111.0 ps, the rest 171.8 to
185.2 ps), over the 80 ps limit. Without that gate the spread was 41.7 ps,
so the gate was dropped.

Attempt 3 gated each stage of the LMS correlation trees by its group's
enable. The trees lost 0.07 mW, but the twelve more gates and their
branches, and the data buffers that repair placed, cost more, and the total
rose by 0.03 mW. The enables of the DFE and level groups are high for most
of the workload, so the trees were left on the block's own gate.

By group
--------

Written by ``scripts/power_groups.py`` from the power check's per-instance
tables of the release 1.0 run and of the release 1.1 record run::

   group                                            release 1.0         release 1.1
                                               cells         mW    cells         mW
   clock tree buffers                            203      1.578      253      1.452
   other combinational                          7404      1.566     7241      1.534
   flops u_lms_bank, correlation trees           566      0.970      566      0.974
   flops u_elastic_buffer.u_write               2095      0.746     2095      0.728
   flops u_level_stats                           488      0.634      489      0.307
   data buffers and inverters                   3986      0.620     4268      0.600
   flops u_lms_bank                              234      0.465      238      0.408
   flops u_afe_capture                           222      0.399      222      0.410
   flops u_regs                                  256      0.353      256      0.103
   flops u_elastic_buffer.u_read                 162      0.320      162      0.324
   flops u_lms_bank, integrators                 201      0.268      201      0.241
   flops u_cfg_handshake                         123      0.166      123      0.038
   flops u_phase_detector                         76      0.139       76      0.137
   flops u_loop_filter                            82      0.125       82      0.122
   flops u_sequencer                              89      0.121       89      0.121
   flops u_lock_detect                            35      0.051       35      0.050
   flops u_elastic_buffer.u_deskew                23      0.030       23      0.030
   flops u_rx_activity                             8      0.019        8      0.019
   clock gates                                    18      0.014       33      0.032
   flops u_core_reset_sync                         2      0.003        2      0.003
   flops u_lock_sync                               2      0.003        2      0.003
   flops u_rx_core_reset_sync                      2      0.002        2      0.002
   flops u_rx_reset_sync                           2      0.002        2      0.002
   flops, lane level                               2      0.002        2      0.002
   total                                       16281      8.595    16470      7.644


Sign-off
--------

The record run, ``make signoff`` with ``--record`` at 7884336 on a clean
worktree and an empty build folder (17:28 to 19:10), rebuilt both levels
(523 s) and renewed ``runs/signoff.csv``.

- ``cdr_lane``: SIGNOFF PASS, 27 checks, goals included. Power 7.644 mW
  (goal 7.75), setup +23.9 ps, hold +8.2 ps, IR drop 0.18%, mutants 28 of
  30 and 19 of 20.
- ``kabru_cdr``: SIGNOFF FAIL on ir alone, 28 checks passed, goals
  included. Power 90.75 mW (goal 92.0), setup +30.3 ps, hold +10.3 ps,
  mutants 29 of 30 and 20 of 20. VSS dropped 1.97% against 1.75% at the
  core_clk mux. Two causes were found. The configuration still held release
  1.0's pad points, while the narrower lane had moved the pads; they were
  brought up to date in 2949094, and ``make checks`` now fails while they
  differ from the layout. With the right points the drop was still 2.0%
  (``--only ir``): the port lies above an SRAM, and the clock roots stood at
  the east end of a row segment beside it, 10 um from the last M5 strap that
  reaches the top rows. bd35674 places them at the nearest such strap, and
  ``--only ir`` then gave 0.61%. The routed top then missed setup by
  0.24 ps on ``mc_frame_strobe`` in sign-off's view, since sign-off picks
  its reference for the port budgets at each corner with the parasitics
  read, and cdc3e70 repairs the routed database to 8 ps of setup slack.
  c789d4e renewed the top's layout figures in ``runs/signoff.csv`` with
  ``--only slack,size,placement,routing --record``, since the setup slack
  had moved from 30.3 to 8.1 ps; the other figures of both levels are
  those of the record run.

From the lane's report::

   PASS  power        4 of 4 items passed, 2228 s
   PASS  ir           2 of 2 items passed, 2276 s
   PASS  mutants      2 of 2 items passed, 2294 s
           note: survivor 3 (all): rtl/lane/level_stats.sv:197: u_level_stats.hit_sum[30] stuck at 0 (Yosys's $dff, pin Q, bit 14 of 16)
           note: survivor 9 (all): rtl/lane/deskew.sv:66: u_elastic_buffer.u_deskew.accept stuck at 1 as the condition of 'end else if (accept) begin', in the logic of u_elastic_buffer.u_deskew.release_index
           note: survivor 93 (control): rtl/lane/level_stats.sv:44: '!rst_n | word_valid' stuck at 1, in the logic of u_level_stats.gate_enable
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Two survivors sit on RTL changed for release 1.1, and the locked bench
gets no new test for them:

- Lane 3, ``hit_sum`` bit 14 of level 1 stuck at 0 (``level_stats.sv``, the
  period sums). The bench's periods are at most 96 words, 3,072 samples,
  so no period's hit count reaches 16,384.
- Top 3, ``kp_field`` bit 3 stuck at 1 in lane 0's registers
  (``lane_regs.sv``, the settings). The bench writes ``CDR_CFG`` on lanes 1
  and 2 only, and lane 0 keeps the reset KP of 12, whose bit 3 is set.

The release run of the candidate c789d4e gave the lane SIGNOFF PASS with
``--release`` at 7.644 mW, and the top 90.83 mW with its goal met, but
SIGNOFF FAIL on the clock slew of one leaf net. After the ECO stage split
that net, the release run at ba7ebc5 gave SIGNOFF PASS at both levels with
the same power figures, 7.644 mW and 90.83 mW (*Release 1.1*).
