Run 22: eco2 with a registered excess, and the ECO script's placement
=====================================================================

What was run
------------

Run 22 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` in the
clone of run 21, brought to commit 214b4f6 (the script and eco2 patch of
this record) and then to ccae1ba (signoff/pending only) before eco2's
sign-off began. Its ``build/`` is run 21's, so the base's stages were up to
date by their content stamps and were not run again, and eco1 and eco2 were
built from the start. Layout trials of eco2 ran before it and beside it on run 21's eco1,
each in a worktree of its own with ``make eco2``.

Results
-------

.. code-block:: text

   tarbes_evb: SIGNOFF PASS, own checks 7 passed, 0 failed
   SIGNOFF OPEN tarbes_evb_eco1 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco1: SIGNOFF OPEN, own checks 8 passed, 0 failed
   SIGNOFF OPEN tarbes_evb_eco2 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco2: SIGNOFF OPEN, own checks 7 passed, 0 failed

- Base: SIGNOFF PASS again on the layout of runs 19 to 21 (setup +0.098 /
  +1.496 / +2.154 ns, hold +0.051 ns, IR drop 0.08%). ``--release`` was not
  run again, since the layout is the one that passed it in run 21.
- eco1: 54 cells added and 7 removed by sign-off's count (61 changed),
  setup +0.098 ns at slow (the base's compactor path), hold +0.051 ns, IR
  drop 0.08%, 67.96 mW. Its one new flop now sits 99 um from the centre of
  its logic, at the nearest gap of its width (see below), and every check
  passes but rtl, the tool row of signoff/pending. That check was tried again
  with signoff 1.6d on run 21's eco1 at the start of this run: the same
  1,254 registers, 114 SRAM inputs and 180 unpartnered registers. The hand-off
  views of eco1 were written again from this layout and checked (99 s).
- eco2: 136 cells added and 4 removed by sign-off's count (140 changed, the
  script counts 146 and 4 with its 10 antenna diodes), frozen, equiv, rtl
  (7 of 7 on the routed netlist), electrical, clocks, hold (+0.051 ns),
  recovery (+0.497 ns), IR drop (0.08%), DRC, LVS, bench, mutants and
  coverage pass, and the seven own checks pass, among them the scan chain
  balance (core_clk chains of 730 to 732 flops) and the clock leaves. It
  misses setup at slow by 0.369 ns on 36 event buffer inputs, on the
  configuration reply path through the OR of the count (below); that miss
  is the row of signoff/pending, under which the verdict is OPEN. Setup at
  typical and fast is +1.495 and +2.154 ns, port skew 0.436 ns, 68.14 mW.
  Its hand-off views were written again from this layout and checked (93 s).
  The new flops sit together in the lane logic's band at (2468, 124) um,
  407 um below the centre of their logic.

Excerpts of the sign-off reports are in run22_signoff/ (written by
``scripts/signoff_excerpt.py``), the own timing reports of the three levels
in run22_timing/ (``scripts/timing_reports.sh``, run by ``make signoff``),
and run22_eco2_final.png is drawn from eco2's final database by
``scripts/placement_picture.py``.

The eco2 counter
----------------

eco2 now carries the counter of commit 497d3e4 again: in the cycle in which
an event's descriptor is pushed, the counter registers the event's excess
(its low byte, a flag for an excess of 256 or more, and a pending flag), and
it adds the excess in the next cycle, so that the sequencer's late received
count only reaches flops. A reply still reads the count with the pending
excess added, ORed into the reply descriptor after the sequencer's
descriptor multiplexer. Its bench passes 16 of 16 runs, mutants 96.7% (29
of 30) and 90% (18 of 20), coverage 99.38% of lines and 99.08% of branches
(``make eco2-bench``, ``eco2-mutants``, ``eco2-coverage`` at commit
62413bf).

The ECO script
--------------

Four changes to ``flow/eco.tcl``, each from a failure of run 21 or of a trial
of this round:

- Proof of picks. The registered counter had stopped in run 21's round in the
  script's proof: ``drop_pending``'s input was built from a net of the start
  picked by its simulated value, which differed from the new net on inputs
  that 1,024 random words never met. Now each net of the start picked by
  value in a cone that the proof finds different is proved against its new
  net by Yosys, a pick that fails is copied gate by gate from then on, and
  the cone is built again. On eco2 the proof found 1 of 20 picks not equal
  (``_018_``) and passed in its second round. Built nets are also kept by
  name: remapping and dead-gate removal destroy nets whose handles ODB gives
  to the next net created, which had made the first rebuild simulate wrong.
- Scan chains. A new flop goes only into a chain of its clock at most one
  flop longer than the shortest. Run 21 put all eight new flops into chain 6
  (730 to 738 flops); the first trial of this round gave 730 to 732, and the
  own floorplan check passed it.
- Fanout. A net driven by a new cell (a new flop included) with more than 8
  loads is split by place into groups of at most 8, each behind a buf_4.
  Run 21 missed the limit on two weak-gate buffers (16 and 9 pins), and the
  first trial on ``drop_pending``'s output (10 pins).
- Placement of new flops. A new flop is 16.8 um wide, and the free gaps
  beside the sequencer and the event buffer are mostly shorter (the largest
  within 50 um of the counter's logic was 10.6 um on run 21's eco1).
  Legalized together with the gates, the first trial's eighteen flops moved
  up to 365 um (6,847 um in all) and left their gates behind: sign-off read
  161 fF on a flop output and up to 247 fF on new gates, and setup missed by
  1.818 ns where the placement estimate had read +0.54 ns on the same path.
  Flops each placed at the gap nearest to their own medians ended 78 to 363
  um away in every direction. Now the new flops gather in the gaps nearest to
  the point, closest to the centre of their medians, that has room for all
  of them within 60 um, they stay there, and the gates move to their medians
  again around them (gates then moved at most 60 um in legalization). A new
  flop shares its scan follower's clock leaf only when that flop lies within
  50 um; otherwise it takes the nearest leaf with room and a follower of its
  chain length on the same ungated clock. In the first trial, followers in
  short chains far away had given their leaves 300 um clock wires, and the
  clock-pin slew at typical reached 231 ps on 12 pins (limit 150).

Trials of eco2
--------------

.. list-table::
   :header-rows: 1

   * - trial (commit, start)
     - what sign-off or the script showed
   * - 1: a71f4fd, run 21's eco1
     - proof passed after one false pick; chains 730 to 732; 142 cells
       added, 4 removed, 140 changed by sign-off's count; setup -1.818 ns
       at slow on 136 endpoints (flops and gates scattered by
       legalization), fanout 10 on ``drop_pending``, clock-pin slew 231 ps;
       equiv, frozen, rtl (7 of 7), DRC, LVS and the rest passed
   * - 2: 2b7fb97 (flops at their own nearest gaps), run 21's eco1
     - flops 78 to 363 um from their medians; stopped at fill (a variable
       of the new step shared the fill step's array name), as did eco1
   * - 3: 3c63311 (flops gathered), run 21's eco1
     - stopped by hand during routing, since it would have stopped at fill
       for the same reason
   * - 4: 214b4f6, run 21's eco1
     - flops gathered at (2468, 124) um, 407 um from the centre of their
       medians; 149 cells added and 4 removed by the script's count (17
       antenna diodes among them); clocks pass, no fanout miss; setup
       -0.384 ns at slow on 33 event buffer inputs, on the configuration
       reply path through the new OR of the count and the buffer behind it
       (``u_config/u_queue/rd_index[1]`` to
       ``u_event_buffer/g_entry[15].value[1]``)

The reply path in the base arrives with about 0.1 ns to spare, and the OR and
buffer add about 0.4 ns. The counter's own paths meet setup. What remains is
to take the count into the reply earlier than the sequencer's multiplexer
output, which is a change of the patch's RTL and has not been tried.
