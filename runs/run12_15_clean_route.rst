Runs 12 to 15: repair on the routed database, and a clean route
===============================================================

Runs 12 to 15 start from run 11's databases (run 9's netlist, the flow of
commit 924b7cc up to the clock tree). Run 12 adds a repair stage on the routed
database. Runs 13 to 15 route globally again with other layer adjustments,
then route in detail, repair and finish. Run 15 is the flow of commit df4785b;
runs 12 to 14 differ from it only where this record says.

Repair on the routed database (run 12)
--------------------------------------

Sign-off reads setup 0.47 ns worse than the flow's own final report on the
same layout (-1.550 against -1.08 ns). Two causes were found:

- The platform's RC settings give every via 2 ohm a cut, and the database
  keeps that value, while the technology LEF, and sign-off's extraction, give
  20 to 22 ohm.
- Sign-off reads the slow corner's capacitance 12% over the extracted value
  and the fast corner's 12% under it (the ``*C_UNIT`` lines of its SPEF files).

``flow/route_extract.tcl`` now extracts the routed database with the kit's
OpenRCX rules and the LEF's cut resistances, and writes one SPEF for each
corner. On run 11's routed database it reads exactly what sign-off read::

    REPORT extracted setup -1.550 tns -347.7 hold -0.053

``flow/route_repair.tcl`` then buffers the seven ``scan_out`` ports that
drive logic (the ports are buffered at global placement, before the chains
are stitched), moves one child of each clock buffer that drives 9 to a sibling
with room, and runs ``repair_design``, setup repair with 0.05 ns of margin and
hold repair with 0.05 ns. Only new and resized cells are legalized. Every net
on a changed or moved cell, and every net whose pins changed, is routed
again, followed by antenna repair. On run 11 it gave::

    REPORT setup setup -1.081 tns -57.7 hold -0.053
    REPORT hold setup -1.081 tns -57.7 hold 0.050

Setup repair resized about 1,600 cells and swapped pins on 630. It inserted
no buffer: ``makeBufferedNet`` fails on routed nets (RSZ-0075). The worst path
left is the compactor's ``nor4_2`` and ``nand4_1`` cells, which drive 56 to
87 fF, and the kit has no stronger ``nand4``.

The first two reroutes stopped in detailed routing on 35 wires at SRAM and
port pins (``DRT-1010 Unsupported non-orthogonal wire``). Extraction in the
same session reorders the wires at macro and port pins, so extraction now
runs in a session of its own. Run 12's reroute was stopped once run 13 showed
that the core could route clean.

Layer adjustments (runs 13 to 15)
---------------------------------

Run 11 left 2,334 violations after 6 rounds, 1,283 of them Metal2 shorts
between signals in the compactor's core (x = 2,330 to 2,600 um, y = 430 to
580 um), and few near the supply straps. Cell utilization there is 40 to 70%,
lower than around it, but the core holds 20 to 30 pins per 100 um2 against 10
to 15 elsewhere. Global routing with 0.25 on Metal2 put 192,000 units of
demand on Metal2 and 25,000 on Metal4, so the vertical wires crowded the
layer that carries pin access.

The detour of a net is its guide length less the half perimeter of its pins,
read from ``route.guide`` after global routing. It matched the routed
lengths within a few percent.

.. list-table::
   :header-rows: 1

   * - run
     - Metal2 to Metal5 adjustments
     - overflow
     - Metal2 / Metal4 demand
     - nets with detour over 300 um (over 1 mm)
     - detailed routing
     - setup after extraction (ns)
   * - 11
     - 0.25, 0.2, 0.1, 0.1
     - 0
     - 192,151 / 24,845
     - 75 (0)
     - 2,334 after 6 rounds, 876 after 11
     - -1.550
   * - 13
     - 0.65, 0.5, 0.15, 0.15
     - 43
     - 118,902 / 102,601
     - 259 (9)
     - 0 after 7 rounds, 21 minutes
     - -8.222
   * - 14
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 169,965 / 48,118
     - 80 (0)
     - 0 after 12 rounds, 54 minutes
     - -2.191
   * - 15
     - 0.55, 0.25, 0.1, 0.1
     - 0
     - 149,296 / 66,209
     - 88 (0)
     - 0 after 10 rounds, 54 minutes
     - -2.714

Run 13 routed fastest, but the core overflowed in global routing and its
nets went round it, up to 1.4 mm (``u_compactor/_04017_``: 1,519 um of guide
for 153 um of pins). Two of them put 288 and 307 fF on an ``a22oi_1`` and a
``nand4_1`` of one ``row_data`` path. Its antenna repair had also stopped on
the overflow (GRT-0232) until the flow's ``repair_antennas`` was given
``-allow_congestion`` as well.

Runs 14 and 15 both routed clean. After the route repair, run 14 read
-1.550 ns and run 15 -1.346 ns (TNS -51.0 and -53.4 ns), both with hold at
+0.05 ns. Run 15 was kept, and its adjustments are the flow's.

Run 15 to GDS and sign-off
--------------------------

The route repair of run 15 changed 1,224 cells and routed 3,224 nets again.
Detailed routing went 13,538, 3,144, 2,658, 359, 143, 97, 3 and 0, and after
the antenna repair (9 diodes for 8 nets) 160, 32, 29 and 0. Final
utilization is 51.17% of the core.

``make signoff`` on the routed GDS ran the own checks, which all passed
(``SCAN PASS`` on 16 chains, ``FOURSTATE PASS``, ``check_floorplan: 104
passed, 0 failed``, 2,469 clock leaves with none over its limit, and the
timing reports in run15_timing/). Its sign-off step found the mended misses
and failed on their pending rows (``nothing fails under the pending row``:
recovery, hold, fanout, port buffers, antenna, LVS shorts, routing and DRC).
That step was stopped, those rows were taken out, and ``make signoff-run``
was run again alone::

    SIGNOFF OPEN tarbes_evb (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 15
   * - setup, slow (ns)
     - -1.550, 975 endpoints, TNS -345.5
     - -2.701, 326 endpoints, TNS -130
   * - hold, recovery
     - -0.053, -0.165
     - met (hold +0.021 ns)
   * - slew, capacitance, fanout, port buffers
     - 7, 8, 3, 7 misses
     - 16, 9, 0, 0 misses
   * - core_clk port skew at slow (ns)
     - 0.825
     - 0.814
   * - antenna nets
     - 18
     - 0
   * - routing, LVS shorts, DRC markers
     - 1,612 and 335, 72, 319
     - 0, 0, 0

The worst path now runs from ``u_compactor/g_lane[4].head_half[0]`` to
``row_done[1]``. The route repair's own estimate after resizing was
-1.346 ns, on parasitics from before its reroute. Sign-off read 1.35 ns worse
once the repaired nets were routed again, so the estimate does not hold for a
repair that moves this many nets in the compactor's core.

The run renewed runs/signoff.csv. Not done: the extra DRC decks (left out, as at release), repair of the slew
and capacitance misses after the reroute, and any fix of the port skew.
