Run 4: the completion loop spread over the die
==============================================

With the loop free of the queue compare, the compactor halved and the header
queues at four entries, the block shrank but the worst slack did not move::

   REPORT setup_slack_slow_ns core_clk -12.025
   REPORT setup_slack_slow_ns link_clk 2.117
   tns max -9128.342

A histogram of the failing core_clk endpoints (slack below -0.36 ns) shows
wires rather than logic depth. The main groups:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ns)
   * - u_config.link_enable
     - u_aligner[*] head and next entries
     - 312
     - -12.02
   * - u_compactor/b_sum
     - compactor lane registers
     - 300
     - -8.50
   * - u_bridge.core_link_down
     - event buffer, queues, its own flops
     - 60
     - -7.30
   * - u_event_buffer/desc_head_index
     - u_output.m_axis_tdata
     - 49
     - -5.03

Even ``core_link_down`` back to its own bridge flops misses by 6.3 ns, which
is the delay of an unrepaired net that spans the die. The picture shows why:
the placer spread the aligners along the header queues in the south band, so
the completion loop (aligner states, the AND over twelve links in the
sequencer, retire and pop, the aligners' select muxes) runs over several
millimetres. The plan puts the aligners, the sequencer and the compactor at
one compaction point, with two transport register stages between each header
queue and its aligner for exactly this distance.

.. image:: run4_placed.png

Next: placement regions for the compaction point and timing repair at
placement, so that the placed figure is what repair can reach.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 4
   * - synthesized cells
     - 79,558
     - 55,235
   * - core (um)
     - 4837.92 x 963.90
     - 4560.00 x 914.76
   * - core_clk WNS (ns)
     - -11.978
     - -12.025
   * - TNS (ns)
     - -14704.0
     - -9128.3

Not run: clock tree, routing, hold repair.
