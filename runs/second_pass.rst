Second pass
===========

The second pass rebuilt both levels from the frozen RTL, sized the top's
channel again, ran the project's own checks on the final databases and then
the whole sign-off of each level.

RTL change
----------

The hist run of the bench, at its second seed, filed one word sampled at the
previous monitor offset under the new one (578 hits where 64 words give
576). After a frame release the elastic buffer can still hold up to 16
words written before an offset change when its acknowledge returns, and the
settle floor of 16 words did not cover them with the AFE's latency on top.
The floor is now 32 words and the reset value of ``SETTLE`` 0x20 (bcb045e).
The bench's sweeping lane programs ``SETTLE`` 5, so it is the floor that
keeps old words out, and it aims frame strobes just ahead of the sweep's
offset changes. A copy of the RTL with the floor put back to 16 fails that
run, and the frozen RTL passes ten runs at seeds 1 to 9.

Top outline
-----------

The own check of utilization read the first routed top of this pass at
49.82%, below the plan's 52%. The floorplan had counted the 0.54 um AFE
wire gap under the partitions with the partitions, where the plan counts
it with the die beside them, and had allowed 20% of growth where this run
grew 17% (2,401.9 um2 after the scan swap, 2,808.5 um2 final). With both
corrected (96fc715) the channel is 8.10 um instead of 8.91 um and the die
590.976 x 103.410 um (5.71:1). Global routing still ends without overflow
(two tracks short after three extra iterations, none after the fourth),
detailed routing leaves no marker, and the routed top reads 51.45%.

Own checks on the final databases
---------------------------------

``make -k checks`` on the final databases of this pass took 4 minutes 23
seconds.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing, SS and FF, both modes
     - pass
     - func setup +21.6 ps core_clk, +214.9 cfg_clk, +19.2 rx_clk (SS); hold
       +8.5 ps (FF, core_clk); shift hold +28.2 ps (SS), +6.6 ps (FF)
   * - core_clk insertion and skew through the hierarchy
     - pass
     - 469.1 ps (limit 595), skew 66.2 ps (limit 100), at SS
   * - cfg_clk insertion from the core_clk port
     - pass
     - 366.8 ps (limit 420) at SS
   * - rx_clk skew in each partition
     - pass
     - 35.8 ps (limit 80) at SS
   * - Gray buses, delay and bit-to-bit spread
     - pass
     - 16 buses of 5 bits, at most 169.2 ps (limit 889) and 25.8 ps
       (limit 100) at SS
   * - SLVT share
     - pass
     - lane 4.65%, top 10.12%, both levels 5.26% (limit 28%)
   * - utilization as the plan defines it
     - pass
     - lane 57.08%, top 51.45% (targets 58% and 52%, within 2 points)
   * - four-state run after reset, RTL and final netlists
     - pass
     - 16 lane and 58 top outputs over 3,024 core cycles, none unknown
       (scan_out, a data output, is unknown at the top's netlist)
   * - scan shift through every chain
     - pass
     - 8 chains, 41,299 flops, every bit shifted through

The flat timing first failed shift-mode output hold by 20.1 ps at SS and
35.5 ps at FF (``mc_lane_status`` and AFE outputs). The top's shift SDC
counts its port budgets from the mean scan_clk arrival at its registers.
With the partitions as views, as sign-off reads them, that mean covers the
top's own 4,161 registers. Flat, the partitions' 37,000 registers joined it
and moved it later by their own insertion. The flat run now measures the
mean over the top's registers (4b37c15), and gives +28.2 ps and +6.6 ps.

The earlier version of these scripts also could not run flat timing at all
(the top's view-only ``set_disable_timing`` on partition instances), took
an endpoint whose every arc is cut by case analysis as a -1.9 ps setup miss,
counted registers for a clock that case analysis stops, and passed a Gray
bus that fed no synchronizer. Each was fixed in 0f6376e, and every bad
input in ``tests/cases`` still fails its check.

Gate-level runs
---------------

The second whole sign-off of the top had failed every gate-level run of the
synthesized netlist at 3.111 ns with a response presented during the AXI
reset. From that random start the cfg_clk divider, which no reset clears,
was high at time 0 and first rose at 3.111 ns, while the bench's AXI clock
had already counted an edge in reset at 1.333 ns, so the monitor judged a
response that the design had had no cfg_clk edge to clear. The bench now
starts the reset pins high and pulls them low together once the divider
has aligned. Signoff's gate-level check then passed 20 of 20 items (ten
runs on the synthesized and the final netlist, four starts each).

Lane sign-off
-------------

The whole sign-off of ``cdr_lane`` (c14fa3c, ``-j 10 --record``) took 45
minutes beside other runs and passed:

::

    PASS  slack     39 of 39   setup/func/SS 0.009349 ns, afe_data[63] to u_afe_capture.rx_data[63]
                               hold/func/FF 0.007905 ns (worst hold of all corners and modes)
    PASS  clocks    13 of 13   slew/func/TT 26.1 ps (at most 60); port_skew/func/SS/rx_clk 27.3 ps
                               (at most 49.7); port_skew/shift/SS/scan_clk 30.4 ps (at most 250)
    PASS  ir         2 of 2    drop/VSS 0.223 % (at most 0.75), drop/VDD 0.204 %
    PASS  power      4 of 4    9.081 mW on test=workload at TT
    PASS  coverage   3 of 3    lines 99.7 % (694 of 696), branches 98.3 % (284 of 289)
    PASS  mutants    2 of 2    all 86.7 % (26 of 30), control 90 % (18 of 20)
    PASS  gatesim   20 of 20   ten runs on the synthesized and the final netlist, four starts each
    PASS  drc        3 of 3    258 rules on 36 of 64 windows; 0 markers beyond the stock rules
    PASS  lvs, equiv, rtl, crossings, structure, parasitics, electrical, corners, routing,
          placement, grid, sdc, constrained, exceptions, design, size, bench, lock
    SIGNOFF PASS cdr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, goals, faults, record

The four surviving mutants of all logic are the deskew accept flag stuck
at 1, an elastic buffer write enable stuck at 1, and two faults of the
sequencer's resume state; the two of control logic are the level
statistics' slot load inverted and the clock gate enable of level
statistics stuck at 1.

Top sign-off
------------

The whole sign-off of ``kabru_cdr`` (c14fa3c, ``-j 12 --record``) followed
the lane's and took 59 minutes, most of it the DRC deck on 132 windows:

::

    PASS  slack     45 of 45   setup/func/SS 0.033107 ns, mc_frame_strobe to u_frame.strobe_pin
                               hold/func/FF and hold/shift/FF 0.010227 ns, gen_hist[2].u_engine.ram_wdata[0]
                               to gen_hist[2].u_engine.ram_wdata[43]/SI
    PASS  clocks    13 of 13   slew/func/TT 30.1 ps; port_skew/func/SS/core_clk 10.2 ps (at most 44.4);
                               port_skew/shift/SS/scan_clk 93.7 ps (at most 250)
    PASS  ir         2 of 2    drop/VSS 1.393 % (at most 1.75), drop/VDD 1.250 %
    PASS  power     11 of 11   102.3 mW on test=workload at TT, each cdr_lane at its run's 9.081 mW
    PASS  coverage   3 of 3    lines 99.6 % (1089 of 1093), branches 98.8 % (475 of 481)
    PASS  mutants    2 of 2    all 86.7 % (26 of 30), control 80 % (16 of 20)
    PASS  gatesim   20 of 20   ten runs on the synthesized and the final netlist, four starts each
    PASS  drc        3 of 3    258 rules on 132 of 660 windows; 0 markers beyond the stock rules
    PASS  levels     1 of 1    cdr_lane: build/signoff/cdr_lane/report.json says PASS
    PASS  goals      1 of 1    bench_lane_words_per_rx_cycle 1 (at least 1)
    PASS  lvs, equiv, rtl, crossings, structure, parasitics, electrical, corners, routing,
          placement, grid, macros, sdc, constrained, exceptions, design, size, bench, lock
    SIGNOFF PASS kabru_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bench's directed checks added after this run (68df424) raise the
mutants caught to 28 of 30 at both levels, with 19 and 18 of 20 in control
logic, in CI on a fresh clone of that commit.
