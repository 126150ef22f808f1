First synthesis and the choice of DFE_TAPS
==========================================

The lane's size is set by ``DFE_TAPS``. We counted the lane's cells at the
first synthesis of the full RTL (commit 864d27b) for every even tap count,
at SS with RVT cells only, registers kept and hierarchy kept, so that each
unit can be read off.

.. list-table::
   :header-rows: 1

   * - unit
     - 2 taps
     - 4 taps
     - 6 taps
     - 8 taps
   * - lms_bank
     - 2,839
     - 3,490
     - 4,034
     - 4,602
   * - level_stats
     - 2,422
     - 2,431
     - 2,424
     - 2,424
   * - lane_regs
     - 980
     - 988
     - 992
     - 1,044
   * - adapt_sequencer
     - 465
     - 460
     - 465
     - 458
   * - cfg_handshake
     - 291
     - 355
     - 384
     - 428
   * - elastic_buffer
     - 3,786
     - 3,710
     - 3,759
     - 3,743
   * - rx units, wrappers and glue
     - 4,242
     - 4,257
     - 4,391
     - 4,408
   * - **cdr_lane**
     - **13,025**
     - **13,691**
     - **14,449**
     - **15,107**

Each tap adds about 370 cells: a correlation tree, an integrator, a weight
bus through the handshake and six AFE pin registers. No allowed value comes
near the plan's estimate of 24,000, so 8, the value nearest to it, is set in
``kabru_pkg``. The estimate was made for about 4,500 flops; the lane has
4,669, so the difference lies in the combinational logic, which came out
leaner than estimated. No logic was added to reach the estimate.

Netlists for layout
-------------------

The team's synthesis (mixed Vt, flat, ``make counts``) at commit 94d482d:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
     - SLVT share
     - planned cells
   * - cdr_lane (DFE_TAPS 8)
     - 14,630
     - 4,669
     - 2,411
     - 4.8%
     - 24,000
   * - kabru_cdr, own cells
     - 13,264 and 8 SRAMs
     - 4,161
     - 7,610 with the SRAMs
     - 7.5%
     - 13,000

The largest lane units at 8 taps are ``lms_bank`` (4,221 cells),
``elastic_buffer`` (3,812) and ``level_stats`` (2,381). At the top the eight
histogram engines take about 12,000 of the cells.
