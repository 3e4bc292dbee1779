Runs 80 to 82: eco1 signed off, eco2 built on it
==================================================

Run 80 runs the full sign-off of run 79's eco1 and builds eco2 on that eco1
beside it. Run 81 signs eco1 off again with the equiv reference that run
80's equiv check showed to be needed, and run 82 runs ``--release`` on it.

Run 80
------

A fresh clone at commit 89a5df9 took run 76's base results and run 79's eco1
results from their build folders (the base's ``6_final.odb`` is the start
that run 79's eco1 names, and the eco1 content stamp matched the clone's
``flow/eco.tcl``, patch and base stamp). It ran, side by side::

   make signoff-level LEVEL=eco1 SIGNOFF_JOBS=10
   make eco2 ECO_CORES=11-14

eco1's sign-off run ended in 64 minutes:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2717 s
           error registers: 6 of 11942 registers' next states are undecided: u_compactor.b_offset[49], u_compactor.b_offset[50], u_compactor.b_offset[51], u_compactor.b_offset[52], u_compactor.b_offset[53] and 1 more
   PASS  rtl          7 of 7 items passed, 3848 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL tarbes_evb_eco1 (not signed off): 29 passed; failed: equiv, record; not applicable: rebuilt, levels, faults

The 29 other checks passed with run 79's figures (setup +0.008 ns at slow,
hold +0.033 ns, 101 cells changed); record failed because runs/signoff.csv
still held eco1's figures of run 23. The own checks passed but ``make
rtl-synth`` (a listed step). The undecided registers are the sixth bits of
lane 8's offset sum (``b_offset[53:49]``, ``b_over[8]``), as on run 77's
eco1.

eco1 leaves the compactor's RTL alone, but its synthesis did not give the
base's compactor: the compactor modules of the base's and eco1's
``1_2_yosys.v`` differ (184,031 against 182,696 lines), while run 76's and
run 79's eco1 syntheses give the same compactor. Yosys numbers its cells
across the whole design, and the numbering steers later passes, so a change
in another module changes this one's structure. The routed netlist keeps
the base's compactor, and the equiv check had to prove two structures of
a chain of adders equal. The same check alone with ``patience = 16`` ran the same SAT command
(``&fraig -x -C 50000; &sat -a -z -C 50000``) and failed again, so the time
budget was not the limit.

``scripts/eco_equiv_netlist.py`` (commit 09c92a9) writes the equiv
reference of a revision: its synthesis with each module taken from the
start's reference when its RTL module is unchanged, its ports are the same
and its instance statement in its parent's RTL is the same text. On eco1 it
took 54 of the 57 modules from the base's synthesis and kept
``evb_config``, ``evb_sequencer`` and the top from eco1's. The equiv check
alone (``--only equiv`` with ``files.synth`` pointed at it) passed 6 of 6 in
47 s. The rtl check, which compares the routed netlist with the RTL itself,
is unchanged.

eco2 on run 79's eco1
~~~~~~~~~~~~~~~~~~~~~

``make eco2`` (4 cores, 78 minutes) matched 11,966 of 11,984 registers, found
18 new ones (the drop counter), 8 reply bits and one internal net of the
configuration unit driven anew, and ``desc_data[24]`` (the overflow bit)
driven anew for 16 entries; its proof passed in two rounds. It added 147
cells (antenna diodes among them) and removed 9; 14 nets of the start got
isolation buffers, 2 fanout buffers split a new net, and 13 weak-gate
buffers spent the budget. The placement estimate ended at +0.002 ns. ``make
eco2-equiv-netlist`` (commit 09c92a9) then took 54 of 57 modules from eco1's
reference.

The own timing reports (``make timing-reports LEVEL=eco2``, the flow's
extraction) and a path listing with the same loading (run80_eco2_timing/)
give setup -0.553 ns at slow, +1.458 ns typical and +2.127 ns fast, with 77
endpoints under 0 at slow; run 79's eco1 has 24 in the same listing, where
sign-off gives it +0.008 ns, so this listing reads about 0.17 ns worse than
sign-off:

- 24 reply bits of the descriptor entries from ``u_config/u_queue/rd_index``
  (eco1: 2), worst -0.553 ns into ``u_event_buffer/g_entry[4].value[6]``.
  The start's reply multiplexer ends in ``u_config/_261_`` (a21o_1) at
  7.21 ns; the new DROP_COUNT term follows it with ``eco2_cell_369``
  (a21oi_2), a weak-gate buffer, ``eco2_cell_371`` (a21o_2) and another
  buffer, 0.91 ns in all, before the sequencer's descriptor multiplexer.
  On eco1 the same endpoint has -0.011 ns in this listing.
- 16 entries of bit 24 from ``u_sequencer/post_partial[8]``, worst
  -0.360 ns: the received count's adder, the new comparison with 64 and the
  descriptor multiplexer.
- 26 endpoints from ``u_config/link_enable`` into the aligners (eco1: 5).

The reply path has no margin left for a gate level: sign-off's worst path
on eco1 is this one, ``rd_index[1]`` to ``g_entry[7].value[2]``, at
+0.008 ns. The ECO script sizes and buffers only new cells, so the start's
size-1 fanout buffers on the path (``u_config/u_queue/fanout10277``,
``fanout8582``, ``u_config/fanout5025``, 0.35 to 0.43 ns each) stay. eco2 was
not signed off on this layout; its hand-off views were not written.

Run 81
------

Run 80's clone was brought to commit 09c92a9, ``make eco1-equiv-netlist``
wrote eco1's reference (the same file as the one tried above), eco1's copy
was applied again from the commit's patch (its RTL is unchanged: the patch
changed in its document hunks only), and::

   make signoff-level LEVEL=eco1 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record

gave, in 65 minutes (excerpt in run81_signoff/):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 329 s
   PASS  slack        39 of 39 items passed, 1807 s
   PASS  rtl          7 of 7 items passed, 3676 s
   PASS  gatesim      24 of 24 items passed, 3721 s
   PASS  ir           2 of 2 items passed, 3935 s
   SIGNOFF PASS tarbes_evb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco1: SIGNOFF PASS, own checks 7 passed, 1 failed

The failed own step is ``make rtl-synth``, the rtl check on the synthesized
netlist, which stands in for nothing now that the rtl check passes on the
routed one. Setup is +0.008 ns at slow (``u_config/u_queue/rd_index[1]`` to
``u_event_buffer/g_entry[7].value[2]``), +1.422 ns typical and +2.119 ns
fast, hold +0.033 ns at fast, recovery +0.479 ns; IR drop 0.081% (0.98 mV)
at 68.2 mW; 89 cells added and 12 removed (101 of 150); the frozen kinds
show no change beyond the listed exceptions. The scan shift passes on all 16
chains, the final floorplan check 106 of 106, and the clock leaves, timing
reports, four-state reset and link pin order pass. ``--record`` wrote eco1's
rows of runs/signoff.csv.

``make handoff-tarbes_evb_eco1`` in the same clone, beside the sign-off run,
wrote and checked eco1's hand-off views in 234 s.

Run 82
------

``signoff run signoff/tarbes_evb_eco1.toml --release -j 10 --out
build/signoff/eco1_release`` in the same clone (commit 09c92a9 with the
runs/signoff.csv that run 81's ``--record`` wrote, as committed in 776902c),
alone on the machine, gave in 64 minutes (excerpt in run82_release/):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3801 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tarbes_evb_eco1: 31 passed; not applicable: rebuilt, levels, faults
