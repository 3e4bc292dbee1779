Run 23: the drop count in the configuration reply, and the ECO script's gate places
===================================================================================

What was run
------------

Run 23 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 ECO_CORES=4-7``
in the clone of runs 21 and 22, brought to commit 25942d8 (the eco2 patch and
ECO script of this record) and then to 2214514 (signoff/pending only) before
eco2's sign-off began. Its ``build/`` is run 22's, so the base's stages were
up to date by their content stamps and were not run again, and eco1 and eco2
were built from the start. The make ran on cores 8 to 14 and the
revisions' layouts on cores 4 to 7. eco2's rtl check then failed (below),
and ``make signoff-level LEVEL=eco2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=10``
signed eco2 off again in the same clone at commit d97161c, which lists that
check as a tool row and runs ``make rtl-synth`` for eco2 as well. Layout trials of eco2 ran before it and
beside it, each with ``make eco2`` in a worktree of its own, on run 22's eco1
or on a trial eco1, and were judged with ``signoff run ... --only
slack,electrical`` (with ``clocks`` and ``frozen`` in the first ones).

Results
-------

.. code-block:: text

   tarbes_evb: SIGNOFF PASS, own checks 7 passed, 0 failed
   SIGNOFF OPEN tarbes_evb_eco1 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco1: SIGNOFF OPEN, own checks 8 passed, 0 failed
   SIGNOFF FAIL tarbes_evb_eco2 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco2: SIGNOFF FAIL, own checks 6 passed, 1 failed

The step that failed in eco2's first line is the sign-off run itself,
which the own-check count includes. eco2 signed off again with the rtl row:

.. code-block:: text

   SIGNOFF OPEN tarbes_evb_eco2 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco2: SIGNOFF OPEN, own checks 8 passed, 0 failed

- Base: SIGNOFF PASS again on the layout of runs 19 to 22 (setup +0.098 /
  +1.496 / +2.154 ns, hold +0.051 ns, IR drop 0.08%).
- eco1: 55 cells added and 7 removed by sign-off's count (62 changed),
  setup +0.098 / +1.496 / +2.154 ns (the base's paths), hold +0.051 ns,
  port skew 0.435 ns, IR drop 0.08%, 67.96 mW. Every check passes but rtl,
  the tool row of signoff/pending, which was tried again at the start of
  this run with signoff 1.6d on run 22's eco1 (the same 1,254 registers, 114
  SRAM inputs and 180 unpartnered registers); ``make rtl-synth`` passed 7 of
  7 items. The hand-off views were written again from this layout and
  checked (102 s).
- eco2: 138 cells added and 10 removed by sign-off's count (148 changed, the
  script counts 142 and 10 with its antenna diodes), setup +0.023 / +1.496 /
  +2.154 ns, hold +0.051 ns, port skew 0.435 ns, IR drop 0.08%, 68.12 mW.
  Slack, frozen, equiv, electrical, clocks, DRC, LVS, bench, mutants (96.7%
  and 95%) and coverage (99.38% and 99.08%) pass, and so do the own checks,
  among them the chain balance (core_clk chains of 730 to 732 flops). The
  rtl check failed on the routed netlist with eco1's signature: 1,279
  registers and 114 SRAM inputs whose next states differ, 178 RTL registers
  and 23 netlist registers (``u_bridge.core_state`` among them) without a
  partner, while equiv passed in the same run. It had passed on eco2's
  routed netlists of runs 21 and 22. It is now a tool row of
  signoff/pending like eco1's, under which the second run is OPEN, and
  ``make rtl-synth LEVEL=eco2`` passed 7 of 7 items on the synthesized
  netlist. The hand-off views were written from this layout and checked
  (98 s).

Excerpts of the sign-off reports are in run23_signoff/ (written by
``scripts/signoff_excerpt.py``), the own timing reports of the three levels
in run23_timing/ (``scripts/timing_reports.sh``, run by ``make signoff``),
and run23_eco2_final.png is drawn from eco2's final database by
``scripts/placement_picture.py``.

The eco2 patch
--------------

Run 22 ORed the drop count into the reply descriptor after the sequencer's
descriptor multiplexer, which put an a21o and a buffer on the configuration
reply path into the event buffer and missed setup at slow by 0.369 ns. The
configuration block now returns the count at address 0x07 as one more case
of its reply value, next to EARLY_COMPLETE, so the count enters the reply
where the other registers do and nothing is added after the multiplexer. The
counter keeps run 22's timing: it registers an event's excess in the push
cycle and adds it in the next, and a reply in that cycle reads the sum. The
reply's behaviour is the same cycle for cycle. The bench passes 16 of 16
runs, mutants 96.7% (29 of 30) and 95% (19 of 20), coverage 99.38% of lines
and 99.08% of branches (``make eco2-bench``, ``eco2-mutants``,
``eco2-coverage`` at commit 5ed5557).

The ECO script
--------------

Each change follows a trial below:

- Gates that touch no cell of the start are placed again from the centre of
  their placed neighbours once the new flops are locked in their gaps, and
  all gates then take their medians. Median rounds alone had left the
  counter's adder where the flops first stood, 300 to 400 um north of the
  flops' gap, so the path from the counter flops through the adder into the
  reply crossed that distance three times (trial 1). Placing every gate
  again moved the excess logic away from the sequencer's received count
  (trial 2), so gates that read or drive the start keep their places.
- New flops may be sized up, and the gap that a flop takes has room for the
  size-2 master. The chain balance sends a new flop's scan follower up to
  700 um away, and a size-1 counter flop drove 129 fF and took 0.87 ns from
  clock to output (trial 1).
- New gates that still slew once legal are sized up after legalization,
  which costs no cell of the budget. A nor3_1 drove 109 fF to the gathered
  flops with the budget spent (trial 4).
- The cell budget keeps no room for antenna diodes: sign-off's change counts
  leave them out (trial 1: the script added 134 cells, 4 of them diodes, and
  sign-off counted 130). Buffers stop at 148 changed cells, and isolation
  leaves 6 of them to the weak-gate buffers. With 10 cells held back, the
  weak-gate buffers ran out after one, and a size-1 o21ai of the new reply
  logic drove 46 fF and missed by 0.045 ns (trial 5).

Trials of eco2
--------------

.. list-table::
   :header-rows: 1

   * - trial (commit, start)
     - what sign-off showed
   * - 1: 5ed5557 (count in the configuration reply), run 22's eco1
     - 130 cells added and 10 removed by sign-off's count; frozen,
       electrical and clocks pass; setup -0.245 ns at slow on 31 event
       buffer inputs, from ``u_drop_counter.drop_excess[0]`` through the
       adder into the reply (flop output 129 fF, adder gates 300 to 400 um
       north of the flops); the reply path from ``rd_index`` meets
   * - 2: 8fa4b5e (every gate placed again, flops sized), run 22's eco1
     - setup -0.938 ns on ``drop_pending`` from the sequencer's received
       count, and slew 2.533 ns against 2.507 on 3 pins: the excess logic
       had followed the flops
   * - 3: 8fa4b5e with the count added in the push cycle, run 22's eco1
     - setup -1.225 ns at slow on the 8 count flops: the received count
       arrives at 5.3 ns and the add takes six size-1 carry stages of about
       0.45 ns each; not taken further
   * - 4: 4fad9cc (only gates off the start placed again), run 22's eco1
     - setup -0.547 ns on 1 endpoint (``drop_pending``, a nor3_1 driving
       109 fF with the buffer budget spent); the event buffer inputs from
       the counter meet by 0.93 ns, and the next worst paths are +0.023 and
       +0.048 ns
   * - 5: fea9b5d (sized once legal), trial eco1 of 8fa4b5e
     - setup -0.045 ns on 2 endpoints, ``rd_index`` through the new reply
       o21ai_1 (46 fF, 0.616 ns) into the event buffer; electrical passes
   * - 6: 25942d8 (cell budget), trial eco1 of 8fa4b5e
     - 9 weak-gate buffers (the budget of 9 spent), 18 gates sized once
       legal; setup +0.023 ns at slow, 148 cells changed by sign-off's
       count; electrical and frozen pass, and sign-off asked for eco2's
       pending setup row to go; the own checks (scan shift, final
       floorplan, clock leaves, pin order, four-state reset) pass

eco1 built with the script of 8fa4b5e passed slack, electrical, clocks and
frozen in the same kind of run (setup +0.098 ns, the base's path).

A trial of a counter that adds the low nibble in the push cycle and the high
nibble in the next passed the bench (16 of 16) and was stopped during its
layout once trial 4 showed the counter's paths into the event buffer
meeting.
