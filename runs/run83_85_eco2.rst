Runs 83 to 85: eco2 with the drop counter beside the output unit
=================================================================

Run 80's eco2 missed setup at slow on the configuration reply path and on
the descriptor's bit 24 (run80_81_revisions.rst). Its patch added the
DROP_COUNT term to the configuration block's reply value and the overflow
comparison to the sequencer's descriptor, both ahead of the descriptor
multiplexer into the event buffer's 16 entries. These runs move both to the
head descriptor between the event buffer and the output unit, where the
paths into the output unit's skid entries had about 0.6 ns or more of
slack in the own timing listing of run 79's eco1 (``find_timing_paths``
from ``u_event_buffer/desc_head_index`` with the flow's extraction scaled
by 1.12): +0.640 ns into ``m_axis_tdata[38]``, +0.673 to +0.788 ns into the
received-count bits of the header row, and +0.94 ns or more into bits 0 to
7 of the skid entries and ``m_axis_tdata``. The sequencer and the
configuration block stay as in eco1.

All runs are in run 79's clone (base of run 75, eco1 of run 79, signed off
in run 81), with ``make eco2 ECO_CORES=0-3`` (4 cores).

Run 83: the logic inside the output unit
----------------------------------------

Patch of commit 6faa928: the output unit computes the header row's bit 38
from ``desc_head[34:25] > 64`` and ORs the count into bits 7:0 of a reply
row to 0x07, and the counter takes the header issue from the output unit.
The bench passed 16 of 16 on the patched copy (``signoff run --only
design,bench``, 1,141 s). The ECO script found 40 nets driven anew: Yosys
had merged the OR into the skid entries' and output register's input
multiplexers, so the first nets of the output unit that equal a net of the
start were the 40 register inputs of bits 0 to 7 themselves. With the 5
inputs of bit 38 it copied those cones, 201 cells in place of 218 copied
ones, and removed 86 dead cells: 287 changed cells before any buffer,
against a limit of 150. The run was stopped after placement.

Run 84: the drop counter between the event buffer and the output unit
----------------------------------------------------------------------

Patch of commit 8f450a4: ``evb_drop_counter`` reads the event buffer's head
descriptor (``desc_entry``) and gives the output unit its ``desc_head``
with bit 24 ORed with the overflow comparison of an event and bits 7:0 ORed
with the count for a reply to 0x07; the output unit's only change is an
output port for its header issue. Synthesis keeps the module boundary, so
the ORs stay nets of their own. The bench passed 16 of 16 and the mutants
2 of 2 on the patched copy (survivors 24, in the aligner, and 108, the
listed control mutant; 1,182 s and 1,429 s).

The ECO script (log ``6_0_eco.log``):

.. code-block:: text

   eco: 8 nets driven anew: {head_value\[3\]} {head_value\[0\]} ... {head_value\[4\]}
   eco: round 0, 8 nets driven anew, 5 register inputs differ
   eco: 134 cells added
   eco: 11 dead cells removed
   eco: mapped again, 86 cells in place of 116 copied ones
   eco: proof round 0: 81 register inputs behind the edits or the new registers, 0 different:

The eight reply-value nets drive the start's ``desc_head[7:0]`` loads, each
the old net ORed with the count term. Bit 24's change does not come from a
new register, and its five register inputs (``skid_data[38]``, ``[102]``,
``[166]``, ``[230]`` and ``m_axis_tdata[38]``) got copies of their cones.

The first lines of run 84's log (to the proof) are its own: they name the
new netlist's 60,602 nets and ``head_value``. Run 83 was stopped by ending
its make, which left its OpenROAD process running on the same four cores
and writing to the same log file until it was ended by process id at
19:21, about 2.5 hours in. Run 84's log after its proof is therefore
interleaved with run 83's, and its later placement and timing estimates
are not quoted here; run 84's process read its own synthesis (written at
16:47, after run 83's process had read its netlist) and neither process had
written a result file when run 83's was ended. Sharing the cores slowed
run 84's detailed routing.

The script's report line: ``eco: REPORT cells added 155 removed 11 moved 0
resized 0`` (its count takes in cells that sign-off's change count leaves
out; on run 79's eco1 it gave 107 added where sign-off counted 89). The
merge and GDS steps ended at 19:52.

Timing of run 84's layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``make timing-reports LEVEL=eco2`` (an own check of run 85) gives setup
-0.686 ns at slow, +1.479 ns typical and +2.130 ns fast, hold +0.047 ns
slow, +0.003 ns typical and -0.014 ns fast (eco1 gives -0.012 ns at the
same scan inputs in these reports and +0.033 ns in sign-off). The path
listing (run84_eco2_timing/, ``paths.tcl`` there) has 32 endpoints under 0
at slow, against 24 on eco1 in the same listing. The new ones are the
drop counter's and the overflow bit's:

- ``u_drop_counter.drop_large`` -0.686 ns, ``drop_pending`` -0.369 ns.
  The received count leaves the event buffer's head multiplexer at about
  6.4 ns, and the counter's input logic then drives its flops over long
  wires: ``eco2_cell_259`` (nand3b_1) drives 0.126 pF with a 1.7 ns slew
  (1.44 ns), since the new flops gathered at (2529, 166) um, about 570 um
  from the centre of their logic, where the free sites were.
- ``u_output/skid_data[38]``, ``[166]``, ``[230]``, ``[102]`` and
  ``m_axis_tdata[38]``, -0.401 to -0.114 ns: the copies of these register
  inputs' cones take the received count through an isolation buffer
  (``eco2_isolate_40021046``, buf_2 on 0.163 pF, 0.48 ns) and eight gate
  levels of the comparison and the copied input multiplexer.
- The reply path of eco1 (``u_config/u_queue/rd_index`` to the event
  buffer's entries) is at -0.175 ns, as on eco1 (-0.158 ns in the same
  listing, +0.008 ns in sign-off): the patch leaves it alone.

So the change of the patch removed run 80's misses on the configuration
reply and the sequencer's descriptor, and the new logic between the event
buffer and the output unit misses by up to about 0.5 ns at sign-off's
reading, from the new flops' placement and the copied cones of bit 38.

Run 85: sign-off of run 84's eco2
---------------------------------

Run 79's clone at commit 96bfe67 (whose changes since 8f450a4 are text and
records) ran, with the machine to itself but for ``make
handoff-tarbes_evb_eco2`` on 3 cores for its first 4 minutes::

   make signoff-level LEVEL=eco2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=11

It ended in 77 minutes (excerpt in run85_signoff/):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1571 s
   FAIL  slack        38 of 39 items passed, 1579 s
           fail setup/func/slow_1p08V_125C: -0.58107 ns (at least 0), u_event_buffer/desc_head_index[0]$_DFFE_PN0P_/Q to u_drop_counter.drop_large$_DFF_PN0_/D; 7 of 24583 endpoints miss, by 1.635 ns in all
   PASS  gatesim      24 of 24 items passed, 3170 s
   PASS  mutants      2 of 2 items passed, 3677 s
   PASS  ir           2 of 2 items passed, 4438 s
   PASS  rtl          7 of 7 items passed, 4601 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tarbes_evb_eco2 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
   tarbes_evb_eco2: SIGNOFF FAIL, own checks 7 passed, 1 failed

The failed step of the own checks' count is the sign-off run itself; the
seven own checks pass, ``make rtl-synth`` among them. The seven missing
endpoints at slow, from sign-off's setup report, are
``u_drop_counter.drop_large`` (-0.581 ns), ``drop_pending`` (-0.248 ns),
``u_output/skid_data[38]`` (-0.240 ns), ``[166]`` (-0.199 ns), ``[230]``
(-0.188 ns) and two more whose misses make up the remaining 0.179 ns of
the total, all on the new logic described above. Setup is +1.440 ns
typical and +2.128 ns fast, hold +0.033 ns at fast, recovery +0.478 ns;
IR drop 0.082% (0.98 mV) at 68.35 mW; 137 cells added and 11 removed (148
of 150), no frozen kind changed. The mutants check proves control mutant 92
equivalent, and its survivors are 24 (the aligner mutant numbered 23 in the
other draws) and 108. The rtl check passed on the routed eco2 netlist,
which it had failed with the tool signature from run 23 to run 76, so
eco2's row is out of signoff/pending. ``--record`` wrote eco2's rows of
runs/signoff.csv with these figures.

``make handoff-tarbes_evb_eco2`` wrote and checked eco2's hand-off views
from run 84's layout in 176 s. ``--release`` was not run on this layout.

Next step
~~~~~~~~~

The cell count leaves two cells of room, so buffers alone cannot close the
misses. Two causes are in the layout, not the RTL's logic depth: the new
flops were placed about 570 um from their logic, and the cones of bit 38's
five register inputs were copied behind one isolation buffer. A run that
places the counter's flops beside the gates that feed them, and that keeps
the overflow comparison ahead of the copied multiplexers, is the next
change to try; it has not been built.
