Runs 86 to 91: eco2 with the flop gaps beside the SRAMs and the trim stage
==========================================================================

Run 85 signed off run 84's eco2 with setup at slow -0.581 ns on the drop
counter's flops and the overflow bit's skid entries (run83_85_eco2.rst).
The drop counter's 18 new flops had gathered at (2529, 166) um, 567 um from
the centre of their medians, and their gates and the isolation buffers of
the received count drove wires across that distance.

The gap search of the ECO script
--------------------------------

The script's flop places (``flow/eco.tcl``, FLOP PLACES) keep one range of
sites for each row height. Beside the event buffer's two SRAMs, whose
blockages run from y = 775 um to the core's top, the floorplan has three
rows at each height (``ROW_205_1``, ``_3`` and ``_5`` at y = 782.46 um:
x = 9.6 to 800.64, 2246.88 to 2351.52 and 3797.76 to 4589.28 um), and the
script kept only the last of them. The 105 um channel between the two SRAMs,
which is the free space nearest to the event buffer's head multiplexer, and
the rows left of the SRAMs at those heights were never offered to a new
flop. Commit 0c875ab keeps, for each height, the span from its first row's
start to its last row's end, with the breaks between its rows occupied.

Run 86: eco2 again with the mended script
-----------------------------------------

Run 79's clone (base of run 75, eco1 of run 79) at commit 0c875ab, eco2's
patch of commit 8f450a4 unchanged::

   make eco2 ECO_CORES=0-3

The log of the script (``6_0_eco.log``):

.. code-block:: text

   eco: new flops gather at (2319, 774), 251 um from the centre of their medians
   eco: buffer round 0 setup 0.002 ns, tns 0.0 ns (placement estimate)
   eco: legalized setup 0.002 ns, tns 0.0 ns (placement estimate)
   eco: 262 nets routed again
   eco: REPORT cells added 141 removed 11 moved 0 resized 0

Run 84's log read ``legalized setup -0.865 ns`` at the same step. The run
took 85 minutes to GDS with the machine otherwise running run 87 alone.

The own path listing (``runs/run84_eco2_timing/paths.tcl``, the flow's
extraction with C_UNIT scaled by 1.12) reads -0.226 ns at slow, on
``u_output/skid_data[38]``, and ``u_drop_counter.drop_large`` moved from
-0.686 to +0.402 ns.

Run 87: eco1 again with the mended script
-----------------------------------------

The mend changes ``flow/eco.tcl``, an input of eco1's layout. eco1's new
flop gathers at (2137, 154) um, about 620 um below the nearest row that the mend
adds, so the mend should leave eco1 as it is. A fresh clone at 0c875ab with
its base linked to run 75's results ran::

   make eco1 ECO_CORES=4-7

side by side with run 86. Its ``6_final.def`` and ``6_final.v`` have the
same SHA-256 as run 79's (f86ddfac..., e715c206...); its ``6_final.spef``
differs only in its ``*DATE`` line; its ``6_final.gds`` differs in the
date fields of the structure headers, and KLayout's ``LayoutDiff`` finds the
two layouts identical. Run 79's eco1, signed off in run 81 and released in
run 82, is therefore the layout that the mended script builds.

Run 88: the slack check on run 86
---------------------------------

``signoff run signoff/tarbes_evb_eco2.toml --only slack -j 8`` (388 s):

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 388 s
           fail setup/func/slow_1p08V_125C: -0.066765 ns (at least 0), u_event_buffer/desc_head_index[1]$_DFFE_PN0P_/Q to u_output/skid_data[38]$_DFFE_PN0P_/D; 5 of 24583 endpoints miss, by 0.1712 ns in all
   figures: period_ns=7.143 setup_slack_ns=-0.066765 hold_slack_ns=0.030874

The five endpoints are ``u_output/skid_data[38]`` (-0.0668 ns),
``u_drop_counter.drop_pending`` (-0.0400), ``skid_data[230]`` (-0.0278),
``[166]`` (-0.0245) and ``[102]`` (-0.0121). Every one of their paths in
sign-off's setup report runs through ``eco2_buffer_43121077`` (buf_4,
0.1652 ns), which the script's buffer round put after ``eco2_cell_317``
(a21oi_1) while the gates stood at their medians; once legal, that gate and
its single load ``eco2_cell_319`` (nor4_2) are 10 um apart, and the buffer
drives 8.4 fF. In the own listing, the same database with that buffer
removed (the remaining net keeping its extracted wire) reads +0.170 ns
better on each of the five endpoints.

Run 89: the trim stage on run 86
--------------------------------

``flow/eco_trim.tcl`` (commit 7f21de2) runs after the ECO script in ``make
eco2``: it removes each buffer that the script added with a single load
whose driver lies within 30 um of that load, moves the load to the
buffer's input net in the database, routes the merged nets again, stops on
any antenna violation, and fills the freed sites. No cell of the start is
touched. It was run on run 86's database (renamed ``6_1_eco.odb`` as ``make
eco2`` does) with the same command as the Makefile's, then the flow's
report and GDS steps (``do-6_report do-gds``), in run 79's clone at
7f21de2, on cores 0 to 3 beside the CI rehearsal. Two earlier tries of
that commit's predecessors stopped on GRT-0703: the first with the fill in
at ``global_route -start_incremental``, the second in the resizer's
``remove_buffers`` with the incremental router running.

.. code-block:: text

   trim: eco2_buffer_42921075 (sg13g2_buf_4) from eco2_cell_333 to u_output/m_axis_tdata\[38\]$_DFFE_PN0P_, 28.3 um apart
   trim: eco2_buffer_43121077 (sg13g2_buf_4) from eco2_cell_317 to eco2_cell_319, 10.0 um apart
   trim: eco2_buffer_43021076 (sg13g2_buf_4) from eco2_cell_313 to eco2_cell_317, 182.3 um apart
   trim: eco2_buffer_41821064 (sg13g2_buf_4) from eco2_cell_359 to eco2_cell_361, 450.2 um apart
   trim: 2 buffers to remove: eco2_buffer_42921075 eco2_buffer_43121077
   trim: 2 nets routed again: net21063 net21065
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   trim: 8 fill cells added
   trim: REPORT buffers removed 2

Detailed routing took 16 minutes of the stage's 34.

Run 90: the slack check on the trimmed eco2
-------------------------------------------

``signoff run signoff/tarbes_evb_eco2.toml --only slack -j 12`` on run
89's database (424 s):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 424 s
   figures: period_ns=7.143 setup_slack_ns=0.007854 hold_slack_ns=0.030874

The worst setup endpoints at slow in its report are
``u_event_buffer/g_entry[7].value[2]`` (+0.0079 ns, eco1's configuration
reply path, +0.008 ns in eco1's sign-off), ``u_output/skid_data[38]``
(+0.0784), ``u_event_buffer/fill[4]`` (+0.0890) and
``u_drop_counter.drop_pending`` (+0.1051): the five endpoints of run 88
gained 0.13 to 0.15 ns.

Run 91: sign-off of the trimmed eco2
------------------------------------

A ``signoff run --release`` was started first and stopped after about a
minute by process group, because its record check would have compared
eco2 with runs/signoff.csv's rows of run 85. Run 79's clone at commit
7f21de2 then ran, with the machine to itself::

   make signoff-level LEVEL=eco2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12

It ended in about 80 minutes (excerpt in run91_signoff/):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2822 s
   PASS  rtl          7 of 7 items passed, 4699 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarbes_evb_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco2: SIGNOFF PASS, own checks 8 passed, 0 failed

Setup +0.0079 / +1.4223 / +2.1154 ns (slow / typical / fast), hold +0.0309
ns at fast, IR drop 0.096% (1.156 mV) at 68.34 mW, 146 cells changed (135
added, 11 removed, none moved or resized) of 150. The own timing reports
(``make timing-reports``, one of the eight own steps) read -0.159 ns at
slow, as eco1's read -0.158 ns against +0.008 ns in sign-off. ``--record``
wrote eco2's rows of runs/signoff.csv.

``signoff run signoff/tarbes_evb_eco2.toml --release`` and ``make
handoff-tarbes_evb_eco2`` were not run on this layout. They ran on eco2
built again from a clean build folder with a single ``make eco2-layout``
(runs 93 to 95, run93_95_clean_levels.rst).

run89_eco2_final.png is drawn from the trimmed eco2's final database by
``scripts/placement_picture.py``; the drop counter's cells are the grey
group in the channel between the event buffer's two SRAMs at the top.
