Run 17: compactor row path after the RTL freeze
===============================================

Cause
-----

Run 15's sign-off left setup open at the slow corner, -2.70 ns on 326
endpoints, all in ``u_compactor``. The worst paths start at a lane's staging
and head state (``half``, ``base``, ``next_pos``, ``tail``) and run through
``available``, ``high``, ``count`` and ``span_mask`` to ``lane_mask``, then
through the twelve-lane OR of ``write_mask`` and ``row_complete`` into
``row_done`` and ``row``. The others take the bank pick and the 48-source
AND-OR crossbar into ``row_data``. From the run 15 report (slow corner,
func)::

    Startpoint: u_compactor/g_lane[4].head_half[0]$_DFFE_PN0P_
         1  144.2325    1.9000    1.4862    7.1033 ^ u_compactor/_30516_/Y (sg13g2_nor4_2)
         1   91.0144    1.8061    2.2013    9.3045 v u_compactor/_30517_/Y (sg13g2_nand4_1)
                        0.1379    0.0004   11.4969 ^ u_compactor/row_done[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           -2.7005   slack (VIOLATED)

The cells of this logic fill a region of 1.7 x 0.7 mm, so each lane's part
sits far from the OR tree, and the path also crosses about 1 ns of wire
buffers. The same RTL had -0.333 ns after placement and -0.309 ns after the
clock tree, so the loop had no margin before routing either. Placement and
sizing cannot shorten it, because the loop goes from every lane to the centre
and back within one cycle through deep logic at both ends.

Change
------

We moved the register to the lane side of the OR (commits 2638149 and
47e2275):

- Each lane computes its share of a row from its own staging and registers
  it: valid, row number, 4-bit position mask and its clusters rotated to
  their positions, zero elsewhere (69 flops a lane, and one more for the
  quiet term below). The share is for the row
  of the lane's next kept cluster, so a lane may hold one share ahead of the
  current row. A lane takes a new share, and moves ``base``, ``next_pos``,
  ``half``, ``pending`` and ``tail`` as before, only while its share register
  is empty or being written.
- The row logic compares ``row`` with each share in the lane and ORs the
  masks and clusters of the matching lanes. Only ``row`` goes out to the lanes
  and the twelve-input OR of registered values comes back. ``row_complete``,
  ``row_done``, the event buffer write format, ``slot_done`` and the command
  stage are as before, and ``idle`` also needs every share register empty.
- The first row of an event is written one cycle later (5 cycles after the
  command is pushed). To keep that cycle out of back-to-back events, the next
  event starts (``b_take``) in the cycle of the last row write when every lane
  is quiet: no share left to take, and no share held for a row before the
  last. The writes of that cycle then complete the event, so every held share
  is being written. An event with no kept cluster still waits for the end of
  the one before, since both would mark a slot done in the same cycle.
- Two immediate assertions (not in synthesis) fail the bench when an event
  starts with a share that is not being written, or starts while the event
  before is not ending. Each was seen to fail the bench once with its
  condition inverted or ``pending`` left out of the quiet term.

The cycle model takes the share register (``SHARE_CYCLES``) and the early
start, and its sweep was regenerated. The traffic run now ends with ten groups
of four crossings that link 11 holds back, so their events reach the compactor
back to back: 64 kept, none kept right after 64, 88 offered with frames past
the 64th skipped, two half-rate lanes sharing rows with short frames, and one
row from three lanes. In the traffic run a private build of the bench with a
probe in the compactor (not committed) counted 12 early starts, 6 events
without kept clusters held back behind an ending event, 465 row writes that
left the row incomplete, and 1,795 writes while another lane held a share
ahead. Of the traffic, errors and workload runs before these groups were
added, only errors reached the held-back case.

Results
-------

Compactor cells are from a quick synthesis of ``evb_compactor`` alone (yosys
``synth``, ``dfflibmap`` and ``abc`` to the typical library, no scan), not
from the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 RTL (d609e18)
     - share register only (2638149)
     - with early start (47e2275)
   * - ``make bench``
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - ``cluster_rate_msps`` (workload, goal at least 480)
     - 512.4
     - 511.5
     - 511.5
   * - ``latency_cycles`` (goal at most 10)
     - 7
     - 7
     - 7
   * - cycle model drain, 4 to 16 clusters (seed 7)
     - 519.0
     - 491.8
     - 518.9
   * - cycle model drain, 4-cluster frames
     - 511.8
     - 475.5 (below 480)
     - 511.5
   * - ``evb_compactor`` cells
     - 15,432
     - 18,325
     - 18,390
   * - ``evb_compactor`` flops
     - 4,007
     - 4,835
     - 4,855
   * - ``evb_compactor`` cell area (um2)
     - 335,139
     - 398,313
     - 400,806

The bench's workload rate is bound by the stream (17 rows for a 64-cluster
event), so it moves little. The cycle model shows the cost of the extra cycle
on short frames. With 4-cluster frames an event keeps 48 clusters, and the
compactor's 12 rows and two idle cycles then take longer than the stream's 13
rows. The early start wins the cycle back.

The compactor grows by about 2,960 cells, 850 of them flops. Added to the
55,749 cells that run 15's sign-off counted in the synthesized netlist, this
gives about 58,700, below the ceiling of 62,000.

With the bench cases above, ``signoff run --only
lock,design,bench,mutants -j 3`` on commit 02fa6f4 caught 29 of 30 mutants
(bar 85%) and 19 of 20 control mutants (bar 70%). Every mutant drawn in the
compactor was caught, and the two survivors lie in the aligner and the link
buffer. Coverage (``signoff run --only coverage``, same commit) is 99.4% of
lines and 99.0% of branches, with nothing missed in the compactor.
``make pytest`` (22 passed) and ``make cycle-model`` pass.

Not checked
-----------

- No flow was run on this RTL, so the new paths are unmeasured. The longest
  new ones are ``row`` to the share compare in each lane and back through the
  OR into ``row_done``, and the quiet terms of the twelve lanes through an AND
  into ``b_take``, which fans out to every lane's head registers. Both cross
  the region twice with a few gates of logic, against the deep lane logic of
  run 15.
- The share registers use enable flops. A clock gate per lane on the share
  register would save about 830 multiplexers, and masking the clusters at the
  OR instead of in the lane would save about 720 gates. Neither is done.
- A lane clear during an event is not covered. The core clears lanes only
  while the compactor is idle, and a clear also empties the lane's share.
