Kabru-CDR interface
===================

This is what chip integration and software see of Kabru-CDR: ports, clocks,
resets, the register map and the rules that apply where two requests meet on
one address or resource. The sizes named here (``DFE_TAPS``, widths, depths)
are those of ``rtl/common/kabru_pkg.sv``.

Conventions
-----------

- A PAM4 symbol is two bits of ``afe_data`` (symbol k is ``afe_data[2k+1:2k]``,
  k = 0 is the earliest in time). Codes 0, 1, 2 and 3 stand for the levels
  -3, -1, +1 and +3. ``sgn(d)`` is +1 for codes 2 and 3 and -1 for 0 and 1.
- ``afe_err[k]`` is the error slicer's sign for symbol k: 1 when the sample
  lay above the reference level of its decided symbol. ``sgn(e)`` is +1 for 1.
- ``afe_mon[k]`` is the monitor slicer's decision for symbol k at the current
  monitor offset: 1 when the sample lay above the offset.
- An AFE word is ``{afe_mon, afe_err, afe_data}``, 128 bits, one per rx_clk
  cycle. Symbols of earlier words are needed by the phase detector and the
  DFE correlations; they are kept across words.
- All registers are 32 bits. Undefined bits read 0 and ignore writes.
  Access types: RW, RO, W1C (write 1 to clear). A write of a W1C bit in the
  cycle its event sets it leaves the bit set. AXI address bits [1:0] are
  ignored.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - chip PLL, top port
     - 888.9 ps
     - main clock of both levels
   * - ``cfg_clk``
     - divided from core_clk in the top
     - 1777.8 ps
     - follows the registered ``cfg_phase``; AXI port clock
   * - ``rx_clk<i>`` / ``rx_clk``
     - lane i's AFE
     - 994 ps at the fastest
     - 1.0 GHz ±0.6 % with spread spectrum (994 to 1006 ps), asynchronous to all others
   * - ``scan_clk``
     - tester
     - 5 ns
     - replaces every clock while ``test_mode`` is 1

All resets are active low and asynchronous at the pin. Each domain has its own
``reset_sync`` (asserts at once, releases on the second clock edge) and uses
the synchronized reset synchronously. While ``test_mode`` is 1 every
``reset_sync`` passes its pin straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - does not reset
   * - ``core_rst_n``
     - every core_clk register of the top and of the lanes, the core half of
       each elastic buffer (and through it the rx half), the register fabric,
       the bridge, the histogram engines (which then clear their RAMs) and
       frame control
     - the cfg_clk divider and its ``cfg_phase`` register, which align
       themselves from ``cfg_phase``, so cfg_clk keeps running; the AXI
       slave's response state
   * - ``s_axi_aresetn``
     - the AXI slave alone
     - the bridge, which finishes its access; the slave discards the
       acknowledge
   * - ``rx_rst_n<i>``
     - lane i's rx_clk registers: AFE pin registers (all AFE outputs go to
       0), CDR, the rx half of the elastic buffer (and through it the core
       half)
     - lane registers, LMS integrators, histogram bins

What a reset of each domain alone does:

- ``core_rst_n`` alone: the AXI slave drops ``*ready`` at the first cfg_clk
  edge after the reset asserts and completes with SLVERR every access that is
  outstanding or taken at that edge, without passing it to the bridge. A
  response already presented stays valid until the master takes it, exactly
  once. The ready outputs follow registered copies of the resets, because a
  reset that is asynchronous to the master's clock must not reach its inputs
  through logic alone.
  Lanes stop presenting words, registers return to their reset values, every
  histogram engine clears its RAM (256 core cycles) before it accepts updates
  or reads. The lanes send their rx copies and weights again after the reset
  ends, once the rx side has left it, which takes two rx_clk edges. Each lane rejoins the frame at the first strobe after its elastic
  buffer leaves reset.
- ``s_axi_aresetn`` alone: the slave returns to idle with ``*ready`` low. After
  the reset ends it accepts nothing until the bridge is idle, and an
  acknowledge for an access from before the reset is discarded. Nothing
  else changes.
- ``rx_rst_n<i>`` alone: lane i's AFE outputs go to 0, its CDR restarts at
  phase 0 and frequency 0, its elastic buffer is reset as one unit and words
  are dropped. Its core registers keep their values and answer at once. After
  the reset ends, the lane sends its configuration and weights to the AFE
  pins again; the CTLE and DFE integrators and level statistics hold until
  the CDR is locked again, the resent values are acknowledged and the settle
  count has passed.

No port accepts a transfer while the logic behind it is in reset: ``*ready``
of the AXI slave is low from the first cfg_clk edge of a slave or core reset
until the slave can serve again, and the slave itself answers the accesses
that the bridge cannot take,
``hist_ready`` is low while an engine is in reset or clearing, and a lane
takes no register request while core_clk logic is in reset (the fabric, also
in reset, issues none).

Top ports (``kabru_cdr``)
-------------------------

Lane ports are repeated for i = 0 to 7 with the index after ``afe``, ``rx_clk``
and ``rx_rst_n``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, north edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``cfg_phase``
     - in
     - 1
     - core_clk
     - high in each core cycle that ends on a cfg_clk rising edge
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI slave reset
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - cfg_clk
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``, ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1
     - cfg_clk
     - AXI4-Lite handshakes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1
     - cfg_clk
     - AXI4-Lite handshakes
   * - ``s_axi_wdata`` / ``s_axi_rdata``
     - in / out
     - 32
     - cfg_clk
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - cfg_clk
     - only 4'hF writes; others get SLVERR and write nothing
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - cfg_clk
     - OKAY (00) or SLVERR (10)
   * - ``mc_frame_strobe``
     - in
     - 1
     - core_clk
     - one-cycle strobe, at least 64 core cycles apart
   * - ``mc_freeze``
     - in
     - 1
     - core_clk
     - holds every LMS integrator
   * - ``mc_lane_status``
     - out
     - 8
     - core_clk
     - bit i: lane i locked and aligned
   * - ``rx_clk<i>``
     - in
     - 1
     -
     - lane i's AFE clock, south edge
   * - ``rx_rst_n<i>``
     - in
     - 1
     - async
     - lane i's rx reset
   * - ``afe<i>_data``
     - in
     - 64
     - rx_clk<i>
     - 32 PAM4 decisions
   * - ``afe<i>_err``
     - in
     - 32
     - rx_clk<i>
     - error-slicer signs
   * - ``afe<i>_mon``
     - in
     - 32
     - rx_clk<i>
     - monitor-slicer decisions
   * - ``afe<i>_pi_code``
     - out
     - 8
     - rx_clk<i>
     - interpolator code; 256 codes span one UI, cyclic; a higher code samples later
   * - ``afe<i>_dfe``
     - out
     - 6 x DFE_TAPS
     - rx_clk<i>
     - tap j (1 to DFE_TAPS) in bits [6j-1:6j-6], two's complement
   * - ``afe<i>_ctle``
     - out
     - 4
     - rx_clk<i>
     - CTLE boost code
   * - ``afe<i>_thresh``
     - out
     - 21
     - rx_clk<i>
     - PAM4 thresholds, [6:0] low, [13:7] middle, [20:14] high, two's complement
   * - ``afe<i>_elevel``
     - out
     - 7
     - rx_clk<i>
     - error-slicer level (reference of the +3 symbol)
   * - ``afe<i>_mon_offset``
     - out
     - 6
     - rx_clk<i>
     - monitor-slicer offset
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock mux and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan_clk
     - chain i runs through lane i and part of the top

AFE inputs are valid 150 to 650 ps after the rx_clk edge at the pin; AFE
outputs need 650 ps of setup and 50 ps of hold at the pin. Every AFE input
lands in a register at its pin and every AFE output leaves from one.

Lane ports (``cdr_lane``)
-------------------------

The lane keeps the AFE port names without the index (``rx_clk``,
``rx_rst_n``, ``afe_data``, ``afe_pi_code``, ...), with the meaning above, on
its south edge in the order of the table. It also has ``core_clk``,
``core_rst_n`` (asynchronous, synchronized in the lane), ``scan_clk``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (one chain each). Its
core-side ports, on the north edge, are all core_clk:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``reg_req``
     - in
     - 1
     - one-cycle request; ``reg_we``, ``reg_addr`` and ``reg_wdata`` are valid with it
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - word address of a lane register
   * - ``reg_wdata``
     - in
     - 32
     -
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge, exactly one per request, two core cycles after it
   * - ``reg_rdata``
     - out
     - 32
     - valid with ``reg_ack``; 0 for writes and errors
   * - ``reg_err``
     - out
     - 1
     - valid with ``reg_ack``: the access was refused
   * - ``frame_strobe``
     - in
     - 1
     - one-cycle frame strobe from the top
   * - ``frame_index``
     - in
     - 4
     - index of the frame that the strobe starts, valid with it
   * - ``freeze``
     - in
     - 1
     - holds every LMS integrator
   * - ``hist_valid``
     - out
     - 1
     - a bin update is offered
   * - ``hist_ready``
     - in
     - 1
     - the engine takes the update in a cycle with both high
   * - ``hist_bin``
     - out
     - 8
     - ``{offset[5:0], level[1:0]}``
   * - ``hist_hits``
     - out
     - 16
     - monitor hits of the level in the period
   * - ``hist_samples``
     - out
     - 16
     - samples of the level in the period
   * - ``hist_frame``
     - out
     - 4
     - frame index of the word that closed the period
   * - ``lane_status``
     - out
     - 3
     - [0] locked, [1] aligned, [2] one-cycle pulse in the cycle a frame-start word is presented

A lane takes at most one register request at a time. The top's fabric issues
the next request to a lane only after the acknowledge of the previous one.
``hist_bin``, ``hist_hits``, ``hist_samples`` and ``hist_frame`` are defined
only while ``hist_valid`` is high.

Lane behaviour
--------------

CDR
~~~

The loop is six registers from pin to pin: capture, phase-detector terms,
sum, filter, phase, output. A word presented before rx_clk edge n changes
``afe_pi_code`` after edge n+5 at the latest, and no sooner.

- Terms: ``z[k] = sgn(e[k])·sgn(d[k-1]) - sgn(e[k-1])·sgn(d[k])`` for
  k = 0 to 31, where symbol -1 is the last symbol of the previous word.
- Sum: ``s = (z[0] + ... + z[31]) / 2``, a signed value from -32 to +32.
- Filter: ``freq = sat24(freq + (s << KI))``, a 24-bit two's complement
  register that saturates at its ends and updates every cycle; the
  proportional term ``p = s << KP`` is registered beside it.
- Phase: ``phase = phase + p + freq``, 24 bits, wrapping.
- Output: ``afe_pi_code = phase[23:16]``.

A positive ``s`` (samples early) raises the code. KP and KI come from
``CDR_CFG`` and take effect in the rx_clk cycle after the handshake loads
them. rx reset clears ``freq``, ``phase`` and every register of the loop,
including the input pin registers, so the first word after a reset sees a
previous symbol of code 0 with error 0.

Lock is judged in rx_clk over windows of 64 words, counted from the first
word captured after rx reset: the sum of ``s`` over a
window is W. After four windows in a row with ``|W| <= LOCK_THRESH`` the lane
is locked; one window with ``|W| > 2·LOCK_THRESH`` unlocks it. Lock is 0 in rx
reset. It crosses to core_clk through a synchronizer, and
``lane_status[0]`` is that bit while the rx clock is active and the elastic
buffer is out of reset, else 0.

Firmware polls ``RX_STATUS`` every few microseconds and would miss a shorter
loss of lock, so release 1.2 adds the sticky ``LOCK_LOST`` bit (``ERRORS[2]``).
It is set in the core cycle after ``lane_status[0]`` falls from 1 to 0,
whatever the cause: a window that unlocks the loop, an rx reset, rx_clk
stopping, or the elastic buffer's reset. Core reset clears it together with
the lock bit, so leaving core reset never sets it. A write of 1 clears it,
and as for every W1C bit a write in the cycle that sets it leaves it set. A
lane that has not been locked since core reset never sets it.

Elastic buffer and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

The write side stores every AFE word with a frame-start flag into 16 entries
and advances a 5-bit Gray pointer. The read side pops whenever its
synchronized copy of the write pointer shows a word. A word that would
overwrite an unread entry is dropped and sets the sticky ``OVERFLOW`` bit.

Frame start: the lane toggles a core_clk register on every ``frame_strobe``,
and the toggle is synchronized into rx_clk. The toggle changes at the end of
the core cycle after the strobe. The word captured at the fifth rx_clk edge
after that change carries the frame-start flag, or at the sixth when the
synchronizer's first stage misses the change. The delay keeps the words that
pile up behind a waiting frame-start word within the 16 entries. The lane
stores ``frame_index`` with the strobe and schedules a release exactly
``DESKEW_DELAY`` (20) core cycles after the cycle in which ``frame_strobe``
was high at its pin.

- A frame-start word that reaches the head while a release is scheduled
  waits there and is presented in the release cycle, with the stored index.
  The lane then presents that index with every word until the next release,
  and is aligned.
- In a release cycle with no frame-start word at the head, the lane is not
  aligned and sets ``MISSED_FRAME``. A frame-start word at the head with no
  release scheduled is dropped. A lane that is not aligned drops every word
  until a frame-start word is released.
- Because every lane sees the strobe on the same cycle, every aligned lane
  presents the new index on the same core cycle.

The buffer is reset as one unit. Either ``rx_rst_n``, ``core_rst_n``, or an
rx_clk that the activity detector sees as stopped puts the core half into
reset. The rx half stops writing at once on its own reset, and clears its
pointer and entries while it sees the core half in reset, so that the reader
never takes cleared entries for new words. The core half leaves reset only
when its causes have been gone for 16 cycles and it has seen the rx half in
reset, so both halves were reset and the rx half always leaves reset after the
core half. A strobe is taken only while the buffer is out of reset. AFE words
are dropped while either half is in reset. On release the rx edge detector
loads its synchronizer's value, so no frame-start flag appears without a new
strobe. After a reset the lane is not aligned and joins at the next strobe.

The activity detector counts core cycles since the last change of a toggle
that rx_clk flips every cycle; eight core cycles with no change mark rx_clk as
stopped. After a core reset it reads 0 until the core side sees the rx side
out of the reset, so a toggle left standing by a stopped rx_clk is never
taken as activity. A lane whose rx_clk is stopped is not locked, not aligned, and its
buffer is held in reset until rx_clk runs again.

LMS
~~~

Each presented word feeds ``DFE_TAPS + 5`` sign-sign correlations over its 32
symbols (symbols before k = 0 come from earlier words):

.. list-table::
   :header-rows: 1

   * - integrator
     - correlation c per word
     - weight bits
   * - DFE tap j
     - sum over k of ``sgn(e[k])·sgn(d[k-j])``
     - 6, signed
   * - CTLE
     - sum over k where ``sgn(d[k]) != sgn(d[k-1])`` of ``-sgn(e[k])·sgn(d[k])``
     - 4, unsigned
   * - threshold m (0 low, 1 middle, 2 high)
     - sum over k of ``[d[k] == m+1] - [d[k] == m]``
     - 7, signed
   * - error-slicer level
     - sum over k of ``sgn(e[k])·sgn(d[k])``
     - 7, unsigned

Each integrator has 10 fraction bits below its weight:
``acc = sat(acc + (c << STEP))`` with its group's step from ``LMS_STEP``, and
saturation at ``min << 10`` and at ``(max << 10) + 1023``, where min and max
are the weight's ends. The weight is ``acc >> 10``. An
integrator holds while ``freeze`` is 1, while the sequencer does not enable
it, and while the words are not valid for it (see the sequencer). Freeze and
the sequencer's enables are taken with each word as it is presented, and its
correlations reach the integrators four core cycles later. Symbol
history comes from the last presented word, across any dropped words. Writing a
weight register sets ``acc = value << 10``. Weights reach the AFE pins
through the configuration handshake.

Adaptation sequencer
~~~~~~~~~~~~~~~~~~~~

With ``ADAPT_EN`` set, the sequencer runs: LEVEL (error-slicer level and the
three thresholds, ``STEP_WORDS`` words), WAIT_LOCK, CTLE (``STEP_WORDS``), DFE
(``STEP_WORDS``), then TRACK. ``STEP_WORDS`` counts every presented word, also
while freeze holds the integrators, and 0 passes LEVEL, CTLE and DFE at once.
The level and threshold integrators start first, because the phase detector
has no gain while the level is far off, and keep running in every later state.
CTLE integrates only in CTLE and TRACK, the DFE taps only in DFE and TRACK.
``ADAPT_DONE`` is set on entering TRACK. It is kept through a loss of lock and
cleared with ``ADAPT_EN``. Clearing ``ADAPT_EN`` returns to IDLE, where every
integrator holds.

Loss of lock, an rx reset or a stopped rx_clk while in CTLE, DFE or TRACK
holds CTLE and DFE, blanks level statistics, discards its partial period and
returns to WAIT_LOCK; the sequencer resumes its state after lock, the
acknowledge of the resent values and ``SETTLE`` words.

With ``SWEEP_EN`` set the offset sent is the sweep's. It is 0 from the write
that sets ``SWEEP_EN``, steps only in TRACK, through 0 to 63 and wrapping,
staying ``DWELL`` periods at each, and holds in every other state. With
``SWEEP_EN`` clear the offset sent is ``MON_OFFSET``. Level statistics run
whenever the sequencer is in TRACK. After each change of the offset sent, by
the sweep or by a ``MON_OFFSET`` write, level statistics are blanked until
the handshake that carried the new offset is acknowledged and ``SETTLE``
words (at least 32) have been presented.
The floor covers the 16 words that the elastic buffer can hold when the
acknowledge returns, since a frame release can leave it nearly full, and 16
more for the AFE, which must apply a new offset within 8 rx_clk cycles of
its pins, and for the capture and synchronizer stages.

Level statistics
~~~~~~~~~~~~~~~~

Per presented word, eight counts: for each level L, the samples (symbols with
code L) and the hits (those with ``afe_mon[k]`` set). A period is ``PERIOD``
words (at least 16). At its end the eight totals are offered as four updates,
levels 0 to 3 in order, with bin ``{offset, L}`` and ``hist_frame``. While the
previous period's updates are still waiting for ``hist_ready``, the current
period goes on accumulating past its length, so no count is lost; it closes
at the first word after the updates are gone. The 16-bit counts saturate at
0xFFFF. Blanking discards the partial period and starts a new one when it
ends. A new ``PERIOD`` takes effect from the next period.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The core copies of ``CDR_CFG``, ``LOCK_CFG``, the monitor offset and every
weight form one bundle. Whenever one changes, and after either reset ends,
the lane latches the bundle into a held register and flips a request toggle;
the rx side loads the bundle into its copies and the AFE pin registers and
flips an acknowledge toggle. A change during a transfer is sent once the
acknowledge returns. The acknowledge that follows an offset change ends the
sequencer's wait. The held register changes only when the request toggle
flips, so through a core reset the AFE pins keep the bundle last loaded, or
take the one whose transfer was under way, and take the reset values with
the send after the reset. That send waits until the core side sees the rx
side out of the core reset, which needs rx_clk, and then eight more core
cycles. Until then ``HANDSHAKE_BUSY`` reads 0 and no acknowledge is taken.

Lane registers
~~~~~~~~~~~~~~

Word addresses on ``reg_addr``. Every register is in core_clk and answers two
cycles after the request, whatever the state of rx_clk; only ``RX_STATUS``
depends on it.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] ADAPT_EN, [1] SWEEP_EN
   * - 0x01
     - CDR_CFG
     - RW
     - 0x0000_060C
     - [4:0] KP (0 to 16), [12:8] KI (0 to 16); larger values act as 16
   * - 0x02
     - LOCK_CFG
     - RW
     - 0x0000_0100
     - [11:0] LOCK_THRESH
   * - 0x03
     - LMS_STEP
     - RW
     - 0x0000_2222
     - [3:0] DFE, [7:4] CTLE, [11:8] THRESH, [15:12] ELEVEL step shifts; values above 10 act as 10
   * - 0x04
     - SEQ_CFG
     - RW
     - 0x0000_1000
     - [15:0] STEP_WORDS
   * - 0x05
     - STATS_CFG
     - RW
     - 0x0120_0040
     - [9:0] PERIOD, [23:16] SETTLE, [27:24] DWELL; PERIOD below 16 acts as 16, SETTLE below 32 as 32, DWELL 0 as 1
   * - 0x06
     - MON_OFFSET
     - RW
     - 0
     - [5:0] offset used while SWEEP_EN is clear; reads give the offset now sent
   * - 0x10
     - ELEVEL
     - RW
     - 40
     - [6:0] weight
   * - 0x11
     - CTLE
     - RW
     - 0
     - [3:0] weight
   * - 0x12 to 0x14
     - THRESH0 to THRESH2
     - RW
     - -27, 0, 27
     - [6:0] weight (sign-extended on read)
   * - 0x18 + j - 1
     - DFE1 to DFE8
     - RW
     - 0
     - [5:0] weight of tap j (sign-extended on read); taps above DFE_TAPS answer reg_err
   * - 0x20
     - STATUS
     - RO
     - 0
     - [0] ALIGNED, [1] RX_ACTIVE (0 while rx_clk is stopped or in rx reset, following within 14 core cycles), [2] EB_RESET, [3] ADAPT_DONE, [6:4] sequencer state (0 IDLE, 1 LEVEL, 2 WAIT_LOCK, 3 CTLE, 4 DFE, 5 TRACK), [7] HANDSHAKE_BUSY (0 after a core reset until the rx side has left it, even with writes waiting); ``ALIGNED`` clears one core cycle after ``EB_RESET`` sets
   * - 0x21
     - RX_STATUS
     - RO
     - 0
     - [0] LOCKED; answers reg_err while rx_clk is stopped or the buffer is in reset
   * - 0x22
     - ERRORS
     - W1C
     - 0
     - [0] OVERFLOW, [1] MISSED_FRAME, [2] LOCK_LOST (added in release 1.2)
   * - 0x23
     - WORDS
     - RO
     - 0
     - words presented since core reset, wrapping
   * - 0x24
     - SWEEPS
     - RO
     - 0
     - completed sweeps of 64 offsets
   * - 0x25
     - FRAME_WORDS
     - RO
     - 0
     - words presented from the last frame-start word up to the one before it, counting the earlier frame-start word; 0 until two frame-start words have been presented in a row while aligned; a buffer reset leaves it as it was

Any other address answers reg_err; a write to an RO register answers reg_err
and changes nothing. With ``SWEEP_EN`` clear, a write to ``MON_OFFSET`` reads
back at once; it reaches the AFE through the handshake.

Top behaviour
-------------

Clocking
~~~~~~~~

``cfg_phase`` is sampled by a core_clk register at the north edge; cfg_clk is
a register loaded with the inverse of that sample every core cycle. When
``cfg_phase`` is regular the result is core_clk divided by two, rising at the
end of each cycle in which ``cfg_phase`` was high. A shift of ``cfg_phase``
by one cycle holds cfg_clk one extra core cycle (a phase is stretched, never
shortened) and sets ``PHASE_MISMATCH``: a mismatch is a cycle in which the
sample differs from the current cfg_clk level.

AXI slave and bridge
~~~~~~~~~~~~~~~~~~~~

One read and one write may be outstanding. The slave takes the address and
data of a write in either order, or together. The bridge turns each access
into one register-bus request and returns one response. When a read and a
write are both waiting, the older goes first; accepted in the same cycle, the
write goes first, so a read of the same register returns the written value. A
write is accepted in the cycle its second half is taken. Responses: OKAY, or
SLVERR for a refused access (decode error, reg_err, wstrb other than 4'hF,
core reset). Read data is 0 with SLVERR.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte address
     - target
   * - 0x0000 to 0x00FF
     - top registers; addresses without a register answer SLVERR
   * - 0x1000 + 0x100·i
     - lane i, register at ``reg_addr = addr[7:2]``
   * - 0x8000 + 0x800·i
     - histogram of lane i: bin ``b`` hits at ``+8b``, samples at ``+8b+4``
   * - anything else
     - SLVERR

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4B43_4452
     -
   * - 0x04
     - CONFIG
     - RO
     -
     - [3:0] DFE_TAPS, [11:8] lanes (8)
   * - 0x08
     - STATUS
     - W1C
     - 0
     - [0] PHASE_MISMATCH
   * - 0x0C
     - FRAME
     - RO, W1C
     - 0
     - [3:0] index of the next strobe, [23:16] lanes released on the last common release cycle, [31:24] sticky: lane released on another cycle (W1C)
   * - 0x10
     - LANE_STATUS
     - RO
     - 0
     - bit 2i lane i locked, bit 2i+1 lane i aligned
   * - 0x14
     - HIST_CLEAR
     - RW
     - 0
     - write bit i to clear lane i's histogram; reads show clears in progress
   * - 0x18
     - HIST_FRAME
     - RO
     - 0
     - [4i+3:4i] hist_frame of lane i's last accepted update

A write to a top register that has no writable bit (ID, CONFIG, LANE_STATUS,
HIST_FRAME) answers SLVERR and changes nothing. A write to FRAME answers OKAY
and clears the sticky bits written as 1.

Frame control
~~~~~~~~~~~~~

``mc_frame_strobe`` and ``mc_freeze`` are registered at the north edge and
reach every lane through the same number of stages. The frame index counts
strobes since core reset; the first strobe carries index 0. Frame control
expects each aligned lane's ``lane_status[2]`` pulse exactly ``DESKEW_DELAY``
cycles after the strobe reached the lanes, records which lanes pulsed then, and
flags a lane that pulses on any other cycle. ``mc_lane_status[i]`` is lane i
locked and aligned, registered.

Histogram engines
~~~~~~~~~~~~~~~~~

Each engine owns one ``fakeram_256x64`` holding ``{samples[31:0],
hits[31:0]}`` at bin ``{offset, level}``. Updates from its lane enter a
four-entry FIFO (``hist_ready`` is low when it is full, during reset and
during a clear) and are applied by read-modify-write: a read slot, then a
write slot. Register reads and writes of bins use free slots; updates come
first. Every operation on a bin passes one in-flight compare, so operations
on one bin take effect in the order they were accepted and none is lost.
Each engine has its own holding registers. Core reset empties the read tag
and sets the write-holding register to 0.

- Update: both counts grow by the update's counts. An update that would take
  the sample count past 2^32-1 is not applied, so a bin stops counting with
  its hits and samples from the same state. Hits never exceed samples unless
  software wrote them so; the hit count then wraps modulo 2^32.
- Read of the hits word: returns hits, and keeps the samples of the same RAM
  read in a holding register tagged with the bin. A read of the samples word
  of that bin then returns the held value and clears the tag. A samples read
  of any other bin, or with no tag, reads the RAM. So reading hits, then
  samples, gives one consistent pair whatever updates or clears fall between.
- Write of the hits word: stored in a write-holding register, no RAM access.
  Write of the samples word: writes ``{wdata, held hits}`` to the bin and
  sets the write-holding register to 0. Writing 0 to the samples word clears
  the bin.
- Clear of the whole RAM (after core reset, or ``HIST_CLEAR``): 256 writes of
  0; updates and register accesses wait for it. A clear leaves both holding
  registers as they are.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bin update, clear and register read of one bin at once
     - applied in the order the engine accepted them; a read sees every
       earlier update and clear and none of the later ones
   * - 64-bit bin read as two 32-bit reads
     - hits first, then samples: one consistent pair; samples first: two
       separate reads, no pairing
   * - AXI read and write of one register, accepted together
     - write first, the read returns the new value
   * - AXI read and write accepted in different cycles
     - in acceptance order
   * - any access to a lane in rx reset or with rx_clk stopped
     - answers at once from the core copy; ``RX_STATUS`` answers SLVERR;
       writes reach the AFE once rx_clk runs and the reset ends
   * - frame strobe during a lane's reset or rx_clk stop
     - ignored by that lane; it joins at the first strobe after its buffer
       leaves reset
   * - ``cfg_phase`` mismatch
     - cfg_clk is held one core cycle and ``PHASE_MISMATCH`` is set; no
       phase is shortened. cfg_clk follows ``cfg_phase`` two core cycles
       late, so one cfg_clk edge then differs from the AXI master's clock.
       The master must keep the port idle, with no valid and no access
       outstanding, across any slip, hold or restart of ``cfg_phase``.
   * - weight register write while the integrator runs
     - the write wins in its cycle; integration continues from the written value
   * - ``HIST_CLEAR`` while updates wait
     - the clear runs first; waiting updates are then applied to the cleared RAM
   * - ``HIST_CLEAR`` of a lane whose clear runs
     - a second clear follows it. Written while a clear waits to start, it
       joins that clear
