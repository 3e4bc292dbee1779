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
