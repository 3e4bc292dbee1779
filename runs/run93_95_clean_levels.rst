Runs 93 to 95: the three levels from an empty build folder, eco2's hand-off and release run
===========================================================================================

Run 93: base, eco1 and eco2 from the committed files
----------------------------------------------------

A checkout of commit 7d890d9 with an empty ``build/`` ran::

   make eco2-layout FLOW_CORES=0-7 ECO_CORES=0-3

with the machine otherwise idle. It ran the base flow from synthesis to GDS
(8 threads), then ``make eco1`` and ``make eco2`` (4 threads each), the
latter with the trim stage of ``flow/eco_trim.tcl`` in its recipe. Times of
the step logs, from the start:

.. list-table::
   :header-rows: 1

   * - step
     - ended at (h:mm)
   * - base placement and repair (``3_4_place_resized``)
     - 0:07
   * - base global route and gate
     - 0:23
   * - base final database (``6_final.odb``)
     - 1:28
   * - base GDS
     - 1:33
   * - eco1 GDS
     - 2:08
   * - eco2 ECO script (``6_0_eco``)
     - 2:38
   * - eco2 trim stage (``6_1_trim``)
     - 2:51
   * - eco2 GDS
     - 2:55

The base's logs give run 75's lines (runs/run72_75_mended_rtl.rst):

.. code-block:: text

   REPORT setup_slack_slow_ns final core_clk 0.102
   REPORT setup_slack_slow_ns final link_clk 4.355
   check_grt: overflow 0 after the last of 1 global routes
   check_grt: setup slack 0.050 ns on global-route parasitics, floor -0.100
   REPORT hold setup 0.143 tns 0.0 hold 0.052
   REPORT extracted setup -0.278 tns -2.1 hold -0.027
   REPORT hold setup 0.137 tns 0.0 hold 0.051
   REPORT extracted setup -0.024 tns -0.1 hold 0.049
   route_repair: 21 buffers after weak drivers

No hash of run 75's files was recorded. eco1's ``6_final.def`` and
``6_final.v``, built on this base, have the SHA-256 of run 79's
(f86ddfac..., e715c206...; runs/run86_91_eco2.rst, run 87), and eco1's
DEF holds every cell and wire of the base that the ECO script did not
change.

eco2's logs give the lines of runs 86 and 89 (runs/run86_91_eco2.rst):

.. code-block:: text

   eco: new flops gather at (2319, 774), 251 um from the centre of their medians
   eco: legalized setup 0.002 ns, tns 0.0 ns (placement estimate)
   eco: 262 nets routed again
   eco: REPORT cells added 141 removed 11 moved 0 resized 0
   trim: 2 buffers to remove: eco2_buffer_42921075 eco2_buffer_43121077
   trim: 2 nets routed again: net21063 net21065
   trim: 8 fill cells added
   trim: REPORT buffers removed 2

and its sign-off figures in run 95 equal run 91's to the last digit given.
No hash of run 89's files was recorded either. The SHA-256 of this run's
results, for later comparison:

.. code-block:: text

   base  6_final.def 5b58ebd6241980309a3c71328d1e4a77c98b0a9bdffd2bc570d8d74a8d25b743
   base  6_final.v   641cfe7bf396b7b79c8de1b571e4ed3fa6c16df11212b5ecb7f5d9d218a3132e
   eco2  6_final.def 001a2b674c5e20fc5ab8f7ba7bbcf8c03bdbbd208132f8e25ac7f8cd1be7fe08
   eco2  6_final.v   7bdb49f180ce324c6db0a913c4c704786db745e294e1eb96f0a8d1e4b2553517

A single ``make eco2`` (here through ``make eco2-layout``) at this commit
therefore builds the eco2 layout that runs 86 and 89 built in two steps.

Run 94: eco2's hand-off views
-----------------------------

``make handoff-tarbes_evb_eco2`` (cores 12 to 14) on run 93's eco2,
written and checked in 110 s:

.. code-block:: text

   abstract build/handoff/tarbes_evb_eco2/tarbes_evb.lef: macro tarbes_evb, 311 pins of which 2 supplies
   PASS build/handoff/tarbes_evb_eco2/tarbes_evb_slow.lib: ... 534 timing arc sets, clock-to-output up to 4.37151 ns at the smallest load, ...
   PASS corner order: clock-to-output 4.37151 > 2.69806 > 1.74851 ns
   handoff_check: 0 failed

Run 95: eco2's release run
--------------------------

After run 94, in the same checkout, with the machine to itself::

   signoff run signoff/tarbes_evb_eco2.toml --release -j 13 --out build/signoff/eco2_release

It ended in about 39 minutes (excerpt in run95_release/):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1079 s
   PASS  lvs          10 of 10 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  ir           2 of 2 items passed, 2018 s
   PASS  gatesim      24 of 24 items passed, 2018 s
   PASS  rtl          7 of 7 items passed, 2319 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tarbes_evb_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the 18 figures with runs/signoff.csv's eco2 rows
of run 91; they are equal (setup +0.007854 ns, hold +0.030874 ns, 68.341
mW, 146 cells changed). The rtl check notes that 18 of 38,956 compare
points (``u_compactor.b_offset[55]`` and others) rest on 20,000 random
cycles rather than a proof. The kit's extra DRC rule decks were not run,
as for the other levels.

With this run, each level has passed ``signoff run --release``: the base in
run 78, eco1 in run 82 and eco2 here.
