Run 25: all three levels from a clean checkout of commit 4f15697
================================================================

What was run
------------

A fresh clone of commit 4f15697 with an empty ``build/`` ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 ECO_CORES=4-7 FLOW_CORES=8-14``. The flow
kept its pinned 8 threads (``NUM_CORES``) on seven cores, and the revisions'
layouts ran on cores 4 to 7. After it, ``signoff run signoff/tarbes_evb.toml
--release`` ran on the base in the same clone.

Results
-------

.. code-block:: text

   tarbes_evb: SIGNOFF PASS, own checks 7 passed, 0 failed
   tarbes_evb_eco1: SIGNOFF OPEN, own checks 8 passed, 0 failed
   tarbes_evb_eco2: SIGNOFF OPEN, own checks 8 passed, 0 failed

The make took 2 hours 56 minutes. From its start, the base's GDS was
written at 1 hour 35 minutes, and its sign-off with the own checks ended at
1:48, eco1's layout at 1:58, eco1's sign-off at 2:20, eco2's layout at 2:32
and eco2's sign-off at 2:55 (times of the step logs). eco1 and eco2 are OPEN on their rtl tool rows
alone (29 checks pass on each), and ``make rtl-synth`` passes for both.

The final databases of all three levels (``6_final.odb``, ``6_final.def``
and ``6_final.v``) equal those of run 23 byte for byte, and so the figures
are run 23's. The GDS files differ from run 23's only in the dates of their
library and structure headers (237 records each, compared record by
record), which the stream writer stamps. ``--record`` left runs/signoff.csv
unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup slow (ns)
     - hold (ns)
     - IR drop
     - cells changed
   * - tarbes_evb
     - PASS, 29 checks (record not applicable under ``--record``)
     - +0.098
     - +0.051
     - 0.08%
     - n/a
   * - tarbes_evb_eco1
     - OPEN on rtl, 29 checks pass
     - +0.098
     - +0.051
     - 0.08%
     - 62
   * - tarbes_evb_eco2
     - OPEN on rtl, 29 checks pass
     - +0.023
     - +0.051
     - 0.08%
     - 148

``signoff run signoff/tarbes_evb.toml --release`` on the base then passed
in the same clone, in 24 minutes:

.. code-block:: text

   SIGNOFF PASS tarbes_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compares 17 of 17 figures with runs/signoff.csv, within
2%. The excerpt is run25_release/tarbes_evb.txt
(``scripts/signoff_excerpt.py``). Together with run 24's release runs on
the same revision layouts, the base meets the release bars at this commit
and eco1 and eco2 miss them on the rtl tool rows alone.

Not run
-------

The hand-off views were not written again, since the layouts are run 23's
byte for byte.
