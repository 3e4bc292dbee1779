=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding was worked through a concrete case, and the plan
was changed as its fix says. A second review of the revised plan found four
more cases, S1 to S4. Bench runs are named by their plusargs, proofs by their
SBY file.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - R1
     - serious
     - Each lane gets one word (two clusters) a cycle from its SRAM, and a
       compactor that drains one lane at a time, with dropped words drained
       through the same path, takes about 50 cycles for an event of
       9-cluster frames against 35, and about 370 for 63-cluster frames
       against 224. The queues then overflow within tens of microseconds.
     - Unwanted words are dropped from staging and skipped by pointer. The
       cycle model sets 8 words of staging per lane and rows written in
       order, with no work-ahead. Pairing SRAMs into 64-bit banks was
       rejected, since each SRAM holds two links.
     - model/cycle_model.py with its sweep over 0 to 63 clusters on 1 to 12
       lanes, ``+test=full_load`` (9, 20 and 63 clusters a frame, 200
       crossings each)
   * - R2
     - serious
     - The rate figure could pass on uniform 4-cluster frames, which fit in
       staging, while 12-cluster frames give about 280 M clusters/s.
     - The workload uses frames of 4 to 16 clusters (events of 48 to 64 kept
       clusters).
     - ``+test=workload``, ``cluster_rate_msps`` 511.5 against at least 480
   * - R3
     - serious
     - With only head against B and next against B+1, a retire without a pop
       leaves a stale "ahead", so a link holding frame 21 waits a second
       timeout and frame 21 is discarded. A pop without a retire promotes a
       status taken against B+1, so event 5 can take crossing 6's clusters.
     - Each aligner keeps head and next statuses against B and B+1, and the
       loop only selects by retire and pop.
     - formal/aligner_status.sby, model/evb_pipeline.m, ``+test=errors``
       (lost frame, late frame followed at once by the on-time one, disabled
       link with traffic), and a link that skips a crossing in the
       early-completion revision
   * - R4
     - serious
     - Event 9 has left its header row with lane 3 present for 40 clusters.
       A lone link reset clears lane 3's pointers, so the rest can never be
       fetched and the stream stalls, or later frames fill event 9. A lone
       core reset restarts a decoder in mid-frame.
     - Retired events are finished from the SRAM, then each lane's core side
       resets its pointers and reports the lane clear before the link side
       takes frames again. After a core reset the decoders drop their frames
       and start at the next header. Both run the same restart round, which
       only the link side starts.
     - ``+test=reset_lone``, ``+test=reset_min`` (minimum length, alone and
       together, a link reset followed by a core reset inside its round),
       ``+test=reset_sweep`` (every offset around a retire, every
       word of a frame), all checking row counts and tlast,
       model/evb_messages.m, model/evb_pipeline.m
   * - R5
     - serious
     - With the pointers at 5 (0111) a link reset clears the write pointer to
       0000. The core synchronizer can resolve 0100 (7) and pop stale
       entries, or 0011 (2) and see more than full.
     - No lone reset clears a pointer that the other domain samples (see
       S3). Such registers are reset directly only when both resets are
       asserted.
     - ``+test=reset_min``, ``+test=reset_sweep``, ``+test=reset_lone``,
       formal/header_queue_reset.sby (each changing bit resolved old or new,
       resets in every cycle), which passes
   * - R6
     - serious
     - A registered ``m_axis_tready`` lets the output send a row only every
       other cycle, 70 M rows/s against the 107 M that full load needs.
     - ``m_axis_tready`` drives the load enable of the output register
       slice, the one input not registered first, with about 3.3 ns for its
       buffer tree.
     - ``+test=backpressure`` (16-event backlog at one row a cycle, random
       and alternating ready), ``+test=traffic``, slow-corner timing report
       of the ready paths (runs/run15_timing: -0.006 ns at slow on the routed
       run 15, so the budget is not met yet)
   * - R7
     - serious
     - Hold was planned at the fast corner only. The SRAM write pins need
       1.03 ns of hold at slow and 0.40 ns at fast, so a path padded for fast
       measures about 0.97 ns at slow after the early derate, on some 680
       pins.
     - Setup and hold are repaired and signed off at both corners in both
       modes with 5% OCV.
     - sign-off hold reports at slow and fast, ``func`` and ``shift``, on the
       routed database, with the worst slack at the SRAM A-port pins
       (runs/run15_timing: at least +0.075 ns at slow and +0.051 ns at fast
       on run 15)
   * - R8
     - minor
     - With every link disabled the AND over enabled links is always true,
       and an empty event retires every cycle.
     - The sequencer retires only while an enabled link has a visible head.
       While no event is forming, the words of discarded frames are skipped
       by a skip-only command, so a link enabled again finds room in its
       buffer.
     - ``+test=errors`` (every link disabled in traffic and across a link
       reset, no packet for 10 us, then one link enabled with no
       truncation)
   * - R9
     - minor
     - A write between two retires could reach the offsets of the event just
       retired, and its reply could leave up to 16 events before the point
       where the change took effect.
     - The retire stage captures the configuration of each event, and the
       reply enters the descriptor queue at the apply point.
     - ``+test=config`` (layer-map write swept around a retire, with and
       without 16 events buffered)
   * - R10
     - minor
     - A two-entry configuration queue loses the third frame of a burst
       during a long packet, since link 0 has no flow control.
     - Four entries, up to four frames outstanding, and a dropped frame sets
       a sticky flag that a reply reads.
     - ``+test=config`` (four frames during a long packet, six during
       back-pressure with the sticky flag)
   * - R11
     - minor
     - The drop-counter revision would need an overflow bit per descriptor
       and eight flops on clock leaves already full at 8, and a new leaf
       buffer breaks the frozen tree.
     - Descriptors carry the received count, and leaves in the sequencer,
       descriptor, configuration and output logic drive at most 6 sinks.
     - post-CTS report of spare sinks per leaf in those regions, a trial of
       the drop-counter revision on the base database
   * - R12
     - minor
     - Over 7,000 scan flops take about 0.47 mm2 alone, so 31,000 cells need
       about 0.74 mm2 and the planned core would start near 50%.
     - About 24 um2 a cell, a core of about 4,140 x 828 um, bands derived
       again. The flow now takes the outline from the synthesized netlist.
     - first synthesis (79,914 cells at ``HDR_DEPTH`` 8), run 3 (53,411
       cells, 1.13 mm2, core 4,638.72 x 929.88 um), placement utilization
       check (scripts/check_floorplan.py)
   * - S1
     - serious
     - A data pointer that jumps by a frame or a skip changes several Gray
       bits at once. A skip from 4 to 32 can be sampled as 63 while the
       written pointer is 34, so the link side sees 227 words used, finds the
       buffer full and truncates a good frame. RTL simulation has no bit
       skew and does not show it.
     - The written pointer moves one step for every word written. The read
       pointer is sent as a catch-up counter that moves one step a core
       cycle, and skips cover only committed words.
     - ``+test=full_load`` (skips past the 64th cluster in every event at 63
       clusters a frame), ``+test=errors`` (skips of up to 137 words after
       every link was disabled), the sign-off crossing check,
       formal/pointer_gray.sby (every pointer seen across the domains holds a
       value that it held since its last jump), which passes
   * - S2
     - serious
     - Link 3 sends crossing 10 and then 9. Event 9 times out with link 3
       missing, event 10 retires and pops header 10, and header 9 is then
       late. Flushing its data from staging before event 10 is compacted
       removes crossing 10's words, so event 10 carries crossing 9's
       clusters marked present.
     - Each discard's skip travels in the next event's command, in order
       with the events, so the compactor skips it only in its turn.
     - ``+test=errors`` (a late frame followed at once by the on-time one,
       and crossing s+1 then s on one link), model/evb_pipeline.m
   * - S3
     - serious
     - A lone link reset clears a core-side read pointer while the core is
       moving entry 5 towards the head buffer. The unreset register behind
       the entry multiplexer can take a mixture of two headers, and a wrong
       count makes the packet never end. The configuration queue can apply a
       wrong layer map in the same way.
     - A lone reset leads to a restart round that only the link side
       starts, with request, acknowledge and done as toggles and a level
       kick from the core. The running domain stops using its copies, and
       each side clears its pointers only while the other ignores them. The
       queue pointers, the holding registers, the catch-up pointers and the
       round toggles with their synchronizers are reset directly only with
       both domains, and a domain leaves its own reset no earlier than the
       reset of both. The messages model found the last two rules missing
       (two deadlocks of the earlier toggle kick and reset release).
     - ``+test=reset_lone``, ``+test=reset_min`` and ``+test=reset_sweep``
       (resets in every cycle of a transfer), ``+test=reset_rounds`` and
       ``make bench-skew`` (the two deadlocks), formal/header_queue_reset.sby,
       model/evb_messages.m
   * - S4
     - serious
     - Link 1 loses crossing N+3 and the stream stalls until the queues are
       full. Link 0 can next queue crossing N+74. When B reaches N+10, link 1
       still holds the old N+10, which has the same six bits, and both count
       as present in one event with no error shown.
     - The overflow guard stops every lane when a header queue is full at a
       good header, until every queued frame is retired or discarded, then
       restarts all lanes together.
     - ``+test=guard`` (header queue overflow under a long stall with a
       lost frame), model/evb_pipeline.m

R5 and S1 are closed by formal/header_queue_reset.sby and
formal/pointer_gray.sby, which pass by k-induction on handshake rules that
the same files prove with abc pdr. The buffer's written pointer holds only
with ``core_clk`` faster than ``link_clk``, which the specification now
requires. R3 is closed by formal/aligner_status.sby, which passes by
k-induction. model/evb_messages.m covers the present round (toggles, level
kick and reset release order) and passes.

The first review also checked these and found them sound: the SRAM read-path
margin at slow, the latency path, pin counts on every edge, routing through
the centre gap (about 700 signals against about 3,900 tracks), Metal5 over
the SRAMs, the average read-port load, the stream row rate at full load and
the band heights against the macro size.
