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

The ECO script
--------------

Each eco1 layout below is ``make eco1`` on run 19's signed-off
``6_final.odb`` (``build/tarbes_evb`` linked to run 19's build, which run 20
showed to be the clean build) on four threads, with the new patch; the
slack is sign-off's ``--only slack`` at slow_1p08V_125C.

.. list-table::
   :header-rows: 1

   * - ``flow/eco.tcl``
     - cells added, removed
     - setup at slow
     - what the worst path showed
   * - with the timing step of run 19
     - 41, 7
     - -0.217 ns, 95 endpoints
     - ``link_enable[7]``'s flop drives 64 fF (15 fF in run 19): the new
       term read each ``link_enable`` flop directly, 0.45 ns added to the
       completion loop
   * - new loads on a start net under the margin behind a ``buf_2`` beside
       its driver (17 nets)
     - 56, 7
     - -0.007 ns, 2 endpoints
     - reply bit 0, configuration queue to the event buffer's
       ``value[0]``: four new size-2 gates between the configuration block
       and the event buffer slew 0.25 to 0.49 ns, unbuffered
   * - weak-gate slew bound 0.125 ns in place of 0.25
     - 59, 7
     - -0.003 ns, 2 endpoints
     - the same gates: the thousand worst endpoints of the estimate did
       not include them (estimated slack +0.39 ns)
   * - every new gate also read at its own output
     - stopped after placement
     - estimate -0.091 ns
     - four ``buf_4`` strung one a round on the reset of the new flop,
       each beside the last; the same four were in the two runs above
   * - no weak-gate buffer after a buffer
     - stopped after placement
     - not routed
     - no weak-gate buffer at all: the reply bit's gates slew only once
       legalization has moved them from their medians
   * - weak new gates looked for again once legal, then legalized again
     - 60, 7
     - see below
     - three ``buf_4`` after the reply bit's gates

The script's added count includes the antenna diodes of its repair, which
sign-off's ``cells_added`` leaves out.

eco1 sign-off
-------------

The last eco1 layout (commit 584e3e5, ``make eco1`` on four threads, 35
minutes) was signed off with ``make signoff-level LEVEL=eco1`` for the own
checks and ``make signoff-run LEVEL=eco1 SIGNOFF_ARGS=--record`` for the
sign-off run, which wrote eco1's rows of runs/signoff.csv (``--release``
and ``--record`` cannot be combined):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 1254 of 11957 registers' next states differ from the RTL: u_aligner[8].u_aligner.pipe1_entry[0], ...
           fail macros: 114 of 2464 macro inputs differ from the RTL: u_link_buffer[5].u_sram.u_macro/B_ADDR[0], ...
           note: 180 registers of the RTL have no partner: u_bridge.core_state[2], u_lane[0].u_decoder.written[5], ...
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tarbes_evb_eco1 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

Figures: setup +0.098 ns at slow (the base's compactor path, now the worst
again), +1.496 typical, +2.154 fast; hold +0.051 ns; port skew 0.435 ns;
IR drop 0.08% (1.0 mV); 67.96 mW; cells_added 54, cells_removed 7, none
moved or resized, 61 changed against the limit of 150; 151 nets rerouted;
utilization 52.60%. The own checks passed (scan shift on all 16 chains,
four-state reset, final floorplan with chains of 730 to 732 core_clk flops,
clock leaves, timing reports, link pin order). The early-completion flop
joined leaf ``clknet_leaf_581_core_clk_split`` (5 sinks with it) and scan
chain 4. Timing report excerpts are in run20_eco1_timing/.

The rtl failure is the one seen on run 19's eco1 with the old patch, and
the same run proves the routed netlist equal to the resynthesized patched
RTL (equiv), while the rtl check on that synthesized netlist passes. The
row in signoff/pending gives it as a tool item, and ``make rtl-synth
LEVEL=eco1`` (part of ``make signoff-level LEVEL=eco1``) runs the rtl check
on the synthesized netlist as the stand-in. That comparison failed on the
old patch's synthesized netlist (2,135 registers), so it is not blind to a
difference. A ``--release`` run was not made on eco1, since an open item
fails it.

With the row in signoff/pending, ``make signoff-level LEVEL=eco1`` on commit
a1c7d99 gave:

.. code-block:: text

   SIGNOFF OPEN tarbes_evb_eco1 (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, faults
   tarbes_evb_eco1: SIGNOFF OPEN, own checks 8 passed, 0 failed

The record check compared the run with the 16 figures written before and
passed (18 items), and ``rtl-synth`` passed (rtl, 7 of 7 items, on the
synthesized netlist).

eco2 on the last eco1
---------------------

``make eco2`` with the last drop counter on that eco1 (commit 584e3e5, 36
minutes) gave ``cells added 131 removed 26`` in the script, with its
isolation and weak-gate budgets spent before any buffer. A sign-off subset
(``--only slack,frozen,goals,equiv,placement,routing,antenna``):

.. code-block:: text

   PASS  antenna, equiv, placement, frozen, routing
   FAIL  slack        31 of 39 items passed
           fail recovery/func/slow_1p08V_125C: -1.4538 ns, u_both_reset_core.stage2 to u_drop_counter.count[5] RESET_B; 24 of 10087 endpoints
           fail setup/func/slow_1p08V_125C: -2.6462 ns, u_config/u_queue/rd_index[1] to u_event_buffer/g_entry[6].value[0]; 128 of 24580 endpoints
           fail hold/func/slow_1p08V_125C: -0.45649 ns, u_drop_counter.event_seen to u_event_buffer/g_entry[8].value[44] SCD; 5 endpoints
           (hold fails likewise at typical and fast, in both modes)
   FAIL  goals        cells_changed: 151 (at most 150)

The same patch on an earlier eco1 layout (the third row of the table above) had
given 149 changed cells and the same three kinds of misses. The misses are
rows of signoff/pending; no full sign-off run of eco2 was made. eco2 stays
open after the attempts recorded here and in eco_run19.rst: its counter
needs fewer cells, and the script needs buffers on the reset and scan
connections of new flops within the limit.
