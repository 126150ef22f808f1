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
