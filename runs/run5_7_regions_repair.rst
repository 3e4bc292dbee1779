Runs 5 to 7: compaction-point regions and repair at placement
=============================================================

Run 4 showed the completion loop and the compactor spread along the lanes,
with ``repair_design`` leaving ``buf_1`` chains on nets that cross the die.
Three more causes came from the paths: the kit has no strong variant of
``nand4``, ``a22oi``, ``o21ai`` or ``xor2``, so these gates drive 300 to 700 um
of wire alone; ``repair_timing`` never buffers a net with a single load; and
repair itself strung up to 44 single-load rebuffer cells on one side path
(4.3 ns on ``stage_head`` to ``tail`` in run 6).

Fixes, all in the flow (commit 593d407):

- Nineteen rectangular regions found by hierarchical name and sized from
  their cells' area (``flow/hooks/regions.tcl``): the compaction point
  (aligners, sequencer, compactor, configuration with its queue, event buffer
  logic, output) fills the centre gap from the ES0/ES1 pin edge down to four
  rows above the lanes; each link buffer sits against its SRAM's pin edge;
  each lane's decoder and header queue sits above its pins. Synthesis keeps
  every unit's name path (``SYNTH_MINIMUM_KEEP_SIZE`` 300, +1.2% cells).
- The placer counts every SRAM keep-out against each region's free area, so
  the compaction region failed at 148% (GPL-0301). The keep-outs are lifted
  during global placement only.
- Stage 3_4 ends with ``repair_timing`` (0.1 ns margin), repeaters on nets
  over 300 um, ``repair_timing`` again, removal of single-load rebuffer
  chains (158 cells in run 7) and a last ``repair_timing``.

Without the regions the same repair stalls at -2.49 ns, so the regions
decided it.

.. list-table::
   :header-rows: 1

   * - run and step (slow corner, ideal clocks)
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - link_clk WNS (ns)
     - design area (mm2)
   * - run 4, repair_design, no regions
     - -12.025
     - -9128
     - +2.117
     - 1.929
   * - run 4 database, repair_timing only
     - -1.292
     - -1054
     - +2.117
     - 1.938
   * - run 5, regions, repeaters, repair_timing
     - -0.634
     - -107
     - +4.344
     - 2.007
   * - run 6, repair, repeaters, repair
     - -0.124
     - -4.3
     - +4.627
     - 2.017
   * - run 7, repair_design only
     - -11.790
     - -9590
     - +4.037
     - 1.936
   * - run 7, final
     - +0.096
     - 0
     - +4.902
     - 2.019

Run 7 is on commit f46f047's RTL with the flow of commit 593d407. Its lines::

   REPORT setup_slack_slow_ns core_clk 0.096
   REPORT setup_slack_slow_ns link_clk 4.902
   REPORT clock_gates 197
   REPORT PASS supply_pins unconnected 0
   REPORT PASS power_grid VDD
   REPORT PASS power_grid VSS

Starting utilization is 44.69% (48.16% with repair buffers), 11,078 scan
flops in 16 chains, ``check_flow`` 11 items and ``check_floorplan`` 201 items
with none failed. The flow through placement took 22 minutes on 8 shared
cores.

.. image:: run7_placed.png

Paths left at the 0.1 ns margin, for the RTL:

- ``u_compactor`` staging head and tail to ``row_data``: 20 to 25 gates and
  1.5 mm of wire (masks, rotation and the twelve-lane OR). A register after
  the per-lane masks would take it out.
- ``u_config.link_enable`` to the aligners' entries: the completion loop,
  10 gates and 2.4 mm. A copy of the enables in the sequencer would shorten
  it.
- ``u_bridge.core_link_down`` to the twelve header queues: buffers only,
  2.7 mm.

Not checked: hold, the clock tree, routing, and placement once the regions
are released before detailed placement.
