Run 71: the rtl tool rows tried again
=====================================

What was run
------------

Run 71 builds nothing. It runs sign-off's rtl check alone on run 25's routed
eco1 and eco2 once more, in the clean checkout of 4f15697 used by runs 26 to
70. The installed signoff is still 1.6d, with the same files and dates
(2026-12-25 04:39 UTC) as in runs 24 and 26 to 70.

- ``signoff run signoff/tarbes_evb_eco1.toml --only rtl --out DIR`` and the
  same for eco2, side by side on seven cores each, each with an output folder
  of its own.

Results
-------

Both give the signature of runs 23 to 70 again, item for item (the lines are
cut at the first names):

.. code-block:: text

   tarbes_evb_eco1
   OPEN  rtl          4 of 6 items passed, 355 s
           fail registers: 1254 of 11957 registers' next states differ from the RTL
           fail macros: 114 of 2464 macro inputs differ from the RTL
           note: 180 registers of the RTL have no partner: u_bridge.core_state[2], ...
           note: 23 registers of the final netlist have no partner: u_bridge.core_state[0], ...

   tarbes_evb_eco2
   OPEN  rtl          4 of 6 items passed, 348 s
           fail registers: 1279 of 11973 registers' next states differ from the RTL
           fail macros: 114 of 2464 macro inputs differ from the RTL
           note: 178 registers of the RTL have no partner: u_bridge.core_state[2], ...
           note: 23 registers of the final netlist have no partner: u_bridge.core_state[0], ...

The lists of points not proved (``rtl/points.txt`` in each output folder,
1,600 lines for eco1 and 1,629 for eco2) are the same lines as run 70's,
compared after sorting.

Both rows stay in signoff/pending as tool rows, with ``make rtl-synth``
standing in for each (7 of 7 items in run 25). The release bars on eco1 and
eco2 are still missed on rtl alone (run 24).
