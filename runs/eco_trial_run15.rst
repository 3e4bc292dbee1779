ECO trial on a copy of run 15
=============================

The two ECO revisions were tried on a copy of run 15's routed database
before the base is run again with the new compactor. Run 15 was built from
commit df4785b, and main has changed only ``rtl/evb_compactor.sv`` since, so
the trial synthesized both revisions from the tracked files with that file
taken back to df4785b. The patches in ``eco/`` apply unchanged to main, and
``make eco1-bench`` and ``make eco2-bench`` pass there (16 of 16 each).

Patch
-----

``flow/eco.tcl`` compares three netlists on the same random leaf values
(registers, ports and macro pins): the start database, the synthesis it was
built from and the revision's new synthesis. The change enters at the new
registers. Forward from them, the first new-netlist nets whose value with
the new registers at 0 equals a database net mark where the database is
driven anew. A net whose copies leave register inputs different is dropped
again, and a register input that still differs is handled at the named net
shared by most such inputs, or rebuilt. New logic is copied from the new
netlist and cut wherever a database net carries the same value, then mapped
again as one block by Yosys and ABC. Every register input behind an edit is
then proved against the new netlist by Yosys before placement.

The first attempt on this branch rebuilt the readers of ``retire`` and
``desc_data[39]`` and touched 429 cells. The cut at equal nets brought eco1
down as follows (cells from the script's report, on the run 15 copy):

.. list-table::
   :header-rows: 1

   * - eco1 patch
     - added
     - removed
     - moved, resized
     - nets routed again
   * - readers rebuilt (first attempt)
     - 244
     - 185
     - 0
     - 570
   * - cut at equal nets, first full run
     - 57
     - 28
     - 0
     - 124
   * - with the proof and the second mapping (sign-off's count)
     - 35
     - 20
     - 0
     - 102 (185)

Results
-------

eco1 ran end to end by ``make eco1 ECO_BASE=... ECO_BASE_SCAN=...`` on
commit b0ac14b in 39 minutes on four cores (synthesis of both netlists about
5, comparison, edits and proof about 3, two detailed routes with one antenna
repair between them about 26, report and GDS 5). The partial sign-off took
8.6 minutes on three cores:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  frozen       6 of 6 items passed, 167 s
         note: clock_tree: frozen.except allows 1 changes
         note: placement: frozen.except allows 20 changes
   PASS  routing      6 of 6 items passed, 510 s

Sign-off counts 35 cells added, 20 removed, none moved or resized, so 55
against the limit of 150, and 185 nets rerouted. The script's own report
gives 45 added, since it also counts the 10 antenna diodes of the repair,
which sign-off leaves out: the 35 are the new flop and 34 gates.

eco2 was run up to its proof on eco1's result (the script's dry mode,
``ECO_DRY=edits``): 8 new flops, 144 gates after the second mapping in place
of 208 copied ones, 31 removed, all 149 register inputs behind the edits
proved. That is 183 cells, over the limit of 150. Most of it is the
saturating drop counter, whose adder the new netlist computes from the
partial sums rather than from the database's received count, and the five
output registers of header bit 38, which also carry reply data and so are
rebuilt. eco2 was not routed and has no sign-off result.

Failures
--------

- The first full eco1 run routed clean and passed ``routing`` and
  ``antenna``, but ``equiv`` failed on one register::

      fail registers: 1 of 11078 registers' next states differ from the
      synthesised netlist: u_config.status_overflow

  A net driven anew in the configuration block also fed the flag's next
  state in the database, and the difference shows only for an apply to
  address 0x06, which the random values hardly reached. The script now
  drops such nets (here the reply net, 32 register inputs behind it
  differed) and proves every register input behind an edit.
- The same run's ``frozen`` check failed on its exception list: fill cells,
  antenna diodes and added cells are no change to the kept kinds, and
  ``frozen.except`` names that match no change fail. The script now lists
  only the new flops and the removed cells.
- Two runs stopped at their last command (``invalid command name "end"``,
  ``STA-0341 incomplete command``) because ``flow/eco.tcl`` was edited while
  OpenROAD was still reading it. Each revision now runs a copy of the
  script from its results folder.

Not run
-------

Only equiv, frozen, routing and antenna were run, on eco1. Timing, power,
IR drop, DRC, LVS and the bench on the layouts were not run on either
revision, and eco2 was not routed.
