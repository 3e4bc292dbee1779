Runs 83 to 86: eco2 with the drop counter beside the output unit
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
