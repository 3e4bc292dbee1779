Runs 76 to 79: the three levels on the mended base
==================================================

Run 76 signs off the base that run 75 built from the mended RTL, builds eco1
on it and eco2 on eco1, and signs both off. Run 77 builds eco1 again with
the ECO script that run 76's eco1 showed wrong. Run 78 runs ``--release``
on the base again, and run 79 builds eco1 once more with the script's
buffer for a weak gate of the start.

Run 76
------

The clone of run 75 was brought to commit 4b0d49c, whose changes since
82c71c3 are none of the base's inputs, and ran::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 ECO_CORES=8-11 FLOW_CORES=0-7

``make final`` found every stage of the base up to date. The base's
sign-off run ended in 81 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 3642 s
   PASS  rtl          7 of 7 items passed, 4883 s
   SIGNOFF PASS tarbes_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   tarbes_evb: SIGNOFF PASS, own checks 7 passed, 0 failed

Excerpts are in run76_signoff/ (``scripts/signoff_excerpt.py``) and the own
timing reports in run76_timing/; run75_final.png is drawn from the
base's final database by ``scripts/placement_picture.py``. Setup is +0.107 ns at slow, +1.422 ns
typical and +2.119 ns fast, hold +0.051 ns, recovery +0.481 ns, IR drop
0.08% (0.98 mV) at 68.2 mW; the clock-pin slew is 112.2 ps and the port
skew 0.432 ns at slow on core_clk. The final floorplan check reads 52.79%
utilization, the clock leaves 2,757 leaves with none over its limit, and
the scan shift passes on all 16 chains. ``make handoff-tarbes_evb`` wrote
and checked the base's hand-off views (333 s).

``signoff run --release`` on the same base (``-j 4``, beside eco1's
sign-off run and eco2's layout) gave:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 6811 s
           fail registers: 2122 of 11950 registers' next states differ from the RTL: ...
           note: 179 registers of the RTL have no partner: u_bridge.core_state[2], ...
   SIGNOFF FAIL tarbes_evb (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The rtl check that passed 7 of 7 in the ordinary run on the same netlist
failed here with the signature of the revisions' tool rows (RTL registers
that synthesis merged or recoded without a partner, ``u_bridge.core_state``
among them). Every other check passed, record and goals among them.
The rtl check alone on the same netlist afterwards (``signoff run --only
rtl -j 3``, with eco2's sign-off run and run 77's layout on the machine)
passed 7 of 7 in 1,212 s.

eco1
~~~~

``make eco1`` rebuilt eco1 byte for byte as it had been built on the same
base at commit 21e793c (the same ``6_final.def``, ``6_final.v`` and
``1_2_yosys.v``): 48 cells added and 2 removed, setup +0.002 ns by the
script's placement estimate. Its sign-off failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_config/u_queue/_340_/Y 9 (at most 8)
   FAIL  equiv        5 of 6 items passed
           fail registers: 16 of 11942 registers' next states differ from the synthesised netlist:
           u_event_buffer.g_entry[0].value[0], ...
   FAIL  gatesim      22 of 24 items passed
           fail final/test=config: ... reply tag 44 address 6: value 000, expected 001
   SIGNOFF FAIL tarbes_evb_eco1 (not signed off): 26 passed; failed: gatesim, equiv, electrical; open: rtl

The routed netlist reads EARLY_COMPLETE back as 0: the reply bit 0 of
address 6 never took the new register. The script's log shows why:

.. code-block:: text

   eco: 2 nets driven anew: u_config/_111_ u_sequencer/_0545_
   eco: u_config/_111_ left out, 32 register inputs behind it differed
   eco: round 0, 1 nets driven anew, 0 register inputs differ
   eco: proof round 0: 3 register inputs behind the edits, 0 different:

``u_config/_111_`` is ``~(_048_ & early_complete | _087_)``. With the new
register at 0 its value equals a net of the start that also feeds other
logic, so driving that net anew changed 32 register inputs, and the script
left the net out. Its simulation then found no difference, because the
difference shows only when the configuration address is 6 and the new
register is 1, which its random words did not meet; and its proof covered
only the register inputs behind the edits, which the 16 descriptor entries
fed by the reply are not. The fanout miss is a ninth load that the script
hung on ``cfg_reply[13]``, whose 8 loads left no room, because no other net
of the start carries that value.

eco1's rtl check failed with the tool row's signature, and so did the
check on the synthesized netlist (``make rtl-synth``, 1,261 registers and
114 SRAM inputs, 174 RTL registers without a partner), which stood in for
it on the layouts before the mends and so no longer stands in.

eco2
~~~~

``make eco2`` built eco2 on that eco1: 141 cells added and 12 removed, the
reply bits 1 to 7 and ``desc_data[0]`` driven anew, setup +0.002 ns by the
placement estimate. Its proof covered 180 register inputs behind the edits,
the descriptor entries among them, so eco2 carries the early-completion bit
into the reply, but its sign-off run failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 2734 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_config/u_queue/_340_/Y 9 (at most 8)
   FAIL  slack        38 of 39 items passed, 2740 s
           fail setup/func/slow_1p08V_125C: -0.51951 ns (at least 0), u_config/u_queue/rd_index[1]$_DFFE_PN0P_/Q
           to u_event_buffer/g_entry[4].value[7]$_DFF_P_/D; 30 of 24583 endpoints miss, by 5.752 ns in all
   SIGNOFF FAIL tarbes_evb_eco2 (not signed off): 27 passed; failed: slack, electrical; open: rtl

equiv, gatesim (24 of 24), frozen (148 changed cells), bench, coverage, DRC,
LVS and IR drop pass. The fanout miss is eco1's. On the setup path the new
reply gates are weak for their wires: ``eco2_cell_423`` (o21ai_1) drives
64 fF with a 0.98 ns slew and ``eco2_cell_347`` (nor3_2) has a 0.51 ns slew,
after the script's weak-gate buffers had run out of the cell budget (148 of
150 changed cells). The rtl check gave the tool row's signature, on the
synthesized netlist too. In the mutant run, control mutant 92 survived and
was not proved equivalent (18 of 20 caught). The six own checks passed.

The ECO script
--------------

Commit c6c0175 changes ``flow/eco.tcl`` in two places:

- The proof takes every register input that reads a new register in the
  new netlist, besides those behind the edits. A difference that the
  simulation does not meet is then proved, and the cone is copied gate by
  gate when it differs, as for a net picked by value.
- A net of the start that the new loads take over the fanout limit of 8 is
  isolated beyond the isolation budget, and when its own loads are 8
  already, the one of them with the most setup slack goes behind the buffer
  too.

Run 77
------

Run 77 is ``make eco1-layout`` with that script in a fresh clone on run 75's
base (copied, so that ``make final`` found it up to date):

.. code-block:: text

   eco: u_config/_111_ left out, 32 register inputs behind it differed
   eco: proof round 0: 19 register inputs behind the edits or the new registers, 16 different: ...
   eco: 0 of 4 nets picked by value in the differing cones are not equal:
   eco: proof round 1: 19 register inputs behind the edits or the new registers, 0 different:
   eco: cfg_reply\[13\] over the fanout limit, 1 of its own loads go behind the buffer too
   eco: 3 nets of the start over the fanout limit give their new loads a buffer beside the driver
   eco: REPORT cells added 104 removed 12 moved 0 resized 0

The six own checks passed on it (scan shift on 16 chains, four-state reset,
final floorplan at 52.82% utilization, 2,757 clock leaves with none over its
limit, timing reports, link pin order). A sign-off run of some checks only,
``signoff run signoff/tarbes_evb_eco1.toml --only
frozen,equiv,gatesim,electrical,slack,rtl -j 6``, beside eco2's sign-off run
and a CI run, gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 310 s
   PASS  electrical   19 of 19 items passed, 444 s
   FAIL  slack        38 of 39 items passed, 446 s
           fail setup/func/slow_1p08V_125C: -0.017164 ns (at least 0), u_config/u_queue/rd_index[1]$_DFFE_PN0P_/Q
           to u_event_buffer/g_entry[4].value[0]$_DFF_P_/D; 1 of 24547 endpoints miss, by 0.01716 ns in all
   ERROR equiv        5 of 6 items passed, 738 s
           error registers: 6 of 11942 registers' next states are undecided: u_compactor.b_offset[49], ...
   PASS  gatesim      24 of 24 items passed, 1627 s
   PASS  rtl          7 of 7 items passed, 2262 s

gatesim now reads EARLY_COMPLETE back as written, and no net is over the
fanout limit. The setup miss is on the copied reply cone: ``u_config/_340_``,
a nand2_1 of the start whose loads are now all new, drives 100 fF to
``u_config/eco1_cell_94`` with a 0.93 ns slew (0.79 ns), and the script
buffers only weak new gates; a start driver whose loads are all new gets no
isolation buffer. The undecided registers are the compactor's ``b_offset``,
whose compare points the base's rtl check also leaves to random cycles;
equiv has to be run again with the machine to itself. The rtl check, which
failed with the tool row's signature on every eco1 layout from run 20 to
run 76, passed on this one, so eco1's row is taken out of signoff/pending. Open: the full
sign-off of this eco1, the script's buffer for a weak start driver whose
loads are all new, and eco2 on this eco1 with its reply path within timing.

Run 78
------

``signoff run signoff/tarbes_evb.toml --release -j 10`` in run 76's clone
(commit 4b0d49c, its runs/signoff.csv as ``--record`` had written it), with
only an eco1 layout on 4 other cores beside it, passed (excerpt in
run78_release/):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1905 s
   PASS  rtl          7 of 7 items passed, 3502 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tarbes_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

So the base's rtl check passed in three runs on this netlist (the ordinary
sign-off, alone, and this release run) and failed in one, the release run
of run 76 that shared the machine with eco1's sign-off run and eco2's
layout.

Run 79
------

``flow/eco.tcl`` now reads a gate of the start whose loads are all new as it
reads a weak new gate: on a path under the margin and slewing over
``weak_slew``, it gets a buf_4 beside it, also after legalization. ``make
eco1-layout`` in run 77's clone with that script (4 cores, beside run 78)
added 89 cells and removed 12; the proof rounds read as in run 77, and the
script placed 10 buffers after weak gates and 2 more once legal. A sign-off
run of three checks, ``--only frozen,electrical,slack -j 4``, gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 343 s
   PASS  slack        39 of 39 items passed, 344 s

Setup is +0.008 ns at slow (``u_config/u_queue/rd_index[1]`` to
``u_event_buffer/g_entry[7].value[2]``), +1.422 ns typical and +2.119 ns
fast, hold +0.033 ns at fast. The other checks, the own checks and the
hand-off views of this eco1 have not run; eco2 is to be built on it.
