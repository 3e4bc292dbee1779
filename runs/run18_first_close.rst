Run 18: row shares with a free-running event start, to GDS
==========================================================

Run 18 is commit 1b59019's RTL (the compactor's registered row shares, with
``b_keeps`` on the free-running clock) through the whole flow: the outline
fixed at freeze, ``sram_outputs.tcl`` after global placement,
``port_clocks.tcl`` after the tree, the repair at global routing on
calibrated parasitics, detailed routing on 12 threads, and two passes of the
route repair. Stages up to detailed routing ran once; the route repair stage
ran again twice, as its script gained the clock fan-out split and the
branch-register leaf buffers (below).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ns)
     - TNS (ns)
     - note
   * - placement with repair (ideal clocks)
     - -0.419
     - n/a
     - one endpoint under zero, ``all_quiet``
   * - after the tree and its repair
     - -0.573
     - -1.2 (14 endpoints)
     - 1,586 hold buffers; ``port_clocks``: 100 leaves of the stream stage
       delayed by one cell each
   * - global route after repair (calibrated)
     - -0.820
     - -4.17
     - no overflow; the gate failed and detailed routing was started with
       ``GRT_GATE=0``
   * - detailed route, extracted
     - -1.058
     - -21.3
     - 0 violations after 9 rounds; no slew or capacitance miss
   * - route repair, first pass (estimate)
     - -0.729
     - -2.4
     - 9 buffers after weak drivers
   * - second extraction
     - -0.558
     - -7.3
     - no slew or capacitance miss

``check_grt`` printed:

.. code-block:: text

   check_grt: overflow 0 after the last of 1 global routes
   check_grt: setup slack -0.820 ns on global-route parasitics, floor 0.000
   check_grt: FAIL setup slack -0.820 ns is below the floor of 0.000 ns

Sign-off on the first final layout
----------------------------------

``signoff run --only slack,clocks,electrical`` on the first final layout
(before the route repair gained the two sections below) gave:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 26 pins over; worst clkbuf_0_u_event_buffer/g_entry[0].entry_clk/X 16 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.40854 ns (at least 0), u_compactor/row[1]$_DFFE_PN0P_/Q to
        u_compactor/done_next$_DFF_PN0_/D; 13 of 24516 endpoints miss, by 2.506 ns in all
   fail slew/func/typ_1p20V_25C: 212.43 ps (at most 150), u_link_buffer[2]/catch_ptr[5]$_DFFE_PN0P_/CLK; 1 of 11927 pins over
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.52411 ns (at most 0.5),
        u_link_buffer[2]/catch_ptr[5]$_DFFE_PN0P_/CLK at 1.969, mean 2.493; 1 of 99 port registers over

Slew and capacitance passed at every corner (run 15: 16 slew and 9 B_DOUT
misses), and hold was +0.052 ns. Setup improved from -2.701 ns on 326
endpoints to -0.409 ns on 13.

- Fan-out: the leaf splits after the tree and the stream stage's split
  leaves added children to their parents, up to 16 under the event buffer's
  entry gates. The route repair moved children to siblings with room only.
  It now gives the farthest loads of a buffer still over 8 to new buffers
  beside them (45 on this layout).
- Clock slew and port skew: the scan chain end ``u_link_buffer[2]/catch_ptr[5]``
  hung straight on a level-7 branch of core_clk, whose net also reaches a leaf
  1.1 mm away, so it arrived 0.52 ns before the mean with a branch's slew.
  Four registers sat on branches so; each now gets a leaf buffer of its own.

Sign-off
--------

With the fan-out split and the branch-register leaves the route repair added
45 and 3 clock buffers and 4 leaf buffers in its two passes; the second
extraction read -0.539 ns and hold -0.103 ns, which the second pass repaired
(estimate -0.384 ns, hold +0.050 ns). ``make signoff`` on commit d20b642:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 345 s
           fail setup/func/slow_1p08V_125C: -0.34216 ns (at least 0), u_compactor/row[1]$_DFFE_PN0P_/Q
                to u_compactor/row[3]$_DFFE_PN0P_/D; 15 of 24516 endpoints miss, by 1.869 ns in all
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN tarbes_evb (not signed off): 28 passed; open: slack
   signoff: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 18
   * - setup at slow (ns)
     - -2.701 (326 endpoints)
     - -0.342 (15 endpoints, TNS -1.87)
   * - hold (ns)
     - +0.021
     - +0.051
   * - slew and capacitance misses
     - 16 and 9
     - none
   * - core_clk port skew at slow (ns)
     - 0.814
     - 0.459
   * - clock-pin slew at typical (ps)
     - within 150
     - 102.6
   * - ``m_axis_tready`` slack at slow, own report (ns)
     - -0.006
     - +0.246
   * - final utilization
     - 51.17%
     - 52.57%
   * - power (mW)
     - 60.8
     - 68.0

What is left is setup on the compactor's twelve-lane reductions (the AND
behind ``all_quiet`` and the row logic), built by synthesis from size-1
``nand4``, ``nand3b`` and ``a22oi`` cells that each drive 30 to 50 fF of wire.
The own timing report reads -0.468 ns at slow on the same layout. Not tried
for want of time: a second register stage in the quiet AND with a prediction
two cycles ahead, placement that keeps each reduction tree together, and a
tree that brings the gated branches nearer the free-running leaves.
