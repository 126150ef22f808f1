Third pass sign-off
===================

``make signoff`` ran as one command on a fresh clone of f739752 (a commit
that was later rewritten; its design and layout sources landed in 656cabe
to 39a609a, and *Release 1.0* rebuilt the same routed netlists from them)
into an empty build folder, on 21 December 2026 from 07:34. It rebuilt both levels
from the frozen RTL to GDS and views in 1,016 s, then ran the whole sign-off
of the lane and then of the top, each with ``--record``, beside the own
checks (1,031 s), the Gray-bus report (107 s), the workload on the final
netlists (1,391 s) and the hand-off set (1 s). Both levels gave SIGNOFF
PASS, goals included, and every own check passed. The machine was shared
with other work for the whole run, so the times are long.

The final DEFs of this run are the same, byte for byte, as those of the
rebuild recorded in *Static functional pins in shift mode*, and the GDS
files differ only in their dates.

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
     - SIGNOFF PASS, 27 checks
     - 4,085 s
     - +37.3 ps (``afe_elevel[5]`` out) / +8.1 ps
     - 0.23%
     - 8.60 mW
     - 29 of 30 / 19 of 20
   * - ``kabru_cdr``
     - SIGNOFF PASS, 29 checks
     - 5,578 s
     - +42.9 ps (``afe0_elevel[5]`` out) / +12.1 ps
     - 1.32%
     - 98.4 mW
     - 30 of 30 / 19 of 20

From the lane's report::

   PASS  slack        39 of 39 items passed, 298 s
   PASS  drc          3 of 3 items passed, 2988 s
           note: the deck ran on 36 of the die's 64 windows; --seed draws others
   PASS  power        4 of 4 items passed, 3044 s
   PASS  ir           2 of 2 items passed, 3314 s
   PASS  mutants      2 of 2 items passed, 4078 s
           note: survivor 9 (all): rtl/lane/deskew.sv:66: u_elastic_buffer.u_deskew.accept stuck at 1 as the condition of 'end else if (accept) begin', in the logic of u_elastic_buffer.u_deskew.release_index
           note: survivor 93 (control): rtl/lane/level_stats.sv:44: '!rst_n | word_valid' stuck at 1, in the logic of u_level_stats.gate_enable
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

From the top's report::

   PASS  slack        45 of 45 items passed, 690 s
   PASS  power        11 of 11 items passed, 2712 s
   PASS  ir           2 of 2 items passed, 3831 s
   PASS  drc          3 of 3 items passed, 5458 s
           note: the deck ran on 130 of the die's 649 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5568 s
           note: survivor 100 (control): rtl/top/hist_engine.sv:155: gen_hist[3].u_engine.push stuck at 1 as the condition of 'if (push) begin', in the logic of gen_hist[3].u_engine.last_frame
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kabru_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Surviving mutants
-----------------

The directed tests of this pass kill five of the seven survivors of the
last pass. Three mutants survive, and the design stays as it is:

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
- Top 100, ``push`` stuck at 1 in the logic of a histogram engine's
  ``last_frame``: ``HIST_FRAME`` would show the frame of an update that the
  engine has not yet taken. No directed test reaches it yet: it needs a
  strobe timed against a clear that holds ``hist_ready`` low.

Own checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS and FF, both modes
     - pass: func setup +36.2 ps (core_clk, SS), hold +8.5 ps (FF); shift
       setup +525.5 ps, hold +29.6 / +6.9 ps (SS / FF)
   * - core_clk insertion and skew through the hierarchy
     - pass: 445.8 ps (limit 595), skew 56.4 ps (limit 100), SS
   * - cfg_clk insertion, rx_clk skew
     - pass: 345.1 ps (limit 420), 42.3 ps (limit 80), SS
   * - Gray buses
     - pass: 197.0 ps worst delay, 37.5 ps worst spread (SS), in the lane
       and in all eight lanes of the top
   * - SLVT share and utilization
     - pass: SLVT 4.85% lane, 10.35% top, 5.48% over the block; utilization
       57.45% lane, 51.22% top
   * - four-state outputs after reset
     - pass: none of 16 (lane), none of 58 (top) control outputs unknown
   * - scan shift, functional inputs toggling
     - pass: 8 chains, 41,299 flops, every compared bit exact, 55 input
       ports (1,119 bits) random in both phases of every shift cycle

Workload on the final netlists
------------------------------

The bench's workload ran on both routed netlists together in 23 minutes
and passed. Every lane printed its ten frames released in the common release
cycle with the strobe's index, ``ERRORS`` clear and its word count; the
lowest lane presented 0.99972 words per rx_clk cycle, 1.000 to three
decimals. The record is *Workload on the final netlists*. It names the tree
as modified, because the Gray-bus report of the same run had already been
written into ``runs/`` when it started; ``make signoff`` now fixes both
records to the state of the tree at its start.

Further DRC draws
-----------------

The lane's DRC ran again with seeds 2 and 3 on the same layout (the rebuild
whose DEF equals this run's). Each draw covered 36 of the 64 windows and
found no marker outside the rules that stock blocks break too. Together with
this run's draw, 57 of the 64 windows were checked, all clean. The top's
further draws were not run: at about an hour each they did not fit beside
this run.

Not run
-------

``signoff run --release`` needs the record of a run of its own, so it comes
after this run. The lane's release run was started from this build and
stopped unfinished to leave the machine to this run and to CI; the top's
was not started.
