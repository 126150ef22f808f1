Runs
====

One row per stage of each layout run that decided something. Timing is at
SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties;
hold is the worst of SS and FF in both modes. Clocks are ideal before the
clock stage. TNS is the sum over the failing endpoints of the worst clock.
DRC counts the router's markers.

Lane ``cdr_lane``, first pass (DFE_TAPS 8, flow at 6f2e682)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - rx_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement, chain stitched
     - -82.1
     - +40.3
     - -3,515.9
     -
     -
     -
     - 2,775.1
     - 52.2%
   * - placement
     - +40.9
     - +88.8
     - 0
     -
     -
     -
     - 2,840.5
     - 53.5%
   * - clock tree and repair
     - +37.5
     - +22.2
     - 0
     - +2.0
     -
     -
     - 3,020.9
     - 56.8%
   * - global route
     - +35.1
     - +24.7
     - 0
     - +10.2
     - 0
     -
     - 3,044.5
     - 57.3%
   * - detailed route, ECO, fill
     - +40.8
     - +15.1
     - 0
     - +9.4
     - 0
     - 0
     - 3,044.5
     - 57.3%
   * - sign-off (extracted)
     - +15.3 (all clocks)
     -
     - 0
     - +9.5
     -
     - 0
     - 3,020.7
     - 57.3%

The record of this run is in *Lane first pass*.

Top ``kabru_cdr``, first pass (lane views from the lane's final database)
------------------------------------------------------------------------

Flow figures of the last top run; the rx_clk column is the worst of the
eight lane clocks. Before the tree the flow gives the partitions' clock pins
an ideal latency, so the rx_clk figure at placement is not a real miss (see
*Top first pass*).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - cfg_clk WNS (ps)
     - rx_clk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement
     - +43.9
     - +558.0
     - -65.1
     -
     -
     -
     - 2,599.8
     - 50.3%
   * - placement
     - +48.8
     - +542.3
     - -65.1
     -
     -
     -
     - 2,623.6
     - 50.4%
   * - clock tree and repair
     - +20.9
     - +289.9
     - +48.9
     - -1.4 (shift, FF)
     -
     -
     - 2,760.5
     - 51.3%
   * - global route
     - -2.3
     - +200.7
     - +48.9
     - -4.3 (shift, FF)
     - 0
     -
     - 2,824.9
     - 51.7%
   * - detailed route
     - +22.0
     - +197.3
     - +48.8
     - -1.3 (shift, FF)
     - 0
     - 0
     - 2,824.9
     - 51.7%
   * - ECO and final
     - +22.0
     - +197.3
     - +48.8
     - +8.9
     - 0
     - 0
     - 2,824.7
     - 51.7%

Lane ``cdr_lane``, second pass (RTL freeze, flow at 96fc715)
-----------------------------------------------------------

The settle floor of 32 words changes the lane's register block only. The
whole flow took 3 minutes 16 seconds on four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - rx_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement, chain stitched
     -
     -
     -
     -
     -
     -
     - 2,776.4
     - 51.9%
   * - placement
     -
     -
     -
     -
     -
     -
     - 2,866.9
     - 53.6%
   * - clock tree and repair
     - +21.4
     - +3.1
     - 0
     - +10.0
     -
     -
     - 3,030.7
     - 56.7%
   * - global route
     - +37.3
     - +16.9
     - 0
     - +10.4
     - 0
     -
     - 3,051.2
     - 57.1%
   * - detailed route, ECO, fill
     - +37.6
     - +9.2
     - 0
     - +8.5
     - 0
     - 0
     - 3,051.2
     - 57.1%

Top ``kabru_cdr``, second pass (RTL freeze, flow at 96fc715)
-----------------------------------------------------------

The channel is sized on the plan's definition of utilization (see *Second
pass*). The whole flow took 5 minutes 36 seconds on four threads, and its
views 5 minutes more.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - cfg_clk WNS (ps)
     - rx_clk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement
     -
     -
     -
     -
     -
     -
     - 2,587.3
     - 51.4%
   * - placement
     -
     -
     -
     -
     -
     -
     - 2,612.5
     - 51.6%
   * - clock tree and repair
     - +14.3
     - +344.9
     - +41.2
     - +10.1
     -
     -
     - 2,766.5
     - 52.5%
   * - global route
     - +16.3
     - +209.3
     - +41.2
     - +8.6
     - 0
     -
     - 2,838.5
     - 53.0%
   * - detailed route, ECO and final
     - +23.0
     - +215.1
     - +41.7
     - +10.2
     - 0
     - 0
     - 2,838.6
     - 53.0%

The flow's utilization column counts the core rows beside the partitions;
by the plan's definition the routed top is at 51.45%.

Lane ``cdr_lane``, third pass (static pins in shift, flow of ab1899f)
--------------------------------------------------------------------

The functional pins are static in shift mode, so the AFE inputs carry no
hold buffers, and the outline was derived again from the measured growth
(73.008 x 73.440 um). The record is *Static functional pins in shift mode*.
The lane took 3 minutes 21 seconds to GDS on four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - rx_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement, chain stitched
     - -38.4
     - +78.1
     - -965.4
     -
     -
     -
     - 2,775.7
     - 54.1%
   * - placement
     - +45.9
     - +98.6
     - 0
     -
     -
     -
     - 2,860.6
     - 55.8%
   * - clock tree and repair
     - +42.9
     - +20.3
     - 0
     - +9.8
     -
     -
     - 2,927.4
     - 57.1%
   * - global route
     - +41.2
     - +22.0
     - 0
     - +10.3
     - 0
     -
     - 2,945.7
     - 57.5%
   * - detailed route, ECO and final
     - +42.1
     - +34.4
     - 0
     - +8.5
     - 0
     - 0
     - 2,945.7
     - 57.5%
   * - sign-off ``--only slack`` (extracted)
     - +37.3 (all clocks)
     -
     - 0
     - +8.1
     -
     -
     -
     -

Top ``kabru_cdr``, third pass (static pins in shift, flow of ab1899f)
--------------------------------------------------------------------

The die follows the lane (584.064 x 101.520 um, channel 8.37 um). The
partitions' scan_clk branch keeps the delay cells that align it with their
core_clk pins and is no longer balanced against AFE shift hold.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - cfg_clk WNS (ps)
     - rx_clk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement
     - -2.2
     - +588.6
     - +202.7
     -
     -
     -
     - 2,598.2
     - 51.6%
   * - placement
     - +30.5
     - +570.5
     - +202.7
     -
     -
     -
     - 2,628.1
     - 51.8%
   * - clock tree and repair
     - +0.5
     - +503.1
     - +42.3
     - +10.1
     -
     -
     - 2,720.9
     - 52.4%
   * - global route
     - +26.2
     - +488.2
     - +42.4
     - +12.2
     - 0
     -
     - 2,783.1
     - 52.7%
   * - detailed route, ECO and final
     - +37.6
     - +507.7
     - +42.9
     - +9.6
     - 0
     - 0
     - 2,783.1
     - 52.7%

Global routing of the top was 141 tracks short after its regular
iterations, 3 after the second extra iteration and none after the third.

Release 1.0 (39a609a)
---------------------

The release run rebuilt both levels from an empty build folder in 432 s on
four threads. Every stage of both layouts printed the same figures as the
third-pass rows above, so they are not repeated, and the routed netlists
have the same sha256 as in the third-pass workload record. The record of
the run is *Release 1.0*.

Lane ``cdr_lane``, release 1.1 (clock gates, record run at 7884336)
-------------------------------------------------------------------

The RTL gains fifteen clock gates (*Lane power, release 1.1*). The die is
72.576 x 73.440 um, since the floorplan sizes the core from the cell area.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - rx_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement, chain stitched
     - -50.7
     - +107.3
     - -769.9
     -
     -
     -
     - 2,755.2
     - 54.1%
   * - placement
     - +68.5
     - +36.6
     - 0
     -
     -
     -
     - 2,827.7
     - 55.5%
   * - clock tree and repair
     - +69.8
     - +51.0
     - 0
     - +10.0
     -
     -
     - 2,945.0
     - 57.8%
   * - global route
     - +15.7
     - +40.1
     - 0
     - +10.1
     - 0
     -
     - 2,968.6
     - 58.3%
   * - detailed route, ECO and final
     - +20.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 0
     - 2,968.6
     - 58.3%

Top ``kabru_cdr``, release 1.1 (record run at 7884336)
------------------------------------------------------

The top's RTL and flow are those of release 1.0; only the lane's views
changed.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - cfg_clk WNS (ps)
     - rx_clk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - global placement
     - -4.5
     - +577.3
     - +205.0
     -
     -
     -
     - 2,588.3
     - 51.8%
   * - placement
     - +51.1
     - +562.6
     - +205.0
     -
     -
     -
     - 2,617.1
     - 52.0%
   * - clock tree and repair
     - +9.9
     - +471.8
     - +68.9
     - -4.0
     -
     -
     - 2,737.6
     - 52.8%
   * - global route
     - +10.5
     - +482.3
     - +69.0
     - +9.4
     - 1
     -
     - 2,811.3
     - 53.2%
   * - detailed route, ECO and final
     - +27.9
     - +486.4
     - +69.4
     - +9.9
     - 0
     - 0
     - 2,811.3
     - 53.2%

The clock stage left a hold miss of 4.0 ps at FF, which the repair on the
global route removed. Global routing ended one track short on one M5 edge
near (329, 86) um after 27 extra iterations (release 1.0 ended with none),
and the detailed router then finished with no marker.

Top ``kabru_cdr``, release 1.1 (clock roots at a strap and ECO, cdc3e70)
------------------------------------------------------------------------

The record run's top failed sign-off's IR check at the core_clk mux
(*Lane power, release 1.1*, Sign-off). The roots now stand at the nearest
M5 supply strap, and the ECO stage repairs the routed database to 8 ps of
setup slack. The stages up to placement are those of the table above.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - cfg_clk WNS (ps)
     - rx_clk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - clock tree and repair
     - +26.4
     - +426.6
     - +68.9
     -
     -
     -
     - 2,762.7
     - 52.9%
   * - global route
     - +10.5
     - +431.1
     - +69.0
     -
     - 1
     -
     - 2,854.6
     - 53.5%
   * - detailed route
     - +4.0
     - +458.3
     - +69.4
     - +9.4
     -
     - 0
     - 2,854.6
     - 53.5%
   * - ECO (3 nets) and final
     - +12.5
     - +458.3
     - +69.4
     - +9.4
     -
     - 0
     - 2,854.6
     - 53.5%

Global routing again ended one track short on one M5 edge, and the detailed
router finished with no marker.

Top ``kabru_cdr``, release 1.1 (clock slew ECO, 402dc71)
--------------------------------------------------------

The release run at c789d4e failed sign-off's clock slew at TT on one leaf
net (*Release 1.1*). The ECO stage now splits a leaf net whose registers
see more than 50 ps of clock slew at SS. The stages up to detailed routing
are those of the table above, unchanged; the ECO split
``clknet_0__05371_`` (20 registers stay, 20 go to ``clknet_slew_0``),
repaired setup to 8 ps, and routed the wires of 5 nets again. The lane was
rebuilt too, with the same final DEF as the candidate's.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - cfg_clk WNS (ps)
     - rx_clk WNS (ps)
     - hold WNS (ps)
     - DRC
     - cell area (um2)
     - utilization
   * - detailed route
     - +4.0
     - +458.3
     - +69.4
     - +9.4
     - 0
     - 2,854.6
     - 53.5%
   * - ECO (clock split, 5 nets) and final
     - +14.5
     - +458.3
     - +69.4
     - +9.4
     - 0
     - 2,854.9
     - 53.5%

Sign-off on this layout, ``--only slack,electrical,clocks``: setup
+8.3 ps, hold +10.4 ps, clock slew at TT 29.2 ps with no pin over 60 (was
68.98 ps on 16 pins). ``--only ir``: 0.61% on VDD and on VSS. With the
split held off (the ECO limit raised to 1,000 ps in a scratch copy of the
stage), the stage's own check stopped it: ``clock net clknet_0__05371_
gives a register 75.6 ps of slew at the slow corner (limit 60)``.

Lane ``cdr_lane``, ECO 1 (release 1.2)
--------------------------------------

The ECO starts from release 1.1's final lane database, which make rebuilds
with the same checksums as release 1.1's manifest. Figures are the flow's
own, with its extraction (*ECO 1*).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - rx_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - DRC
     - cell area (um2)
     - utilization
   * - release 1.1 final (start)
     - +20.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,968.6
     - 58.3%
   * - edit: 109 cells in, 12 swept, 1,050 fill out, 70 nets rerouted
     - +9.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,976.4
     - 58.4%
   * - repair (no changed endpoint below 10 ps of hold) and final
     - +9.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,976.4
     - 58.4%

The worst core_clk path moved to ``u_regs.address[2]`` to
``u_regs.reg_rdata[23]``: the copied read cone loads the address and status
registers' outputs once more. Sign-off reads +23.4 ps on the ECO'd lane
against +23.9 ps in release 1.1.

Top ``kabru_cdr``, ECO 1 (release 1.2)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - cfg_clk WNS (ps)
     - rx_clk WNS (ps)
     - hold WNS (ps)
     - DRC
     - cell area (um2)
     - utilization
   * - release 1.1 final (start)
     - +14.5
     - +458.3
     - +69.4
     - +9.4
     - 0
     - 2,854.9
     - 53.5%
   * - SRAM clock buffer (1 cell, 9 fill out, 2 nets rerouted)
     - +14.5
     - +458.2
     - +69.4
     - +9.4
     - 0
     - 2,855.2
     - 53.5%
   * - final
     - +7.4
     - +458.2
     - +69.4
     - +9.4
     - 0
     - 2,855.2
     - 53.5%

The final stage's +7.4 ps is the ``mc_frame_strobe`` input, whose budget's
reference register the stage picks before it reads parasitics; sign-off
picks it after and reads +9.1 ps (*ECO 1*).

Lane ``cdr_lane``, ECO 2 (release 1.3)
--------------------------------------

The ECO starts from release 1.2's final lane database, which make rebuilds
with release 1.2's checksums. Figures are the flow's own, with its
extraction (*ECO 2*).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - rx_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - DRC
     - cell area (um2)
     - utilization
   * - release 1.2 final (start)
     - +9.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,976.4
     - 58.4%
   * - edit: 5 cells in, 1 swept, 275 fill out, 10 nets rerouted
     - +9.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,976.7
     - 58.4%
   * - repair (no changed endpoint below 10 ps of hold) and final
     - +9.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,976.7
     - 58.4%

Top ``kabru_cdr``, ECO 2 (release 1.3)
--------------------------------------

Release 1.2's routed top, timed with ECO 2's lane views
(``flow/eco2/top.tcl``): core_clk +7.4 ps and rx_clk +69.4 ps of setup at
SS, hold +9.4 ps (cfg_clk) and +10.9 ps (core_clk) at FF, as in release
1.2. No cell changed, and the final stage wrote release 1.2's DEF, netlist
and SPEF again.

Lane ``cdr_lane``, ECO 3 (release 1.4)
--------------------------------------

The ECO starts from release 1.3's final lane database, which make rebuilds
with release 1.3's checksums. Figures are the flow's own, with its
extraction (*ECO 3*).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - rx_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - DRC
     - cell area (um2)
     - utilization
   * - release 1.3 final (start)
     - +9.2
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,976.7
     - 58.4%
   * - edit: 29 cells in, 15 swept, 578 fill out, 24 nets rerouted
     - -323.4
     - +48.0
     - -637.4
     - +8.2
     - 0
     - 2,978.8
     - 58.5%
   * - repair (no changed endpoint below 10 ps of hold) and final
     - +9.0
     - +48.0
     - 0
     - +8.2
     - 0
     - 2,978.8
     - 58.5%

The edit stage's miss is the new synchronizer's first stage, at its D and
SI pins, timed as a plain rx_clk to core_clk path: the stage read the
constraints before the cell existed, so their first-stage bound
(``*_sync.meta*``) did not take it. The repair stage reads them again, and
the path then meets its 888.9 ps bound with 582.0 ps to spare at SS.

Top ``kabru_cdr``, ECO 3 (release 1.4)
--------------------------------------

Release 1.3's routed top, timed with ECO 3's lane views
(``flow/eco2/top.tcl``): core_clk +7.4 ps and rx_clk +69.4 ps of setup at
SS, hold +9.4 ps (cfg_clk) and +10.9 ps (core_clk) at FF, as in release
1.3. No cell changed, and the final stage wrote release 1.2's DEF, netlist
and SPEF again.
