Run 19: registered share hits, to GDS
=====================================

Run 18 signed off with setup open at -0.342 ns on 15 compactor endpoints. Its
worst path ran from ``row[1]`` through the row number's broadcast (1.7 ns of
``buf_16`` wire across the compaction region) into each lane's compare of
``share_row`` with ``row``, and then through the twelve-lane OR of the hits
into ``row[3]``, ``done_next`` and ``active``. The compare sat inside the
single-cycle row loop, so the loop crossed the region twice.

Commit 0ef9901 registers each lane's hit a cycle ahead (``share_hit``), from
the next row number and the next share state, so the loop crosses the region
once. An assertion in the RTL compares the registered hit with the compare it
replaces on every cycle, and a mutated select failed the bench on it. The
bench gives 511.5 M clusters/s and a latency of 7 cycles, as before.

Run 19 is commit 1e4080f (the RTL of 0ef9901 and a global-route gate floor of
-0.1 ns) from synthesis to GDS, on 8 threads, then a second route repair and
final stage on commit ceea44e.

.. list-table::
   :header-rows: 1

   * - stage
     - run 18 WNS (ns)
     - run 19 WNS (ns)
   * - placement with repair (ideal clocks)
     - -0.419
     - +0.106
   * - after the tree and its repair
     - -0.573
     - -0.084
   * - global route after repair (calibrated)
     - -0.820
     - -0.020
   * - first extraction of the routed layout
     - -1.058
     - -0.253
   * - second extraction
     - -0.558
     - -0.096
   * - sign-off
     - -0.342
     - -0.056

``check_grt`` printed:

.. code-block:: text

   check_grt: overflow 0 after the last of 1 global routes
   check_grt: setup slack -0.020 ns on global-route parasitics, floor -0.100

The worst path at global route was no longer in the compactor but the reset
recovery from ``u_both_reset_core.stage2`` through about 20 wire buffers to
the link buffers' ``catch_ptr`` registers.

First sign-off
--------------

``make signoff`` on commit 1e4080f:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 426 s
           fail setup/func/slow_1p08V_125C: -0.05598 ns (at least 0), u_compactor/share_hit[5]$_DFF_PN0_/Q
                to u_compactor/share_hit[9]$_DFF_PN0_/D; 8 of 24540 endpoints miss, by 0.176 ns in all
   FAIL  clocks       15 of 16 items passed, 581 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.51676 ns (at most 0.5),
                u_link_buffer[0]/dout_data[0]$_DFF_P_/CLK at 3.081, mean 2.564; 3 of 99 port registers over
   SIGNOFF FAIL tarbes_evb (not signed off): 27 passed; failed: clocks; open: slack

The own timing report listed the same three registers, each a scan chain end:

.. code-block:: text

   REPORT port_register_outside core_clk u_link_buffer[0]/fill_data[25]$_DFF_P_ arrival 3.066 offset 0.502 ports scan_out[4]
   REPORT port_register_outside core_clk u_link_buffer[0]/dout_data[2]$_DFF_P_ arrival 3.073 offset 0.509 ports scan_out[5]
   REPORT port_register_outside core_clk u_link_buffer[0]/dout_data[0]$_DFF_P_ arrival 3.081 offset 0.517 ports scan_in[5]

- Setup: the eight failing paths are the share-hit loop itself,
  ``share_hit[5]`` through the row-complete decision into the next hits. On
  the worst one, two size-1 ``o21ai`` gates drive 43 fF and 39 fF with 0.68
  and 0.61 ns slews. The route repair had closed its own estimate at +0.047
  ns after the first pass and +0.035 ns after the second, with no path under
  zero, so its weak-driver buffers were not placed. Rerouting took 0.09 to
  0.14 ns of each estimate.
- Port skew: the scan stitch takes chain ends behind clock gates of at most 48
  registers, which had arrived within 0.37 ns of the mean in run 15. The
  three ends sit two buffer levels under the small ``dout_clk`` and
  ``fill_clk`` gates of ``u_link_buffer[0]``, and the stream stage's delayed
  leaves now pull the mean earlier.

The route repair now repairs setup to a 0.15 ns margin and buffers weak
drivers on paths under that margin, and gives each core_clk port register
more than 0.35 ns after the mean a leaf buffer of its own on its gate's
output. On run 19's final layout that section moved four registers (the
three above and ``u_compactor/g_lane[5].g_entry[7].value[29]``) to about
0.25 ns after the mean.

Second and third route repair
-----------------------------

The first version of the port-register section (commit ceea44e) placed the
new ``buf_4`` leaf at the register. The register lies 345 um from its size-1
``slgcp`` gate, so the gate itself drove that wire, and after rerouting the
second pass read the three chain ends 0.87 ns after the mean. That run was
stopped in the second pass. Commit b36dafa puts a ``buf_8`` leaf beside the
gate and leaves a register alone once it has such a leaf. The repair then
read:

.. code-block:: text

   REPORT extracted setup -0.253 tns -8.3 hold 0.055
   route_repair: 3 port registers given leaves under their clock gates (mean 2.680 ns)
   REPORT setup setup 0.151 tns 0.0 hold 0.043
   REPORT extracted 5_2_route1.odb setup -0.072 tns -0.5 hold -0.070 electrical 0
   route_repair: u_link_buffer[0]/dout_data[0]$_DFF_P_ arrives 0.420 ns late on its own leaf u_link_buffer\[0\]/port_leaf_020272
   REPORT hold setup 0.150 tns 0.0 hold 0.051

``make signoff-level LEVEL=base`` on that layout passed the clock checks
(port skew at slow within the window, and the own report's worst core_clk
port register 0.435 ns early) and left setup open on two endpoints:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 361 s
           fail setup/func/slow_1p08V_125C: -0.030239 ns (at least 0), u_aligner[3].u_aligner/skip_words[3]$_DFFE_PN0P_/Q
                to u_aligner[10].u_aligner/skip_words[2]$_DFFE_PN0P_/D; 2 of 24540 endpoints miss, by 0.0379 ns in all
   PASS  clocks       16 of 16 items passed, 507 s

Both paths run from an aligner's skip words through the sequencer's skip
reduction, where a size-1 ``nand4`` drives 48 fF with a 0.89 ns slew and a
``nor4_2`` drives 75 fF with a 1.13 ns slew, 1.8 ns of the path between them.
The second pass had closed its estimate at +0.150 ns, so no weak driver was
buffered, and its reroute took 0.18 ns. Each resizer pass had moved about a
hundred cells. Commit 71949db adds a third extraction and, where it misses, an
ECO pass that buffers the weak drivers on paths under the margin and repairs
hold, without the resizer's setup repair.

The third extraction read exactly what sign-off had read:

.. code-block:: text

   REPORT extracted 5_2_route2.odb setup -0.030 tns -0.0 hold 0.034 electrical 0
   REPORT hold setup -0.030 tns -0.0 hold 0.051
   route_repair: 31 buffers after weak drivers
   route_repair: 38 cells new or resized
   route_repair: 76 nets routed again

The first two passes ran on commit b36dafa. The third extraction and the ECO
pass ran on the same databases with the commands of commit 71949db's
Makefile, and the repair stamp was renewed by hand before ``make final``, so
the earlier passes were not run again. The scripts of the first two passes
are the same in both commits apart from the ECO switch.

Sign-off
--------

The pending row was taken out (commit db59b7b) and ``make signoff-level
LEVEL=base SIGNOFF_ARGS=--record`` gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS tarbes_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   tarbes_evb: SIGNOFF PASS, own checks 7 passed, 0 failed

The worst setup path at slow is now inside the compactor's staging
(``stage_head[24]`` to ``stage_head[31]``, +0.098 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup at slow (ns)
     - -0.342 (15 endpoints)
     - +0.098
   * - setup at typical and fast (ns)
     - met
     - +1.496 and +2.154
   * - hold, worst corner (ns)
     - +0.051
     - +0.051 (fast)
   * - core_clk port skew at slow (ns)
     - 0.459
     - 0.435
   * - clock-pin slew at typical (ps)
     - 102.6
     - 115.8
   * - ``m_axis_tready`` slack at slow, own report (ns)
     - +0.246
     - +0.434
   * - final utilization
     - 52.57%
     - 52.58%
   * - power (mW)
     - 68.0
     - 67.9
   * - static IR drop
     - 0.11%
     - 0.08% (1.0 mV)
   * - wire (m)
     - 4.61
     - 4.66

Excerpts of the own timing reports are in ``run19_timing/``. The own report's
setup figure at slow (-0.114 ns) is more pessimistic than sign-off's, as it was
in run 18, and the own check does not judge setup.

Not run: a single ``make signoff`` from a clean checkout of the final commit,
which takes about two and a half hours on this machine; the kit's extra DRC
rule decks.
