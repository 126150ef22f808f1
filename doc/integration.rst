Kabru-CDR integration notes
===========================

Kabru-CDR goes into the chip as one hard block, ``kabru_cdr``, of
580.608 x 101.520 um. It holds eight copies of the lane partition
``cdr_lane`` (72.576 x 73.440 um) abutted in one row on its south edge, lane
i above AFE slice i, and eight ``fakeram_256x64`` SRAMs in a strip above
them. These notes give what the chip team needs to place, clock, feed and
test it. Ports, registers and behaviour are specified in *Kabru-CDR
interface*, and the budgets are derived in *Kabru-CDR design plan*.

Release 1.4 (commit c922be7) is ECO 3 on release 1.3's routed databases.
After a core reset every lane's core side waits until it sees the lane's rx
side out of the reset, so ``STATUS.RX_ACTIVE`` reads 0 through a core reset
made while rx_clk is stopped and the AFE pins never load a bundle that
changed under a stale load strobe. The top's own cells and wires are release
1.2's. Pins, pin order and outlines of both levels are those of release 1.1.
The clock arrivals, slacks, chain lengths and supply figures in these notes
are release 1.4's. They come from the release run of that commit on a fresh
clone (*Release 1.4* in ``runs/``), in which every check passed:

- the whole sign-off of both ECO'd levels with ``--release``
- own checks, ``make checks`` on the ECO'd databases, the scan shift
  simulation among them
- the hand-off set of the same run, described below

A figure from an earlier run names that run. Release 1.3 (commit ed2f9dd)
kept ``RX_ACTIVE`` at 0 through an rx reset and the AFE pins still through a
core reset, release 1.2 (commit 26b32f6) added the sticky loss-of-lock bit
``ERRORS[2] LOCK_LOST`` and a clock buffer at lane 0's SRAM, release 1.1
(commit ba7ebc5) gated the lane's clocks for power, and release 1.0 (commit
39a609a) was the first; each has its figures in its own release run record
(*Release 1.3* to *Release 1.0* in ``runs/``).

Changes in release 1.4
----------------------

.. list-table::
   :header-rows: 1

   * - what
     - change from release 1.3
   * - function
     - After a core reset the lane sends its bundle, and ``RX_ACTIVE`` can
       read 1, only once the core side sees the rx side out of the reset,
       which needs two rx_clk edges. Until then ``RX_ACTIVE`` and
       ``HANDSHAKE_BUSY`` read 0 (*Kabru-CDR interface*, lane registers and
       "Configuration handshake"). With rx_clk running, the first send after
       a core reset comes 1 to 2 core cycles later than in release 1.3. No
       register or port changes.
   * - pins, pin order, outlines
     - none, at either level
   * - clocks, modes, budgets, supplies
     - none. The lane's hand-off ``func.sdc`` is written again: its bound on
       the synchronizers' first stages lists the new one, and its port
       budgets name another register clock pin as ``-reference_pin``, the
       one that the sign-off helper picked on the ECO'd database. The
       lane's ``shift.sdc`` and the top's two files are release 1.2's byte
       for byte.
   * - ``cdr_lane`` netlist, DEF, database, SPEF, GDS, Liberty
     - 29 cells added (4 flops, among them a new synchronizer of the rx
       side's core reset, and 25 gates) in one window of about 6.5 um, 15
       gates removed, no cell moved or resized. The Liberty views are
       written again from the ECO'd database.
   * - ``cdr_lane`` and ``kabru_cdr`` abstracts (LEF), pin lists
     - the same files as release 1.3's, byte for byte
   * - ``kabru_cdr`` netlist, DEF, database, SPEF
     - the same as release 1.2's, byte for byte; the GDS holds the ECO'd
       lane, and the Liberty views are written again with the lane's new
       views
   * - scan chains
     - three more flops in each lane's core_clk segment, so every chain is
       three flops and three inversions longer, and chains 1, 6 and 7 now
       leave inverted where chains 0, 2, 3, 4 and 5 did (*Scan*). The new
       synchronizer's first stage stays off the chains.

Changes in release 1.3
----------------------

.. list-table::
   :header-rows: 1

   * - what
     - change from release 1.2
   * - function
     - ``STATUS.RX_ACTIVE`` reads 0 through an rx reset, also where rx_clk
       stops and starts again inside it (*Kabru-CDR interface*, lane
       registers). Through a core reset the AFE pins keep the bundle last
       loaded, or take the one whose transfer was under way, and take the
       reset values with the send after the reset (*Kabru-CDR interface*,
       "Configuration handshake"). No register, port or other behaviour
       changes.
   * - pins, pin order, outlines
     - none, at either level
   * - clocks, modes, budgets, supplies
     - none. The hand-off SDCs of both levels are release 1.2's byte for
       byte.
   * - ``cdr_lane`` netlist, DEF, database, SPEF, GDS, Liberty
     - 5 cells added in two windows of about 4.3 um and 2.2 um, one gate
       removed, no cell moved or resized; the rx toggle's scan flop keeps
       its place and chain under the name ``u_rx_activity.rx_toggle$_DFFE_PP_``
       (was ``rx_toggle$_SDFF_PP0_``). The Liberty views are written again
       from the ECO'd database.
   * - ``cdr_lane`` and ``kabru_cdr`` abstracts (LEF), pin lists
     - the same files as release 1.2's, byte for byte
   * - ``kabru_cdr`` netlist, DEF, database, SPEF
     - the same as release 1.2's, byte for byte; the GDS holds the ECO'd
       lane, and the Liberty views are written again with the lane's new
       views
   * - scan chains
     - none

Changes in release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - what
     - change from release 1.1
   * - function
     - ``ERRORS[2] LOCK_LOST`` in every lane, W1C, reset 0 (*Kabru-CDR
       interface*, "CDR" and the register map). Firmware that wrote 1 to
       bit 2 of ``ERRORS`` now clears this bit; it read 0 before. No other
       register, port or behaviour changes.
   * - pins, pin order, outlines
     - none, at either level (the sign-off's frozen check holds pins, pin
       order, outline and the placement of every unchanged cell)
   * - clocks, modes, budgets, supplies
     - none. The hand-off SDCs are written again from the ECO'd databases
       with the same budgets. The lane's two files are release 1.1's byte
       for byte. The top's core_clk and scan_clk port budgets name another
       register clock pin as ``-reference_pin``, the one that the sign-off
       helper picked on the ECO'd database.
   * - ``cdr_lane`` netlist, DEF, database, SPEF, GDS, Liberty
     - 109 cells added (two flops and their cones) within a window of
       about 8.6 um around ``u_regs.reg_rdata[2]``, 12 gates removed, no
       cell moved or resized; sign-off counts 215 nets whose wires changed.
       The Liberty views are written again from the ECO'd database, and
       their tables differ from release 1.1's.
   * - ``cdr_lane`` and ``kabru_cdr`` abstracts (LEF), pin lists
     - the same files as release 1.1's, byte for byte
   * - ``kabru_cdr`` netlist, DEF, database, SPEF, GDS, Liberty
     - one ``BUFx12f`` at lane 0's SRAM clock pin and the two nets it
       splits; the GDS holds the ECO'd lane
   * - scan chains
     - two more flops in each lane's core_clk segment, so every chain is two
       flops and two inversions longer; which chains leave inverted is
       unchanged (*Scan*)
   * - SRAM clock pins
     - at most 54.8 ps of slew at TT (lane 1's) where release 1.1 had
       78.1 ps at lane 0's (*Clocks*)

Hand-off set
------------

``make handoff`` copies each level's set of release 1.4 into
``build/handoff/kabru_cdr`` and ``build/handoff/cdr_lane``. ``make
handoff-1.3``, ``make handoff-1.2`` and ``make handoff-1.1`` write the
earlier releases' sets from their rebuilt databases into
``build/handoff-1.3``, ``build/handoff-1.2`` and ``build/handoff-1.1``. The chip places ``kabru_cdr`` alone. Its GDS
already holds the lanes' layout, but its netlist and SPEF hold each lane as
an instance of ``cdr_lane``, so a flat netlist or flat parasitics need the
lane's set too.

.. list-table::
   :header-rows: 1

   * - file
     - made from the final database by
   * - ``.odb``, ``.def``
     - copying the database and its DEF
   * - ``.gds``
     - merging the kit's cell layouts under the routed DEF, cells kept as
       instances. The top's merges the lane's GDS as well.
   * - ``.lef``
     - an abstract with its occupied layers bloated and the pins as placed
   * - ``.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - a timing model with the routed SPEF, each corner in a session of its
       own with only that corner's libraries (at the top, the lane's view of
       the same corner)
   * - ``.v``, ``.spef``
     - writing the netlist and the parasitics
   * - ``.func.sdc``, ``.shift.sdc``
     - writing the constraints of each mode as the flow's final timing
       session holds them, every port budget resolved (below)
   * - ``.pins.txt``
     - listing the signal pins by edge, in order along it
   * - ``manifest.txt``
     - listing every file of the set with its size and sha256. It is not
       written if a file is missing, empty or stray.

The timing views are written from a separate constraint set. It creates the
clocks of both modes and leaves ``test_mode`` and ``scan_en`` free, so each
view holds the functional and the shift arcs and the chip picks those of its
mode. scan_clk is logically exclusive with the functional clocks, and each
reset synchronizer's test bypass is cut, so a reset pin reaches only its
synchronizer. The views hold no driving cells and no derates, because the
chip adds its own, and each output is loaded with 4 fF. cfg_clk is generated
inside, so its arcs are given against the core_clk pin, and in shift against
the scan_clk pin.

The abstract of ``kabru_cdr`` obstructs M1 to M9 over the whole die, so
nothing of the chip is routed across the block.

The hand-off SDCs stand alone. They source no file and call no helper, and
one file of each mode serves all three corners. The sign-off constraints in
``constraints/`` count the AXI, ``cfg_phase``, ``mc_*``, lane core-side and
scan port budgets from the mean clock arrival at the registers, through the
sign-off tool's helper. ``scripts/handoff_sdc.tcl`` reads them on the final
database in the flow's own timing session and writes what the timer then
holds. Every object list is expanded, each such budget carries
``-reference_pin`` on the register clock pin that the helper picked, and the
driving cells name no library. The pins are listed in
``build/eco3/handoff-sdc/LEVEL.write.log`` (release 1.3:
``build/eco2/handoff-sdc``, release 1.2: ``build/eco1/handoff-sdc``,
release 1.1: ``build/handoff-sdc-1.1``). Sign-off picks its pin afresh at each
corner with the parasitics read, so its port slacks can differ from the
hand-off SDC's by several ps (at the top in the release run, +9.1 ps of
setup at SS in sign-off against +7.4 ps in the flow's session).

``make handoff`` tests the hand-off SDCs before it writes a level's
manifest. A clean session of the flow's own timer reads each one with only
the hand-off netlist, SPEF and the kit's Liberty of a corner (at the top,
the SRAM's Liberty and the lane's view of that corner too), and must print
nothing while it does. In each mode at SS, TT and FF its worst setup and
hold slack must lie within 0.5 ps of the flow's session on the sign-off
constraints, and in that session's timer every endpoint and every input must
time as with the sign-off constraints. OpenSTA must read every file without
a message too, and its worst slacks are listed beside the others. They
differ in two ways, which a chip team timing in OpenSTA will see. OpenSTA
credits clock reconvergence pessimism between a ``-reference_pin`` and the
capturing register (18.5 ps at FF to 37.5 ps at SS on the top's
``s_axi_wdata`` hold paths, in a query on release 1.1's hand-off set). It also takes the kit's clock gates, held open
by ``scan_en`` in shift mode, through their conditional falling arc alone
and leaves the registers behind them untimed. On the release 1.2 and 1.3
databases its worst slacks at the lane lie within 0.12 ps of the flow's
but one (in release 1.4 the same, at +17.74 ps against +8.96 ps): setup
at SS, +17.95 ps against the flow's +9.18 ps, on
``u_regs.address[2]`` to ``u_regs.reg_rdata[23]``, a path that ECO 1's
read cone lengthened, where OpenSTA credits 17.7 ps of clock reconvergence
pessimism. At the top its worst hold slacks in shift mode lie 14.4 ps (SS)
and 6.3 ps (TT) above the flow's, the others within 1.5 ps.
``make test-handoff-sdc`` shows the test failing on a core-side budget 1 ps
off and on a helper sourced again.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - corner
   * - ``ss``
     - SS, 0.63 V, 100 C
   * - ``tt``
     - TT, 0.70 V, 25 C
   * - ``ff``
     - FF, 0.77 V, 0 C

Sign-off timed both modes at all three corners with 5% derates on cells and
nets, and measured power, static IR drop and clock slew at TT. The kit has
one set of RC rules, so one SPEF serves all three corners.

Estimates
~~~~~~~~~

- The SRAM has a typical view only (TT, 0.7 V, 25 C). It stands in at all three
  corners, in sign-off and in the top's timing views, and the block's
  constraints give its arcs a 10% derate where the other cells have 5%.
  Paths that touch an SRAM are therefore estimates.
- The SRAM's power is its view's figure plus 3 mW for each SRAM, so the
  block's power and the IR drop at the top are estimates too.
- Power comes from a workload run without cell delays, so glitch power is
  left out.
- The platform has no layout of the SRAM. It stays an empty cell in the
  GDS, a black box to DRC and LVS.

Pins
----

All signal pins of both levels are on M5 at the die's edge.

The 1,792 pins of the south edge are the AFE ports. Those of lane i lie
between x = 3.708 + 72.576 i and 69.228 + 72.576 i um, each directly below
the partition pin that it meets. The partition row stands 0.540 um above the
edge, and each port is a 0.24 um M5 shape joined to its partition pin by a
separate 0.30 um wire, with no top cell between. Within each lane, from west
to east:

.. list-table::
   :header-rows: 1

   * - ports, in this order, each bus from bit 0 up
     - pins
     - pitch
   * - ``afe<i>_data``, ``afe<i>_err``, ``afe<i>_mon``
     - 128 inputs
     - 0.240 um
   * - ``rx_clk<i>``, ``rx_rst_n<i>``
     - 2
     - at 36.108 and 36.492 um, plus 72.576 i
   * - ``afe<i>_pi_code``, ``afe<i>_dfe``, ``afe<i>_ctle``,
       ``afe<i>_thresh``, ``afe<i>_elevel``, ``afe<i>_mon_offset``
     - 94 outputs
     - 0.336 um

The other 147 ports (AXI, ``core_clk``, ``cfg_phase``, ``mc_*``, the
resets, scan and test) lie in the middle 120 um of the north edge, between
x = 230.3 and 350.3 um. The pin placer ordered them, so buses
interleave. ``pins.txt`` gives the positions (``core_clk`` is at x =
231.708 um).

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - source and what it needs
     - inside the block, SS
   * - ``core_clk``
     - 888.9 ps
     - chip PLL, with its tree balanced to our mean arrival (below)
     - 415.3 to 480.0 ps from the port to the registers through the
       hierarchy (limit 595), skew 64.7 ps (limit 100), own checks
   * - ``rx_clk<i>``
     - 994 ps at the fastest
     - lane i's AFE, 1.0 GHz ±0.6 % with spread spectrum (994 to 1006 ps),
       asynchronous to all other clocks. The AFE budgets count from its
       edge at the pin, so nothing needs balancing against it.
     - 112.4 to 155.3 ps from the pin to the lane's registers, skew
       42.9 ps (limit 80), own checks
   * - ``scan_clk``
     - 5 ns
     - tester, shift mode only. In functional mode ``test_mode`` is 0 and
       scan_clk may stand still.
     - mean arrival at the top's port registers 480.2 ps, whole
       sign-off

The AXI, ``cfg_phase`` and ``mc_*`` budgets count from the mean clock
arrival at our port registers, not from the pin, so the chip's registers on
the other side of these ports must be clocked at about the same time.
The whole sign-off gives these means:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - SS
     - TT
     - FF
   * - ``core_clk``, func
     - 439.5 ps
     - 322.1 ps
     - 257.1 ps
   * - ``cfg_clk``, func
     - 324.5 ps
     - 227.9 ps
     - 173.9 ps
   * - ``scan_clk``, shift
     - 480.2 ps
     - 350.1 ps
     - 277.1 ps

The SRAMs' clock pins hang on the core_clk tree of the top. Sign-off's
clock slew check counts the registers' clock pins, so the project's own
check measures the SRAMs' (``make check-sram-clock-slew``, at most 60 ps at
TT). In release 1.2 the worst is lane 1's SRAM at 54.8 ps (67.6 ps at SS),
and lane 0's, 78.1 ps in release 1.1, is 18.8 ps (26.3 ps at SS) behind its
new buffer.

cfg_clk and cfg_phase
~~~~~~~~~~~~~~~~~~~~~

The block makes cfg_clk (1777.8 ps) itself from core_clk, and keeps it in
phase with the chip's divided clock, which must clock the AXI master. The
chip's clock controller drives ``cfg_phase`` high in each core_clk cycle
that ends on a rising edge of that clock. An ordinary core_clk register at
the north edge samples it, and the divider follows that register. The
divider sits on an early tap of the core_clk tree (71.8 ps at SS) and is
left out of the core_clk skew figure. cfg_clk reaches its registers 325.8 ps
after the core_clk port at SS (limit 420, own checks).

Neither divider register is reset, and both align themselves within two
core cycles. A slip of ``cfg_phase`` by one cycle holds cfg_clk one extra
core cycle and sets ``PHASE_MISMATCH``, and never shortens a phase. Note
that cfg_clk runs only while ``cfg_phase`` alternates. A ``cfg_phase`` held
at either level stops cfg_clk, and with it the AXI slave and the release of
its resets. What the AXI master must do across a slip, hold or restart is
given in *Kabru-CDR interface*, "Where requests meet", row ``cfg_phase``
mismatch.

Port budgets
------------

Each input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and each output
as loaded with 4 fF. The figures are the input and output delays of the
constraints, counted from the reference edge. For an input they are the
earliest and latest arrival at the pin, and for an output the receiver's
hold (negated, as min) and setup (as max).

Functional mode:

.. list-table::
   :header-rows: 1

   * - ports
     - reference edge
     - input min / max
     - output min / max
   * - ``afe<i>_data``, ``afe<i>_err``, ``afe<i>_mon``
     - ``rx_clk<i>`` at the pin
     - 150 / 650 ps
     -
   * - ``afe<i>_pi_code``, ``_dfe``, ``_ctle``, ``_thresh``, ``_elevel``,
       ``_mon_offset``
     - ``rx_clk<i>`` at the pin
     -
     - -50 / 650 ps
   * - ``s_axi_*`` but ``s_axi_aresetn``
     - cfg_clk at the mean arrival
     - 0 / 800 ps
     - 0 / 800 ps
   * - ``cfg_phase``, ``mc_frame_strobe``, ``mc_freeze``
     - core_clk at the mean arrival
     - 0 / 450 ps
     -
   * - ``mc_lane_status``
     - core_clk at the mean arrival
     -
     - 0 / 450 ps
   * - ``core_rst_n``, ``s_axi_aresetn``, ``rx_rst_n<i>``
     - none, asynchronous
     - at most 888.9 ps to their synchronizers, no hold check
     -
   * - ``scan_in``, ``scan_out``
     - none, quiet in this mode
     - at most 888.9 ps, no hold check
     - at most 888.9 ps, no hold check
   * - ``test_mode``, ``scan_en``
     - held at 0
     -
     -

In the whole sign-off the closest port path was ``mc_frame_strobe`` in
(+9.1 ps setup at SS), the worst setup slack of any path to a register at
SS. Every output had at least +69.4 ps (``afe5_dfe[41]``).

In shift mode ``scan_en`` holds every scan flop on its scan input and every
clock gate open, so no register captures a functional input and nothing
samples a functional output. The functional pins are therefore static while
shifting. Only the scan ports and the resets are timed on scan_clk, the
resets because the reset synchronizers pass them straight to the registers
in this mode.

Shift mode:

.. list-table::
   :header-rows: 1

   * - ports
     - reference edge
     - input min / max
     - output min / max
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - scan_clk at the mean arrival
     - 0 / 1,500 ps
     - 0 / 1,500 ps
   * - ``core_rst_n``, ``s_axi_aresetn``, ``rx_rst_n<i>``
     - scan_clk at the mean arrival
     - 0 / 1,500 ps
     -
   * - ``afe<i>_*``, ``s_axi_*`` but ``s_axi_aresetn``, ``cfg_phase``,
       ``mc_*``
     - none, static
     - at most 888.9 ps, no hold check
     - at most 888.9 ps, no hold check
   * - ``core_clk``, ``rx_clk<i>``
     - reach no register in this mode
     -
     -
   * - ``test_mode``, ``scan_en``
     - held at 1
     -
     -

The lane's budgets, in its hand-off set, are the top's less 10 ps for the
top's wire at the AFE pins, and 450 ps for the top's part of each core-side
path. In shift mode the lane's ``scan_in``, ``scan_out`` and
``core_rst_n`` have the top's 0 / 1,500 ps, but ``rx_rst_n`` counts from
scan_clk at the lane's pin with 0 / 1,600 ps. That pin is a wire from the
top's port, and the top's mean arrival lies between scan_clk at the pin and
100 ps after it.

Resets
------

All resets are active low and asynchronous at the pin. Each domain has its
own synchronizer, which asserts at once and releases on the second edge of
its domain's clock, so a release needs that clock running. What each reset
does alone is specified in *Kabru-CDR interface*, section *Clocks and
resets*. In short:

.. list-table::
   :header-rows: 1

   * - reset
     - released on
     - alone
   * - ``core_rst_n``
     - core_clk, cfg_clk, and each lane's rx_clk for its handshake
     - every core_clk register of the top and the lanes. Each histogram
       engine then clears its SRAM in 256 core cycles, and the AXI slave
       completes an outstanding access with SLVERR. cfg_clk keeps running.
   * - ``s_axi_aresetn``
     - cfg_clk
     - the AXI slave alone, which accepts again once the bridge is idle
   * - ``rx_rst_n<i>``
     - ``rx_clk<i>``
     - lane i's rx_clk logic. Its AFE outputs go to 0, its CDR restarts and
       its words are dropped. Its registers keep their values and answer.

No order of release is needed, and any reset may be released alone. Note
that:

- core_clk must run and ``cfg_phase`` alternate for ``core_rst_n`` and
  ``s_axi_aresetn`` to be released, and ``rx_clk<i>`` must run for
  ``rx_rst_n<i>``.
- A lane's elastic buffer leaves reset only when both ``core_rst_n`` and
  ``rx_rst_n<i>`` are released, and the lane joins the frame at the next
  ``mc_frame_strobe``. A strobe sent once every lane's buffer has left
  reset (``EB_RESET`` clear in each lane's ``STATUS``) aligns all lanes.
- Bin accesses and updates wait while the engines clear their SRAMs after
  ``core_rst_n``.
- In shift mode the reset synchronizers pass their pins straight through,
  so the resets are driven on scan_clk there, with the scan ports' budget.

Supplies
--------

The block has one supply, VDD and VSS. Its grid carries the current down
from M9 and M8 through M7 and M6 to the partitions' M5 straps, the SRAMs'
M4 rails and the top's rows. The abstract's supply pins are the top's
straps, on M9 above all, and the chip connects to them at the bump sites
below.

Sign-off feeds the grid on each M9 strap under a bump pad, at the height
of the pad's row, which gives 45 points for VDD and 44 for VSS. The 30 pads
of 16 um stand 15 in each row on a 38 um pitch from x = 24.304 um, and VDD
and VSS alternate along each row and from row to row:

.. list-table::
   :header-rows: 1

   * - row
     - VDD pad centres
     - VSS pad centres
   * - y = 25.380 um (a quarter of the height)
     - x = 24.304 + 76 k um, k = 0 to 7
     - x = 62.304 + 76 k um, k = 0 to 6
   * - y = 76.140 um (three quarters)
     - x = 62.304 + 76 k um, k = 0 to 6
     - x = 24.304 + 76 k um, k = 0 to 7

The supplies are ideal at those points, so any drop above the bumps is the
chip's. The static drop budget of 2.5% per rail is shared between the
levels, because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD, TT
     - VSS, TT
     - run
   * - ``kabru_cdr``, bumps to the lanes' pins
     - 1.75%
     - 1.03% (7.17 mV, at ``u_lane7``)
     - 1.14% (7.97 mV, at ``u_lane0``)
     - release run, whole sign-off
   * - ``kabru_cdr``, its own cells and SRAMs only
     -
     - 0.62% (4.31 mV)
     - 0.56% (3.94 mV)
     - third pass (release 1.0), partial sign-off
   * - ``cdr_lane``, its pins to its cells
     - 0.75%
     - 0.17%
     - 0.18%
     - release run, whole sign-off

The partial run counted the lanes at no current, so its figure shows the
top's grid alone. The whole sign-off counts each lane at its own run's
power.

In the whole sign-off the workload at TT took 90.9 mW. Of these, the eight
lanes took 61.2 mW (7.65 mW each, from the lane's sign-off), the eight
SRAMs 28.0 mW, since each counts at its view's figure plus 3 mW, and the
top's own cells 1.7 mW.

Scan
----

The test ports are ``test_mode`` (1 selects scan_clk at every clock mux and
bypasses the reset synchronizers), ``scan_en`` (shift enable, also the test
enable of the clock gates), ``scan_clk``, ``scan_in[7:0]`` and
``scan_out[7:0]``.

Chain i enters at ``scan_in[i]`` and runs through lane i: its rx_clk
segment, a lockup latch, then its core_clk segment, 4,653 flops in all
(4,648 in release 1.1; ECO 1 stitched two new flops into the core_clk
segment and ECO 3 three). It
goes on through the top's scan flops in lane i's column of the die, a
cfg_clk segment and then a core_clk segment with a lockup latch between them
where both are present, and leaves at ``scan_out[i]`` through a buffer. Each
lockup latch is clocked by the earlier segment's clock and is transparent
while that clock is low. The reset synchronizers and the 21 first stages of
each lane's synchronizers stay off the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - inversions
   * - 0
     - 5,120
     - 1
     - 5,156
   * - 1
     - 5,177
     - 1
     - 5,219
   * - 2
     - 5,190
     - 1
     - 5,230
   * - 3
     - 5,292
     - 2
     - 5,338
   * - 4
     - 5,122
     - 2
     - 5,160
   * - 5
     - 5,218
     - 1
     - 5,258
   * - 6
     - 5,151
     - 1
     - 5,191
   * - 7
     - 5,109
     - 1
     - 5,145

A bit leaves inverted where the count of inversions is odd (chains 1, 6
and 7). The scan shift check (own checks) shifted a random pattern
through all eight chains of the final netlists, 41,379 flops, with
``test_mode`` and ``scan_en`` at 1. Every other input but ``scan_clk`` and
``scan_in``, 55 ports of 1,119 bits with the resets, ``core_clk`` and the
AFE clocks among them, took a fresh random value in each phase of every
shift cycle, and each compared bit came out after exactly its chain's
length. The whole sign-off timed shift at all three corners, with the
worst hold at FF (+8.5 ps in the lane, +10.4 ps at the top).

Limitations and open items
--------------------------

- Only shift is constrained. No scan capture mode is timed.
- Flat timing counts the top's port budgets from the top's own registers,
  as the timing view does. Counted from every register of the block
  (``make eco3-flat-timing-block``), every output meets hold at FF in shift
  on the release 1.4 databases, the worst at +4.8 ps; in release 1.0
  ``scan_out[4]`` lacked 4.4 ps (the record *Static functional pins in
  shift mode*). A chip that counts the scan ports from the lanes' registers
  keeps less margin than the view shows.
- The SRAM figures are estimates (see *Estimates*), and its GDS is empty.
- DRC ran on the windows that sign-off draws. On the release 1.4
  databases three draws covered 58 of the lane's 64 windows, the four that
  hold ECO 3's cells among them, and the whole run's draw 130 of the top's
  649, all clean (*Release 1.4*, "DRC draws"). The top's own layout is
  release 1.3's, on which three draws had covered 223 windows, window
  (0, 8) of ECO 1's SRAM clock buffer among them.
- The die is 5.72:1 against about 6:1, because the partitions abut and the
  channel follows from the top's 52% utilization.
- In the release run, 29 of 30 mutants (19 of 20 in control logic) were
  caught at the lane and 30 of 30 (20 of 20) at the top. The lane's
  survivors, 9 and 93, and why they stand are in the record *Release 1.0*.
- After a core reset with rx_clk stopped, ``HANDSHAKE_BUSY`` reads 0 while
  a write waits for rx_clk (*Design review*, E17). Firmware should take
  ``RX_ACTIVE`` 1 as the sign that the rx side can be written.
