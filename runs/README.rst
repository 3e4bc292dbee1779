Runs
====

One row for each flow run that decided something. Slack is the worst setup
slack at slow_1p08V_125C with ideal clocks, OCV derates and the specification's
uncertainty, read by ``scripts/flow_report.tcl`` at the end of stage 3_4
(``repair_design`` in runs 1 to 4, ``repair_design`` and timing repair from
run 5 on). Runs 5 and 6 are in the record of run 7. TNS sums every path group. Area is the placer's design area
(standard cells and macros) over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ns)
     - link_clk WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - utilization
     - record
   * - 1
     - 9270d2e
     - global placement
     - -12.846
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a (grid check failed)
     - `run1_floating_rails.rst`_
   * - 2
     - 9270d2e
     - global placement
     - -11.978
     - +0.435
     - -14704.0
     - -0.623
     - not routed
     - not routed
     - 46.4%
     - `run2_first_timing.rst`_
   * - 4
     - 8bc2a66
     - global placement
     - -12.025
     - +2.117
     - -9128.3
     - -0.618
     - not routed
     - not routed
     - 46%
     - `run4_spread_loop.rst`_
   * - 7
     - 593d407
     - global placement with repair
     - +0.096
     - +4.902
     - 0
     - n/a
     - not routed
     - not routed
     - 48.2% (44.7% before repair)
     - `run5_7_regions_repair.rst`_

Run 3 was a flow bring-up run on files that were being edited at the time; it
is not repeatable from a commit and has no record.

.. _run1_floating_rails.rst: run1_floating_rails.rst
.. _run2_first_timing.rst: run2_first_timing.rst
.. _run4_spread_loop.rst: run4_spread_loop.rst
.. _run5_7_regions_repair.rst: run5_7_regions_repair.rst
