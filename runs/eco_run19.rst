ECO revisions on run 19
=======================

Both revisions were built on run 19, the first base with the compactor's
registered share hit (commit 1e4080f's RTL). The patches in ``eco/`` were
regenerated against the current tracked files, the benches gained the
missing directed cases, and ``flow/eco.tcl`` was changed until eco2 fits the
limit of 150 changed cells.

Benches, mutants and coverage
-----------------------------

Each check ran in a patched copy of the tracked files (``make eco1-bench``,
``eco1-mutants``, ``eco1-coverage`` and the same for eco2), with the bars of
the base.

.. list-table::
   :header-rows: 1

   * - revision
     - bench
     - mutants, all modules
     - mutants, control
     - lines
     - branches
   * - eco1
     - 16 of 16
     - 29 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - 99.4% (948 of 954)
     - 99.1% (421 of 425)
   * - eco2
     - 16 of 16
     - 29 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - 99.4% (953 of 959)
     - 99.1% (426 of 430)

The lines and branches not reached are those of the base (two arms of the
restart round, the bridge's two ``default`` arms and the ``test_mode``
bypass of the reset synchronizers). Two mutants of the eco2 draw lie in the
new drop counter (the saturation term and the event push), and the
``config`` run catches both. Three mutants survive in both revisions:

- 23 (24 in eco2), the aligner's next-entry state against B+1, and 108, the
  reset value of the link buffer's ``prefer`` flag, are the base's two
  survivors. The specification gives the reason for each.
- 92, ``post_status`` without its reset. The sequencer loads it in every
  cycle and reads it only with ``post_valid``, which is reset and rises a
  cycle after a retire, so the lost reset never reaches a port.

The new directed cases were seen to fail on a bad design. With the
EARLY_COMPLETE write changed to OR into the old bit, the errors run stops at
the clear in traffic::

   BENCH FAIL at 45099 ns: crossing 100 left 7 cycles after it was complete,
   not at its timeout of 400

With the drop counter also reset by the link reset, the config run stops at
the read after the link reset::

   BENCH FAIL at 85442 ns: reply tag 41 address 7: value 000, expected 001

The reads of DROP_COUNT in the first link cycle after each reset got no
reply, which the specification allows (frames taken before the round are
dropped). The reads once the lanes run returned 0 after the core reset and
1 after the link reset.

Cell count
----------

A dry run of eco2 on run 19's global-route database (standing in for
``6_final.odb``, with run 19's ``1_synth.odb`` and scan table) gave 154
added and 32 removed, 186 in all, against 183 on run 15. Three causes were
found:

- The reply value of the configuration block. Its new address was one more
  arm of the reply multiplexer, and ABC mapped the twelve-bit multiplexer
  anew, so seven bits were rebuilt (about 60 cells) and their old gates
  removed.
- The drop counter added the received count inside the sequencer, where ABC
  merged it with the four partial sums, so no net of the routed base carried
  the received count in the new netlist.
- A net driven anew whose new logic reads its own old value made the copy
  lose that reader as well when its loads were moved. The old driver then
  went as dead logic, and the next proof round met a loop.

A ``(* keep *)`` on the reply value and on the received count did not help: ABC keeps the net but
still computes the readers from its inner nodes. The fix puts the change
behind module ports that the hierarchical synthesis keeps.

- eco2's counter is a unit of its own (``evb_drop_counter``) between the
  configuration block and the sequencer. It counts from the descriptor
  pushes (``desc_data[34:25]``) and ORs the count into replies for address
  0x07, which the configuration block leaves at 0. The configuration block
  and the sequencer are not changed.
- The counter adds the low byte of the excess in a 9-bit sum and saturates
  on the excess's upper bits or the carry. Alone in Yosys and ABC this
  gave 84 cells against 104 for the 11-bit sum.
- ``flow/eco.tcl`` lets the new logic of a net driven anew read the net's
  old copy where the new netlist has a net of that old value, and
  ``move_loads`` keeps new cells on the old net.
- A register of the new netlist may take the name of a gate (run 19's
  synthesis named some compactor registers ``_43077_``), so that gate is
  renamed in the model. Before this, the script stopped with ``can't read
  "v(A1)"``.

.. list-table::
   :header-rows: 1

   * - revision, database
     - added
     - removed
     - changed
   * - eco2, dry run before the changes
     - 154
     - 32
     - 186
   * - eco2, dry run with ``evb_drop_counter`` (11-bit sum)
     - 111
     - 21
     - 132
   * - eco2, dry run with the 9-bit sum
     - 101
     - 21
     - 122
   * - eco1, dry run
     - 38
     - 16
     - 54

The dry runs stop after the proof (eco2) or after legalization (eco1, with
the new ``ECO_DRY=place``, which leaves the placed database for the eco2
dry run). The eco2 count is 8 flops and 93 gates after the second mapping.
The removed cells are the five output registers' old inputs for header bit
38 (16 cells) and eco1's gates at ``desc_data[0]``.

Layouts
-------

``make eco1`` on run 19's ``6_final.odb`` (with ``build/tarbes_evb`` linked
to run 19's build and run 19's scan table) took 40 minutes on four cores:
synthesis, comparison and proof about 5, three detailed routes with two
antenna repairs about 30, report and GDS about 5. ``make eco2`` on eco1's
result took 52 minutes, with three detailed routes as well.

.. code-block:: text

   eco1  eco: REPORT cells added 46 removed 16 moved 0 resized 0
   eco2  eco: REPORT cells added 111 removed 21 moved 0 resized 0

The script's added count includes the antenna diodes of the repair (8 and
10), which sign-off leaves out. Sign-off subsets on the two layouts
(``signoff run signoff/tarbes_evb_ecoN.toml --only
frozen,goals,equiv,placement``, with antenna in the first run for eco2, and
routing and antenna in a second run for eco1 and routing for eco2) gave:

.. list-table::
   :header-rows: 1

   * - revision
     - added
     - removed
     - moved, resized
     - cells_changed
     - nets rerouted
     - frozen
     - equiv
     - placement
     - antenna
     - routing
   * - eco1
     - 38
     - 16
     - 0
     - 54
     - 151
     - pass
     - pass (11,940 registers)
     - pass
     - pass
     - pass
   * - eco2
     - 101
     - 21
     - 0
     - 122
     - 358
     - pass
     - pass (11,948 registers)
     - pass
     - pass
     - pass

The goals check itself fails in these runs, because the two bench figures
among the goals are not measured without the bench. Its ``cells_changed``
item passes in both (54 and 122, at most 150). The new flops joined existing clock
leaves, which have 4 to 8 sinks with them, and all nine went into scan
chain 3.

Timing
------

``signoff run ... --only slack`` on each layout, and on run 19's base for
comparison, showed that the revisions break setup at the slow corner. Hold
passes on all three.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, func, slow (ns)
     - endpoints under zero
     - hold (ns)
   * - run 19 base
     - +0.098
     - 0
     - +0.051
   * - eco1
     - -2.001
     - 533
     - +0.053
   * - eco2
     - -4.406
     - 632
     - +0.052

.. code-block:: text

   eco1  fail setup/func/slow_1p08V_125C: -2.0013 ns (at least 0),
         u_config/link_enable[0]$_DFF_PN1_/Q to
         u_aligner[10].u_aligner/next_entry[5]$_DFFE_PN0P_/D
   eco2  fail setup/func/slow_1p08V_125C: -4.4057 ns (at least 0),
         u_config/u_queue/rd_index[1]$_DFFE_PN0P_/Q to
         u_drop_counter.count[0]$_DFFE_PN0P_/D

In eco1 the worst path runs through four new gates of the completion loop
(``eco1_cell_138`` a22oi_1 driving 108 fF with a 1.42 ns slew, then nand4_1
and o21ai_1), 3.4 ns in all. In eco2 a sequencer gate that now also drives
the counter (``_1488_``, o21ai_1, 1.79 ns slew) and nine size-1 gates of the
counter's adder take 5.4 ns. ``flow/eco.tcl`` places each new gate at the
centre of its neighbours and never sizes or buffers it, so the new gates of
the one-cycle completion loop drive wires across the strip with the
smallest cells. The next step is a repair of the new cells and their
drivers on sign-off's parasitics inside the script (``repair_design`` and
``repair_timing`` on the changed nets, within the remaining 96 and 28
cells of the limit), and for eco2 perhaps moving the count a stage later
with the reply read adjusted to match. Neither was tried.

Not run
-------

- Power, IR drop, DRC, LVS, gate simulation and the bench on the
  layouts were not run on either revision, nor the own checks of
  ``make signoff-level`` (scan shift, floorplan, clock leaves, timing
  reports, pin order).
- Scan chain 3 is nine flops longer than in the base. The chain balance was
  not checked.
- The new ``evb_drop_counter`` unit has not been through a design review.

Full sign-off of eco1 on the signed-off base
--------------------------------------------

The runs above started from run 19's first final layout. After the base was
repaired and signed off (runs/run19_share_hit.rst), ``make eco1-layout`` on
commit 0786be1 built eco1 again from it, and ``make signoff-level
LEVEL=eco1`` ran the whole sign-off and the own checks:

.. code-block:: text

   eco: REPORT cells added 47 removed 16 moved 0 resized 0
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.7139 ns (at least 0), u_config/u_queue/rd_index[1]$_DFFE_PN0P_/Q
                to u_config/early_complete$_DFFE_PN0P_/D; 522 of 24542 endpoints miss, by 622.5 ns in all
   FAIL  rtl          4 of 6 items passed
           fail registers: 1253 of 11957 registers' next states differ from the RTL: u_aligner[11].u_aligner.pipe1_entry[0], ...
           fail macros: 114 of 2464 macro inputs differ from the RTL: u_link_buffer[5].u_sram.u_macro/B_ADDR[0], ...
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL tarbes_evb_eco1 (not signed off): 28 passed; failed: rtl, slack, record
   tarbes_evb_eco1: SIGNOFF FAIL, own checks 6 passed, 1 failed

Sign-off counts 38 cells added and 16 removed (54 changed, goal at most
150), and the frozen clock tree, placement, pins, pin order and outline show
no change. Hold (+0.051 ns), port skew (0.435 ns), slew, capacitance, IR
drop (0.08%), DRC, LVS, routing, antennas, power and gate simulation pass,
as do the own checks (excerpts of the timing reports in
``run19_eco1_timing/``).

Two checks fail:

- Setup at slow, -1.714 ns on 522 endpoints, for the cause given above.
- The RTL comparison: 1,253 registers and 114 SRAM inputs, in units that
  the patch does not change (aligner pipeline, link buffer read ports),
  have next-state functions that differ from the patched RTL, although
  equiv proves the layout's netlist against the patched synthesis and the
  gate simulation passes. The cause was not found in this session. The
  subset runs above did not include this check, and it has not been run on
  the base's own synthesis of the patched RTL to tell the synthesis from
  the patch script.

``record`` fails because the level has no recorded figures in
runs/signoff.csv. That eco1 layout was built with the script before the
change below. eco2 has not been built on it nor signed off.

Setup of the new logic
----------------------

Sign-off's slack check on these first layouts failed setup at slow: eco1
by 2.001 ns on 533 endpoints, eco2 by 4.406 ns on 632. Every new gate was
size 1 and sat at the centre of the old cells that it connects to, so the
new gates of eco1's completion term were spread over the middle channel.
The worst path ran from ``u_config/link_enable[0]`` through
``u_sequencer/eco1_cell_138``, an a22oi_1 that drove 108 fF at 1.42 ns of
slew, and three more size-1 gates with 0.77 to 1.04 ns of slew.

``flow/eco.tcl`` now works on the new logic after the scan chains are
stitched and before legalization, and leaves every cell of the start
database as it is:

- Each new cell moves to the median of the drivers of its inputs and the
  loads of its outputs, new cells included, until the moves stop (three
  rounds).
- With placement parasitics, a new gate whose output slews more than 0.2 ns
  takes size 2 where the kit has it.
- On paths within 0.6 ns of failing, every gate whose output net reaches a
  new cell and slews more than 0.25 ns gets a buf_4 beside it, in up to four
  rounds, within a budget of 150 changed cells less 10.

On the eco1 run the script reported::

   eco: median round 0 moved new cells 4103 um in all
   eco: placed setup -0.708 ns, tns -101.0 ns (placement estimate)
   eco: 9 new gates sized up
   eco: sized setup -0.708 ns, tns -100.9 ns (placement estimate)
   eco: buffer round 0 setup -0.255 ns, tns -6.2 ns (placement estimate)
   eco: 7 buffers after weak new gates
   eco: legalized setup -0.369 ns, tns -18.7 ns (placement estimate)

The same steps on the dry run's legalized database started from -1.408 ns
(the old centre placement) and ended at -0.399 ns once legalized again. On
the old eco1 layout, the placement estimate read -1.408 ns where sign-off
read -2.001 ns, which sets the margin of 0.6 ns.

After buffering, the worst estimated path has no gate above 0.14 ns of slew.
It runs from ``link_enable[6]`` through four new gates and a new buffer
(nor2b_2, buf_4, or4_1, a221oi_1, a21o_1) into ``_1546_``, and then through
the base's fanout tree of the retire signal to every aligner, which takes
about 3 ns of the period. What is
left is the depth that the new term adds to a loop that had little slack in
the base, and sizing and buffers cannot remove it.

Things that did not help:

- ``repair_timing -setup`` with every start cell and net set dont_touch
  worked through 1,103 estimated violations for 14 minutes, added one buffer
  and one pin swap, and moved the estimate only from -0.794 to -0.766 ns.
- Sizing alone left the estimate where it was (-0.708 ns before and after).
  A size-2 gate loads the long wire of the old driver before it.
- Legalization costs 0.14 to 0.17 ns of the estimate, because the free
  sites near the sequencer lie off the median points.

.. list-table::
   :header-rows: 1

   * - revision, layout
     - setup at slow (ns)
     - failing endpoints
     - added
     - removed
     - cells_changed
   * - eco1, centre placement
     - -2.001
     - 533
     - 38
     - 16
     - 54
   * - eco1, median places, sizing and buffers
     - -0.544
     - 366
     - 45
     - 16
     - 61
   * - eco2, centre placement
     - -4.406
     - 632
     - 101
     - 21
     - 122

The eco1 figures after the change come from ``make eco1`` on run 19's base
and ``signoff run signoff/tarbes_evb_eco1.toml --only slack`` and ``--only
frozen,goals,equiv,placement`` on its layout, on four cores. The slack check
passed 38 of its 39 items, hold included (0.051 ns at fast), and failed only
setup at slow::

   fail setup/func/slow_1p08V_125C: -0.54449 ns (at least 0),
   u_config/link_enable[6]$_DFF_PN1_/Q to u_aligner[2].u_aligner/next_entry[0]$_DFFE_PN0P_/D;
   366 of 24542 endpoints miss, by 97.03 ns in all

Total negative slack fell from 763.5 to 97.0 ns. Frozen, equiv and placement
passed, and the goals check passed ``cells_changed`` (61) and failed only on
the two bench figures that these subsets do not measure. The script's own
count (52 added) includes 7 antenna diodes. The placement estimate of
-0.369 ns was 0.18 ns better than sign-off this time, not 0.6 ns.

Not run, and open:

- eco1 still misses setup by 0.544 ns. The rest of the miss is logic depth
  in the completion loop, so closing it needs the new term moved earlier in
  the loop (a change to the patch or the RTL), not more buffers.
- eco2 was not run with the change, so its figures are those of the centre
  placement. eco2 starts from eco1's layout, which has changed.
- DRC, LVS, antenna, routing, power and IR drop were not run on the new
  eco1 layout.
- The new flop ``u_config/early_complete`` now sits by the sequencer and
  joined ``clknet_leaf_581_core_clk_split`` (5 sinks) and scan chain 4, not
  chain 3. The scan shift simulation was not run on it.
