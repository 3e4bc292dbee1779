=======================
Tarbes-EVB integration
=======================

Tarbes-EVB is a flat hard block that sits between the link deserializer row
to the south and the uplink serializer to the north, with its long edges
facing those two neighbours. The die is 4,598.88 x 929.88 um (core 4,579.68
x 914.76 um from (9.60, 7.56) um), fixed at RTL freeze (Tarbes-EVB
specification, section Area and outline). It is delivered in three
revisions with the same outline, pins, macros and clock tree: the base
``tarbes_evb``, ``tarbes_evb_eco1`` (early completion) and
``tarbes_evb_eco2`` (slot overflow bit and drop counter). The behaviour at
the ports is given in the interface specification (Tarbes-EVB interface).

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
     - one period of the own clock
     - active low
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - the chain's
     - 1.786 ns
     - 10 ns in ``shift``
   * - ``scan_en``, ``test_mode``
     - west
     - both
     - input 1.786 ns
     - 10 ns in ``shift``, both held at 0 in ``func``

Budgets count from the mean clock arrival at the block's port registers,
and every minimum delay is 0 ns. The chip must meet them on its side of each
pin:

- Link words and valids reach their pins between 0 and 5.0 ns after the
  ``link_clk`` edge that launches them.
- ``m_axis_tready`` reaches its pin between 0 and 3.6 ns after the
  ``core_clk`` edge that launches it.
- From each stream output pin, the uplink serializer's path to its register
  takes at most 3.2 ns with setup, and its hold requirement at the pin is at
  most 0 ns.
- Scan ports are timed on the clock of the chain behind them, and the scan
  enable and test mode on both clocks, at a quarter of the core period
  (1.786 ns in ``func``, 10 ns in ``shift``).
- The reset pins are bounded to one period of their own clock inside the
  block, so that assertion reaches every register within a cycle.

The budgets assume that the neighbours' registers sit on the same balanced
chip clock, so the chip must deliver each clock to the block with an
insertion delay that matches its neighbours (section Clocks). Every port was
timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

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

The two clocks are asynchronous to each other, and ``core_clk`` must be the
faster one: between two rising edges of ``link_clk`` there must be a rising
edge of ``core_clk`` (Tarbes-EVB specification, section Clocks and modes).
Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns in both modes, and
the chip's jitter on each clock must fit in them. Timing is signed off at
slow_1p08V_125C and fast_1p32V_m40C with 5% OCV. The kit has no m40C view of
the SRAM, so the SRAMs are timed at the fast corner with its fast_1p32V_m55C
view, and fast-corner figures on SRAM paths are estimates.

The block's clock insertion delay at each corner is given on the clock pins
of the Liberty views (``min_clock_tree_path`` and ``max_clock_tree_path``).
The chip's tree must place the block's registers at the same arrival as
those of the neighbours that launch and capture across the port budgets. In
the base's views of run 105 the insertion delays are (each revision's views
give its own, within 0.02 ns of these):

.. list-table:: Clock insertion, base of run 105 (ns, least to greatest)
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.63 to 2.96
     - 1.06 to 1.87
     - 0.73 to 1.25
   * - ``link_clk``
     - 1.71 to 2.70
     - 1.13 to 1.77
     - 0.78 to 1.22

Resets
======

Both resets are asynchronous and active low, and each is released through a
synchronizer in its own domain. The link reset is also asserted through its
synchronizer, two or three ``link_clk`` edges after the pin falls. Each must
be held for at least four cycles of its own clock with that clock running.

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
chain has a lockup latch. In run 105's base, 12 chains of 730 to 731 flops are on
``core_clk`` and 4 chains of 794 to 795 flops on ``link_clk``. Chains are
shifted with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz,
so a load of the longest chain takes about 32 us. A chip-level chain that
joins a ``core_clk`` chain to a ``link_clk`` chain needs its own lockup
latch. The hand-off lists each chain with its clock and length.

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

We judge static IR drop with feed points where the chip's TopMetal2 straps
cross our TopMetal1 straps. The chip must run horizontal TopMetal2 straps
over the block at a pitch of 150 um or less, joined to every TopMetal1
strap that they cross, as assumed for sign-off: six rows from y = 89.94 um,
which give 360 feed points on VDD and 366 on VSS (Tarbes-EVB specification,
section Power grid). The block's own drop from those points was 0.08%
(0.98 mV) in the base's sign-off of run 105. The chip grid's drop to the feed points
adds to it, and the two together must stay within 3% per rail.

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

Hand-off views
==============

``make handoff`` writes the views of every revision into
build/handoff/NAME, and ``make handoff-tarbes_evb``,
``make handoff-tarbes_evb_eco1`` and ``make handoff-tarbes_evb_eco2`` write
one. Each revision is read from its own routed database. A revision whose
routed database is missing fails, and ``make handoff`` still writes the
others and ends with one line for each. The files are named after the cell,
``tarbes_evb``, in every revision.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - file
     - contents
     - made by
   * - ``tarbes_evb.gds``
     - the routed layout with the SRAMs
     - the flow's final GDS, copied
   * - ``tarbes_evb.lef``
     - the abstract: pins on their layers, VDD and VSS on the TopMetal1
       straps, Metal1 to TopMetal1 obstructed over the block
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``tarbes_evb.v``
     - the gate netlist with scan, without supplies, fill cells and
       antenna diodes
     - ``write_verilog``
   * - ``tarbes_evb_pg.v``
     - the same with VDD and VSS and the antenna diodes
     - ``write_verilog -include_pwr_gnd``
   * - ``tarbes_evb_slow.spef``, ``_typical``, ``_fast``
     - parasitics of every signal net
     - OpenRCX with the kit's rules, the technology LEF's via resistance,
       capacitance x 1.12, 1.00 and 0.88
   * - ``tarbes_evb_slow.lib``, ``_typical``, ``_fast``
     - timing model of the block
     - ``write_timing_model`` on the layout with that corner's SPEF
   * - ``tarbes_evb_func.sdc``, ``tarbes_evb_shift.sdc``
     - the block's constraints of each mode as read on the layout
     - ``write_sdc`` at the typical corner
   * - ``link_pin_order.csv``
     - every link pin's position and layer
     - the pin order table, compared with the revision's DEF
   * - ``scan_chains.tsv``
     - each chain's clock, length and first and last flop, chain k from
       ``scan_in[k]`` to ``scan_out[k]``
     - the scan stitching step

The Liberty views are read at these corners, each in an OpenROAD session of
its own. With several corners loaded in one session the fast view gets the
slow corner's clock-to-output, which would hide hold misses at the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - view
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - ``tarbes_evb_slow.spef``
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
     - ``tarbes_evb_typical.spef``
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - ``tarbes_evb_fast.spef``

The model is made in the implementation flow's mode, with ``test_mode`` at 0
and ``scan_en`` free, so the scan ports carry their arcs as well as the
functional ports. ``test_mode`` therefore has no arc, and ``scan_en`` has
hold arcs only, because the flow leaves its setup to the 40 ns of
``shift``. It is made without the SDC's driving cell, since the tool
would count the clock port's driver into every arc. The tool sets the port
delays, loads and OCV derates aside, so the views carry no derate and the
chip applies its own. VDD and VSS appear in the views as inputs without
arcs.

The mode SDCs are the committed constraints as the block's sign-off reads
them. Their port delays name the clock pin of the register nearest the mean
clock arrival (``-reference_pin``), which exists only in the netlist. They
serve to time the block flat in the chip with the netlist and SPEF. Chip
timing on the Liberty views uses the chip's own constraints and the
budgets above.

Every view must exist and not be empty, and the link pin order must match
the revision's DEF. The Liberty views are then read back in OpenROAD against
the abstract: each must hold the cell ``tarbes_evb`` with exactly the
abstract's pins and some timing arcs, and the largest clock-to-output delay
at the smallest load must fall from slow to typical to fast. The pins are
compared both as OpenROAD reads them and as pin groups of the Liberty text,
because the reader makes every bit of a bus from its bus type, also a bit
whose pin group is missing. tests/test_handoff_check.py keeps a view with
one bus bit missing and a fast view with the slow view's delays, and the
check must fail on both.

The views of all three levels were written and checked from run 105's
layouts (the base and its revisions with their antenna diodes). The check
read the abstract's 311 pins (2 of them supplies) in all three views of each
level, each with 534 timing arc sets (``make handoff-tarbes_evb`` and its
revisions' targets, 161, 223 and 143 s on three CPUs beside sign-off runs);
the largest clock-to-output delay at the smallest load was:

.. list-table:: Hand-off check, run 105 (clock-to-output at slow, typical and fast, ns)
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - ``tarbes_evb``
     - 4.365
     - 2.688
     - 1.736
   * - ``tarbes_evb_eco1``
     - 4.373
     - 2.693
     - 1.740
   * - ``tarbes_evb_eco2``
     - 4.400
     - 2.709
     - 1.748

The setup, hold, IR drop, DRC and LVS reports of each revision come from its
sign-off run (``make signoff``).

The base revision and ``tarbes_evb_eco1`` behave alike while EARLY_COMPLETE
is 0, its reset value. ``tarbes_evb_eco2`` sets bit 38 of the event header row
when clusters past the 64th were dropped and reads its drop counter at
address 0x07. No port changes between revisions.
