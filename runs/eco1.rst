ECO 1: sticky loss of lock
==========================

ECO 1 adds ``ERRORS[2] LOCK_LOST`` to every lane (*Kabru-CDR interface*,
"CDR"). It is made on release 1.1's routed databases (commit ba7ebc5),
which make rebuilds from the frozen RTL and flow scripts, so that every cell
that the change does not need keeps its place and its wires.

The change is a patch (``eco/eco1.patch``) that make applies to a copy of
``rtl/``, ``model/`` and ``tb/`` in ``build/eco1/source``. Two flops are new
in ``lane_regs``: ``locked_last`` holds the registered lock bit of the cycle
before, and ``lock_lost_seen`` is set when ``locked_last`` is 1 and the lock
bit is 0. The read data register's bit 2 reads the new flop at ``ERRORS``.
The top's RTL does not change.

Estimates
---------

Written before the release run, from the patch's synthesis and the trials.

- Lane: the patched lane is synthesized with release 1.1's settings
  (14,396 cells, 4,676 registers). The fan-in cones of the two new flops and
  of ``reg_rdata[2]``, traced back to registers, ports and the cells that the
  RTL instantiates by name (``scripts/eco_cones.py``), hold 107 gates. With
  the two flops that is 109 cells. The edit stage's timing with wires
  estimated from placement showed no changed endpoint below the 10 ps hold
  margin, so no hold buffer is counted. The goal allows 218 added cells.
- Top: one buffer for the one SRAM clock pin over 60 ps at TT, lane 0's
  (78.1 ps at TT and 103.2 ps at SS in release 1.1). The trial at placement
  (``TOP_ECO_TRIAL=1``) left every SRAM input's hold above the margin, so
  no hold buffer is counted. The goal allows 2 added cells. The next worst
  pin, lane 1's at 54.8 ps, is left alone: in the trial a buffer there made
  its SRAM's clock 13 ps later at SS and cut its hold at FF from 29.3 to
  19.9 ps.
