Run 16: repair at global routing on run 15's tree
=================================================

Run 16 took run 15's clock tree database (RTL of commit 8269456) through
global routing again with the repair that run 15 left out, on parasitics
calibrated to sign-off's extraction. It answers whether the flow alone can
close the compactor's row loop.

Calibration
-----------

Run 15's detailed route (5_2_drt.odb) was extracted as sign-off extracts it
(``flow/route_extract.tcl``). A least-squares fit of each extracted net's
capacitance and resistance on its routed length per layer and its via count
(37,413 nets over 20 um) gave:

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance (fF/um)
     - resistance (ohm/um)
     - platform setting (fF/um, ohm/um)
   * - Metal2
     - 0.109
     - 0.436
     - 0.169, 2.54
   * - Metal3
     - 0.172
     - 0.440
     - 0.183, 1.54
   * - Metal4
     - 0.155
     - 0.435
     - 0.166, 0.63
   * - Metal5
     - 0.168
     - 0.439
     - 0.086, 0.68
   * - via
     - 0.26 fF a cut
     - 20.1 ohm a cut
     - 2 ohm

The resistance fit is within 0.2% for 80% of the nets. The capacitance fit
has a median ratio of 0.96, with 10% and 90% points at 0.74 and 1.17, since
pin access and coupling are not in it. These values, scaled by 1.12 at slow
and 0.88 at fast as sign-off scales the extraction, are set in
``flow/hooks/global_route_pre.tcl``.

On run 15's global route the setup slack at slow read:

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - TNS (ns)
   * - platform layer values (as run 15)
     - -1.730
     - -325.8
   * - calibrated values
     - -2.220
     - -249.2
   * - extracted detailed route (sign-off's method)
     - -2.714
     - -302.8

Over the 2,941 worst endpoints, the extracted slack lay a median 0.01 ns and
a 10th percentile 0.25 ns below the calibrated estimate, and a median 0.36 ns
below it where the extracted slack was under -0.5 ns (the detours in the
compactor's core). The repair at global routing therefore aims 0.25 ns over
zero, with 20% slew and capacitance margins.

Repair at global routing
------------------------

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0036] Found 13 capacitance violations.
   repair_timing -setup_margin 0.25 -hold_margin 0.08 -repair_tns 100 -verbose
          0* | ... |   -1.602 |     -256.2 |     -248.1 |   2058 | u_compactor/row_data\[26\]$_DFF_PN0_/D
       final | ... |   -1.156 |     -184.5 |     -118.6 |   1979 | u_compactor/row_done\[1\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

   check_grt: overflow 0 after the last of 1 global routes
   check_grt: setup slack -1.160 ns on global-route parasitics, floor 0.000
   check_grt: FAIL setup slack -1.160 ns is below the floor of 0.000 ns

The repair buffered the long nets of the compactor's ``nor4``/``nand4`` trees
and took the worst slack from -2.22 to -1.16 ns in 19 minutes on 4 threads,
with 593 cells resized and 359 buffers added. It stopped on the same loop,
``g_lane`` head state to ``row_done`` and ``row_data``, which has no margin
even with ideal wires (-0.309 ns after the tree). Run 16 was not routed in
detail, since it fails the gate by 1.16 ns.

Timing-driven placement
-----------------------

Two trials of global placement with ``GPL_TIMING_DRIVEN = 1`` on run 15's
netlist stopped inside the placer's own buffering:

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_compactor/b_take
   [CRITICAL RSZ-2008] buffering pin _226_/Y: wire step options empty
   [CRITICAL RSZ-2008] buffering pin u_link_buffer\[3\]/_1817_/Y: wire step options empty

The first came from the dont_touch clock gates; with the gates released the
second stopped on the reset driver, and with the nets of over 500 sinks held
the third on a link buffer's net. Timing-driven mode stays off.

Outcome
-------

Three attempts have now missed setup on the compactor's row loop with the
RTL of commit 8269456: layer adjustments (runs 13 to 15, -1.55 to -8.2 ns
routed), the repair on the routed database (run 15, -2.70 ns) and the repair
at global routing (run 16, -1.16 ns before detailed routing). The row loop
was changed in the RTL (each lane registers its share of a row), and run 17
takes the new RTL through the whole flow.
