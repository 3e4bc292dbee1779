====================
Tarbes-EVB interface
====================

Tarbes-EVB has twelve link inputs on ``link_clk``, one 64-bit AXI4-Stream
master on ``core_clk``, a reset for each clock domain and the scan ports.
Configuration registers are reached in-band, by configuration frames on
link 0 and reply packets on the stream. This note gives what is seen at the
ports and registers. The bit layouts of link words, stream rows and
registers are those of the specification (Tarbes-EVB specification, sections
Link frames, Stream packets and Registers), and the latency is defined there
in port terms (section Latency).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 14 42

   * - port
     - dir
     - width
     - clock
     - budget (``func``)
     - function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 140 MHz
   * - ``link_clk``
     - in
     - 1
     -
     -
     - link clock for all twelve links, 80 MHz, asynchronous to
       ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core domain reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     -
     - link domain reset, active low
   * - ``link_data``
     - in
     - 192
     - ``link_clk``
     - input 5.0 ns
     - link words, lane k at [16k+15:16k]
   * - ``link_valid``
     - in
     - 12
     - ``link_clk``
     - input 5.0 ns
     - bit k marks a word on lane k
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - output 3.2 ns
     - stream row
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - output 3.2 ns
     - row valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - output 3.2 ns
     - last row of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - input 3.6 ns
     - the receiver takes the row
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     -
     - bypasses the reset synchronizers and forces clock gates on, 0 in
       ``func``
   * - ``scan_in``
     - in
     - 16
     - both
     - ``shift`` only
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - ``shift`` only
     - chain outputs, 0 in the RTL, no meaning in ``func``

Budgets count from the mean clock arrival at the port registers, and every
minimum delay is 0. Each port is driven by ``sg13g2_buf_4`` and loaded with
20 fF. Every input except ``m_axis_tready`` goes straight into a register, and
every output comes straight from one.

Links
=====

A word on lane k is taken at a rising ``link_clk`` edge at which
``link_valid[k]`` is high. A lane must not assert ``link_valid`` in two
consecutive link cycles, and the block is not built to take such a word. The
twelve lanes are independent and may start and end frames in any cycle
relative to each other.

The decoder rules, the frames that are dropped and the marks of truncation
are those of the specification (section Decoder rules). Crossing numbers may
arrive in any order. A frame for a crossing that has already been built is
late and is discarded, and one that is up to 31 crossings ahead waits for
its event. No signal goes back to the links, so every loss caused by a full
queue or buffer shows only in the statuses and counts of the header rows and
in the configuration overflow flag.

Stream
======

A row is transferred at a rising ``core_clk`` edge at which ``m_axis_tvalid``
and ``m_axis_tready`` are both high. The stream follows the AXI4-Stream
rules:

- Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
  ``m_axis_tlast`` unchanged, until the row is transferred.
- ``m_axis_tready`` may change in any cycle, also while ``m_axis_tvalid`` is
  low.
- ``m_axis_tdata`` carries no meaning while ``m_axis_tvalid`` is low.

An event packet has 1 + ceil(kept / 4) rows, with ``m_axis_tlast`` on the
last. A reply packet has one row with ``m_axis_tlast`` set. Event packets
leave in crossing order, each crossing from the first one after a SYNC
exactly once, and replies leave between packets at their apply point.
``m_axis_tvalid`` may be low between two rows of one packet while the
compactor finishes the slot, since the header row leaves before the cluster
rows are written.

With ``m_axis_tready`` held high and the rows of the following packets
written, one row is transferred in every cycle, across packet boundaries
too. ``m_axis_tready`` drives the load enable of the output register slice
directly, so a change of ready in a cycle takes effect at that cycle's edge
and no row is lost or repeated.

Resets at the ports
===================

- ``link_valid`` and ``link_data`` are ignored from the fall of ``link_rst_n``
  until it rises. The link side enters its reset two or three link edges
  after the fall, so a frame whose last word came two or more link edges
  before the fall still has its entry pushed.
- ``m_axis_tvalid`` and ``m_axis_tlast`` are 0 while ``core_rst_n`` is low.
  A packet in flight at a core reset is cut without ``m_axis_tlast``.
- A link reset alone cuts no packet. Every packet whose header row has left,
  or whose event was retired before the reset, ends with the row count of
  its header row.
- A frame that starts during a reset or in the first link cycle after it
  ends is dropped. After a lone core reset a lane may still take such a
  frame, but the restart round that follows clears it. Lanes take frames
  again within the recovery bounds of the specification (section Resets),
  and a frame that starts inside the bound is taken whole or dropped whole.
- In the first core cycle after a core reset ends ``m_axis_tvalid`` is still
  0, and ``m_axis_tready`` has no effect until a packet is ready.

Registers
=========

Every configuration frame on link 0 that is admitted makes exactly one
access and gets exactly one reply. The reply carries the address, tag and
write bit of the access, the register value after the access and the
configuration overflow flag.

- A read returns the register value and changes nothing.
- A write loads the register from data [11:0] and returns the new value.
- LINK_ENABLE, TIMEOUT and LAYER_MAP0 to LAYER_MAP3 use all 12 bits.
- A write of 1 to STATUS bit 0 clears it, a write of 0 leaves it. Bits
  [11:1] read 0.
- EARLY_COMPLETE (0x06), DROP_COUNT (0x07) and addresses 0x09 to 0x1F read 0
  and ignore writes. Their replies carry value 0 and the write bit as sent.
- The registers return to their reset values at a core reset only. A link
  reset alone leaves them. A drop mark held on the link side at a core reset
  survives it and sets STATUS bit 0 at the first access after the reset. A
  link reset alone clears it.

A configuration frame that arrives while the configuration queue (four
entries) is full is dropped, gets no reply and sets a sticky mark in the link
domain. The next configuration frame that is queued carries the mark, and its
apply sets STATUS bit 0, so its reply is the first to show bit 48 set. Up to
four configuration frames may be outstanding, counted from the header on
link 0 to the transfer of the reply, and such frames are never dropped for
lack of room. A frame beyond four may be taken or dropped, depending on how
far the earlier ones have been applied.

Accesses still queued at a reset are lost without a reply. So are frames
dropped while link 0 is not running (section Resets of the specification)
and frames with bad parity, and these set no mark.

An access takes effect at its apply point (specification, section
Configuration apply), and its outcome against the events around it is given
under Colliding requests below. A queued access goes ahead of the next
retire, so under back-pressure it waits only for a free descriptor entry.

Colliding requests
==================

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - two lanes of one link buffer write port A
     - Lane 2k writes in even link cycles and lane 2k+1 in odd ones, each
       from its own holding register. Both may present a word in the same
       cycle, and neither waits more than one cycle. Nothing is seen at the
       ports.
   * - two lanes of one link buffer read on port B
     - The read engine reads one word a cycle for either lane, each lane in
       address order and up to 8 words ahead of its staging head. The lane
       with fewer words staged goes first, and the two take turns on a tie.
       Nothing is seen at the ports except through throughput.
   * - a configuration reply and an event
     - The access is applied at the earliest one cycle after it becomes
       visible to the core. From that cycle no event retires until the
       access is applied, and the apply needs no retire in the cycle before,
       so retire and apply never fall in one cycle. The reply enters the
       descriptor queue at the apply and leaves after every event retired
       before and before every event retired after. Which events fall on
       which side depends on timing and is free, but the split is always at
       one point.
   * - a write to LINK_ENABLE or the layer map and the event being built
     - The new value takes effect between two retires. Each event uses the
       values at its own retire, so every event packet before the reply was
       built with the old value and every one after with the new.
   * - a write to TIMEOUT and the running count
     - The new value is compared from the cycle after the apply, also for
       the event being built, without clearing the count. If the count has
       already reached it, the timeout runs out at once.
   * - a read of an event row and its write
     - Never in the same cycle. The rows of a slot are read only after the
       compactor has marked the slot done, which follows its last write, and
       a slot is written again only after its packet has left.
   * - a read of a link buffer word and its write
     - Never in the same cycle. The core reads a word only after the written
       pointer that covers it has crossed, and the link side writes over a
       word only after the catch-up read pointer has passed it.
   * - a configuration frame and a full configuration queue
     - The frame is dropped at its header with no reply, and the sticky mark
       is set. Frames already queued are unaffected.
   * - a STATUS clear and a new drop
     - A drop is reported through the mark carried by the next admitted
       frame. An access leaves STATUS bit 0 at (old value AND NOT clear) OR
       mark, so a drop carried by the clearing write itself survives the
       clear, STATUS bit 0 reads 1 in its reply and no drop is lost. A drop
       after the clearing frame was admitted shows in a later reply.
   * - a late discard and an event retired but not yet compacted
     - The discard's words are skipped with the next event's command, after
       the earlier event has taken its own words. A late frame never removes
       data of an event retired before it.
   * - a discard while no event is forming
     - The discard's words are skipped by a skip-only command, after every
       event retired before it. A lane that only discards never fills its
       buffer.
   * - two frames of one lane for one crossing
     - The first is used at the retire. The second is late from then on and
       is discarded.
   * - a good event header and a full header queue
     - The frame is dropped and the overflow guard stops every lane until
       every queued frame is retired or discarded. No event combines frames
       64 crossings apart.
   * - a reset and a transfer between the clocks
     - In any cycle of a queue push, a pop or a pointer step, the outcome is
       that of the reset rules. After a reset no entry joins an event unless
       it was pushed after that reset, and no packet other than one cut by a
       core reset ends short.
