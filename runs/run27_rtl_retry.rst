Run 27: the rtl tool rows tried once more
=========================================

What was run
------------

Run 27 builds nothing. It runs sign-off's rtl check alone on run 25's routed
eco1 and eco2 again, in the same clean checkout of 4f15697 as run 26. The
installed signoff is 1.6d, the same install as in runs 24 and 26 (its files
are dated 2026-12-25 04:39 UTC and unchanged since).

- ``signoff run signoff/tarbes_evb_eco1.toml --only rtl --out DIR`` and the
  same for eco2, side by side on seven cores each, each with an output folder
  of its own.

The checkout's signoff/pending is that of 4f15697, so the reasons that the
run printed name run 24 as the last retry; only the reason text differs from
this commit's rows.

Results
-------

Both give the signature of runs 23, 24 and 26 again, item for item (the
lines are cut at the first names):

.. code-block:: text

   tarbes_evb_eco1
   OPEN  rtl          4 of 6 items passed, 347 s
           fail registers: 1254 of 11957 registers' next states differ from the RTL
           fail macros: 114 of 2464 macro inputs differ from the RTL
           note: compared only with scan_en = 0, test_mode = 0
           note: 180 registers of the RTL have no partner: u_bridge.core_state[2], u_lane[0].u_decoder.written[5], ...
           note: 23 registers of the final netlist have no partner: u_bridge.core_state[0], ...

   tarbes_evb_eco2
   OPEN  rtl          4 of 6 items passed, 337 s
           fail registers: 1279 of 11973 registers' next states differ from the RTL
           fail macros: 114 of 2464 macro inputs differ from the RTL
           note: compared only with scan_en = 0, test_mode = 0
           note: 178 registers of the RTL have no partner: u_bridge.core_state[2], u_lane[0].u_decoder.written[5], ...
           note: 23 registers of the final netlist have no partner: u_bridge.core_state[0], ...

Both rows stay in signoff/pending as tool rows, and ``make rtl-synth`` stands
in for each, as in run 25. With the same signoff install and the same
layouts the check has given the same result on every try, so a further try
is useful only with a newer signoff. The release bars on eco1 and eco2 are
still missed on rtl alone (run 24).
