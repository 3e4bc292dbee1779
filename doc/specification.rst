========================
Tarbes-EVB specification
========================

Design
======

Tarbes-EVB takes the cluster frames of twelve tracker links and builds one
event per bunch crossing for the uplink. Each link delivers 16-bit words on
``link_clk`` (80 MHz). The block checks every frame, stores its clusters in a
link buffer, lines up the twelve links by crossing number and sends each event
as one packet of 64-bit rows on an AXI4-Stream master on ``core_clk``
(140 MHz). Configuration arrives in-band on link 0 and replies leave in-band
on the stream.

The block is flat, with one sign-off level ``tarbes_evb`` and two ECO
revisions of it (``tarbes_evb_eco1`` and ``tarbes_evb_eco2``). It is built in
IHP SG13G2 from about 55,000 standard cells at ``HDR_DEPTH`` 4 (the plan's
31,000 was low, design review R12) and
eight two-port 256x32 SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist). It is laid out
as a 5:1 strip between the link deserializer row to the south and the uplink
serializer to the north.

Data moves through the block in this order:

- Twelve link decoders (link clock) check sync, header parity and cluster
  count, pack two clusters a word into their lane of a link buffer and push a
  13-bit header entry into the lane's header queue when the frame ends.
- Six link buffers each hold two lanes in one SRAM. Port A is written on the
  link clock, port B is read on the core clock by a read engine that
  prefetches words to the compaction point.
- Twelve aligners (core clock) hold the two oldest header entries of their
  lane and the status of each against the crossing being built.
- The sequencer retires the event being built once every enabled link is
  resolved, pops the heads it used and moves to the next crossing.
- The compactor gathers the clusters of present and truncated links in layer
  order, four a cycle, into one slot of the event buffer.
- The output unit sends the event's header row and then its cluster rows, in
  crossing order, with replies to configuration accesses between packets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - unit
     - count
     - clock
     - job
   * - ``evb_link_decoder``
     - 12
     - link
     - frame checks, cluster packing and header push, on link 0
       also configuration frames
   * - ``evb_link_buffer``
     - 6
     - both
     - one SRAM for lanes 2k and 2k+1, written pointers, read engine,
       read-pointer catch-up counters
   * - ``evb_header_queue``
     - 12
     - both
     - flop queue of ``HDR_DEPTH`` entries with Gray pointers
   * - ``evb_aligner``
     - 12
     - core
     - transport stages, two-entry head buffer, statuses against B and B+1
   * - ``evb_sequencer``
     - 1
     - core
     - completion loop, timeout, configuration apply, descriptors and
       compactor commands
   * - ``evb_compactor``
     - 1
     - core
     - two-deep command queue, prefix offsets in layer order, staging of
       8 words per lane, a registered row share per lane, masked row writes
   * - ``evb_event_buffer``
     - 1
     - core
     - two SRAMs as 64-bit rows (16 slots of 16 rows), 16-entry descriptor
       queue
   * - ``evb_output``
     - 1
     - core
     - header, cluster and reply rows onto the stream
   * - ``evb_config``
     - 1
     - both
     - four-entry configuration queue, registers, reply payload
   * - ``evb_domain_bridge``
     - 1
     - both
     - restart rounds and overflow-guard handshake between the domains
   * - wrappers
     -
     -
     - ``evb_sram_2p_256x32``, ``evb_clock_gate`` (sg13g2_slgcp_1),
       ``evb_sync``, ``evb_reset_sync``

The parameter ``NUM_LINKS`` is fixed at 12. ``HDR_DEPTH`` is even and may lie
between 4 and 12, and it was to bring the cell count nearest the plan's
31,000. Each entry costs about 600 cells over the twelve lanes, so the whole
range moves the count by about 5,000 cells. The ceiling on cells is twice the
plan's estimate (62,000).

``HDR_DEPTH`` is 4. The first synthesis, with the planned depth of 8, gave
79,914 cells, above the ceiling. The compactor was then rewritten at about
half its size, and the depth was set to 4, the smallest allowed, because the
count lies far above 31,000 at every depth. Run 3 gave 53,411 cells at depth 4
(11,801 flops and 245 clock gates), run 9 gave 51,619, and run 17, with the
compactor's row shares, 55,041 (11,950 flops), each without the synthesis
buffers that the flow removes at the floorplan (3,769 in run 17).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - name
     - kind
     - value
   * - ``core_clk``
     - clock
     - 7.143 ns (140 MHz) in ``func``, 40 ns in ``shift``
   * - ``link_clk``
     - clock, one for all twelve links
     - 12.5 ns (80 MHz) in ``func``, 40 ns in ``shift``, asynchronous to
       ``core_clk``
   * - ``core_rst_n``, ``link_rst_n``
     - asynchronous resets, active low
     - ``core_rst_n`` asserted asynchronously and released through
       ``evb_reset_sync``, ``link_rst_n`` asserted and released through a
       two-stage ``evb_sync`` on ``link_clk``, both bypassed while
       ``test_mode`` is 1
   * - ``func``
     - sign-off mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - sign-off mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 25 MHz

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns on both clocks in
both modes. Setup and hold are signed off at slow_1p08V_125C and at
fast_1p32V_m40C, each with 5% OCV early and late, and hold is repaired at
both corners. The slow corner matters for hold here because the SRAM write
pins need about 1.03 ns of hold at slow (A_DIN, A_BM) against about 0.40 ns at
fast, and delay cells scale less than that between the corners.

The SRAM has no m40C view, so its fast_1p32V_m55C view stands in at the fast
corner. Fast-corner figures on SRAM paths are therefore estimates.

Functional operation needs ``core_clk`` faster than ``link_clk``: between two
rising edges of ``link_clk`` there must be a rising edge of ``core_clk``. The
restart round relies on it for the link buffer's written pointer (section
Proofs). In ``shift`` the rounds do not run.

Link frames
===========

Every link word is 16 bits. Bit 15 is 1 in a header and 0 in a cluster word.
Bit 14 of a header gives its type, 0 for an event frame and 1 for a
configuration frame. A lane may assert ``link_valid`` at most every other
link cycle.

Event frame
-----------

An event frame is a header followed by as many cluster words as the header's
count.

.. list-table:: Event header
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15]
     - 1 (header)
   * - [14]
     - 0 (event frame)
   * - [13:8]
     - crossing number
   * - [7:2]
     - cluster count C, 0 to 63
   * - [1]
     - truncation bit, set by the front end
   * - [0]
     - parity, chosen so that the XOR of all 16 bits is 0

.. list-table:: Cluster word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15]
     - 0
   * - [14:0]
     - cluster payload

Configuration frame
-------------------

A configuration frame is accepted on link 0 only. It has exactly two words, a
header and one data word.

.. list-table:: Configuration header
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15]
     - 1 (header)
   * - [14]
     - 1 (configuration frame)
   * - [13]
     - 1 for a write, 0 for a read
   * - [12:8]
     - register address
   * - [7:1]
     - tag, returned in the reply
   * - [0]
     - parity, chosen so that the XOR of all 16 bits is 0

.. list-table:: Configuration data word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15]
     - 0
   * - [14:12]
     - 0, any other value drops the frame
   * - [11:0]
     - write data (ignored for a read)

Decoder rules
-------------

After reset the decoder hunts. It drops every cluster word until a header
with good parity arrives. A good event header with count C opens a frame. A
frame with C = 0 is complete at its header, and any other frame is complete
when its C-th cluster word has arrived. The decoder then pushes one header
entry of 13 bits into the lane's header queue.

.. list-table:: Header queue entry
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [12:7]
     - crossing number
   * - [6:1]
     - number of clusters written to the link buffer
   * - [0]
     - truncated

The cases outside a normal frame are handled as follows:

- A header with bad parity is dropped and the decoder hunts again. The frame
  is lost, and its crossing later times out as missing on that link.
- A header of either type that arrives while a frame is open closes that
  frame as truncated with the clusters received so far. The new header is
  then handled itself.
- Cluster words outside a frame are dropped. A frame with more cluster words
  than its count is therefore complete and present, and the extra words are
  lost.
- A configuration frame on links 1 to 11 is a format error. It is dropped and
  the decoder hunts.
- A configuration header on link 0 whose next word is a header is dropped
  without an access, and the next header is handled itself. A data word with
  bits [14:12] other than 0 also drops the frame. Neither sets the
  configuration overflow flag.
- An event frame is admitted at its header only if the lane is running and
  its header queue has a free entry. A frame that is not admitted is dropped
  whole, with no word written and no push. A full header queue also starts
  the overflow guard.
- A configuration frame is admitted only if link 0 is running and the
  configuration queue has a free entry. One that finds the queue full is
  dropped and sets the sticky configuration overflow flag.
- When a cluster word finds the link buffer full, its clusters are dropped
  and the frame is marked truncated. The clusters that are written keep their
  arrival order, and the pushed count is always the number written.

The truncated flag of an entry is the OR of the header's truncation bit, a
count mismatch (a frame closed early) and a buffer overflow.

A lane is not running during its own link reset, while a restart round
holds the link side (section Restart round) and while the overflow guard
holds (section Overflow guard). Every frame whose header arrives on a lane that is
not running is dropped, configuration frames included. Such a drop does not
set the configuration overflow flag. An event frame that is open when its
lane stops is closed at once as truncated with the clusters written so far,
and its entry is pushed. A single cluster that waits for its pair is lost in
that case, and the count says so. An open configuration frame is dropped.

The decoder timing is fixed, because the latency is defined from it. Let E0
be the link edge at which the frame's last word (its header when C = 0)
enters the decoder's input register. The entry is pushed, written and the
write pointer advanced, exactly at edge E0+3. The frame's last SRAM word is
written at E0+3 or earlier.

Link buffer word
----------------

A link buffer word carries two clusters of one lane as
``{v1, c1[14:0], v0, c0[14:0]}``, with v set for a valid cluster. The last
word of a frame with an odd count has v1 = 0 and c1 = 0. A frame takes
ceil(count / 2) words. Frames start on a word boundary and follow each other
in push order in the lane's ring of 128 words, so no start address is stored.

Stream packets
==============

Each event leaves as one packet: a header row, then one cluster row for every
four kept clusters. A reply to a configuration access is a packet of one row
of its own type. A reply is never placed inside an event packet.
``m_axis_tlast`` is set on the last row of every packet, which is the header
row itself when an event keeps no cluster. Only the first row of a packet
carries a row type, since a cluster row uses all 64 bits for clusters. There
is no TUSER, TKEEP or TSTRB.

.. list-table:: Event header row
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63:62]
     - row type 2'b10 (event)
   * - [61:56]
     - crossing number
   * - [55:49]
     - kept cluster count, 0 to 64
   * - [48:39]
     - received cluster count, 0 to 756, the sum of the counts of present and
       truncated links
   * - [38]
     - overflow, reserved and 0 in the base revision
   * - [37:24]
     - reserved, 0
   * - [23:0]
     - link status, link k at [2k+1:2k]: 00 disabled, 01 present,
       10 truncated, 11 missing

An event has ceil(kept / 4) cluster rows. Position p of the event (p from 0
to kept - 1) goes to row p / 4, at bits [16(p mod 4) + 15 : 16(p mod 4)], as
``{1'b1, payload[14:0]}``. Unused positions of the last row are 16'h0000.

.. list-table:: Configuration reply row
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63:62]
     - row type 2'b11 (reply)
   * - [61:57]
     - register address
   * - [56:50]
     - tag
   * - [49]
     - 1 for a write, 0 for a read
   * - [48]
     - configuration overflow, STATUS[0] after the access
   * - [47:12]
     - reserved, 0
   * - [11:0]
     - register value after the access

Registers
=========

The registers are 12 bits wide and are read and written by configuration
frames on link 0. Every access gets exactly one reply.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - address
     - name
     - reset
     - contents
   * - 0x00
     - LINK_ENABLE
     - 0xFFF
     - bit k enables link k
   * - 0x01
     - TIMEOUT
     - 0x400
     - timeout in core cycles
   * - 0x02
     - LAYER_MAP0
     - 0x210
     - layers of links 0, 1, 2 at [3:0], [7:4], [11:8]
   * - 0x03
     - LAYER_MAP1
     - 0x543
     - layers of links 3, 4, 5
   * - 0x04
     - LAYER_MAP2
     - 0x876
     - layers of links 6, 7, 8
   * - 0x05
     - LAYER_MAP3
     - 0xBA9
     - layers of links 9, 10, 11
   * - 0x06
     - EARLY_COMPLETE
     - 0
     - reserved for the early-completion enable, reads 0, writes are ignored
   * - 0x07
     - DROP_COUNT
     - 0
     - reserved for the drop counter, reads 0, writes are ignored
   * - 0x08
     - STATUS
     - 0
     - bit 0 is the sticky configuration overflow flag, writing 1 to bit 0
       clears it, bits [11:1] read 0
   * - 0x09 to 0x1F
     -
     - 0
     - read 0, writes are ignored

The reset layer map gives link k layer k, so the reset layer order is the
link order. The access rules, the apply point and the outcome of colliding
requests are given in the interface specification (Tarbes-EVB interface,
sections Registers and Colliding requests).

Event building
==============

Crossing comparison
-------------------

The sequencer holds the build crossing B. A head entry with crossing X is
compared by d = (X - B) mod 64. It is current when d = 0, ahead when d is 1
to 31 and late when d is 32 to 63.

The sequencer starts in SYNC after a core reset, after a link-domain restart
and after the overflow guard, and it returns to SYNC when every link is
disabled. In the first cycle in which an enabled link has a visible head, B
is loaded from the head of the lowest-numbered such link. One settle cycle
follows with no retire and no discard of a late head, because the aligners
follow B only through retires and need that cycle to compare their entries
with the new B. The sequencer then goes to RUN. From then on B advances by
exactly one at every retire, so every crossing from the first one gets
exactly one packet, in order, until the next SYNC.

Completion rule
---------------

An enabled link is resolved in two cases:

- Its head is current. The link is then present, or truncated when the
  entry's truncated flag is set.
- The timeout has run out. The link is then missing, whether it has no head
  or an ahead head.

A disabled link is always resolved with status disabled. The sequencer
retires the event in RUN when every enabled link is resolved and all of the
following hold:

- At least one enabled link has a visible head. With every link disabled
  nothing retires, and the sequencer returns to SYNC.
- A descriptor entry is free and the compactor's command queue has space.
- There was no retire and no skip-only command in the cycle before.
- No configuration access is waiting (section Configuration apply).
- The link side is not restarting. The lane clear that follows a restart
  must find every retired event already with the compactor.

At the retire it pops the current heads, clears the timeout counter and
moves B to B+1.

Late heads of enabled links and every head of a disabled link are discarded.
They are popped without a retire and their words are skipped in the link
buffer. The discarded words of a lane are counted since the last retire and
travel in the next event's compactor command, so the compactor skips them in
their turn, after every event retired before the discard. A frame discarded
in a retire cycle counts towards the next event's skip, because the retiring
event's skip count is already taken.

While no event is forming, that is while no enabled link has a visible head
(also with every link disabled), the sequencer sends the skips in a skip-only
command. This leaves out the B load and settle cycles, whose discards are
skipped by the first event's command. A skip-only command uses no link,
pushes no descriptor and names the slot of the last descriptor,
whose done mark is already set or will be set by an earlier command. Lanes
that only discard therefore do not fill their buffers while no event
retires. A skip-only command is not sent in the cycle after a retire or
another skip-only command, nor while the link side restarts.

A head that is ahead waits in its queue until B reaches it. A head more than
31 crossings ahead is seen as late and discarded.

Timeout
-------

The timeout counter is cleared at every retire and whenever the sequencer is
not in RUN. It counts one in
each core cycle in which at least one enabled link has a head registered in
its aligner (cycle 3 of the planned latency) and holds otherwise, saturating at 4095. The timeout has run out when the count
is at least TIMEOUT. With TIMEOUT = 0 an event retires as soon as an enabled
link has a visible head, and every link without a current head is missing.

Note that a lane holds ``HDR_DEPTH`` + 2 frames (queue and head buffer),
but a frame's queue entry stays taken from its push until the read pointer
has come back to the link side, so an event that waits has less room than
that. While an event waits for a missing link, the other links must not run
out of room before the timeout, or the overflow guard stops every lane. At
``HDR_DEPTH`` 4 and full load with frames of n clusters (a frame every
(n + 1) x 25 ns), the longest TIMEOUT that loses no crossing while one link
leaves out a crossing is 17.5 n + 7 core cycles, rounded down: 7 at n = 0,
164 at n = 9 (1.17 us) and 357 at n = 20, which is one frame and 10.5 cycles
less than the ``HDR_DEPTH`` + 2 frames give (``scripts/bench_room.sh``
measures it). The reset value (1024 cycles) suits low rates.

Layer order and slot overflow
-----------------------------

The kept clusters of an event are those of its present and truncated links,
with the links sorted by (layer, link index) ascending and each link's
clusters in arrival order. Only the first 64 are kept, because a slot holds
16 rows of four. Clusters past the 64th are dropped, never read from the link
buffer, and counted only in the received count. In the base revision the
overflow bit of the header row stays 0.

The retire stage captures LINK_ENABLE and the layer map for the event. One
cycle after the retire the received and kept counts are summed from the
captured values, and the descriptor and the compactor command are pushed in
the same cycle. The command carries the captured layer map (``cmd_layer``),
so a later write of the map never reaches an event already retired. The
compactor never reads the configuration registers.

Descriptors and slots
---------------------

The event buffer holds 16 descriptors in a queue of flops. An event's slot is
the index of its descriptor, and its rows sit at address slot x 16 + row. A
reply takes a descriptor entry and no rows. The output unit sends the header
row as soon as the descriptor is at the head of the queue and the cluster
rows once the slot is done. The entry is freed when the output unit takes
the packet's last row into its four-row buffer. The output register holds
one more row, so a stalled stream holds up to five rows beyond the 16
descriptors. With only accesses arriving, 25 are answered before the first
reply leaves (16 in descriptors, five in the output unit and four queued).

Compaction
----------

The compactor takes one command per event into a queue of two entries. A
command holds the slot, the used cluster count and the skip words of every
lane, and the captured layer map. In the first stage the compactor orders
every pair of lanes by (layer, link index) from the map. The prefix offsets
of the lanes in layer order are then summed over three cycles, two bits of
the counts at a time. An offset of 64 or more only sets a flag, since those
clusters are not kept.

The queue has space while either entry is empty. A command moves on from
the first entry when the second is empty or starts its event in that cycle.
A command whose used counts are all zero (an event that keeps no cluster, or
a skip-only command) needs no sums, and its event can start in the cycle
after it enters the second entry. Such commands pass at one every other
cycle, the highest rate of retires. With frames of no cluster at full load
the events queued behind one that waited for its timeout therefore retire
two cycles apart and win back 1.5 cycles a crossing. A command with
clusters stays at least three cycles in the second entry, and its sums
overlap the rows of the event before.

Each lane has 8 words of staging at the compaction point. A word sits in the
entry given by its lane address modulo 8, because the read engine never
fetches more than 8 words ahead of the lane's staging head. Every word that
arrives is staged, also a word of a tail that will be skipped, so the staged
words always run from the head to the next address due. At the start of an
event each lane's head moves past the event's skip words, and past the whole
frame when none of its clusters is kept. Words still to come in such a stretch
are skipped by the read engine, which moves its fetch pointer up to the
staging head, never past the written pointer, and reads nothing there.
The fetch pointer never runs more than the staging depth ahead of the head,
so the read engine takes any larger distance as a skip ahead. A skip can
reach 137 words (a full ring of 128, the holding register and the 8 staged
words), more than half the range of the 8-bit pointer.

Rows are written in order, at most one row a cycle. Each row write carries a
bit mask, so a row shared by several lanes is built in one write or over
several cycles, and the unused positions of the last row are written as zero.
The compactor marks the slot done after the last row write (also for an event
with no kept cluster).

Each lane works out its own share of a row beside its staging and registers
it. A share holds the row number, a mask of the four positions and the lane's
clusters already rotated to their positions, with zero elsewhere. The staging
is read for this as four banks of cluster halves. A share is taken for the
row of the lane's next kept cluster, whatever row is current, and covers the
staged clusters up to the end of that row or up to the lane's last kept
cluster. A lane takes a share only in a cycle in which its share register is
empty or is being written, and only then moves its staging head and position
on. A share for a row ahead of the current one is held until the row reaches
it. This one share per lane is the compactor's only work ahead.

In each cycle the compactor writes every registered share whose row is the
current row. The masks and clusters of those lanes are ORed into the row
write, and the row is complete when the positions written in earlier cycles
and in this one cover every position that the row needs (all four, or up to
the last kept cluster in the last row of the event). A twelve-input OR of masks
and clusters reaches the row write, and the row-complete decision goes back
out to the lanes in the same cycle. Each lane registers whether its share is
written in the next cycle, worked out from the next values of its share, the
event state and the row, so the decision only selects among three
precomputed hit values at each lane (event start, row complete, row held).
An assertion compares the registered hit with the row compare in every
cycle of every bench test.

The share register adds one cycle between staging and the row write, so the
first row of an event is written 5 cycles after its command is pushed to an
idle compactor. A lane makes shares only of its own kept clusters, which all
lie in rows up to the last one, so every share has been written when the
event ends. The next event may start in the cycle of that last row write.
This is the case when every lane has taken its last share and holds none for
a row before the last row, because the writes of that cycle then complete
the event. The start then finds every share register empty or being written,
and back-to-back events lose no cycle to the share register. An event that
keeps no cluster waits until the event before has ended, because both would
mark a slot done in the same cycle.

The staging depth and the scheme come from the cycle model
(model/cycle_model.py with its sweep, model/cycle_model_sweep.txt). With
twelve fully loaded lanes, 4 words of staging miss the event budget by about
10 cycles in order and drain a backlog of 4 to 16-cluster frames at only
339 M clusters/s with work-ahead. 6 words drain it at 361 M in order and
440 M with work-ahead. At 8 words the compactor keeps the budget at every
frame size from 0 to 63 on 1 to 12 loaded lanes, and drains the backlog at
519 M clusters/s in order, where work-ahead adds less than 1 M. So the
compactor works in order, with no work-ahead beyond one share per lane. The
model includes the share register and leaves that share out.

The compactor reports idle when it holds no command, no event and no share,
and no done mark is pending. For the lane clear of a restart the core also
waits until no command is being pushed in that cycle, because such a command
belongs to an event retired before the restart began.

Configuration apply
-------------------

The sequencer applies at most one queued configuration access per cycle, in a
cycle with a free descriptor entry and no retire in the cycle before. It
pushes the reply into the descriptor queue in that cycle. Retires are gated
by a registered copy of the configuration queue's valid (``cfg_waiting``),
which keeps the queue's pointer compare out of the completion loop. An
access is therefore applied at the earliest one cycle after it becomes
visible to the core, and from that cycle no event retires until it has been
applied. Retire and apply never fall in one cycle, and a queued access never
waits behind a stream of events.

So the reply leaves after every event retired before the apply and before
every event retired after it. Each event uses the LINK_ENABLE and layer map
values at its retire, and a new TIMEOUT counts from the cycle after the
apply.

Back-pressure
=============

While ``m_axis_tready`` is low the output holds its row. The effect then
spreads back through the block in this order:

- The compactor fills the remaining slots, and the descriptor queue fills.
- The sequencer stops retiring, and the aligners keep their heads.
- The header queues and link buffers fill from the links, which have no flow
  control.
- A cluster word that finds its buffer full is dropped, and its frame is
  marked truncated.
- A good event header that finds its header queue full is dropped, and the
  overflow guard stops every lane.

The configuration queue also fills, and frames past its four entries are
dropped with the sticky flag. When ``m_axis_tready`` rises again the backlog
leaves at one row a cycle.

Overflow guard
--------------

The six-bit crossing number repeats every 64 crossings. Without a guard a
long stall could leave an old frame in one queue while another queue, after
dropping frames, receives a frame 64 crossings later with the same number,
and both would count as present in one event.

When a good event header finds its header queue full, the frame is dropped
and the link side stops every lane. From then on every lane drops every new
frame at its header, and frames open at the stop are closed as truncated
(section Decoder rules). Once their entries are pushed, three link cycles
later, the link side raises its stop flag. The core side reports drained once
every header queue and every aligner head buffer is empty, which happens as
the remaining events retire and late heads are discarded, and its sequencer
goes to SYNC in that cycle. The link side then drops its stop flag, and when
the drained flag has fallen it releases every lane at once. Each lane takes
frames again from its next good header. The crossings dropped during the
guard have no packet.

Resets
======

Each domain has its own reset. In the core domain ``evb_reset_sync`` asserts
it asynchronously and releases it after two edges of ``core_clk``. The link
domain's reset passes through a two-stage ``evb_sync`` on ``link_clk``, so it
is asserted as well as released at the second link edge after the pin
changes, or at the third when the first stage resolves late. The link
registers that a lone link reset clears feed the state that outlives it (the
list below and the SRAM writes), and an asynchronous clear between two edges
could tear that state. The ``evb_sync`` is cleared directly when both pins
are low, and in ``test_mode`` both domains take the pin straight through.
Two more reset synchronizers give each domain a reset that is asserted only
while both pins are low (``both_rst_n_core``, ``both_rst_n_link``). A
domain's own reset is the AND of its own synchronizer and its both-domain
synchronizer, so a domain never leaves its own reset ahead of the reset of
both. The two synchronizers of one common release can resolve a cycle apart,
and the round would then start while its flags were still held in reset
(section Protocol models).

A pointer that the other domain samples must never change by more than one
Gray step while that domain still relies on it. The following are therefore
reset directly only with both domains:

- the write and read pointers of every header queue and of the configuration
  queue
- the written pointers and holding registers of the link buffers
- the read catch-up pointers of the link buffers
- the three round toggles of ``evb_domain_bridge`` and the synchronizers of
  every round flag

A lone reset clears these pointers through a restart round instead. The
holding register must also outlive a lone link reset, because a frame's last
word can wait there for one link cycle after the frame's header is pushed,
and the core may already have taken that frame. The core's own copies of the
written pointers and its fetch pointers are reset with the core domain, since
the link side never samples them.

Restart round
-------------

A restart is a round that only the link side starts. Four flags cross
between the domains. Three of them are toggles, and the core's request for a
round is a level.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - flag
     - from
     - meaning
   * - ``link_round``
     - link
     - toggles to start a round
   * - ``core_ack``
     - core
     - takes the round's value once the core side has cleared
   * - ``link_done``
     - link
     - takes the round's value once the link side has cleared
   * - ``core_kick``
     - core
     - high from a core reset until a round reaches the core side

A round is pending while ``link_round`` differs from ``link_done``. The link
side starts a round at the release of its own reset when none is pending,
and in any later state when it sees the kick high. No lone reset changes a
toggle, so it never leaves a stale level that the other side could take for
an answer. The kick is a level because two core resets within one round
would cancel as toggles, and the core side would then wait for a round that
never comes. It falls when the core side takes the round, one or more core
cycles ahead of the acknowledge, and the link side looks at it again only
three link cycles after the acknowledge. Rounds never overlap, and a link
reset in the middle of a round continues that round.

#. The link side toggles the request and holds (``link_hold``). It admits no
   frame on any lane, and its pointers keep their values.
#. The core side sees a new round and leaves RUN for DOWN
   (``core_link_down``). The header and configuration queues read as empty
   and their read pointers are cleared, the aligners flush their head
   buffers and transport stages, and the sequencer goes to SYNC and retires
   nothing. Events already retired are finished.
#. Once the compactor is idle and no command is being pushed, the lane clear
   pulse (``core_lane_clear``) resets each lane's core-side data pointers and
   staging, and the acknowledge toggles at that same edge.
#. The link side sees the acknowledge and clears its queue write pointers,
   written pointers and holding registers (``link_clear``). One link cycle
   later it sets done, and each lane takes frames again from its next good
   header.
#. The core side sees done and runs. Until then it holds the queues empty.

These rules hold for a round:

- The acknowledge changes at the edge of the lane clear, so the link side
  cannot run ahead of that clear.
- Done follows the link clear by one link cycle, so the cleared pointers
  cross ahead of it. Otherwise the core could resume on a stale copy and
  apply a queued configuration access a second time.
- A stopped decoder still pushes its open frame a few cycles later, so the
  link side clears its pointers only after three link cycles without a run.
- The core side clears its queue read pointers only inside a round, once
  the link side holds, because until then the link side still reads them
  (for example in the overflow guard). After a lone core reset the core
  holds the queues empty (``core_hold``) until its round reaches DOWN.
- The kick ends the overflow guard. The link side starts a round from its
  stop and release states as well as from RUN.
- Each flag is a flop of its own, so no decode glitch reaches a
  synchronizer.

Link reset alone
----------------

- The decoders drop their frames in progress and take no word.
- At the release the link side starts a round, or continues the one in
  progress. Frames not yet retired are dropped, and queued configuration
  accesses get no reply.
- Events already retired are finished from the SRAM, which keeps its
  contents. The written pointers and holding registers keep their values
  until the link clear. Every packet keeps the row count of its header row
  and ends with ``m_axis_tlast``.
- The registers keep their values.

Core reset alone
----------------

- Everything in the core domain returns to reset, apart from the queue read
  pointers, the catch-up pointers and the round flags with their
  synchronizers. The registers return to their reset values. A packet in
  flight is cut, and ``m_axis_tvalid`` is low from the assertion until the
  first packet after the reset.
- At the release the core raises the kick and holds the queues empty. The
  link side sees the kick and starts a round, in which the core clears its
  read pointers. Frames in progress and frames queued are lost, including
  frames that a lane takes before the round starts. A configuration overflow
  mark held on the link side survives and shows in the first reply after
  the reset.

Both resets
-----------

The two resets count as asserted together when they overlap for at least
four cycles of ``core_clk``. Every flop of both domains is then cleared
directly. The link side starts a round at its release, and the core's kick
can add a second one. A shorter overlap must also recover, either as a reset
of both or as two lone resets, and the link side then takes frames within
the longer of the two recovery bounds below.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.
``m_axis_tvalid`` is 0 during ``core_rst_n``. The link side enters its reset
at the second or third link edge after ``link_rst_n`` falls, and no word
taken after the fall joins a pushed entry, so ``link_valid`` is ignored from
the fall on. A frame whose last word came two or more link edges before the
fall still has its entry pushed, and one whose last word came at the last
edge before the fall may have it pushed or not.

Minimum length and recovery
---------------------------

A reset must be asserted for at least four cycles of its own clock while that
clock runs. The core reset clears the core domain's flops at once and the
link reset at its second or third link edge, and the four cycles let the
two-stage release of the reset synchronizer start from a cleared state with
margin. The rounds need no longer reset, because a lone reset leaves the
round flags alone and every request stays until it is answered.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - reset
     - minimum in ``func``
     - recovery (lanes take frames again)
   * - ``core_rst_n`` alone
     - 28.6 ns (4 core cycles)
     - within 40 link cycles (500 ns) of the release
   * - ``link_rst_n`` alone
     - 50 ns (4 link cycles)
     - within 40 link cycles (500 ns) of the later of the release and the
       compactor going idle
   * - both
     - each its own, overlap at least 28.6 ns
     - within 40 link cycles (500 ns) of the later release

The recovery bounds come from the rounds. A flag takes at most three edges
of the receiving clock to cross and one more to act on. With the compactor
idle, a round takes at most 6 core cycles and 6 link cycles from the request
to the lanes running: the request, the lane clear with the acknowledge, the
link clear and done.

- After a lone core reset the reset synchronizer and the kick add 3 core
  cycles and 4 link cycles, so the lanes run within 9 core cycles and 10
  link cycles of the release, about 190 ns. A core reset inside a round
  first lets that round finish, which gives at most 12 core cycles and 13
  link cycles, about 250 ns.
- After a lone link reset the round starts 3 link cycles after the release.
  From the later of the release and the compactor going idle the lanes run
  within 9 link cycles and 6 core cycles, about 160 ns.
- After both resets a round for the kick can follow the first one, at most
  16 link cycles and 12 core cycles from the later release, about 290 ns.

We give 500 ns, which leaves margin. The compactor is idle once it has
written every event retired before the reset. It holds at most 16 events
and writes one in at most 48 core cycles (a 64-cluster event from the two
lanes of one SRAM is 33 reads), so the wait is at most 768 core cycles
(5.4 us).

A frame whose header arrives before the release is dropped, and a frame whose
header arrives after the bound is taken. A frame in between is either taken
whole or dropped whole. The first packet after a core reset is the event of
the first crossing seen after it.

Latency
=======

Latency is defined at the ports, with the stream idle and ``m_axis_tready``
high:

- E0 is the ``link_clk`` edge that takes the last word of the last of the
  event's frames to complete.
- t_push = E0 + 3 link periods, the edge at which the decoder pushes the
  entry.
- Cycle 0 is the second ``core_clk`` rising edge strictly after t_push, when
  the entry has passed the two synchronizer stages.
- The latency is the number of core cycles from cycle 0 to the edge at which
  the event's header row is transferred (``m_axis_tvalid`` and
  ``m_axis_tready`` high).

It is measured on events in which every enabled link is present or truncated
and whose previous packet has left before cycle 0. Events whose t_push lies
within 0.1 ns of a core edge are left out, because the first synchronizer
stage may take the pointer at that edge or the next. Every event must leave
within 10 cycles.

The latency is 7 cycles for most events. It is 8 or 9 cycles when a frame is
discarded just before the retire, that is, when a disabled link's frame ends
one or two link edges before the event's last frame, or when a late frame
lies just ahead of the current one on an enabled link. The first event after
a SYNC whose frames become visible in one cycle takes 9 cycles, because the
B load and the settle cycle come first.

.. list-table:: Planned latency
   :header-rows: 1
   :widths: 15 85

   * - core edge
     - stage
   * - 0
     - write pointer at the synchronizer output, entry visible
   * - 1, 2
     - two transport stages to the compaction point, the same for every lane
       so that the latency does not depend on which link completes last
   * - 3
     - head buffer and aligner statuses registered
   * - 4
     - retire, pops and B+1 registered
   * - 5
     - received and kept counts, descriptor and command pushed
   * - 6
     - output register takes the header row
   * - 7
     - header row transferred

This leaves 3 of the 10 cycles, and the latency run measures 7 cycles on
events without such discards (section Verification). From E0 to the header row the block takes 37.5 ns,
then one to two core periods to cycle 0, then 50 ns, about 95 to 102 ns in
all.

Throughput
==========

Twelve fully loaded links bring one word every other link cycle each, which
is 40 M words/s per link including headers. With n clusters a frame a link
sends 40/(n + 1) M frames/s, so the block must build that many events and has
3.5(n + 1) core cycles for each. An event keeps min(12n, 64) clusters and
takes 1 + min(3n, 16) rows. The busiest read port reads the kept words of its
two lanes in the reset layer order.

.. list-table:: Throughput budget at full load (reset layer map)
   :header-rows: 1
   :widths: 8 13 13 10 10 14 16 16

   * - n
     - events (M/s)
     - cycles an event
     - kept
     - rows
     - rows (M/s)
     - stream busy
     - busiest port busy
   * - 0
     - 40.0
     - 3.5
     - 0
     - 1
     - 40.0
     - 29%
     - 0%
   * - 1
     - 20.0
     - 7.0
     - 12
     - 4
     - 80.0
     - 57%
     - 29%
   * - 3
     - 10.0
     - 14.0
     - 36
     - 10
     - 100.0
     - 71%
     - 29%
   * - 5
     - 6.67
     - 21.0
     - 60
     - 16
     - 106.7
     - 76%
     - 29%
   * - 6
     - 5.71
     - 24.5
     - 64
     - 17
     - 97.1
     - 69%
     - 24%
   * - 9
     - 4.00
     - 35.0
     - 64
     - 17
     - 68.0
     - 49%
     - 29%
   * - 20
     - 1.90
     - 73.5
     - 64
     - 17
     - 32.4
     - 23%
     - 27%
   * - 63
     - 0.63
     - 224.0
     - 64
     - 17
     - 10.6
     - 8%
     - 15%

The stream is busiest at n = 5, with 106.7 M rows/s against the 140 M that
``core_clk`` gives. No read port is busy more than 29% of the cycles on
average, but a port reads every cycle while one of its lanes is drained. The
compactor needs at least ceil(kept / 4) cycles an event and at least the
busiest port's word count. A lane delivers only one word (two clusters) a
cycle, so a compactor that drains one lane at a time takes longer than the
budget from about n = 9. The compactor must meet 3.5(n + 1) cycles at every
n and under every layer map, and the cycle model sets its staging depth and scheme from that (section
Compaction).

When a backlog drains, the stream needs 17 rows for a 64-cluster event and
13 for a 48-cluster one, which bounds the delivered rate at 527 and 517 M
clusters/s. The goal is at least 480 M clusters/s on frames of 4 to 16
clusters, so the compactor must write a 64-cluster event in 18.6 cycles on
average, 3.4 clusters a cycle. The workload run measures the delivered rate
(section Verification).

Completion loop
===============

The decision that retires the head event is a single-cycle loop. It starts at
the registered aligner statuses, takes an AND over the enabled links of
"resolved", forms the retire, selects the pops and the next B, and ends at the
aligner state registers. It holds no compare and no queue read. Each aligner
keeps the statuses of its head and of its next entry against both B and B+1,
and computes the compares for B+2 and for the entry arriving from the
transport stages outside the loop. The loop only selects among them by
retire and pop, so every status it reads equals a fresh compare after a
retire with a pop, a retire without one (missing or disabled link), a pop
without one (late head) or neither. The loop decides in one cycle. A retire
is followed by at least one cycle without one, because its descriptor and
command are pushed a cycle later, and full load needs a retire only every
3.5 cycles.

The aligners and the sequencer sit together at the compaction point, so the
loop has no long wire. The depth below is estimated from the kit's cell
delays at the slow corner with about 20 fF of load. The routed timing report
replaces it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cells
     - delay (ns)
   * - status register, clock to output
     - scan flop
     - 0.44
   * - resolved per link (current, timeout or disabled)
     - one AOI
     - 0.31
   * - AND over twelve links
     - NAND4, NOR3
     - 0.68
   * - retire (with any head, descriptor and command space, and the
       registered gates: RUN, previous retire, waiting access, restart)
     - AND4
     - 0.35
   * - fan-out to twelve aligners and B (about 150 loads)
     - two buffers, wire
     - 0.80
   * - pop and state select per aligner
     - AOI, MUX4
     - 0.73
   * - setup of the state register
     -
     - 0.34
   * - total, with 5% OCV
     - eight logic levels
     - 3.83

With the 0.21 ns setup uncertainty the loop takes about 4.0 ns of the
7.143 ns period, which leaves about 3.1 ns for wire inside the compaction
point and for skew.

Clock-domain crossings
======================

Every lane has four pointers that cross between the domains. Queue entries
and SRAM words are held data, qualified by these pointers, and are never
synchronized themselves.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - pointer
     - direction
     - code
   * - header queue write pointer
     - link to core
     - Gray over 2 x ``HDR_DEPTH`` states
   * - header queue read pointer
     - core to link
     - Gray over 2 x ``HDR_DEPTH`` states
   * - data written pointer
     - link to core
     - 8-bit Gray, one step for every word written
   * - data read pointer
     - core to link
     - 8-bit Gray catch-up counter
   * - configuration queue pointers
     - both
     - Gray over 8 states, as a header queue of four entries

For a depth that is not a power of two the queue pointers use the offset
reflected Gray code, so consecutive states differ in one bit, the wrap
included.

The written pointer moves by one for every word written, so it is Gray-safe
by construction, and a frame's last word is written at or before the edge at
which its header is pushed. The core's own read pointer jumps when words are
skipped. The value sent to the link side is therefore a separate catch-up
counter in the core domain, which moves by one each core cycle until it
equals the real read pointer. The link side computes its free space from that
counter, which lags, so the free space is never overstated. Skips cover only
words already visible to the core through the written pointer.

All synchronizers are ``evb_sync`` with two flops. The restart rounds of
``evb_domain_bridge`` use three toggles and a level kick, and the overflow
guard two single-bit levels (sections Restart round and Overflow guard). Each flag is a flop of
its own, so no decode glitch reaches a synchronizer, and its synchronizer is
reset only with both domains, so a lone reset never hides the other domain's
state.

Every path between the domains is bounded to one core period (7.1 ns) with a
maximum delay that ignores clock latency, and is left out of hold checks. The
bound keeps the skew between the bits of a pointer below the shortest step
interval (one core cycle, for the catch-up counter), and it brings held data
to the reader before the pointer that qualifies it has passed two
synchronizer stages.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - SRAM
     - instance
     - ports
     - contents
   * - LS0 to LS5
     - ``u_link_buffer[k].u_sram``
     - A write on ``link_clk``, B read on ``core_clk``
     - lanes 2k (words 0 to 127) and 2k+1 (words 128 to 255)
   * - ES0
     - ``u_event_buffer.u_sram_lo``
     - A write, B read, both on ``core_clk``
     - row bits [31:0], address slot x 16 + row
   * - ES1
     - ``u_event_buffer.u_sram_hi``
     - A write, B read, both on ``core_clk``
     - row bits [63:32], address slot x 16 + row

The macro instance inside each ``evb_sram_2p_256x32`` is ``u_macro``. Port A
only writes and port B only reads. A_DLY and B_DLY are tied to 1 and the BIST
inputs are tied inactive. The macro has no handling of a read and a write to
one address in the same cycle, so the design never does that. A link buffer
word is read only after the written pointer that covers it has crossed, and
is overwritten only after the catch-up pointer has passed it. An event row is
read only after its slot is done.

Port A of a link buffer takes lane 2k in even link cycles and lane 2k+1 in
odd ones. Each lane has a one-word holding register, and a decoder issues
words at least two link cycles apart, so a word waits at most one cycle for
its slot. Pair words come at least four cycles apart, but the single last
word of a frame with an odd count follows the word before it by two. Because
the space flag (``buf_space``) is registered, its count includes the word in
the decoder's output register as well as the holding register and the
written words. The read engine on port B reads one word a cycle for either
lane, up to 8 words ahead of the lane's staging head, which covers the round
trip to staging. The lane with fewer words staged goes first, and the two
take turns on a tie.

B_DOUT goes straight into a register beside the macro pins. The read path
margin at the slow corner follows from the kit's Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - ``core_clk`` period
     - 7.143
   * - setup uncertainty
     - -0.21
   * - B_CLK to B_DOUT at slow (0.1 ns clock slew, 5 fF)
     - -5.31
   * - 5% late derate on the access
     - -0.27
   * - setup of the capturing scan flop at slow
     - -0.34
   * - left for the B_DOUT wire and leaf skew
     - 1.01

About 1.0 ns is left, which is ample for a register beside the pins and
leaves no room for logic before it. The same register drives the transport
stages to staging at the compaction point.

Floorplan
=========

Area and outline
----------------

The plan started the outline from estimates. At RTL freeze it was derived
from the synthesized netlist of run 9, counting every register at the area of
its scan twin and leaving out the synthesis buffers that the floorplan
removes. The sum of cells and macros was divided by 0.44, the core height
rounded to whole rows (3.78 um) for an aspect of 5:1, and a margin of 9.6 um
at each side and 7.56 um at top and bottom gives the die. The outline is
fixed from then on (flow/floorplan.py holds the core of 4,579.68 x 914.76 um),
so the compactor's row shares raised the starting utilization to 45.74% in
run 17. Utilization counts standard cells and macros over the core. The long
edges face north and south.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - plan estimate
     - run 3 (synthesis)
     - netlist of run 9
   * - standard cells
     - 31,000 at about 24 um2 (over 7,000 scan flops at 63.5 um2), 0.74 mm2
     - 53,411 with 11,801 scan flops, 1.13 mm2 (21 um2 a cell)
     - 51,619 with 11,101 scan flops, 1.07 mm2
   * - SRAMs, 8 x 702.83 x 136.97 um
     - 0.77 mm2
     - 0.77 mm2
     - 0.77 mm2
   * - cells and macros
     - 1.51 mm2
     - 1.90 mm2
     - 1.84 mm2
   * - core at 44% utilization
     - 3.44 mm2
     - 4.31 mm2
     - 4.19 mm2
   * - core at 5:1
     - about 4,140 x 828 um
     - 4,638.72 x 929.88 um
     - 4,579.68 x 914.76 um
   * - die
     -
     - 4,657.92 x 945.00 um (4.40 mm2)
     - 4,598.88 x 929.88 um

RTL freeze is declared on the RTL of commit 8269456, which runs 9 to 11
synthesized, once run 11 had taken it to a routed GDS and through a full
sign-off run in both modes. Its outline is fixed: a die of 4,598.88 x
929.88 um, that is 4,276,406.5 um2 (``die_area_um2``), and a core of
4,579.68 x 914.76 um from (9.60, 7.56) um. The 4,130 buffers that synthesis
leaves and the floorplan removes are not counted. Any later change to the
RTL needs a reason from a report, a review or a failing test, recorded in
runs/.

Bands
-----

.. list-table:: Bands, south to north
   :header-rows: 1
   :widths: 16 12 12 60

   * - band
     - plan
     - run 3
     - contents
   * - south band
     - about 200 um
     - 238.14 um
     - twelve decoders in lane order above their pins, each with its header
       queue, the A-side logic and read engines of LS0, LS1, LS4 and LS5
   * - south strip
     - 137 um
     - 136.97 um
     - LS0 (lanes 0, 1) and LS1 (2, 3) at the west end, LS4 (8, 9) and LS5
       (10, 11) at the east end, with the centre gap between them
   * - middle channel
     - about 350 um
     - 417.80 um
     - the compaction point at the centre above the gap (aligners,
       sequencer, staging, crossbar, descriptors, configuration), the read
       engines of LS2 and LS3 and the event SRAM ports along the north
       strip's pin edge
   * - north strip
     - 137 um
     - 136.97 um
     - LS2 (lanes 4, 5), ES0, ES1 and LS3 (6, 7) on the north core edge,
       grouped about the centre line, with 125 um between ES0 and ES1 for
       the stream pins and ``evb_output``

The flow keeps the plan's proportion: the south band takes 200/554 of the
height that the two strips leave, rounded to whole rows, and the middle
channel the rest. Neighbouring macros in a strip stand 20 um apart, and
every macro has a keep-out of 10 um, so those gaps hold no cells. In run 3
the south strip's four macros and their two gaps take 2,851 um of the
4,638.72 um width, which leaves a centre gap of 1,787 um (about 1,200 um in
the plan). The north strip takes 2,976 um.

Every SRAM has all its signal pins on one long edge, the south edge in R0, so
we place all eight R0. In the south strip the pins then face the south band,
and in the north strip they face the middle channel. The floorplan script
finds the macros and pins by query and places them from this table.

Wiring
------

Read returns and queue heads from the outer lanes run along the south band to
the centre and turn north through the centre gap. Lanes 4 to 7 reach LS2 and
LS3 through the same gap on the link clock. About 700 signals pass the gap,
against about 3,900 usable vertical tracks on Metal2 and Metal4 in the
planned gap of 1,200 um, and half as many again in the gap of run 3. Signals
use Metal2 to Metal5. Metal5 is free over the SRAMs between the supply
straps, so long east-west buses may cross the macros there.

Pins
----

- Links on the south edge in lane order, lane 0 at the west end. Each
  lane's 17 pins stand together at a 1.92 um pitch (four Metal2 tracks),
  centred in the lane's twelfth of the core width below its decoder, in the
  order ``link_data[16k]`` to ``link_data[16k+15]``, then ``link_valid[k]``.
- Stream pins on the north edge between ES0 and ES1, at a 1.44 um pitch
  (three Metal2 tracks). ``m_axis_tdata[0]`` to ``m_axis_tdata[31]`` stand on
  the ES0 side, then ``m_axis_tvalid``, ``m_axis_tlast`` and
  ``m_axis_tready``, then ``m_axis_tdata[32]`` to ``m_axis_tdata[63]``.
- Clocks, resets and scan pins on the west edge on Metal3, spread evenly
  where no macro stands near the edge.

That is 204 pins on the south edge, 67 on the north edge and 38 on the west
edge. The 67 stream pins span 95 um of the 105 um between the keep-outs of
ES0 and ES1. The floorplan script writes the link pin order with every
pin's position and layer (doc/link_pin_order.csv).

Power grid
==========

- Metal1 rails along the standard cell rows.
- TopMetal1 vertical straps, 2.2 um wide at a 75.6 um pitch over the full
  height, which are the block's supply pins. The Metal1 rails join them
  directly.
- Over each SRAM a grid of Metal5 straps (2.2 um at 22.68 um) crosses the
  SRAM's Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS) and
  joins the TopMetal1 straps above.
- Nothing on TopMetal2, which is left to the chip.

This departs from the plan, which draws Metal5 straps across the whole core.
Those are left out, because the Metal1 rails run parallel to Metal5 and the
grid generator cannot join two parallel layers (PDN-0179). Rows are cut
inside the SRAM keep-outs, and a row shorter than 80 um is dropped, since its
rails could fall between two TopMetal1 straps and float.

Static IR drop must stay within 3% per rail. It is judged with feed points
where the chip's TopMetal2 straps, assumed at a 150 um pitch, cross our
TopMetal1 straps. scripts/power_sources.py writes them for sign-off
(signoff/power_sources.toml): six chip straps at y = 89.94 um and every 150 um
above, which give 360 points on VDD and 366 on VSS. The power and drop figures come from the sign-off power and
IR reports on the workload's activity.

Clock trees
===========

Both clock roots are on the west edge, and each tree runs the length of the
strip. The SRAM clock pins hang on the register tree and not on a separate
macro tree, so that each SRAM and its B_DOUT registers stay balanced. A leaf
drives at most 8 sinks, the kit's fanout limit, and at most 6 in the
sequencer, descriptor, configuration and output logic, so that ECO flops can
join existing leaves.

The flow builds the trees as follows (flow/config.mk, flow/hooks/cts_*.tcl).

- Leaves are clusters of 6 sinks within 60 um, driven by ``sg13g2_buf_4``,
  and the trunk uses ``sg13g2_buf_8`` with repeaters every 400 um.
- The clock gates get no insertion-delay allowance, so a gate is clocked at
  the registers' arrival and its registers about 0.5 ns later (run 8).
- The SRAM clock pins leave the clock nets before the tree is built. After
  it, B_CLK joins the leaf of the registers that capture B_DOUT, and A_CLK the
  leaf of the registers that drive A_ADDR and A_DIN. A register behind a
  clock gate stands for the leaf that feeds its gate.
- The builder's cluster size is a target, so a leaf over its limit then gets
  a copy of its driver that takes half of its sinks.
- The SDC is read again on the built tree, so that the port budgets count
  from the mean arrival, and setup and hold are repaired at both corners.

scripts/clock_leaves.tcl lists every leaf with its sinks and the spare
sinks left under the kit's 8, for the sequencer, descriptor, configuration
and output logic, and sums them for every unit (design review R11). A
dummy load of the tree builder counts as a sink. ``make signoff`` runs it on
the final database and fails on a leaf over its limit or a clock pin off the
trees.

``evb_clock_gate`` gates the header and configuration queue entries, the
staging entries, the compactor's command and per-event registers, the read
data registers of the link buffers, the descriptor entries and the
configuration registers (245 gates in run 3). Its test input is ``scan_en``
OR ``test_mode``, which forces the clock on in scan.

Port budgets
============

Port budgets count from the mean clock arrival at the port registers, since
the neighbours sit on the same balanced chip clock. So the insertion delay
does not enter the port budgets, and only the skew among the port registers
does. Every input but ``m_axis_tready`` goes straight to a register and every
output comes straight from one. ``m_axis_tready`` drives the load enable of
the output register slice (about 70 flops through a buffer tree), because a
registered ready would halve the stream rate.

.. list-table:: Port paths at the slow corner
   :header-rows: 1
   :widths: 30 16 54

   * - path
     - budget
     - left for the block
   * - link inputs to the first register
     - 5.0 ns in
     - 12.5 - 5.0 - 0.21 = 7.29 ns
   * - register to ``m_axis_t*`` outputs
     - 3.2 ns out
     - 7.143 - 3.2 - 0.21 = 3.73 ns
   * - ``m_axis_tready`` to the load enables
     - 3.6 ns in
     - 7.143 - 3.6 - 0.21 = 3.33 ns

The ready path needs about 1.4 ns of cells (two buffer levels, the enable
multiplexer and setup, with OCV), which leaves about 1.9 ns for wire from the
north edge pin to the slice beside it.

Scan
====

Every register is a scan flop. The flow replaces each register with its scan
twin (OpenROAD ``scan_replace``) right after the floorplan, before the power
grid exists, and stitches 16 chains by placement after global placement
(flow/hooks/scan_stitch.tcl). Each chain stays within one clock domain, so no
lockup latch is needed. The chains go to the clock whose chains would
otherwise be longest, and each clock's flops are cut into bands of equal
count from south to north. A chain runs east along the lower half of its
band and back west along the upper half, so both of its ends lie at the west
edge beside the scan ports. The two stages of a synchronizer are stitched
back to back, so no chain ends on a first stage.

.. list-table:: Scan chains (run 3)
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - scan flops
     - chains
     - flops a chain
   * - ``core_clk``
     - 7,942
     - 11
     - 721 to 723
   * - ``link_clk``
     - 3,835
     - 5
     - 766 to 768

Run 3 synthesized 11,801 flops, and the 11,777 that remain after the
floorplan are all on these chains. ``scan_in`` and ``scan_out`` (16 bits
each) stand in the RTL, where ``scan_out`` is tied to 0 until the chains are
stitched. In ``shift`` both clocks run at 25 MHz, ``test_mode`` bypasses the
reset synchronizers and the clock gates are forced on. The longest chain
(768 flops) shifts in about 31 us.

ECO provisions
==============

The completion rule lives in ``evb_sequencer`` alone, and its statuses
already cover a link that stays ahead across a retire. The early-completion
change therefore adds one OR term (a link whose head is ahead is resolved as
missing) and its enable bit at 0x06. Descriptors carry the received cluster
count, so the overflow change needs no flop per slot for the header row's
bit 38, and its saturating 8-bit drop counter reads at 0x07. Free sites are
left beside the sequencer and beside the descriptor and output logic. Each
ECO is a script on the routed database of the revision before it, and keeps
pins, pin order, outline, macros and the clock tree.

Verification
============

Testbench
---------

The self-checking testbench (tb/tarbes_evb_tb.sv) checks every packet against
a model of the specification and has twelve runs, each chosen by
``+test=NAME``. A reset in any run is followed by an access in the first
cycle after it ends. All twelve pass in ``signoff run --only
lock,design,bench,mutants``, in about 12 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - cases
     - result
   * - traffic
     - mixed frame sizes with ``m_axis_tready`` high, random and alternating,
       then groups of four crossings held back by link 11 so that their
       events reach the compactor back to back: 64 kept, none kept, 88
       offered, two half-rate lanes sharing rows with short frames, and one
       row from three lanes
     - pass
   * - config
     - every address read and written, layer maps changed under traffic, a
       layer-map write swept across a retire with and without 16 events
       buffered, a burst of four accesses during a long packet, a burst of
       six under back-pressure that sets the sticky flag
     - pass
   * - errors
     - bad header parity, short and long frames, the truncation bit, a late
       frame followed at once by the on-time one, frames out of order on one
       link (crossing s+1 then s), a configuration frame on link 3, a
       disabled link with traffic, a full link buffer, the single last word
       of an odd-count frame meeting a full link buffer while an event waits
       for its timeout, every link disabled during traffic, across a link
       reset and for a long time, then one link enabled again with no
       truncation
     - pass
   * - guard
     - header queue overflow under a long stall, with a frame lost before it
     - pass
   * - backpressure
     - 16-event backlogs leaving one row a cycle, also backlogs of
       header-only events, of events with 0 and 1 cluster in turn and of
       replies between header-only events, random and alternating
       ``m_axis_tready``
     - pass
   * - reset_lone
     - each reset alone and both in mid-traffic, a frame sent inside a long
       reset, a link reset with events buffered and a packet open, a link
       reset falling one or two link edges ahead of a crossing's push at
       both phases of the buffers' write slot, after which the crossing's
       event must still come whole
     - pass
   * - reset_min
     - resets of minimum length, alone and together, from a random busy
       state and in each cycle of the crossing of a header and an access, a
       minimum core reset followed within two link cycles by a frame (which
       is dropped), a link reset followed by a core reset inside its round
     - pass
   * - reset_sweep
     - each reset at every cycle offset around a retire and at every word of
       a frame
     - pass
   * - reset_rounds
     - the two deadlocks of the messages model, each followed by traffic
       that must drain: a link reset, a core reset and a second core reset 3
       to 8 core cycles later over 8 phases (at the minimum length and at
       25 ns, below it, because only the shorter pulse reaches the window);
       a link reset, a core reset 40 to 127 ns later, then a second link
       and core reset; both pins released up to 12.5 ns apart
     - pass
   * - full_load
     - all links fully loaded at 9, 20 and 63 clusters a frame for 200
       crossings each, with no truncation and no missing link, then frames
       of no cluster in which one link leaves out every third crossing under
       a timeout of 4 cycles, with no crossing lost and the events queued
       behind a retire leaving two cycles apart
     - pass
   * - workload
     - all links fully loaded with frames of 4 to 16 clusters, backlog
       drained after the release of ``m_axis_tready``
     - ``cluster_rate_msps`` 511.5 (goal at least 480)
   * - latency
     - 80 events with the stream idle and every link enabled, then 16 first
       events after a SYNC with links 3, 6 and 11 disabled, whose discarded
       frames end 4 or 2 link edges before the event's last frames, with them
       or 2 edges after, over the four phases of the link edge
     - ``latency_cycles`` 7 (goal at most 10), 9 for the first event after
       a SYNC

Some of these cases were added for mutants that the runs did not catch at
first. On the earlier RTL the reset_rounds run fails twice (the stream never
drains) and the other eleven pass. The release race cannot be reached from
the ports, because ``both_rst_n`` is never lower than a domain's own pin and
both synchronizers of a domain share its clock. ``make bench-skew`` therefore
builds the bench with ``BENCH_RELEASE_SKEW``, which forces the last stage of
each both-domain synchronizer low until its clock's third edge, and runs
reset_rounds. It fails on the earlier RTL and passes on the present one. It
reaches inside the design, so the sign-off bench leaves it out.

The mutation check of sign-off meets both of its bars (``make mutants`` at
commit 82c71c3). Two mutants survive, and neither changes what the bench
sees at the ports. Mutant 92 (``post_status`` of the sequencer without a
reset) is proved equivalent, because the register is loaded on every cycle
and read only with ``post_valid``, which is reset.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mutant set
     - caught
     - bar
     - survivors
   * - all modules
     - 29 of 30
     - 26
     - 1
   * - control logic
     - 19 of 20
     - 14
     - 1

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - why it is not visible
   * - 23
     - The aligner's next-entry state against B+1 is wrong for one cycle and
       is refreshed before any retire can read it.
   * - 108
     - The link buffer's ``prefer`` flag set instead of cleared by a lane
       clear. It only breaks a tie between two equally full halves, so the
       order of two fetches inside the buffer changes and the stream does not.

Code coverage is measured by sign-off on the bench (``make coverage`` at
commit 82c71c3): 99.4% of lines and 98.6% of branches, against a bar of
90%. What is not reached is one branch of the restart round that needs a
round to arrive in one particular state of the other side, the two
``default`` arms of the bridge's state machines, the ``test_mode`` bypass of
both domains' resets, which the bench must hold low, and an aligner's skip
for a head that leaves in the cycle of a skip-only command. That needs a
discard on one lane in the cycle after a discard on another while no enabled
link has a head, and no run arranges it. ``make coverage`` runs the same measure in CI.

Protocol models
---------------

Two Murphi models check the protocol between the domains and the completion
loop. ``make model`` runs them with rumur (model/run_models.sh) on one
thread, outside CI.

The messages model (model/evb_messages.m) holds one lane of the restart
round, the overflow guard, the header queue and the lane buffer, at queue
depth 2 with two frame ids. Either reset pin can assert in any state, and
each domain's own reset and the reset of both domains can release a cycle
apart in either order. Every flag and pointer change crosses after any
delay. Changes toward the core keep their order, while changes toward the
link may overtake each other, except that the drain and kick flags cross
ahead of the acknowledge (they change at least two core cycles, 14.3 ns,
before it, against a 12.5 ns link period). A flag that reaches a state which
does not expect it is an error. So are a pop of an entry not pushed since the
last clear, a pop out of order, words read for another frame, a clear while
the other side reads, a pointer copy used in mid-jump and a deadlock. A
liveness check asks that both sides can always return to run. Other lanes,
the configuration queue, the sequencer's compares and partial frames are left
out.

The pipeline model (model/evb_pipeline.m) follows the transport stages, head
buffers, statuses, retire, pops, timeout, skip counts and descriptors cycle
by cycle, at 2 links, header queues of depth 2, 2 descriptor slots, crossing
numbers modulo 4 and a timeout of 2 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - model
     - checks
     - states
     - time
   * - messages
     - ownership, order, words of their own frame, no clear while the other
       side reads, no pointer copy used in mid-jump, deadlock and liveness
     - 3.47 M
     - 88 s
   * - pipeline
     - every status the loop reads equals a fresh compare, no head buffer
       overrun, skipped words belong to discarded frames, events leave in
       crossing order with the settings of the replies before them, every
       state can return to idle
     - 594 k
     - 37 s

Both pass on the current RTL. On the earlier RTL the messages model found two
deadlocks, in which the core side holds until the next reset. In the first, a
common reset release let both own resets out a cycle before the both-domain
reset, so neither the round nor the kick was taken. In the second, two core
resets within one acknowledged round cancelled as toggle kicks. The RTL now
holds each own reset until the both-domain reset is released and raises the
kick as a level (section Restart round). With the level kick alone the model
no longer finds the first deadlock, and the release rule stays because it
keeps the round flags out of reset before a round starts. Copies of the model
with a link side that clears without waiting for the acknowledge, a core side
that leaves C_WAIT without a round, or a kick taken only in RUN fail at once.
The rules that the models settled are given in sections Crossing comparison,
Completion rule and Restart round, and each counterexample is a case of the
reset_min, reset_sweep or errors run.

Proofs
------

``make proofs`` runs the SBY proofs in formal/ through formal/run_proofs.sh,
with a limit of 300 s for each crossing proof. Every proof has a planted
fault, which must fail. A proof that misses its verdict and is listed as
open in signoff/pending is reported and does not fail the target, and a
listed proof that passes fails it until its row is removed. No proof is
listed at present.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - proof (task)
     - property
     - result
   * - aligner_status (prove)
     - every status that the completion loop reads equals a fresh compare
       of the head with B, with the real sequencer and twelve aligners
     - pass by k-induction (smtbmc yices, depth 2)
   * - header_queue_reset (bridge)
     - the handshake rules of the restart round that the other tasks assume
     - pass (abc pdr)
   * - header_queue_reset (depth4, depth8)
     - one header queue with the bridge, a synchronizer model that resolves
       each changing bit to its old or new value and either reset in any
       cycle never pops an entry that was not pushed after the last reset,
       and pops the entries it takes fresh and in order. The queue write
       pointers, the round toggles and the entry clock gates see their
       inputs change only at a link edge or in a reset of both domains.
     - pass by k-induction (smtbmc yices, depth 3)
   * - pointer_gray (bridge_round, bridge_write, bridge_read)
     - the handshake rules that the pointer tasks assume
     - pass (abc pdr)
   * - pointer_gray (queue_write, queue_read, buffer_write, buffer_read)
     - every pointer seen across the domains holds a value that the pointer
       held since its last jump, and the receiver ignores it at each jump.
       The queue and buffer write pointers, the holding registers and the
       enable and address of SRAM port A see their inputs change only at a
       link edge or in a reset of both domains.
     - pass by k-induction (smtbmc yices, depth 3)
   * - each planted fault
     - aligner retire takes the B state, queue read while held, queue and
       buffer pointers sent in binary, catch-up pointer in binary, done in
       the same cycle as the link clear, a link reset asserted at once in
       either harness
     - fails, as required

The header queue scoreboard follows one freely chosen push and the push
after it, so that it holds for any number of pushes since a reset. The
handshake rules are proved once (the bridge tasks) and assumed by the other
tasks of the same file, and run_proofs.sh requires both to pass. The pointer
models leave out the decoders, the staging and the SRAM data, and take
pushes, buffer writes and staging heads as free inputs, the first two
through registers that the link domain's own reset clears. The header queue
harness allows frames of 0 or 1 cluster, the pointer tasks run at a queue
depth of 4, and the configuration queue is not covered.

formal/torn_registers.v maps every register that outlives a lone link reset
so that, when its input changes between two link edges, it takes each bit's
old or new value at the next edge. Within the link domain only the
asynchronous assertion of a reset can cause such a change. The induction
tasks assert that it never happens outside a reset of both domains, and the
planted faults with a link reset asserted at once show what it leads to. In
the header queue harness the decoder's push falls between two edges, the
write pointer's Gray code advances while its index does not, and the core
pops an entry that was never written. In the pointer harness port A of the
SRAM changes its address while enabled. The model covers the write sides of
one header queue and one link buffer, and the round toggles. It leaves out
the written data words, runt pulses of a clock gate, and the registers of
the core domain that outlive a lone core reset.

The buffer_write task holds only where the link clock is the slower one (80
against 140 MHz): after a rising edge of ``link_clk`` a rising edge of
``core_clk`` comes before or with the next one. With free clocks the link side
can clear and report done within one core period, and the core then stops
holding while its copy of the written pointer still shows a value from
before the clear. The block therefore needs ``core_clk`` faster than
``link_clk`` (section Clocks and modes). The one link cycle between the link
clear and done is needed for this pointer alone.
