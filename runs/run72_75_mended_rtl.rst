Runs 72 to 75: the mended RTL from synthesis
=============================================

Five design mends changed the base RTL after run 25: the link buffer counts
the word in the decoder's output register, the link reset is asserted at a
link edge, the compactor takes a command every other cycle, a header-only
packet pops its descriptor with its header row, and the sequencer sends no
skip-only command in the B load and settle cycles. Every level therefore has
to be built again from synthesis. Runs 72 to 74 are ``make place`` trials on
eight threads, each in a fresh clone, stopped at or soon after placement.
Run 75 is the flow of commit 82c71c3.

Placement trials
----------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - core_clk slack after placement and repair (ns)
     - worst endpoint
   * - 72
     - commit a5b514b: link buffer, compactor and sequencer mends
     - -1.352 (TNS -28.0)
     - ``u_compactor/all_quiet``
   * - 73
     - commit ba3771e with the compactor mend reverted
     - +0.099 (TNS 0)
     - ``u_event_buffer/fill[3]``
   * - 74
     - commit 1948a24: all five mends (stopped in the second timing repair)
     - -3.006 after the long-wire repair
     - ``u_compactor/all_quiet``
   * - 75
     - commit 82c71c3: all five mends, ``all_quiet`` from two registers
     - +0.102 (TNS 0)
     - none missing

Run 19, the last base layout before the mends, read +0.106 ns at the same
point.

Cause
-----

The compactor mend touches only the command queue's space flag and the
offset stage's sum flag, both registers, yet run 72 missed by 1.35 ns on
``all_quiet``. Its worst path after placement runs from the ``active``
register through the event-start term, is fanned out across the compaction
region to the twelve lanes, and comes back through each lane's quiet term:

.. code-block:: text

   u_compactor/active$_DFF_PN0_/Q             0.383
   u_compactor/_23117_/X (a21o_2)             0.911   all_quiet & b_keeps | !active
   u_compactor/_23123_/Y (inv_16)             1.649   event start, to the lanes
   u_compactor/_23399_/Y (nor2_2)             2.571   in a lane, after 0.6 ns of wire
   u_compactor/_30881_/Y (nor4_2)             5.030   lane terms, after 1.1 ns of wire
   u_compactor/_30908_/Y (nor3_2)             7.934   all_quiet D
   slack                                     -1.352

In the RTL the event start only gates the register's input
(``all_quiet <= !b_take && !lane_clear && quiet_next == '1``), and no lane's
quiet term depends on it. Synthesis folded the term into the lane ANDs, so
the event start crossed the region twice. In run 73 the same register is
met by 0.10 ns on a path that stays in the lanes' staging arithmetic. The
compactor occupies the same span in both runs (x from about 1,560 to
3,080 um, ``u_compactor/active`` and ``all_quiet`` within 135 um of each
other), so the placement did not spread, and the path changed with the
mapping alone.

Commit 82c71c3 keeps the lanes' AND and the start term in registers of
their own (``lanes_quiet``, ``start_free``) and takes ``all_quiet`` as
their AND, which is the same value in every cycle. The bench passes with it
(12 of 12 runs), and the mutants give 29 of 30 and 19 of 20 caught.

Run 74 also showed that scan stitching kept one synchronizer pair fewer
(278 against 279): the link reset's new first stage takes its D from the
port through the flow's input buffer, which the stitching did not take for
a port. ``flow/hooks/scan_stitch.tcl`` now follows an input buffer to its
port, and run 75 keeps 279 pairs.

Run 75
------

Run 75 continued ``make final`` in the clone of its placement trial. Global
routing ended with no overflow and the gate read:

.. code-block:: text

   check_grt: overflow 0 after the last of 1 global routes
   check_grt: setup slack 0.050 ns on global-route parasitics, floor -0.100

Run 19 read -0.020 ns at the same gate.

Detailed routing ended with no violation, and so did the rerouting after
each of the three route repair passes. The passes read:

.. code-block:: text

   REPORT setup setup 0.143 tns 0.0 hold 0.042
   REPORT hold setup 0.143 tns 0.0 hold 0.052
   REPORT extracted 5_2_route1.odb setup -0.278 tns -2.1 hold -0.027 electrical 0
   REPORT hold setup 0.137 tns 0.0 hold 0.051
   REPORT extracted 5_2_route2.odb setup -0.024 tns -0.1 hold 0.049 electrical 0
   route_repair: 21 buffers after weak drivers

The clone was then brought to commit 21e793c, whose changes since 82c71c3
are none of the base's inputs, and ran ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=7 ECO_CORES=8-11``, which took the routed base as built. The six
own checks of the base passed (scan shift, four-state reset, final
floorplan, clock leaves, timing reports, link pin order). In the sign-off
run these checks passed, among others:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 694 s
   PASS  equiv        6 of 6 items passed, 2064 s
   PASS  electrical   19 of 19 items passed, 2414 s
   PASS  slack        39 of 39 items passed, 2426 s
   PASS  lvs          10 of 10 items passed, 3086 s
   PASS  ir           2 of 2 items passed, 3816 s

with lock, design, size, structure, parasitics, corners, bench, coverage,
drc, antenna, power, placement, exceptions, clocks, constrained, sdc, grid,
gatesim, macros, routing and mutants passing too. The run ended in 72
minutes, beside eco1's layout:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4290 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarbes_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that ``--record`` wrote stay in that clone, because eco1 and
eco2 have not been signed off on this base yet. The own timing report reads
the flow's extraction and is more pessimistic than sign-off's, as in run 19:
setup -0.068 ns at slow, hold +0.007 ns typical and -0.011 ns fast on its
own parasitics, against sign-off's slack check passing every item.

Open after run 75: eco1 and eco2 built on this base and signed off, the
hand-off views of all three, and ``--release`` on the base.
