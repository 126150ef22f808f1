Workload on the final netlists
==============================

Written by ``scripts/final_workload.py`` from a run of the bench's ``workload`` test
on the final netlists of commit ``c922be7`` (source tree clean).

The top's routed netlist ran with the lane's routed netlist under all eight
instances, on the kit's cell models without delays, each lane on its own
rx_clk with its own offset and phase. The design started from a random
two-state state (seed 1).
The simulator took 5 min 13 s and exited with 0.

.. list-table::
   :header-rows: 1

   * - netlist
     - sha256
   * - ``build/eco3/cdr_lane/final/cdr_lane.v``
     - ``3f270055354e2e5b5318267f011087f34adf9fea61c137b47a6b45d8720ab87c``
   * - ``build/eco3/kabru_cdr/final/kabru_cdr.v``
     - ``bdf7456c526b278acbba5baf80a0233dfe2828ff6831ece47601fa03bf002e08``

Per lane
--------

.. list-table::
   :header-rows: 1

   * - lane
     - no buffer overflow or underflow
     - same frame index and frame word on the same core cycle
     - words per rx_clk cycle
   * - 0
     - shown (1 line)
     - shown (2 lines)
     - 1.00000
   * - 1
     - shown (1 line)
     - shown (2 lines)
     - 1.00028
   * - 2
     - shown (1 line)
     - shown (2 lines)
     - 1.00000
   * - 3
     - shown (1 line)
     - shown (2 lines)
     - 1.00028
   * - 4
     - shown (1 line)
     - shown (2 lines)
     - 0.99972
   * - 5
     - shown (1 line)
     - shown (2 lines)
     - 0.99972
   * - 6
     - shown (1 line)
     - shown (2 lines)
     - 1.00000
   * - 7
     - shown (1 line)
     - shown (2 lines)
     - 1.00000

Lines of the run
----------------

::

   bring-up: every lane locked by core cycle 830
   lane 0: 3557 words presented in 3557 rx cycles (1.00000), phase error 0.004 UI
   lane 1: 3550 words presented in 3549 rx cycles (1.00028), phase error 0.014 UI
   lane 2: 3554 words presented in 3554 rx cycles (1.00000), phase error 0.036 UI
   lane 3: 3562 words presented in 3561 rx cycles (1.00028), phase error 0.035 UI
   lane 4: 3551 words presented in 3552 rx cycles (0.99972), phase error 0.037 UI
   lane 5: 3552 words presented in 3553 rx cycles (0.99972), phase error 0.040 UI
   lane 6: 3556 words presented in 3556 rx cycles (1.00000), phase error 0.028 UI
   lane 7: 3559 words presented in 3559 rx cycles (1.00000), phase error 0.038 UI
   lowest lane 4: 0.99972 words per rx cycle, +/- 0.00028 from the one-word synchronizer uncertainty; given to three decimals
   FIGURE lane_words_per_rx_cycle 1.000
   lane 0: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 0: ERRORS 00000000, no buffer overflow and no missed frame; 3557 words presented in 3557 rx cycles of one word each, so no underflow
   lane 1: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 1: ERRORS 00000000, no buffer overflow and no missed frame; 3550 words presented in 3549 rx cycles of one word each, so no underflow
   lane 2: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 2: ERRORS 00000000, no buffer overflow and no missed frame; 3554 words presented in 3554 rx cycles of one word each, so no underflow
   lane 3: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 3: ERRORS 00000000, no buffer overflow and no missed frame; 3562 words presented in 3561 rx cycles of one word each, so no underflow
   lane 4: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 4: ERRORS 00000000, no buffer overflow and no missed frame; 3551 words presented in 3552 rx cycles of one word each, so no underflow
   lane 5: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 5: ERRORS 00000000, no buffer overflow and no missed frame; 3552 words presented in 3553 rx cycles of one word each, so no underflow
   lane 6: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 6: ERRORS 00000000, no buffer overflow and no missed frame; 3556 words presented in 3556 rx cycles of one word each, so no underflow
   lane 7: 10 frames released in the common release cycle with the strobe's frame index, none off the cycle
   lane 7: ERRORS 00000000, no buffer overflow and no missed frame; 3559 words presented in 3559 rx cycles of one word each, so no underflow
   test workload: 5153.5 ns simulated, 5798 core cycles
   BENCH PASS

Result
------

PASS. The bench passed and its lines show every claim for every lane.
