Run 20: the base from a clean checkout, and the revisions rebuilt
=================================================================

Base level from a clean checkout
--------------------------------

Run 20 is ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit
ecac0ae with an empty ``build/`` (linked to an empty folder under
/var/cache). The flow took 2 hours 13 minutes from synthesis to the end of
the base level's sign-off on 8 cores (synthesis to detailed routing about 70
minutes, the three route repair passes about 35, the final stage and GDS
about 15, sign-off and the own checks about 20). Its last line for the base
level:

.. code-block:: text

   SIGNOFF PASS tarbes_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tarbes_evb: SIGNOFF PASS, own checks 7 passed, 0 failed

The clean build is run 19 bit for bit: ``3_place.odb``, ``4_cts.odb``,
``5_2_drt.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the
same MD5 sums as run 19's, which was built in stages over several commits,
and ``6_final.spef`` differs only in its ``*DATE`` line. The sign-off
figures are those of run 19 (setup +0.098 ns at slow, +1.496 typical,
+2.154 fast; hold +0.051 ns; port skew 0.435 ns; IR drop 0.08%, 1.0 mV;
67.9 mW; utilization 52.58%; 58,777 synthesized cells; record check 17 of
17 within 2% of runs/signoff.csv).

The run went on to the revisions with the patches and ``flow/eco.tcl`` of
ecac0ae, which the work below had replaced; it was stopped there, so that
clone has no line for eco1 and eco2.

Why run 19's eco1 failed sign-off
---------------------------------

Run 19's eco1 failed setup at slow (-1.714 ns before the script's timing
step, -0.544 ns on 366 endpoints with it) and the RTL comparison (1,253
registers and 114 SRAM inputs whose next states differ).

- Setup. The patch ORed ``EARLY_COMPLETE & head_ahead`` into each link's
  ``link_resolved``, inside the completion loop. The new synthesis mapped
  the AND over twelve links anew, and the script copied four levels of new
  gates (``nor2b``, ``or4``, ``a221oi``, ``a21o``) between ``link_enable``
  and ``_1546_``, where run 19 had ``nor4``, ``nand2`` and ``o21ai``: 1.64 ns
  against 1.0 ns, ahead of the retire fan-out to every aligner. Run 19's own
  path from ``link_enable[7]`` to ``u_aligner[10]``'s ``next_entry[5]`` had
  +0.236 ns in the project's timing report, so no sizing closes it.
- RTL comparison. ``signoff run`` with ``--only rtl`` on a copy of the eco1
  configuration whose ``odb`` is the patched RTL's own synthesis
  (``1_synth.odb``, before the flow and the ECO script) failed the same way
  (2,135 registers, the same 114 SRAM inputs, lanes 3 and 11 of the header
  queues), so the ECO script did not cause it. The same check on the
  synthesis of the new patch below passes (7 of 7 items, 705 s). The cause
  in the old patch was not found.

The patches
-----------

eco1 now registers the early term with the timeout: once every enabled link
is current or ahead (``&(~link_enable | head_current | head_ahead)``) and
EARLY_COMPLETE is set, ``timeout_expired`` is set in the next cycle, which
resolves the ahead links as missing with the statuses of a timeout. A retire
or an apply in the cycle drops the term. The completion loop is the base's.
An event that completes early leaves one cycle later than with the old
patch: the ``errors`` run reads 8 cycles from the last frame to its header
row, against the latency limit of 10. The specification (Completion rule,
ECO provisions) and the interface (the EARLY_COMPLETE write) say so.

eco2 went through four drop counters. Each was judged on its bench and on
the ECO script's first stages on a routed eco1:

.. list-table::
   :header-rows: 1

   * - counter
     - what happened
   * - adds the excess at the descriptor push (run 19)
     - 122 changed cells; setup -4.406 ns at slow: the reply path from the
       configuration queue reaches ``desc_data[25]`` through the descriptor
       multiplexer, and the new adder is in series with it
   * - registers the saturated excess at the push (16 new flops)
     - 139 cells before any buffer, the buffer budget spent at 1;
       placement estimate -0.294 ns; stopped
   * - counts in ``evb_output`` at the header row's issue
     - 259 cells added and 58 removed: the reply value enters the row
       multiplexer of four skid entries and the output register; the
       script's proof then found 10 output register inputs different and
       stopped
   * - registers the received count's low byte, a large flag and the
       dropping push (18 flops)
     - the script's proof found ``drop_pending``'s input different (the
       compare of the received count came from a net of equal simulated
       value that is not equal) and stopped
   * - registers the push and the received count as they are (19 flops),
       compares and adds in the next cycle
     - the final patch; its first flops read nets of the routed base
