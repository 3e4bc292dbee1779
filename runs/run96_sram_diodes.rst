Runs 96 and on: antenna diodes at the SRAMs
============================================

The kit's antenna rule, with the metal and gates inside the SRAMs counted
and a driver or diode counting only from the layer whose metal joins it,
failed on the final GDS of all three levels of run 93 (commit 7d890d9) on
SRAM address nets: ``u_event_buffer/u_sram_hi/u_macro/B_ADDR[5]`` (Metal3
ratio 254, limit 200), ``u_event_buffer/u_sram_hi/u_macro/A_ADDR[7]`` (243)
and ``u_link_buffer[1]/u_sram/u_macro/B_ADDR[7]`` (230). The flow's
``check_antennas`` and ``repair_antennas`` see no metal or gate inside a
hardened block, and sign-off's antenna check counts a driver that only a
higher metal joins, so both passed. The project's checks ``sram-diodes``
(``scripts/check_sram_diodes.tcl``: a diode, or the net's own driver, in
reach of every SRAM input and of every gate that an SRAM output drives)
and ``antenna-gds`` (``scripts/antenna_gds.sh``: the kit's deck with three
edits, on the final GDS) were added at commit 8f225b4, and the runs below
place the diodes.

Runs 96 to 98: diodes before detailed routing
---------------------------------------------

The figures of runs 96 to 99 were read from the runs' logs and reports at
the time; their build folders were not kept.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - where the diodes were placed
     - result
   * - 96
     - 8f225b4
     - global-route hook
     - 604 diodes; no free sites in reach of 26 pins beside the event
       buffer's SRAMs once the clock tree and repairs had filled the band;
       stopped before detailed routing
   * - 97
     - 29e78a6
     - before legalization (``detail_place_pre.tcl``)
     - 616 diodes, 45 legalized out of reach (up to 87 um from their pins
       while nearer rows had room); after the clock tree no free span in
       reach of 13 pins; stopped before detailed routing
   * - 98
     - f279049 and 43cc84b
     - after legalization, again after the global-route repairs (15 pins
       without a diode in reach there), and in the route repair, with
       stranded diodes and tie cells reused (``flow/sram_diode_reuse.tcl``
       of commit 43cc84b)
     - routed; the strict antenna deck passed on the base's GDS (28 rules,
       no marker, 1,529 s on 3 threads); its eco1 removed a tie cell of
       the start (mended in commit 634b029), its eco2 added 223 cells and
       removed 51, over the limit of 150
   * - 99
     - 634b029
     - sign-off of run 98's base (``make signoff-level LEVEL=base``)
     - SIGNOFF FAIL: setup -0.142 ns at slow on 8 endpoints
       (``u_event_buffer/fill[4]`` to ``u_output/skid_data[74]``), slew
       0.626 ns against 0.595 ns at
       ``u_event_buffer/u_sram_hi/u_macro/A_DIN[21]``, and rtl (the tool
       signature of README, State, run beside eco layouts);
       ``sram-diodes`` failed on 9 pins without a diode in reach (the
       farthest diode 73.7 um away)

Run 98's setup miss came from the second route-repair pass: its fanout
repair put an ``sg13g2_buf_1`` on an 89 fF net of the path (slew 0.565 ns),
and the third pass repairs no setup. The diodes had changed the netlist
ahead of the route repair, so the layout, and with it eco2's start, was
no longer run 75's. Run 98's eco2 diverged on that start (20 differing
register inputs in the proof's first round).

The flow was then returned to run 75's (commit 7d890d9) up to the
repaired, routed database, and the diodes moved to a stage of their own
after it (``flow/route_diodes.tcl``, commit afc7bed): each diode takes the
free span nearest its pin; where none is in reach it takes the span in
reach whose cells step aside at least cost, and only those cells are
legalized, every other cell locked.

Trials on run 98's routed database with its 834 diodes removed
(outside the flow, same scripts, 7 threads): 563 diodes added, 7 of them
without a free span in reach. With the diodes in free spans left
unlocked during legalization, the cells that stepped aside pushed 3 of
them out of reach; with them locked, 7 cells moved (the farthest by
37.4 um), 795 nets were routed again and detailed routing ended with no
violation.

Run 100: the base with the diode stage
--------------------------------------

``make final FLOW_CORES=0-7`` from an empty build folder at commit afc7bed.
Up to the repaired, routed database it gives run 75's lines (placement
+0.102 ns, global-route gate +0.050 ns with no overflow, extracted setup
-0.278, -0.024 ns after the first two repair passes, 21 buffers after weak
drivers in the third). The diode stage:

.. code-block:: text

   route_diodes: 555 diodes added at the SRAMs, 17 without a free span in reach
   route_diodes: 17 diodes take spans whose cells step aside, 17 cells to move
   route_diodes: 17 cells of the repaired layout moved, the farthest by 68.1 um
   route_diodes: 578 nets routed again
   REPORT sram_diodes route_diodes block inputs 2464 gates driven 244 served by their driver 2117 without a diode in reach 2 farthest 103.4 um
   sram_diodes: missing input u_event_buffer/u_sram_lo/u_macro/A_BM[22]: nearest diode 85.7 um
   sram_diodes: missing input u_event_buffer/u_sram_lo/u_macro/A_BM[23]: nearest diode 103.4 um
   REPORT extracted 5_2_route.odb setup 0.107 tns 0.0 hold 0.051 electrical 0

The stage was run again at commit b261674, with every cell locked while
``repair_antennas`` legalized its one diode, and gave the same lines. The
two pins share a net whose driver, ``fanout10527``, stood within 60 um of
them when the diodes were added, so they got none, and it was one of the
17 cells that stepped aside (85.7 and 103.4 um from the pins afterwards, the
nearest protection the check found). Commit
0a02bf0 keeps every cell on a net of an SRAM pin in place and adds
diodes again after each legalization. The run was stopped before the GDS.

Run 101: the antenna checks on the layout without diodes
--------------------------------------------------------

Run 100's repaired database is the routed base of the flow of commit
7d890d9. A checkout of commit b2b45cd (flow files equal to 7d890d9's)
was given a copy of run 100's build folder with ``5_2_repaired.odb`` as
``5_2_route.odb``, and ran its final recipes (``do-5_3_fillcell do-5_route
do-5_route.sdc``, ``do-finish do-gds``, 4 threads). Its ``6_final.def`` and
``6_final.v`` have the SHA-256 of run 93's base (5b58ebd6..., 641cfe7b...),
so this is the base that README named before this record. The project's
two checks on it, from the checkout of this record's commits:

- ``scripts/antenna_gds.sh`` (4 threads, 13 minutes): FAIL, 50 markers,
  10 on each cumulative rule from Metal3 to TopMetal2: five nets, two gate
  polygons each, with ratios of 253.2, 241.5, 228.8, 216.9 and 200.7 up to
  Metal3 (limit 200), none joined to a diode. No net of these has metal
  above Metal3, so the same sums fail at each higher layer. The markers
  were not traced to net names; four lie inside SRAMs of the event buffer
  and of link buffers 1 and 2, and one at (2611.1, 629.6) lies outside every
  SRAM, on a gate that an SRAM output drives.
- ``scripts/check_sram_diodes.tcl``: FAIL, 583 pins without a diode in
  reach (2,464 SRAM inputs and 244 driven gates, 2,123 served by their
  driver), the farthest nearest diode 363.9 um away.

Excerpt in run101_antenna/tarbes_evb_before.txt. eco1 and eco2 of this
base were not built or measured here.

Run 102: the base with diodes in rounds, its sign-off and eco1
--------------------------------------------------------------

At commit 0a02bf0 the diode stage kept every cell on an SRAM net in place;
then none of the 17 diodes without a free span found room in three rounds,
and the stage was stopped. At commit 4bb7cbb (such cells step aside again,
at eight times their width, and a later round serves the pins that a moved
cell leaves), ``make final FLOW_CORES=0-7`` on run 100's repaired database:

.. code-block:: text

   route_diodes: round 1: 555 diodes added at the SRAMs, 17 without a free span in reach
   route_diodes: round 1: 17 diodes take spans whose cells step aside, 17 cells to move
   route_diodes: round 2: 1 diodes added at the SRAMs, 1 without a free span in reach
   route_diodes: round 2: 1 diodes take spans whose cells step aside, 1 cells to move
   route_diodes: round 3: 1 diodes added at the SRAMs, 1 without a free span in reach
   route_diodes: round 3: 1 diodes take spans whose cells step aside, 1 cells to move
   route_diodes: 19 cells of the repaired layout moved, the farthest by 68.1 um
   route_diodes: 583 nets routed again
   REPORT sram_diodes route_diodes block inputs 2464 gates driven 244 served by their driver 2117 without a diode in reach 0 farthest 60.0 um
   REPORT extracted 5_2_route.odb setup 0.103 tns 0.0 hold 0.051 electrical 0

The third round's diode was the last one added; the check after it found
every pin served. The final netlist ``6_final.v`` has the SHA-256 of run
93's (641cfe7b...), since the flow writes no antenna cell into it;
``6_final.def`` is 14feb24e..., ``6_final.gds`` a3039df5....

Then, side by side: ``make signoff-level LEVEL=base SIGNOFF_ARGS=--record
SIGNOFF_JOBS=11`` and ``make eco1-layout ECO_CORES=11-14``.

The base's sign-off (signoff 1.6d, 3,061 s for the slowest check, rtl):
SIGNOFF PASS, 29 checks (setup +0.103 ns slow, +1.427 typical, +2.121
fast; hold +0.051 ns; excerpt in run102_signoff/), with runs/signoff.csv's
base rows renewed. Own checks: scan-shift, fourstate-level,
floorplan-final, clock-leaves, timing-reports, pin-order-check and
sram-diodes (every pin served, the farthest at 60.0 um) pass;
``antenna-gds`` fails with 10 markers, two gate polygons of one net at
(2611.1, 629.6) and (2611.1, 628.2) um, outside every SRAM, cumulative
ratio 200.7 on Metal3 (Metal2 9.8) with no diode: the fifth net of run
101, unchanged. The four SRAM nets of run 101 no longer fail. The net was
not traced to a name and has no diode from any stage.

eco1 (``make eco1-layout``, 4 threads) had reached the ECO script's
routing when this record was written ("0 diodes added at the SRAMs");
eco2 was not started, and neither revision was signed off on this base.
