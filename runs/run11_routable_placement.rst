Run 11: a routable compaction point
===================================

Run 11 placed the netlist of run 9 (RTL of commit 8269456) again with the
placer's routability mode off, and took it through the clock tree, routing
and GDS.

Cause
-----

Run 10's global route overflowed by 51,592 in the two compactor lobes, and
legalization and the tree lost 4.6 ns there. The global placement log of run
9 shows why. The compaction region holds 715,254 um2 of cells in
1,105,019 um2, so the placer raised its target density to 0.65 at once
(GPL-0302). Routability mode then inflated the cells where the lanes' wires
meet in the middle of the region, by 31% over the design::

    [INFO GPL-1016] Region 'compaction' placement finished at iteration 911
    [INFO GPL-1002] Placed Cell Area            1073426.7524
    [INFO GPL-1003] Available Free Area         1105018.4988
    [INFO GPL-1012] Total routability artificial inflation: 358962.16 (+30.98%)

Inside a fence the inflated cells have nowhere to go, so the region ended
97% full of inflated area. The real cells were thin in the middle (24 to 37%)
and packed at 95 to 99% in the lobes on either side.

Fix
---

``GPL_ROUTABILITY_DRIVEN`` is 0 (commit of this record). The region and its
size are unchanged. A second trial on the same netlist left the compactor
out of the region, so that it could spread into the middle channel. The
placer then spread it over both ends of the channel, and timing repair
stalled at -4.89 ns on ``u_compactor/row_data``, so that trial was stopped
and is not kept.

The density map of ``3_5_place_dp.odb`` (100 um bins, cell area over free
area, columns x = 1,400 to 3,200 um) is now even across the region::

    y=600  57 69 71 71 74 72 72 76 72 76 70 77 76 73 74 65 65 32
    y=500  49 67 63 69 71 72 72 80 64 57 55 63 78 75 74 60 66 26
    y=400  44 64 64 81 80 79 77 81 72 60 61 65 83 74 80 74 76 28

.. image:: run11_cts.png

The picture (``scripts/placement_picture.py`` on ``4_cts.odb``) colours the
cells by unit: compactor purple, aligners orange, sequencer red, event buffer
pink, output brown, configuration yellow, link buffers green, decoders and
header queues blue, clock buffers black.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, OCV)
     - run 10 (run 9's placement)
     - run 11
   * - core_clk after placement and repair, ideal clocks (ns)
     - -0.054
     - -0.333
   * - core_clk after detailed placement, ideal clocks (ns)
     - -1.55
     - -0.422 (TNS -34.4)
   * - core_clk after the tree and its repair (ns)
     - -4.641
     - -0.309 (TNS -76.5, 958 endpoints)
   * - hold buffers added after the tree
     - 1,527
     - 1,675
   * - global route overflow
     - 51,592
     - 0
   * - global route wirelength (m)
     - 11.36
     - 6.00

The placed figure of -0.333 ns is within 5% of the period. Detailed
placement costs another 0.09 ns, and the tree and its repair recover it.
The worst paths at every stage run from the sequencer's retire decision to
the aligners' skip counts and next entries, over chains of ``sg13g2_buf_16``
repeaters to the outer aligners, and in ``u_aligner[0]`` through a chain of
eight single-load ``rebuffer`` cells (0.8 ns) that
``flow/hooks/rebuffer_chains.tcl`` should have removed. It did not: for
names with escaped brackets ``remove_buffers`` finds no cell (STA-0349),
and with the cells looked up one at a time it refuses them (RSZ-0097). The
chains stay in this run.

With the layer adjustments of 0.65, 0.5, 0.15 and 0.15 in place of 0.25,
0.2, 0.1 and 0.1, the same tree routed globally with an overflow of 39 and
6.21 m of wire, so the lighter adjustments stay. They leave Metal4 and
Metal5 at 3% and 8% of their tracks, against 27% on Metal2 and 37% on Metal3.

Antenna repair after global routing is back. It found 77 violations, then
21, then none.

Routing
-------

Detailed routing ran 6 rounds (``DETAILED_ROUTE_END_ITERATION``), which left
40,173, 20,888, 19,801, 4,419, 2,952 and 2,334 violations. The rounds took
8 to 14 minutes each and gave the same counts on 7 and on 8 threads. A
longer trial on the same database went on to 1,721, 1,450, 1,202, 1,102 and
876 in rounds 7 to 11 before it was stopped. Almost every violation lies in
the compactor's core (x = 2,330 to 2,600 um, y = 410 to 580 um), where Metal2
carries most of the shorts.

.. image:: run11_final.png

Sign-off
--------

``make signoff`` on the routed GDS ran four times. The first run, made from a
copy of the checkout, was killed by the kernel for want of memory after 57
minutes, once a second run had been started beside it (about 8.5 GB each,
with the DRC decks beside them, on 47 GB). In those runs two of the kit's
extra rule decks had not ended after 90 minutes. The configuration now leaves
the extra decks out (``[decks] extra_rules = false``), as a release run does
for a design of over 10,000 cells, and the whole sign-off run then takes 27
minutes. The third run ended in ``SIGNOFF FAIL`` on one miss that was not yet
listed (``electrical:port_buffers``). The fourth run, in the checkout with
that row added, gave::

    SIGNOFF OPEN tarbes_evb (not signed off): 22 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record
    signoff: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result on run 11
   * - lock, design, size, structure, equiv, rtl, bench, coverage, mutants, gatesim, crossings
     - pass (crossings 6 of 6 with the ``[[crossing]]`` entries)
   * - placement, macros, grid, power, ir, parasitics, corners
     - pass
   * - constrained, exceptions, sdc, goals
     - pass (goals: 512.4 M clusters/s, 7 cycles, die 4,276,406.5 um2)
   * - slack
     - setup -1.550 ns at slow (975 endpoints, ``u_compactor/stage_head`` to
       ``row_data``), recovery -0.165 ns, hold -0.053 ns (5 to 12 endpoints
       on a lane's decoder to its header queue)
   * - electrical
     - 7 slew, 8 capacitance and 3 fanout misses, and 7 ``scan_out`` ports
       driven by a flop with no buffer
   * - clocks
     - core_clk port skew 0.825 ns at slow and 0.518 ns at typical, at most 0.5
   * - antenna
     - 18 nets, worst ratio 294.8
   * - routing, lvs
     - 1,612 rule violations and 335 shorts from the router's checker, 72
       shorts in LVS
   * - drc
     - 319 markers of the kit's main decks: M2.a 18, M2.b 235, M3.b 45, M4.b
       19, metal2 off grid 2, all at the compaction point
   * - levels, faults, record, frozen, rebuilt
     - not applicable (no hardened block, no ``[[fault]]``, no earlier
       runs/signoff.csv, nothing frozen or rebuilt)

Every miss stands in signoff/pending with its figure and cause. The run wrote
runs/signoff.csv (``--record``), against which later runs are compared.

The port buffers are missing because the flow buffers the ports at global
placement, before the chains are stitched, when ``scan_out`` is still tied
low. The nine chains whose port wires got repeaters from ``repair_design``
pass.

The project's own checks all passed on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-shift
     - ``SCAN PASS``, 16 chains (11 of 718 or 719 core_clk flops, 5 of 635 or
       636 link_clk flops)
   * - fourstate
     - ``FOURSTATE PASS: 400 cycles without an unknown control output``
   * - floorplan-final
     - 104 passed, 0 failed; utilization 50.92% of the core
   * - clock-leaves
     - 2,469 leaves, 12,041 clock pins, 0 over limit, 0 off the trees
   * - timing-reports
     - runs/run11_timing (below)

``scripts/timing_reports.sh`` wrote the files in run11_timing/, one corner
a session on the final parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - setup WNS (ns)
     - -1.233
     - +1.795
   * - hold WNS (ns)
     - -0.076
     - -0.073
   * - worst hold at an SRAM A port (ns, R7)
     - +0.054 (LS1, A_DIN[25])
     - +0.020 (LS4, A_ADDR[3])
   * - ``m_axis_tready`` to its 75 endpoints, worst setup (ns, R6)
     - -0.331
     - +1.795
   * - core_clk insertion at the 75 port registers (ns)
     - 2.074 to 2.259 (mean of all registers 2.621)
     - 0.962 to 1.072 (mean 1.203)
   * - link_clk insertion at the 204 port registers (ns)
     - 2.409 to 2.701 (mean 2.619)
     - 1.136 to 1.296 (mean 1.239)

The own report reads setup 0.32 ns better than sign-off's at slow, since it
times the flow's extraction of the same layout.

New own check: ``make ci-flow`` now compares doc/link_pin_order.csv with
the floorplan's list. With one pin's position changed by 0.48 um it failed
(``doc/link_pin_order.csv differs from the floorplan's pin list``).

Not done in this run: repair after global routing, antenna repair after
detailed routing, and routing to zero violations. The rebuffer chains stay.
All four sign-off runs read the same layout. It was routed in a copy of the
checkout whose flow settings equal those of commit 924b7cc but for comments.
