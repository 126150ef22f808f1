Design review
=============

The plan was reviewed before design work in separate passes that had no
part in writing it and were given only the requirements and the plan. Each
pass worked concrete cases through it and reported the faults it could show. A second pass over the plan
added cases C1 to C5, and findings of the layout runs after RTL freeze are
entered as L1 onward. The clock gates added for release 1.1, whose reason
is the power check's per-instance table, are entered as P1 onward, each with
the case it could break. ECO 1 of release 1.2 (the sticky ``LOCK_LOST`` bit)
was reviewed the same way, by a pass that had no part in the change, with
the requirements, the plan with its ECO section, and the frozen design's
specification and lane register file. Its three findings in the ECO flow
are E1 to E3, and the cases that the change could break are E4 to E8.
ECO 2 of release 1.3 (``RX_ACTIVE`` in rx reset and the held bundle in core
reset) was reviewed by passes of the same kind, given the requirements, the
plan, the interface and the patch: one on its first patch and one on the
patch that replaced it, which left out timing, the top and the bench's
transfer test. Its rows are E9 onward, findings in the ECO flow first.
ECO 3 of release 1.4 (the core side waits for the rx side after a core
reset) was reviewed by one more pass of that kind, which worked its cases
on the patched RTL with a random bench of its own and a synchronizer model
that resolves either way; its rows are E16 onward, and E13 to E15 now give
the fix. Each row gives the failing case, its severity, the fix
now in the plan and the interface specification, and the test or run that
covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An rx reset in mid-traffic sends the write pointer to 0 while the
       reader keeps its own, so the reader sees stale entries as new words.
       A core reset alone does the same from the other side. A strobe toggle
       reset on one side only makes a frame start with no strobe, and a frame
       index counted per lane restarts after an rx reset, so that lane shows
       another index for good.
     - high
     - The buffer is reset as one unit by either reset and leaves reset only
       after both halves were reset. Words are dropped meanwhile, the rx edge
       detector loads its synchronizer on release, the index is counted in
       the top and sent with the strobe, and a lane out of reset joins at the
       next strobe.
     - runs ``test=reset_rx`` and ``test=reset_core``, with the frame-index
       and word-count checks of the workload scoreboard
   * - R2
     - With a lane's rx_clk stopped or in reset, a register write whose
       acknowledge waits for rx_clk never completes, and with one outstanding
       write every later access hangs. After an rx reset the AFE runs on reset
       weights while readback shows the written ones.
     - high
     - The core_clk copy is the register and ``reg_ack`` never waits for
       rx_clk. rx copies and weights are sent again after either reset. An
       activity detector marks a stopped rx_clk and ``RX_STATUS`` then answers
       with an error.
     - run ``test=lane_access``: accesses to a lane in rx reset and with its
       rx_clk stopped, and weights at the AFE pins after an rx reset; run
       ``test=reset_core``: short core resets against each lane's rx_clk move
       no AFE pin before the lane's own request
   * - R3
     - A core reset during an outstanding AXI read leaves the slave waiting
       for a response nothing will send. An AXI reset alone lets the slave
       accept a read while the bridge still holds an older write, whose
       acknowledge then answers the read.
     - high
     - On core reset the slave drops ready at once and completes the
       outstanding access with SLVERR. After its own reset it accepts only
       when the bridge is idle, and discards an acknowledge with nothing
       outstanding.
     - runs ``test=reset_core`` and ``test=reset_axi``, each reset during an
       outstanding read and write and an access in the first cycle after it
   * - R4
     - One SRAM port gives at most half an update per cycle, so short
       periods overflow the update path and starve register reads. A clear
       between an update's read and write is overwritten.
     - medium
     - A floor of 16 words per period, ``hist_ready`` back-pressure with
       level statistics accumulating meanwhile, and one in-flight compare for
       updates, clears and reads.
     - run ``test=hist``: period 16 with continuous bin reads, a clear of a
       bin under update, saturation, and an offset change while updates wait
       for a clear
   * - R5
     - A clock gate whose enable ignores reset stays closed through reset, so
       registers behind it keep random values and the first update writes a
       random bin.
     - medium
     - Every gate's enable includes its domain's synchronized reset, and each
       engine clears its SRAM after core reset before serving.
     - the four-state simulation after reset and the gate-level runs from
       random starts
   * - R6
     - After an offset step, words already in flight at the old offset are
       counted under the new one, about 400 samples a step.
     - medium
     - Level statistics are blanked after each offset change until the
       handshake acknowledge and at least 32 settle words. The plan's floor of
       16 let one word sampled at the old offset through after a frame
       release, which leaves up to 16 words in the elastic buffer.
     - run ``test=hist`` with an AFE model that applies the offset with
       latency, checked against the reference model, and run
       ``test=settle``, which places the bins of single offset visits in the
       words the AFE sent and counts the words blanked before them
   * - R7
     - Four-level pre-binning needs eight counts per word, and the plan had
       one tree.
     - medium
     - ``level_stats`` has eight counts on its own copy of the read word, and
       its cells are counted before ``DFE_TAPS`` is fixed.
     - run ``test=hist`` against the reference model, and the first
       synthesis count
   * - R8
     - Counted at the pin, ``mc_lane_status`` misses its output budget by
       about 180 ps on a 595 ps tree and the inputs fail hold.
     - medium
     - The AXI, ``cfg_phase`` and ``mc_*`` budgets count from the mean clock
       arrival at their registers; only the AFE counts from the pin.
     - timing of the top in both modes
   * - R9
     - The rx_clk tree the buffer needs (about 183 ps) leaves the AFE output
       path 18 ps short before wire.
     - high
     - AFE pin registers on the first, shortest branch after the scan mux,
       buffer entries behind per-entry gates, the rest of the tree within
       80 ps, and input hold at FF checked against the 150 ps minimum.
     - placed and routed timing of the lane at SS and FF, and the rx_clk skew
       script
   * - R10
     - The strip, channel and 52% top utilization of the plan do not fit
       together: either the top falls to 40% or the strip is shorter than an
       SRAM.
     - medium
     - The strip is one SRAM and its halo tall, engines and hold buffers sit
       beside each SRAM and in the channel, and the channel width follows
       from the target.
     - the floorplan check script and the top's placed utilization
   * - R11
     - The partition outline sized before scan flops are swapped in is 6
       points too full, before repair adds more.
     - medium
     - The outline is sized from the scan-swapped netlist with the growth
       that repair adds, and utilization is measured after the swap.
     - the floorplan check script on the placed database
   * - R12
     - In shift mode a lane's rx registers are clocked far earlier than its
       core registers, so a chain hop between the trees fails hold by 70 to
       150 ps.
     - medium
     - One chain segment per clock tree with a lockup latch at each change,
       and hold repaired in shift mode.
     - timing in shift mode and the scan shift simulation
   * - R13
     - Meeting the 420 ps cfg_clk target puts the divider far earlier than
       the other core registers, so it cannot sit in the core skew group and
       cannot be the port register of ``cfg_phase``.
     - medium
     - ``cfg_phase`` goes to an ordinary core register first, the divider sits
       on an early tap outside the core skew figure, and the core to cfg skew
       is budgeted.
     - the insertion and skew script and timing of the top
   * - R14
     - Lesser points: divider reload, CDR stage count, SRAM power, R90 SRAM
       rails and pins, SRAM clock pins on the macro tree, and a 64-bit bin
       read split by an update.
     - low
     - The divider follows the registered phase and flags a mismatch. The
       32-term sum is one stage. SRAM power is counted at no less than 3 mW.
       M6 straps cross each R90 SRAM on the M5 track grid. SRAM clock pins
       are detached while the tree is built. A hits read latches the samples
       for the following read.
     - run ``test=cfg_phase``, the loop-latency check of run ``test=cdr``,
       run ``test=hist``, the first top floorplan, and the insertion script
   * - C1
     - With the received amplitude 30% above the initial error-slicer level,
       every error sign near the eye centre equals its symbol's sign, the
       Mueller-Muller terms cancel and the detector has no gain. Adapting the
       level only after lock can then wait forever, and CTLE and DFE end
       unadapted.
     - high
     - The level and thresholds adapt first, before the wait for lock, and
       keep running while CTLE and DFE adapt.
     - run ``test=lms`` starting from a level 30% below the received
       amplitude
   * - C2
     - A core reset stops cfg_clk while the AXI master keeps running, so a
       response presented with the ready held high is taken on every master
       edge, about 50 times for one read.
     - high
     - The cfg_clk register and its ``cfg_phase`` sample are outside the core
       reset and align themselves, so cfg_clk keeps running. The core reset
       does not clear the slave's response state.
     - run ``test=reset_core`` with a response presented and ready held high
       when the reset falls: exactly one response
   * - C3
     - After an rx reset alone, the sequencer stays at its offset and the
       LMS integrators keep running, so the bins and weights take samples
       from an unlocked CDR and an unsettled offset.
     - medium
     - rx reset, loss of lock or a stopped rx_clk holds CTLE and DFE, blanks
       level statistics and discards the partial period, until lock, the
       acknowledge of the resent values and the settle count.
     - run ``test=reset_rx`` during a sweep and during adaptation, and run
       ``test=cdr``, in which a CTLE step cut by a loss of lock goes on with
       the words it had left
   * - C4
     - A strobe during an rx_clk stop marks a late frame-start word whose
       release cycle has passed. The reader stalls on it, the writer
       overruns the buffer, and this repeats every frame with no error.
     - high
     - A stopped rx_clk holds the buffer in reset as one unit until rx_clk
       runs and both halves were reset. A frame-start word with no release
       scheduled is dropped, and a missed release sets ``MISSED_FRAME``. The
       lane rejoins at the next strobe.
     - run ``test=lane_access`` with a strobe during the stop
   * - C5
     - Reading a bin's hits and samples as two 32-bit reads can pair counts
       from different states when an update or clear falls between them.
     - medium
     - A hits read keeps the samples of the same RAM read in a holding
       register, which the following samples read of that bin returns.
     - run ``test=hist`` with reads interleaved with updates and clears
   * - L1
     - The lane's worst setup path after the second pass was an AFE input,
       +9.3 ps at ``afe_data[63]`` in the whole sign-off, the path that the
       plan names as the lane's main risk. The shift constraints timed every
       functional port as scan_clk data, the AFE inputs at the pin, so about
       1,000 hold buffers sat on the AFE input paths for shift mode alone.
     - medium
     - In shift mode every functional input and output of both levels is a
       static pin, bounded to one core period with no hold check, since
       ``scan_en`` holds every scan flop on its scan input. Only
       ``scan_in*`` and ``scan_out*`` keep the scan port budget. The
       partition outline was then derived again from the measured growth.
     - the scan shift simulation, which toggles every functional input on
       every shift cycle, the shift-mode timing of both levels, and the
       record *Static functional pins in shift mode*
   * - L2
     - Release 1.1's narrower lane moved the top's pads and put the core_clk
       port above an SRAM. Sign-off still fed the grid at release 1.0's pad
       points, and the clock roots stood at a row's end beside the SRAM,
       10 um from the last M5 strap that reaches the top rows: VSS dropped
       2.0% at the core_clk mux against 1.75%.
     - high
     - The pad points are copied from the final stage's report, and a check
       fails while they differ. The clock roots stand at the nearest M5
       supply strap that reaches their row.
     - ``make checks`` (``check-power-sources``), sign-off's IR check in the
       release run
   * - L3
     - With the clock roots at the strap, the tree builder gave the 40
       registers behind lane 5's histogram entry 0 gate one BUFx16f and
       73 um of leaf wire, largely on M2 and M3 (4.2 kOhm). Sign-off read
       68.98 ps of clock slew at TT on 16 of them, against 60; no flow
       stage looked at clock slew.
     - medium
     - The top's ECO stage reads every register's clock slew at SS in both
       modes and splits a leaf net over 50 ps between its driver and a copy
       of it, each amid its half of the registers; any register over 60 ps
       after the round stops the stage. The split net gave 29.2 ps at TT.
     - sign-off's clocks check in the release run; the stage's own check,
       seen to fail (75.6 ps) on the routed database with the split held
       off
   * - P1
     - Lane registers: the request, settings, response and ``FRAME_WORDS``
       flops move behind clock gates. A settings field that must take its
       reset value while its gate is shut, a read response that must return
       to zero in the cycle after the acknowledge, or a ``FRAME_WORDS`` load
       at a frame start could be blocked.
     - medium
     - The settings gate opens on reset and on an accepted write, the
       response gate on reset, on a request and in the cycle after it
       (``reg_ack``), and the ``FRAME_WORDS`` gate on reset and on the load
       condition itself. Every enable is a core_clk signal. The error flags
       and word counters keep the free-running clock.
     - runs ``test=regs``, ``test=reset_core``, ``test=lane_access`` and
       ``test=workload`` (register reads after reset and in traffic), the
       four-state check after reset, equivalence of the netlist with the RTL
   * - P2
     - Configuration handshake: the held bundle moves behind a gate. A send
       could be missed, and the rx side would load a stale bundle.
     - medium
     - The gate opens on ``send`` alone, so the bundle changes only with the
       request toggle. After a core reset ``resend`` makes the first send
       carry the reset bundle. ``send`` is built in core_clk from the
       synchronized acknowledge, so no rx_clk signal reaches the enable.
     - runs ``test=lms`` and ``test=reset_rx`` (weights at the AFE pins after
       each send and after an rx reset), ``test=reset_core`` (a core reset at
       every moment of a transfer), the crossings check
   * - P3
     - Level statistics: the level slots and the port registers
       (``hist_samples``, ``hist_hits``, ``hist_frame``, the bin offset) move
       behind their own gates on core_clk. A slot load at the period's close
       or a port load at ``hist_ready`` could be blocked, or a port register
       miss its reset.
     - medium
     - The slot gate opens on the slot load, the port gate on reset, the slot
       load and an accepted update. Each enable implies the block's own gate
       enable, so both hang from core_clk directly.
     - runs ``test=hist`` and ``test=workload`` (every bin update checked
       against the model), the four-state check after reset
   * - P4
     - LMS integrators: each weight group's integrators move behind a gate.
       A correlation delta could be added twice, not at all, or lose to a
       register write, which must win.
     - medium
     - A delta is nonzero only in the cycle after its group takes a word,
       which ``take_last`` marks, so each gate opens for that cycle, for a
       weight write of its group and during reset.
     - runs ``test=lms`` (adaptation from an error level 30% low, weights
       checked against the model) and ``test=regs`` (weight writes)
   * - P5
     - Level statistics skip blanked words: the statistics copy in the LMS
       bank, the group counts and the word totals load only words that are
       counted, and the period sums stay shut through a run of blanked words
       once they are zero. A counted word could meet counts of an earlier
       word, or the sums could keep a stale value after a blank.
     - medium
     - The copy, count and total gates open for a valid word that is not
       blanked, at the stage that word has reached. ``sums_zero`` marks sums
       cleared by a blank or a close, and only then does a blanked word leave
       them shut. While ``hist_valid`` is low, the port values after a
       blanked word may differ from release 1.0, since only the qualified
       values are specified.
     - runs ``test=hist`` (sweeps with settle blanking at every offset
       change) and ``test=reset_rx`` (blanking until lock), and
       ``test=workload``
   * - E1
     - The top's ECO adds a buffer at lane 0's SRAM clock pin (78 ps of slew
       at TT against 60), and hold buffers if the later SRAM clock eats the
       inputs' 50 ps of hold. A cell goal taken from the patch, which changes
       only the lane, allows no cell at the top, and no goal may be relaxed
       afterwards.
     - medium
     - Each level has its own estimate, written in the ECO record before the
       run. The lane's is the 109 cells of the patch's cones, the top's one
       buffer per SRAM clock pin over the limit plus the hold buffers that a
       trial at placement shows (none). Each ECO configuration allows twice
       its own estimate.
     - the goals of both ECO configurations in the release 1.2 run
   * - E2
     - The lane has fill in every free site, the sweep deletes gates of the
       old ``reg_rdata[2]`` cone, and a resized cell placed again can move.
       A frozen comparison that excepts only new cells reports all three.
     - low
     - Fill is removed only in a window around ``u_regs`` (at the top, beside
       the SRAM clock pin), unchanged cells are locked while the new ones are
       legalized, and nothing is resized. The ECO stages write every change
       with its reason (``edit/reports/changes.tsv`` and
       ``eco1/reports/changes.txt``), and ``except`` lists what the placement
       and clock-tree comparison counts: the twelve swept gates and the two
       new flops at the lane, the buffer and its SRAM at the top. Sign-off's
       comparison leaves fill out, and a name in ``except`` that matches no
       change fails it, so removed fill stands in the change list only.
     - the frozen check of both ECO configurations
   * - E3
     - New flops left off the chains break the rule that every flop but the
       reset synchronizers is a scan flop, so the LOCK_LOST logic could be
       neither loaded nor observed. The patched synthesis has a plain flop
       for ``reg_rdata[2]``, and copied in by name it would replace the
       stitched scan flop and cut the chain in every lane.
     - low
     - Both new flops are scan flops on the core_clk tree of ``u_regs``,
       each stitched after the nearest core_clk flop whose successor is on
       core_clk too, so no lockup latch is needed. ``reg_rdata[2]`` keeps its
       scan flop and gets only a new D net. Shift hold of the changed
       endpoints is repaired to the flow's margin. Every chain grows by two
       flops.
     - the scan shift simulation through every chain of the ECO'd netlists,
       the structure check, and the ECO'd lane's equivalence with the
       patched RTL
   * - E4
     - Lock lost by the window rule in mid-traffic must set the bit in the
       core cycle after ``lane_status[0]`` falls, and a W1C must then clear
       it.
     - high
     - The bit is set from ``locked_last & !locked``, one cycle after the
       registered lock bit falls.
     - run ``test=lock_lost`` on every lane, with ``ERRORS`` held against
       the model at every read
   * - E5
     - An rx reset alone, or rx_clk stopping, drops ``lane_status[0]``
       without a window, and the bit must be set just the same. An access in
       the first cycle after the rx reset ends must see it set.
     - medium
     - The edge is taken on the registered lock bit, which an rx reset, a
       stopped rx_clk and the buffer's reset all clear.
     - runs ``test=lock_lost`` and ``test=reset_rx``
   * - E6
     - A core reset clears the lock bit while the lane is locked. If the edge
       register kept its value, leaving reset would look like a falling edge
       and set the bit.
     - medium
     - ``locked_last`` and ``lock_lost_seen`` share the lock bit's core
       reset, so after reset both start at 0 and no edge is seen.
     - runs ``test=lock_lost`` and ``test=reset_core``, with an ``ERRORS``
       read in the first cycle after core reset ends
   * - E7
     - A W1C of bit 2 in the cycle that sets it could lose the event.
     - medium
     - As for every W1C bit, the set wins over the clear.
     - run ``test=lock_lost``, which aims the write at the cycle of the set
   * - E8
     - The copied ``reg_rdata[2]`` cone feeds bit 2 of every register read,
       and its added load on the address and status registers lengthens
       every read data path.
     - medium
     - The ECO'd netlist is proved equal to the patched RTL, and the lane is
       signed off with the new loads.
     - the equivalence and RTL comparison of the ECO configurations,
       ``test=regs``, and the lane's sign-off slack (+23.4 ps at SS against
       +23.9 ps in release 1.1)
   * - E9
     - The patched synthesis names the rx toggle ``rx_toggle$_DFFE_PP_``
       (it now loads on an enable), where the routed lane has
       ``rx_toggle$_SDFF_PP0_``. Copied in by name it would be a new flop
       beside the old one, off the chains, and the equivalence check pairs
       registers by name.
     - low
     - The ECO takes the one start instance whose name matches up to the
       cell suffix and renames it, so the scan flop keeps its place, chain
       and clock and only its D net changes. ``except`` lists both names.
     - the frozen check, the structure check and the ECO'd lane's
       equivalence with the patched RTL
   * - E10
     - The held gate's enable is no register's D input, and its cone in the
       patched synthesis runs back through the whole 84-bit compare of
       bundle and held register. Copying it would add about a hundred gates.
     - low
     - In the routed lane the enable is an AO21 whose A inputs give ``send``
       and whose B input is the inverted core reset. A new AND2 of the A
       inputs drives the enable, and the stage stops if the AO21 or its
       reset input is not found as expected.
     - the ECO'd lane's equivalence with the patched RTL and sign-off's rtl
       check
   * - E11
     - A toggle that holds through the rx reset has no known value at power
       up. Held at 1 while the core side's copy resets to 0, a core reset
       inside an rx reset shows a change, and ``RX_ACTIVE`` reads 1 for
       eight cycles. In four states the unknown toggle reaches the buffer's
       reset counter and leaves ``lane_status`` unknown.
     - high
     - The core reset synchronized into rx_clk clears the toggle. While
       rx_clk runs, it acts at the first rx edge of a core reset, when the
       core side is in reset too, so the change is never counted. With
       rx_clk stopped through the core reset, see E14.
     - the four-state check after reset on the RTL and on the lane's final
       netlist (both resets released together with rx_clk running),
       ``test=reset_core``
   * - E12
     - With the gate shut through a core reset, the held register is
       unknown from power up until the first send.
     - low
     - The rx side loads only on a request, and ``resend`` forces the first
       send whatever the compare of bundle and held register gives. With
       rx_clk stopped through a power-up core reset, ``ack_event`` can fire
       at the restart with no send (an acknowledge from before the reset),
       and the sequencer then compares the power-up offset in the held
       register with its own. The send that follows at once and ``SETTLE``
       cover it, as in release 1.2.
     - the four-state check after reset, ``test=reset_core`` (the pins reach
       the reset values after every reset)
   * - E13
     - rx_clk stops in the one rx cycle of a load and a core reset follows.
       The first send after the reset changes the held bundle while the
       stale load strobe is still 1, and the first rx edge after the restart
       loads it.
     - low
     - Closed in release 1.4. The first send after a core reset waits until
       the core side sees the rx side out of the reset, which takes rx
       edges that clear the strobe. The restart's first edge loads the
       bundle that was in flight, which has stood still since before the
       reset.
     - ``test=reset_core``, the stopped-load trials (``test_core_reset_stopped_load``)
   * - E14
     - A core reset while rx_clk is stopped, with the toggle at 1, resets the
       core side's copy to 0, and after the reset ``RX_ACTIVE`` reads 1 for
       eight cycles although rx_clk is stopped. If the lane is also in rx
       reset, the first edge when rx_clk starts clears the toggle while the
       synchronized core reset is still low, and ``RX_ACTIVE`` reads 1 for
       eight more cycles inside the rx reset. This is the usual bring-up
       order with the AFE's clock off: the review saw it in 6 of 8 power-ups
       of the RTL from random and all-ones states.
     - medium
     - Closed in release 1.4. The rx side's core reset is synchronized back
       into core_clk, and the detector holds ``RX_ACTIVE`` and its count at
       0, with its copy of the toggle following the synchronizer, until that
       reset is seen to end and two cycles more.
     - ``test=reset_rx``, the core resets with rx_clk stopped
       (``test_rx_active_core_reset``); the four-state order ``rx_clock_late``
   * - E15
     - The four-state check releases both resets together with rx_clk
       running. With rx_clk stopped through the power-up core reset, the
       lane's netlist keeps ``req_toggle``, ``rx_load`` and the AFE weight
       pins unknown: ``ack_sync`` unknown makes ``busy`` and ``send``
       unknown, and nothing breaks the loop. The RTL resolves, since an
       ``if`` on an unknown value takes its else branch.
     - low
     - Closed in release 1.4. The acknowledge copy is cleared and the start
       count held until the rx side is seen out of the reset, so no unknown
       reaches the request toggle. The harness runs four reset orders; in
       ``rx_clock_late`` release 1.3's lane netlist leaves 7 control
       outputs unknown (``lane_status`` among them, from E14) and release
       1.4's none.
     - the four-state check on the RTL and on the lane's synthesized and
       final netlists
   * - E16
     - A new register whose name holds a bus bit (``ready_wait[0]``) was
       created in the database with bare brackets. Its DEF then named
       another instance, and sign-off found 8 nets of the two flops
       without parasitics.
     - low
     - The ECO stages escape the brackets, as the netlist reader stores
       them, and name the new flop's output net with underscores. ECO 1 and
       ECO 2 rebuild byte for byte as before.
     - sign-off's parasitics check of ``cdr_lane_eco3``
   * - E17
     - After a core reset with rx_clk stopped, a write waits for the rx side
       while ``STATUS.HANDSHAKE_BUSY`` reads 0, where release 1.3 read 1.
       Firmware that takes busy 0 as delivered is misled until rx_clk runs.
     - low
     - Stated in the ``STATUS`` row and under "Configuration handshake".
       ``RX_ACTIVE`` reads 0 in the same state.
     - not covered by a test
   * - E18
     - The detector's wait ends two core cycles after the ready
       synchronizer's output rises. With the first stages' 888.9 ps bound,
       rx_clk at 994 ps and the skew budgets, the toggle and the ready bit
       can arrive on the same core edge, and a toggle stage that resolves a
       cycle late is then covered with one cycle to spare. A wait of one
       cycle would give a false ``RX_ACTIVE`` of eight cycles.
     - low
     - None. The margin holds under the constraints as written. The
       constraint file's comment names release 1.1's first stages; its
       pattern ``*_sync.meta*`` takes the new one too.
     - not covered: the bench's synchronizers are ideal, so a mutant that
       shortens the wait to one cycle would survive
   * - E19
     - The core side's latencies after a core reset grow, with rx_clk
       running: the first send from about 9 to 10.4 to 11.2 core cycles,
       ``RX_ACTIVE`` from about 6 to 7, the buffer's release by up to a
       cycle. A strobe that falls in between is missed, and the lane joins
       the next one.
     - low
     - No documented figure changes.
     - measured by the review's own random bench (10 seeds), not in the
       project
   * - E20
     - The ECO's stitching took every new flop into a chain, so the first
       stage of the new synchronizer fed the next flop's scan input as well
       as its second stage, where the lane flow keeps the first stages of
       its synchronizers off the chains.
     - low
     - The ECO stages keep a new flop that matches the lane flow's
       exclusion (``*_sync.meta*``) off the chains, its scan input tied to
       its own data input as the flow leaves such flops.
     - the crossings check, and the scan shift check's chain lengths
       (three new flops a lane on the chains)
