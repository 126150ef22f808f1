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

Flow figures; the rx_clk column is the worst of the eight lane clocks at the
top's own registers and ports.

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
     - +36.2
     - +587.7
     - -487.9
     -
     -
     -
     - 2,596.0
     - 50.3%
   * - placement
     - +46.6
     - +575.2
     - -487.9
     -
     -
     -
     - 2,627.8
     - 50.5%
   * - clock tree and repair
     - +12.7
     - +182.5
     - +48.8
     - -12.8 (shift)
     -
     -
     - 2,752.2
     - 51.2%
   * - global route
     - +21.4
     - +27.1
     - +48.8
     - -9.2 (shift)
     - 0
     -
     - 2,873.3
     - 52.0%
   * - detailed route and final
     - +9.3
     - +34.7
     - +48.8
     - +4.8
     - 0
     - 0
     - 2,873.3
     - 52.0%

The rx_clk miss before the tree was the lane views' reset arc, described
in *Top first pass*.
