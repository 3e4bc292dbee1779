Run 2: first placed timing
==========================

The same RTL as run 1, after the row fix, went through global placement and
``repair_design`` with all checks passing (``check_flow`` 0 failed,
``check_floorplan`` 105 passed). Timing at the slow corner was far from the
period::

   REPORT setup_slack_slow_ns core_clk -11.978
   REPORT setup_slack_slow_ns link_clk 0.435
   tns max -14703.998

The worst path started at the bridge's ``core_hold``, ran through the
configuration queue's valid into the sequencer's retire and from there into
every aligner's entry registers (about 35 cells, many of them ``buf_1``
fanout chains). The configuration queue's pointer compare sat inside the
completion loop because a waiting access blocked the retire in the same cycle.

The sequencer now blocks retires with ``cfg_waiting``, a registered copy of
the queue's valid, so the compare left the loop (commit 9a5dd4d). The header
queues went to four entries in the same commit, and the compactor was
rewritten at half its size (commit 8bc2a66). Run 4 shows the effect.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
   * - synthesized cells
     - 66,116 and 13,442 ABC buffers (HDR_DEPTH 8)
   * - flops
     - 12,352
   * - core
     - 4837.92 x 963.90 um
   * - utilization after repair
     - 46.37%
   * - wall time, 8 cores
     - 525 s
