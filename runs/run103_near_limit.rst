Runs 103 and on: gates near the cumulative antenna limit
=========================================================

Run 102's base (runs/run96_sram_diodes.rst) passed sign-off and
``sram-diodes`` but failed ``antenna-gds`` on one net outside every SRAM,
cumulative ratio 200.7 on Metal3 against the limit of 200. The runs below
trace that net, change the diode stage so that every net of its kind gets a
diode, and build and sign off the three levels with it.

Run 103: the trace
------------------

A checkout of commit 39ad018 built the base from an empty build folder up to
the repaired, routed database (``make`` targets of the flow through
``5_2_repaired.odb``, 8 threads). Its lines equal run 75's (placement
+0.102 ns, global-route gate +0.050 ns with no overflow). The marker's
position was traced on that database with ``scripts/antenna_trace.py``
(``openroad -python``; it lists the cells under a point, their input nets,
drivers, loads and diodes, and runs ``check_antennas -net -verbose`` on each
net):

.. code-block:: text

   point (2611.1, 629.6) um: u_event_buffer/fanout9415 (sg13g2_buf_2), pin A
   net u_event_buffer/_1431_: driver u_event_buffer/_1513_/Y (sg13g2_inv_4)
     loads u_event_buffer/fanout9415/A, u_event_buffer/wire15521/A (sg13g2_buf_4)
     diodes 0
   check_antennas: Metal2 CAR 9.07; Metal3 PAR 190.92, CAR 199.98 (required 200)

The buffer's gate area in the cells' LEF (0.2132 um2) equals its drawn
gate. The net reaches its driver only on Metal4, so up to Metal3 the two
gates carry the Metal2 and Metal3 wires with no diffusion joined. The
strict deck of ``antenna-gds`` reads 200.7 on the same wires: layer by
layer Metal1 0.69, Metal2 9.07 and Metal3 190.92 (run 106's report of the
same net). Metal2 and Metal3 equal OpenROAD's figures; the whole difference
is the Metal1 of the pins, which OpenROAD does not count, so the layout's
estimate put the net 0.02 under the limit and the GDS 0.7 over it.

Two reasons that no stage gave it a diode:

- the flow repairs antennas only where ``check_antennas`` finds a violation,
  and 199.98 is none;
- ``repair_antennas -ratio_margin`` does not lower the cumulative limit.
  The technology LEF gives each metal only ``ANTENNACUMAREARATIO 200`` (and
  a diffusion-dependent table), each via ``ANTENNAAREARATIO 20``. On the
  routed ``gcd`` design of the installed flow (ihp-sg13g2, built for this
  test in a folder of its own, 4 threads), ``repair_antennas
  -ratio_margin 95`` added no diode while its cumulative ratios reached 59.

The mend (commit 64d09a3): ``scripts/antenna_near.py`` reads
``check_antennas -verbose`` and lists every gate pin whose cumulative ratio
on a layer exceeds a fraction of the limit where no diffusion is joined
(the required ratio equals the plain limit). The diode stage
(``flow/route_diodes.tcl``) adds, in two passes, a diode for each such pin
over 0.9 of the limit (180) that has none within 20 um, legalizes it with
every other cell locked, reroutes the net and runs detailed routing; the
second pass looks again on the routes of the first. The ECO script does the
same on the nets that a revision reroutes, and eco2's trim stage counts such
gates on the nets that it merges. ``tests/test_antenna_near.py`` runs the
parser on a report excerpt and fails on a broken one.

The same stage on ``gcd``, at a fraction of 0.25 so that the small block
has gates to serve: 8 gates were listed and got diodes; 7 of them then read
no ratio over the fraction, and one (``input71``, net ``reset``) kept 57 on
Metal2 with its diode 1.4 um away, since the router joined the diode at
Metal3. A diode within reach is therefore no proof that the ratio fell; the
second pass lists such a pin again but adds no second diode where one is in
reach, and the final report of the stage
(``5_2_diodes_near_final.rpt``) lists what is left.

Run 104: make signoff at commit 64d09a3 (not finished)
------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 64d09a3 on run 103's build
folder ended with the session before its results were read; the build
folder did not survive. Its base sign-off had written the base's rows of
runs/signoff.csv (setup +0.093061 ns, hold +0.050746 ns, 59,843 cells,
4.65695 m of wire), which were left uncommitted and are not used here.

Run 105: the three levels from an empty build folder
-----------------------------------------------------

At commit 61b1b67 (the flow of commit 64d09a3; the Makefile takes its core
lists from the CPUs that make may use, ``scripts/cores.py``), with an empty
``build/`` on a 15-CPU machine::

   make signoff SIGNOFF_ARGS=--record

The base was built on CPUs 0 to 7 (8 threads); each revision's layout on
the same CPUs (8 threads) beside the sign-off of the level before it on
CPUs 8 to 14 (7 jobs); eco2's sign-off had all 15 CPUs (14 jobs). From
06:33, times of the result files (h:mm after the start):

.. list-table::
   :header-rows: 1

   * - step
     - ended at
   * - base placement and repair (``3_4_place_resized``)
     - 0:06
   * - base global route and gate
     - 0:18
   * - base detailed route
     - 0:36
   * - base route repair (``5_2_repaired.odb``)
     - 1:12
   * - base diode stage (``5_2_route.odb``)
     - 1:26
   * - base GDS
     - 1:32
   * - base sign-off (7 jobs)
     - 2:22
   * - eco1 GDS
     - 1:57
   * - eco1 sign-off (7 jobs)
     - 3:23
   * - eco2 GDS
     - 2:59
   * - eco2 sign-off (14 jobs)
     - 4:05

Up to the repaired database the lines are run 75's:

.. code-block:: text

   REPORT setup_slack_slow_ns final core_clk 0.102
   REPORT setup_slack_slow_ns final link_clk 4.355
   check_grt: overflow 0 after the last of 1 global routes
   check_grt: setup slack 0.050 ns on global-route parasitics, floor -0.100
   REPORT extracted 5_2_route1.odb setup -0.278 tns -2.1 hold -0.027 electrical 0
   REPORT extracted 5_2_route2.odb setup -0.024 tns -0.1 hold 0.049 electrical 0

The diode stage (``5_2_diodes.log``; the first ten of the 29 gates listed
in pass 1):

.. code-block:: text

   near_limit: u_event_buffer/fanout9415 A Metal3 199.98
   near_limit: fanout6394 A Metal3 198.79
   near_limit: u_link_buffer\[2\]/_1906_ A0 Metal2 198.31
   near_limit: u_link_buffer\[3\]/_1976_ A0 Metal2 196.93
   near_limit: u_link_buffer\[3\]/_1495_ A Metal2 196.53
   near_limit: u_compactor/_27422_ B Metal3 196.29
   near_limit: u_link_buffer\[3\]/wire16279 A Metal4 195.64
   near_limit: u_link_buffer\[2\]/_1886_ A0 Metal2 194.96
   near_limit: u_compactor/g_lane\[9\].u_event_gate.u_cell GATE Metal3 194.16
   near_limit: u_link_buffer\[3\]/_1878_ A0 Metal3 193.64
   route_diodes: pass 1: 29 gates over 0.9 of the cumulative limit by OpenROAD's estimate
   route_diodes: pass 1: 612 pins without a diode in reach
   route_diodes: pass 1 round 1: 584 diodes added, 19 without a free span in reach
   route_diodes: pass 1 round 1: 19 diodes take spans whose cells step aside, 19 cells to move
   route_diodes: pass 1 round 2: 1 diodes added, 1 without a free span in reach
   route_diodes: pass 1 round 3: 1 diodes added, 1 without a free span in reach
   route_diodes: pass 1: 21 cells of the repaired layout moved, the farthest by 68.1 um
   route_diodes: pass 1: 615 nets routed again
   near_limit: u_compactor/fanout9027 A Metal3 270.24
   near_limit: u_link_buffer\[3\]/_1495_ A Metal2 196.55
   near_limit: u_link_buffer\[2\]/_1891_ A0 Metal2 187.44
   route_diodes: pass 2: 3 gates over 0.9 of the cumulative limit by OpenROAD's estimate
   route_diodes: pass 2: 1 pins without a diode in reach
   route_diodes: pass 2 round 1: 1 diodes added, 0 without a free span in reach
   route_diodes: pass 2: 1 nets routed again
   REPORT sram_diodes route_diodes block inputs 2464 gates driven 244 near-limit gates 2 served by their driver 2117 without a diode in reach 0 farthest 60.0 um
   REPORT extracted 5_2_route.odb setup 0.093 tns 0.0 hold 0.051 electrical 0

Pass 1's reroute of 615 nets made one net over the limit by OpenROAD's own
count (``u_compactor/fanout9027``, 270.24 on Metal3), which pass 2 served.
The final report of the stage (``5_2_diodes_near_final.rpt``) still lists
two gates over 0.9 of the limit, ``u_link_buffer[3]/_1495_`` (196.55 on
Metal2) and ``u_link_buffer[2]/_1891_`` (187.44 on Metal2): each has a diode
within 20 um, so the stage adds no second, yet ``check_antennas`` counts no
diffusion joined up to Metal2 on its net, the weakness seen on ``gcd``. The GDS check finds neither over the limit (below). The traced net
``u_event_buffer/_1431_`` has its diode at ``fanout9415``.

The base's sign-off (CPUs 8 to 14, 7 jobs, signoff 1.6d): SIGNOFF PASS, 29
checks, setup +0.093 ns at slow, +1.426 typical, +2.121 fast, hold +0.051
ns, 68.2 mW, 0.08% drop (excerpt in run105_signoff/). Its figures equal to
the last digit the base rows that run 104 had written. Own checks 9 of 9:

.. code-block:: text

   REPORT sram_diodes final block inputs 2464 gates driven 244 near-limit gates 0 served by their driver 2117 without a diode in reach 0 farthest 60.0 um
   check_sram_diodes: PASS
   antenna_gds: deck ran in 1571 s on 4 threads
   check_antenna_gds: PASS, 28 rules, no marker

(``sram-diodes`` counts near-limit gates only from a list that the flow
gives it, and on the final database it is given none.)

eco1 (``make eco1`` beside the base's sign-off, 8 threads). The ECO
script's reroute of 137 nets left 14 nets over the limit by
``check_antennas``; the near-limit step found 16 gates over 0.9 of it and
gave each a diode, after which ``check_antennas`` found none:

.. code-block:: text

   eco: 137 nets routed again
   [INFO ANT-0002] Found 14 net violations.
   eco: 16 gates over 0.9 of the cumulative limit on the nets routed again
   eco: 16 diodes added at gates near the limit, 15 nets routed again
   [INFO ANT-0002] Found 0 net violations.
   eco: REPORT cells added 105 removed 12 moved 0 resized 0

eco1's sign-off (CPUs 8 to 14, 7 jobs, beside eco2's layout): SIGNOFF
PASS, 30 checks (frozen among them: no change to the clock tree, placement,
pins, pin order or outline of the base), setup +0.020 ns at slow, +1.426
typical, +2.121 fast, hold +0.033 ns, 101 cells changed (89 added, 12
removed; antenna diodes aside) against the limit of 150, equiv and rtl
passing (excerpt in run105_signoff/). Own checks 9 of 10: ``antenna-gds``
PASS (28 rules, no marker, 1,627 s), ``sram-diodes`` PASS; ``rtl-synth``
(sign-off's rtl check on eco1's synthesized netlist, a listed step that
stands in for nothing) fails with the signature of runs 76 to 81: 1,261 of
11,964 registers and 114 SRAM inputs reported as differing, 174 RTL
registers without a partner, and 17 registers of the synthesized netlist
without one, ``u_bridge.core_state[0]`` to ``[4]`` among them. make
signoff's line for eco1 therefore reads ``tarbes_evb_eco1: SIGNOFF PASS,
own checks 9 passed, 1 failed``. After run 105, ``make rtl-synth
LEVEL=eco1`` alone on the idle machine failed with the same figures (390
s).

eco2 (``make eco2`` beside eco1's sign-off, 8 threads):

.. code-block:: text

   eco: 262 nets routed again
   [INFO ANT-0002] Found 3 net violations.
   eco: 5 gates over 0.9 of the cumulative limit on the nets routed again
   eco: 5 diodes added at gates near the limit, 5 nets routed again
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.
   eco: REPORT cells added 144 removed 11 moved 0 resized 0
   trim: 2 buffers to remove: eco2_buffer_42921075 eco2_buffer_43121077
   trim: 2 nets routed again: net21063 net21065
   trim: 0 gates over 0.9 of the cumulative limit on the nets routed again, without a new diode
   trim: REPORT buffers removed 2

The reroute after the five diodes left one net over the limit, which the
flow's ``repair_antennas`` served with two diodes (644 antenna cells in
eco2's DEF: eco1's 637, five near the limit and these two). The trim stage
removes the same two buffers as in run 89.

eco2's sign-off (all 15 CPUs, 14 jobs): SIGNOFF PASS, 30 checks, setup
+0.024 ns at slow, +1.416 typical, +2.112 fast, hold +0.030 ns, drop 0.10%
(1.16 mV), 68.4 mW, 146 cells changed (135 added, 11 removed) against 150,
frozen, equiv and rtl passing (excerpt in run105_signoff/). Own checks 10
of 10, ``antenna-gds`` PASS (28 rules, no marker) and ``sram-diodes`` PASS
among them; ``rtl-synth`` passes on eco2's synthesized netlist with 24 of
38,956 compare points resting on random cycles.

At every level the rtl check notes that 18 of about 38,900 compare points
(``u_compactor.b_offset`` bits) rest on 20,000 random cycles and not on a
proof. ``make signoff`` ended with::

   tarbes_evb: SIGNOFF PASS, own checks 9 passed, 0 failed
   tarbes_evb_eco1: SIGNOFF PASS, own checks 9 passed, 1 failed
   tarbes_evb_eco2: SIGNOFF PASS, own checks 10 passed, 0 failed
   make: *** [Makefile:402: signoff] Error 1

and renewed runs/signoff.csv at all three levels (``--record``). The
hand-off views of the three levels were then written from these layouts
(``make handoff-tarbes_evb`` and the revisions' targets, on three CPUs
beside the sign-off runs; doc/integration.rst, Hand-off views), each
passing its check.

Run 106: the levels before the mend, measured
---------------------------------------------

The layouts that the previous hand-off views were written from (runs 75 to
95) were rebuilt to measure them with ``antenna-gds``. A worktree of commit
7d890d9 (whose flow files up to the repaired database equal those of commit
61b1b67) was given a copy of run 105's base build folder with
``5_2_repaired.odb`` as ``5_2_route.odb``, and ran, on CPUs 8 to 11 beside
run 105::

   make final FLOW_CORES=8-11 NUM_CORES=4
   make eco1 ECO_CORES=8-11
   make eco2 ECO_CORES=8-11

(the ECO layouts of that commit take 4 threads, as in run 93). The SHA-256
of the results equal run 93's: base ``6_final.def`` 5b58ebd6... and
``6_final.v`` 641cfe7b...; eco1 ``6_final.def`` f86ddfac... and
``6_final.v`` e715c206... (run 79's); eco2 ``6_final.def`` 001a2b67...
and ``6_final.v`` 7bdb49f1... (runs 86 and 89). ``scripts/antenna_gds.sh``
of this commit on the revisions' GDS (3 threads), read with ``scripts/antenna_excerpt.py``
(excerpts in run106_antenna/):

- base: not run again here; run 101 measured the base with the same DEF and
  netlist (runs/run96_sram_diodes.rst): FAIL, 50 markers, five nets of
  253.2, 241.5, 228.8, 216.9 and 200.7 on Metal3.
- eco1: FAIL, 50 markers, the same five nets with the same ratios (1,507 s).
- eco2: FAIL, 58 markers (1,281 s): the same five nets, and a sixth from
  Metal4 up, two gate polygons at (2295.2, 786.8) and (2296.1, 788.3) um
  beside eco2's drop counter, cumulative 200.6 on Metal4 (Metal1 2.4,
  Metal3 8.9) with no diode, a net that the revision routed.

The check that fails on these layouts and passes on run 105's is the test
that fails before the mend, at each level.
