Top whole sign-off, second attempt
==================================

The second whole sign-off of ``kabru_cdr`` ran on the layout built by the
flow at f01b17f (scan chains joined through the lanes, one M5 wire from each
AFE port to its partition pin, trimmed scan_clk branch) and the lane's views
without the reset bypass. It ran with every check and ended with the work
session before the DRC deck, mutants, faults, levels and record had
finished, so it has no verdict.

Results
-------

::

    PASS  lock, size, design, placement, grid, lvs 7/7, electrical 13/13, corners 11/11,
          routing 6/6, bench 22/22, macros 11/11, exceptions, constrained 19/19, sdc 31/31
    OPEN  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_4_0
    OPEN  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[0]
                       (asynchronous) to u_lane0.scan_in (rx_clk0+scan_clk) and 7 more
    FAIL  equiv, rtl, parasitics, slack, power, ir, coverage, clocks
                       fail pending/*: nothing fails under the pending row ...: remove the row
    FAIL  gatesim      10 of 20 items passed
                       fail synth/test=workload: [3111] ERROR AXI: a response is presented
                       while the AXI slave is in reset (and the nine other runs alike)

Every item of equiv, rtl, parasitics, slack, power, ir, coverage and clocks
passed, and these checks failed only because the pending rows written for
the first attempt were now stale. A targeted run of the same checks on the
same database gave setup +24.1 ps (func, SS, ``mc_frame_strobe`` to the
frame control), hold +8.8 ps (shift, FF, an AFE monitor input), static drop
1.39% on VSS and 1.25% on VDD (limit 1.75%), shift-mode port skew 84 ps
(limit 250 ps) and 103.0 mW, of which 101.3 mW are the lanes' and SRAMs'.

Diagnosis and fixes
-------------------

- The lockup latch between the top's cfg_clk and core_clk chain segments
  was not listed under ``[[allow]]``, and the crossing entry still named the
  lockup latches as the source of the lanes' ``scan_in`` paths, which now
  come straight from the ``scan_in`` ports. Both entries were corrected in
  618c75a, and a targeted run of structure and crossings then passed every
  item.
- The stale pending rows were removed in the same commit.
- The gate-level runs start from a random register state. The AXI monitor
  saw a response presented at the second AXI clock edge of the power-on
  reset. This was traced to the bench, which starts the resets low at time
  0 without an edge, so the models of the reset synchronizers' asynchronous
  set see no assertion until a clock edge.

DRC
---

27 of 130 windows had been checked when the run ended. No marker of a rule
beyond the stock ones lay inside a window. The markers in the windows'
margins come from the cut, which leaves half a cell or a wire end there.
On the first attempt 56 windows were checked with the same outcome, except
for 28 markers of M4.W.2 on the R90 SRAMs' own M4 rails, which the deck
reads from the black box's abstract. A whole run of the DRC deck on this
die took about 20 windows an hour with four cores.
