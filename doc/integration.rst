=======================
Tarbes-EVB integration
=======================

Tarbes-EVB is a flat hard block that sits between the link deserializer row
to the south and the uplink serializer to the north. Its outline comes from
the synthesized netlist at 44% utilization and 5:1. For the netlist of run 9
the die is 4,598.88 x 929.88 um (core 4,579.68 x 914.76 um), and the outline
is fixed at RTL freeze (specification, Area and outline). Its long edges face
those two neighbours. It is delivered in three revisions with the same outline, pins,
macros and clock tree: the base ``tarbes_evb``, ``tarbes_evb_eco1``
(early completion) and ``tarbes_evb_eco2`` (slot overflow bit and drop
counter). The behaviour at the ports is given in the interface specification
(Tarbes-EVB interface).

Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 14 38

   * - ports
     - edge
     - clock
     - budget (``func``)
     - note
   * - ``link_data[191:0]``, ``link_valid[11:0]``
     - south
     - ``link_clk``
     - input 5.0 ns
     - straight into a register
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - north
     - ``core_clk``
     - output 3.2 ns
     - straight from a register
   * - ``m_axis_tready``
     - north
     - ``core_clk``
     - input 3.6 ns
     - drives the output slice's load enable through a buffer tree
   * - ``core_clk``, ``link_clk``
     - west
     -
     -
     - clock roots
   * - ``core_rst_n``, ``link_rst_n``
     - west
     - async
     -
     - active low
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - both
     - ``shift`` only
     - both held at 0 in ``func``

Budgets count from the mean clock arrival at the block's port registers, and
minimum delays are 0. The budgets assume that the neighbours' registers sit
on the same balanced chip clock, so the chip must deliver each clock to the
block with an insertion delay that matches its neighbours. The insertion
delay and its spread are in the hand-off timing views. Every port was
characterized with an ``sg13g2_buf_4`` driver and a 20 fF load.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - clock
     - ``func``
     - ``shift``
     - note
   * - ``core_clk``
     - 7.143 ns (140 MHz)
     - 40 ns (25 MHz)
     - stream, aligners, sequencer, compactor, SRAM read ports
   * - ``link_clk``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - one clock for all twelve links, decoders, link SRAM write ports

The two clocks are asynchronous to each other. Setup uncertainty is 0.21 ns
and hold uncertainty 0.05 ns in both modes. Timing is signed off at
slow_1p08V_125C and fast_1p32V_m40C with 5% OCV. The kit has no m40C view of
the SRAM, so the SRAMs are timed at the fast corner with its fast_1p32V_m55C
view, and fast-corner figures on SRAM paths are estimates.

Resets
======

Both resets are asynchronous and active low, and each is released through a
synchronizer in its own domain. Each must be held for at least four cycles of
its own clock with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - reset
     - minimum (``func``)
     - effect
   * - ``core_rst_n``
     - 28.6 ns
     - core domain and registers to reset, a packet in flight is cut
   * - ``link_rst_n``
     - 50 ns
     - frames in progress and queued frames are dropped, retired events
       still leave whole
   * - both together
     - each its own, overlapping by at least 28.6 ns
     - everything cleared

The lanes take frames again within the recovery bounds of the specification
(Tarbes-EVB specification, section Resets). In ``shift`` the reset
synchronizers are bypassed by ``test_mode``, and both resets must be held
high during shift.

Scan
====

The block has 16 scan chains, each clocked by one of the two clocks, so no
chain has a lockup latch. In run 3, 11 chains of 721 to 723 flops are on
``core_clk`` and 5 chains of 766 to 768 flops on ``link_clk``. Chains are
shifted with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz,
so a load of the longest chain takes about 31 us. A chip-level chain that
joins a ``core_clk`` chain to a ``link_clk`` chain needs its own lockup
latch. The hand-off lists each chain with its clock, length and scan ports.

Supply
======

- VDD and VSS are the block's TopMetal1 vertical straps, 2.2 um wide at a
  75.6 um pitch, which run the full height of the block and are its supply
  pins.
- The SRAM supplies are joined inside the block, VDD! and VDDARRAY! to VDD
  and VSS! to VSS, through Metal5 straps over the SRAMs. Metal5 carries no
  other supply.
- TopMetal2 over the block belongs to the chip, and the block has no shape
  on it.
- Signals use Metal2 to Metal5 only.

We judge static IR drop with feed points where the chip's TopMetal2 straps,
assumed horizontal at a 150 um pitch, cross our TopMetal1 straps. Over the
945 um height of run 3 that gives six or seven feed points on each TopMetal1
strap. The
block's own drop stays within 3% per rail. The chip grid's drop comes on top
of it, so the chip team must keep its TopMetal2 straps at least as dense as
assumed, or divide the budget again.

Pin order
=========

The link pins are on the south edge in lane order, lane 0 at the west end.
Each lane's 17 pins stand together below its decoder at a 1.92 um pitch,
centred in the lane's twelfth of the core width, so ``link_data[16k+8]`` is
at the centre of lane k's slot. Within a lane the order from west to east is
``link_data[16k]`` to ``link_data[16k+15]``, then ``link_valid[k]``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - lane
     - pins, west to east
   * - 0
     - ``link_data[0]`` to ``link_data[15]``, ``link_valid[0]``
   * - 1
     - ``link_data[16]`` to ``link_data[31]``, ``link_valid[1]``
   * - 2
     - ``link_data[32]`` to ``link_data[47]``, ``link_valid[2]``
   * - 3
     - ``link_data[48]`` to ``link_data[63]``, ``link_valid[3]``
   * - 4
     - ``link_data[64]`` to ``link_data[79]``, ``link_valid[4]``
   * - 5
     - ``link_data[80]`` to ``link_data[95]``, ``link_valid[5]``
   * - 6
     - ``link_data[96]`` to ``link_data[111]``, ``link_valid[6]``
   * - 7
     - ``link_data[112]`` to ``link_data[127]``, ``link_valid[7]``
   * - 8
     - ``link_data[128]`` to ``link_data[143]``, ``link_valid[8]``
   * - 9
     - ``link_data[144]`` to ``link_data[159]``, ``link_valid[9]``
   * - 10
     - ``link_data[160]`` to ``link_data[175]``, ``link_valid[10]``
   * - 11
     - ``link_data[176]`` to ``link_data[191]``, ``link_valid[11]``

The floorplan script writes the exact position and layer of every link pin
for the current outline (doc/link_pin_order.csv). The 67 stream pins are on
the north edge at a 1.44 um pitch in the 125 um gap between the two event
SRAMs at the centre. From west to east they are ``m_axis_tdata[0]`` to
``m_axis_tdata[31]``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tready``, then ``m_axis_tdata[32]`` to ``m_axis_tdata[63]``. The
clock, reset and scan pins (38) are on the west edge. Pins on the north and
south edges are on Metal2, and those on the west edge on Metal3. The pins,
their order and the outline stay the same in both ECO revisions.

Hand-off
========

Each of the three revisions is handed over with these views and reports,
all built by the Makefile from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - contents
   * - GDS
     - the routed layout with the SRAMs
   * - LEF
     - the abstract, with pins, supply straps and obstructions
   * - Liberty
     - timing views at slow_1p08V_125C and fast_1p32V_m40C, one corner each,
       with SRAM paths at the fast corner as estimates
   * - netlist
     - the final gate netlist with scan
   * - SPEF
     - parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``
   * - pin table
     - the link pin order with each link pin's position and layer
       (doc/link_pin_order.csv)
   * - scan
     - each chain's clock, scan ports and length
   * - reports
     - setup and hold in both modes at both corners, static IR drop and
       power, DRC and LVS, the sign-off report

The base revision and ``tarbes_evb_eco1`` behave alike while EARLY_COMPLETE
is 0, its reset value. ``tarbes_evb_eco2`` sets bit 38 of the event header row
when clusters past the 64th were dropped and reads its drop counter at
address 0x07. No port changes between revisions.
