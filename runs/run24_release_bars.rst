Run 24: the release bars on both revisions
==========================================

What was run
------------

Run 24 builds nothing. It runs sign-off on run 23's layouts of eco1 and eco2,
in the clone of runs 21 to 23 brought to commit 1871c1e (records only since
run 23's layouts, none of their inputs). signoff is still 1.6d.

- ``signoff run signoff/tarbes_evb_eco1.toml --only rtl -v`` and the same for
  eco2, side by side on two cores each, to try the two tool rows again.
- ``signoff run signoff/tarbes_evb_eco1.toml --release`` and the same for
  eco2, side by side on seven cores each, each with an output folder of its
  own. Neither had run before, because the open rtl rows were known to fail
  it. The run shows whether any other release bar is missed.

Results
-------

The rtl check alone took 345 s on eco1 and 335 s on eco2 and gave run 23's
signature again, item for item:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 345 s
           fail registers: 1254 of 11957 registers' next states differ from the RTL
           fail macros: 114 of 2464 macro inputs differ from the RTL
           note: 180 registers of the RTL have no partner: u_bridge.core_state[2], u_lane[0].u_decoder.written[5], ...
           note: 23 registers of the final netlist have no partner: u_bridge.core_state[0], ...

The release runs fail on rtl alone:

.. code-block:: text

   SIGNOFF FAIL tarbes_evb_eco1 (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL tarbes_evb_eco2 (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - checks passed
     - failed
     - setup slow / typ / fast (ns)
     - hold (ns)
     - cells changed
     - seconds
   * - eco1
     - 30
     - rtl
     - +0.098 / +1.496 / +2.154
     - +0.051
     - 62
     - 1,303
   * - eco2
     - 30
     - rtl
     - +0.023 / +1.496 / +2.154
     - +0.051
     - 148
     - 1,316

Every other bar of the release passes on both: record (18 of 18 figures
within 2% of runs/signoff.csv), goals (5 of 5, the cell limit among them),
DRC, LVS, frozen, equiv, bench, mutants and coverage. The kit's extra DRC
rules are left out by the tool for a release of over 10,000 cells, as for
the base. Excerpts are in run24_release/ (``scripts/signoff_excerpt.py``).

What the rtl check leaves unpaired
----------------------------------

points.txt lists the 180 RTL registers without a partner on eco1. They are
the registers that synthesis merged into others or recoded: the read index
and the write synchronizer input of every header queue and of the
configuration queue, the read address, read enable, catch pointer, read tag
and write synchronizer inputs of the six link buffers, the compactor's row
mask, the bridge's core state machine, and lane 0's decoder state with its
received and written counts. Not one of them is paired, while on the base every one is (its
points.txt lists 23 undecided registers and nothing unpaired). The 1,254
registers that differ are those that these registers feed. The eco1 netlist
holds the base's registers under the base's names, plus the one new flop.
equiv proves the netlist equal to the resynthesized patched RTL, and the
rtl check passes on that synthesized netlist. The rows stay in
signoff/pending as tool rows, and ``make rtl-synth`` stands in for each.

Not run
-------

No layout was built, so ``make signoff`` and the own checks were not run
again. No newer signoff was available to try the tool rows with.
