Run 26: the rtl tool rows tried again
=====================================

What was run
------------

Run 26 builds nothing. It runs sign-off's rtl check alone on run 25's routed
eco1 and eco2 (the clean checkout of 4f15697, whose final databases are byte
for byte run 23's). The installed signoff is still 1.6d, the install of the
runs before.

- ``signoff run signoff/tarbes_evb_eco1.toml --only rtl --out DIR`` and the
  same for eco2, side by side on seven cores each, each with an output folder
  of its own.

Results
-------

Both give run 23's and run 24's signature again, item for item (the lines
are cut at the first names):

.. code-block:: text

   tarbes_evb_eco1
   OPEN  rtl          4 of 6 items passed, 353 s
           fail registers: 1254 of 11957 registers' next states differ from the RTL
           fail macros: 114 of 2464 macro inputs differ from the RTL
           note: compared only with scan_en = 0, test_mode = 0
           note: 180 registers of the RTL have no partner: u_bridge.core_state[2], u_lane[0].u_decoder.written[5], ...
           note: 23 registers of the final netlist have no partner: u_bridge.core_state[0], ...

   tarbes_evb_eco2
   OPEN  rtl          4 of 6 items passed, 342 s
           fail registers: 1279 of 11973 registers' next states differ from the RTL
           fail macros: 114 of 2464 macro inputs differ from the RTL
           note: compared only with scan_en = 0, test_mode = 0
           note: 178 registers of the RTL have no partner: u_bridge.core_state[2], u_lane[0].u_decoder.written[5], ...
           note: 23 registers of the final netlist have no partner: u_bridge.core_state[0], ...

Both rows stay in signoff/pending as tool rows, and ``make rtl-synth`` stands
in for each, as in run 25 (7 of 7 items on both revisions' synthesized
netlists, which the same runs' equiv proves equal to the routed ones). The
release bars on eco1 and eco2 are therefore still missed on rtl alone (run 24).
