Run 15: port registers, SRAM read data and stream ready
=======================================================

Sign-off of run 15 (commit df4785b) left three timing misses at the block's
ports and SRAM outputs. This record lists the registers behind them, gives the
structural cause of each, and the flow changes that follow. Every figure is
from run 15's ``6_final.odb`` with func-mode constraints, unless a line names
the test database.

Port registers against the mean clock arrival
---------------------------------------------

Port budgets count from the mean clock arrival over every register of the
clock, so each register on a port path must lie within 0.5 ns of that mean.
``scripts/timing_reports.sh`` now finds the port registers as sign-off does
(endpoints of checks from input ports, startpoints of paths to output ports,
scan ports included) and lists every one outside the window::

    REPORT port_registers core_clk count 97 mean 2.637 worst u_compactor/a_skip[48]$_DFF_PN0_ at 3.450 offset 0.813 outside 53 window 0.500
    REPORT port_registers core_clk count 97 mean 1.660 worst u_compactor/a_skip[48]$_DFF_PN0_ at 2.164 offset 0.504 outside 1 window 0.500
    REPORT port_registers core_clk count 97 mean 1.092 worst u_compactor/a_skip[48]$_DFF_PN0_ at 1.415 offset 0.323 outside 0 window 0.500

These are the slow, typical and fast lines. The same 97 core_clk and 213
link_clk registers, and the same 53, 1 and 0 registers outside, are found in
sign-off's output for run 15. No link_clk register is outside (worst offset
-0.225 ns at slow). The script fails on run 15 at slow and typical. At
typical only ``u_compactor/a_skip[48]`` is outside (2.164 ns, +0.504). At
slow:

.. list-table::
   :header-rows: 1

   * - register (slow)
     - arrival (ns)
     - offset (ns)
     - clock branch
     - port
   * - ``u_output/m_axis_tdata[5]$_DFFE_PN0P_``
     - 2.051
     - -0.586
     - ungated, leaf_111
     - m_axis_tready, m_axis_tdata[5]
   * - ``u_output/m_axis_tdata[0]$_DFFE_PN0P_``
     - 2.053
     - -0.584
     - ungated, leaf_122
     - m_axis_tready, m_axis_tdata[0]
   * - ``u_output/m_axis_tdata[3]$_DFFE_PN0P_``
     - 2.053
     - -0.584
     - ungated, leaf_122
     - m_axis_tready, m_axis_tdata[3]
   * - ``u_output/m_axis_tdata[2]$_DFFE_PN0P_``
     - 2.056
     - -0.581
     - ungated, leaf_121
     - m_axis_tready, m_axis_tdata[2]
   * - ``u_output/m_axis_tdata[6]$_DFFE_PN0P_``
     - 2.056
     - -0.581
     - ungated, leaf_119
     - m_axis_tready, m_axis_tdata[6]
   * - ``u_output/m_axis_tdata[9]$_DFFE_PN0P_``
     - 2.056
     - -0.581
     - ungated, leaf_119
     - m_axis_tready, m_axis_tdata[9]
   * - ``u_output/m_axis_tdata[7]$_DFFE_PN0P_``
     - 2.060
     - -0.577
     - ungated, leaf_115
     - m_axis_tready, m_axis_tdata[7]
   * - ``u_compactor/stage_head[29]$_DFFE_PN0P_``
     - 2.063
     - -0.574
     - ungated, leaf_78
     - scan_in[11] (chain start)
   * - ``u_aligner[1].u_aligner/pipe1_entry[1]$_DFF_PN0_``
     - 2.066
     - -0.571
     - ungated, leaf_48
     - scan_in[8] (chain start)
   * - ``u_aligner[1].u_aligner/pipe1_entry[6]$_DFF_PN0_``
     - 2.066
     - -0.571
     - ungated, leaf_48
     - scan_out[7] (chain end)
   * - ``u_aligner[4].u_aligner/skip_words[7]$_DFFE_PN0P_``
     - 2.070
     - -0.567
     - ungated, leaf_174
     - scan_out[11] (chain end)
   * - ``u_output/m_axis_tdata[4]$_DFFE_PN0P_``
     - 2.077
     - -0.560
     - ungated, leaf_118
     - m_axis_tready, m_axis_tdata[4]
   * - ``u_output/m_axis_tdata[1]$_DFFE_PN0P_``
     - 2.078
     - -0.559
     - ungated, leaf_118
     - m_axis_tready, m_axis_tdata[1]
   * - ``u_output/m_axis_tdata[10]$_DFFE_PN0P_``
     - 2.089
     - -0.548
     - ungated, leaf_124
     - m_axis_tready, m_axis_tdata[10]
   * - ``u_compactor/stage_head[23]$_DFFE_PN0P_``
     - 2.091
     - -0.546
     - ungated, leaf_75
     - scan_out[8] (chain end)
   * - ``u_sequencer/cmd_skip[18]$_DFF_PN0_``
     - 2.091
     - -0.546
     - ungated, leaf_75
     - scan_in[10] (chain start)
   * - ``u_aligner[2].u_aligner/next_entry[7]$_DFFE_PN0P_``
     - 2.092
     - -0.545
     - ungated, leaf_38
     - scan_in[7] (chain start)
   * - ``u_output/m_axis_tdata[14]$_DFFE_PN0P_``
     - 2.097
     - -0.540
     - ungated, leaf_131
     - m_axis_tready, m_axis_tdata[14]
   * - ``u_output/skid_count[2]$_DFFE_PN0P_``
     - 2.097
     - -0.540
     - ungated, leaf_157
     - m_axis_tready
   * - ``u_output/m_axis_tlast$_DFFE_PN0P_``
     - 2.098
     - -0.539
     - ungated, leaf_128
     - m_axis_tready, m_axis_tlast
   * - ``u_output/m_axis_tdata[8]$_DFFE_PN0P_``
     - 2.099
     - -0.538
     - ungated, leaf_117
     - m_axis_tready, m_axis_tdata[8]
   * - ``u_output/m_axis_tdata[13]$_DFFE_PN0P_``
     - 2.100
     - -0.537
     - ungated, leaf_132
     - m_axis_tready, m_axis_tdata[13]
   * - ``u_output/m_axis_tdata[17]$_DFFE_PN0P_``
     - 2.101
     - -0.536
     - ungated, leaf_141
     - m_axis_tready, m_axis_tdata[17]
   * - ``u_output/skid_filled[2]$_DFFE_PN0P_``
     - 2.102
     - -0.535
     - ungated, leaf_126
     - m_axis_tready
   * - ``u_output/skid_filled[3]$_DFFE_PN0P_``
     - 2.106
     - -0.531
     - ungated, leaf_127
     - m_axis_tready
   * - ``u_output/skid_read[1]$_DFFE_PN0P_``
     - 2.106
     - -0.531
     - ungated, leaf_127
     - m_axis_tready
   * - ``u_output/m_axis_tdata[11]$_DFFE_PN0P_``
     - 2.107
     - -0.530
     - ungated, leaf_125
     - m_axis_tready, m_axis_tdata[11]
   * - ``u_output/m_axis_tdata[12]$_DFFE_PN0P_``
     - 2.107
     - -0.530
     - ungated, leaf_134
     - m_axis_tready, m_axis_tdata[12]
   * - ``u_output/m_axis_tdata[20]$_DFFE_PN0P_``
     - 2.107
     - -0.530
     - ungated, leaf_139
     - m_axis_tready, m_axis_tdata[20]
   * - ``u_output/m_axis_tdata[35]$_DFFE_PN0P_``
     - 2.107
     - -0.530
     - ungated, leaf_134
     - m_axis_tready, m_axis_tdata[35]
   * - ``u_output/m_axis_tdata[25]$_DFFE_PN0P_``
     - 2.110
     - -0.527
     - ungated, leaf_135
     - m_axis_tready, m_axis_tdata[25]
   * - ``u_output/m_axis_tdata[26]$_DFFE_PN0P_``
     - 2.110
     - -0.527
     - ungated, leaf_135
     - m_axis_tready, m_axis_tdata[26]
   * - ``u_output/m_axis_tdata[16]$_DFFE_PN0P_``
     - 2.111
     - -0.526
     - ungated, leaf_145
     - m_axis_tready, m_axis_tdata[16]
   * - ``u_output/m_axis_tdata[24]$_DFFE_PN0P_``
     - 2.111
     - -0.526
     - ungated, leaf_133
     - m_axis_tready, m_axis_tdata[24]
   * - ``u_output/m_axis_tdata[15]$_DFFE_PN0P_``
     - 2.112
     - -0.525
     - ungated, leaf_133
     - m_axis_tready, m_axis_tdata[15]
   * - ``u_output/skid_count[0]$_DFFE_PN0P_``
     - 2.113
     - -0.524
     - ungated, leaf_116
     - m_axis_tready
   * - ``u_output/skid_filled[1]$_DFFE_PN0P_``
     - 2.114
     - -0.523
     - ungated, leaf_116
     - m_axis_tready
   * - ``u_output/m_axis_tdata[28]$_DFFE_PN0P_``
     - 2.116
     - -0.521
     - ungated, leaf_136
     - m_axis_tready, m_axis_tdata[28]
   * - ``u_output/m_axis_tdata[30]$_DFFE_PN0P_``
     - 2.116
     - -0.521
     - ungated, leaf_136
     - m_axis_tready, m_axis_tdata[30]
   * - ``u_output/m_axis_tdata[22]$_DFFE_PN0P_``
     - 2.117
     - -0.520
     - ungated, leaf_146
     - m_axis_tready, m_axis_tdata[22]
   * - ``u_output/m_axis_tdata[29]$_DFFE_PN0P_``
     - 2.117
     - -0.520
     - ungated, leaf_139_split
     - m_axis_tready, m_axis_tdata[29]
   * - ``u_output/skid_count[1]$_DFFE_PN0P_``
     - 2.117
     - -0.520
     - ungated, leaf_117_split
     - m_axis_tready
   * - ``u_output/skid_read[0]$_DFFE_PN0P_``
     - 2.117
     - -0.520
     - ungated, leaf_117_split
     - m_axis_tready
   * - ``u_output/skid_filled[0]$_DFFE_PN0P_``
     - 2.118
     - -0.519
     - ungated, leaf_117_split
     - m_axis_tready
   * - ``u_link_buffer[2]/read_gray_core[6]$_DFFE_PN0P_``
     - 2.119
     - -0.518
     - ungated, leaf_81
     - scan_out[14] (chain end)
   * - ``u_output/m_axis_tdata[27]$_DFFE_PN0P_``
     - 2.124
     - -0.513
     - ungated, leaf_138
     - m_axis_tready, m_axis_tdata[27]
   * - ``u_output/m_axis_tvalid$_DFFE_PN0P_``
     - 2.128
     - -0.509
     - ungated, leaf_129
     - m_axis_tready, m_axis_tvalid
   * - ``u_output/m_axis_tdata[21]$_DFFE_PN0P_``
     - 2.129
     - -0.508
     - ungated, leaf_129
     - m_axis_tready, m_axis_tdata[21]
   * - ``u_output/m_axis_tdata[32]$_DFFE_PN0P_``
     - 2.131
     - -0.506
     - ungated, leaf_142
     - m_axis_tready, m_axis_tdata[32]
   * - ``u_output/m_axis_tdata[23]$_DFFE_PN0P_``
     - 2.132
     - -0.505
     - ungated, leaf_147
     - m_axis_tready, m_axis_tdata[23]
   * - ``u_link_buffer[2]/g_core_lane[1].u_write_sync.stage1[6]$_DFF_PN0_``
     - 2.134
     - -0.503
     - ungated, leaf_82
     - scan_in[15] (chain start)
   * - ``u_event_buffer/g_entry[11].value[7]$_DFF_P_``
     - 3.263
     - +0.626
     - gated, u_event_buffer/g_entry[11].u_clock_gate
     - scan_out[13] (chain end)
   * - ``u_compactor/a_skip[48]$_DFF_PN0_``
     - 3.450
     - +0.813
     - gated, u_compactor/u_command_gate
     - scan_out[12] (chain end)

The clock branch is read from the netlist: "gated" names the clock gate that
the register's clock passes, "ungated" the leaf buffer.

The tree is in two populations. The 3,069 ungated core_clk registers arrive
at 2.00 to 2.42 ns at slow, and the 4,831 registers behind the 145 clock gates
at 2.55 to 3.65 ns, because the tree builder balances the gate inputs against
the ungated leaves (``-no_insertion_delay``) and each gate then drives a subtree
of its own. The mean of 2.637 ns falls in the gap between them. The arrival of a
gated register grows with the size of its gate:

.. list-table::
   :header-rows: 1

   * - registers behind the gate
     - registers
     - arrival at slow (ns)
   * - none
     - 3,069
     - 2.00 to 2.42
   * - 9 to 16
     - 240
     - 2.55 to 2.75
   * - 17 to 48
     - 3,240
     - 2.65 to 3.00
   * - 49 to 128
     - 784
     - 2.89 to 3.26
   * - over 128
     - 567
     - 3.22 to 3.65

Two groups follow from this:

- The stream stage (``u_output``, 419 registers, all ungated) arrives at 2.05
  to 2.34 ns. Its 73 port registers (``m_axis_tdata``, ``m_axis_tvalid``,
  ``m_axis_tlast`` and the skid registers that ``m_axis_tready`` reaches) are
  0.50 to 0.59 ns early.
- The scan chain ends fall where placement puts them. Nine are on ungated
  leaves and 0.50 to 0.57 ns early. ``u_compactor/a_skip[48]`` (end of chain
  12) is behind ``u_command_gate`` (238 registers) and 0.81 ns late, and
  ``u_event_buffer/g_entry[11].value[7]`` (end of chain 13) is behind its entry
  gate (49 registers) and 0.63 ns late.

Fixes:

- ``flow/hooks/port_clocks.tcl`` (new) delays every leaf of the units behind
  the stream ports until its sinks arrive at the mean. A leaf shared with
  another unit is split first, so only the stream stage and the event SRAMs'
  clock pins on its leaves move. It must be sourced from
  ``flow/hooks/cts_post.tcl`` after ``read_sdc`` and ``estimate_parasitics``
  in the port budget section and before timing repair, followed by ``read_sdc``
  and ``estimate_parasitics -placement`` again, since the mean and the
  reference pins move.
- ``flow/hooks/scan_stitch.tcl`` now takes each core_clk chain end from the
  flops behind a gate of at most 48 registers, among the 40 units nearest the
  west end of the band.

On a copy of run 15's ``4_cts.odb`` (slow, parasitics estimated from
placement) the hook gave::

    port_clocks: units u_output, 108 leaves (55 split), 219 delay cells, mean 3.175 ns, leaves from 2.684-2.903 to 3.098-3.285 ns

.. list-table::
   :header-rows: 1

   * - 4_cts.odb, slow, estimated
     - before
     - after
   * - stream port registers from the mean (ns)
     - -0.469 to -0.331
     - -0.094 to +0.092
   * - worst setup from ``m_axis_tready`` (ns)
     - -0.219
     - +0.106
   * - core_clk WNS / TNS (ns)
     - -0.476 / -214.0
     - -0.493 / -196.4
   * - hold WNS (ns)
     - +0.041
     - -0.308

The hold misses are left to the timing repair that follows the hook in
``cts_post.tcl``. They were not traced further, and the repair was not run.
The new chain ends were tried only by stitching run 15's ``3_3_place_gp.odb``
again, whose chains were already stitched, so its synchronizer pairs were not
recognised. There 7 of the 24 core_clk ends moved. Five ends found no flop
behind a gate of at most 48 registers among their 40 units and stayed where
they were: the last flops of chains 7, 11, 13 and 14 and the first of chain 8.
Chain 13 lies among the event buffer's entries, whose gates hold 49 registers
each. The chain end fix is therefore partial. A wider search, or a reorder of
the chain ends after the tree is built, is still needed.

SRAM read data
--------------

Each B_DOUT pin has one load. In run 15 it is the capturing register or a
repair buffer (``wire*``) ahead of it. The first load lies a median of 38 um
from its pin, but 95 of 244 lie over 60 um away, and up to 321 um
(``u_link_buffer[4]`` B_DOUT[30], 319 um of wire, 95.7 fF at slow against 64
fF). The register has no reason to sit by the pin: it also feeds the staging
logic at the compaction point, and global placement pulls it there.

``flow/hooks/sram_outputs.tcl`` (new) finds the SRAMs by master, and places
the nearest load of every B_DOUT pin just outside the 10 um keep-out opposite
its pin. It must run after global placement and before the repair of stage
3_4, so that no buffer is put on a long B_DOUT net. It belongs in
``flow/hooks/global_place_post.tcl``, ahead of ``scan_stitch.tcl``, so that
the chains see the moved registers. ``scripts/check_floorplan.py`` now requires
the first load of every B_DOUT pin within 60 um of it.

On a copy of run 15's ``3_3_place_gp.odb``, with the fences released and
legalized as ``3_5`` does (largest move 26.8 um):

.. list-table::
   :header-rows: 1

   * - B_DOUT first load
     - run 15 final
     - test database
   * - median distance (um)
     - 38.4
     - 13.4
   * - largest distance (um)
     - 320.8
     - 23.2
   * - farther than 60 um
     - 95 of 244
     - 0
   * - largest estimated net load at slow (fF)
     - 95.7 (sign-off, routed)
     - 6.9

The new rule fails on run 15::

    FAIL first load of every SRAM B_DOUT pin within 60.0 um, 92 farther, worst LS2/B_DOUT[14] at 297.9 um
    FAIL first load of every SRAM B_DOUT pin within 60.0 um, 95 farther, worst LS4/B_DOUT[30] at 320.8 um

These are ``3_4_place_resized.odb`` and ``6_final.odb``. It passes on the
test database. The 16 slew misses on compactor nets were not looked at.

Stream ready
------------

``m_axis_tready`` reaches 75 endpoints in ``u_output``. At slow the input
delay of 3.6 ns counts from the reference register nearest the mean, whose
late arrival is 2.805 ns, while the capturing registers' early arrival is
about 1.98 ns. The stream stage's early clock therefore costs 0.83 ns of the
budget. The worst path (``runs/run15_timing/timing_slow.txt.tready_path``)
goes through the input buffer, the NOR of the load enable
(``load = m_axis_tready | ~out_valid``), a fanout tree of three ``buf_8`` and
then ``buf_2``/``buf_8`` stages, and five levels of NAND logic into
``skid_count[2]`` (-0.097 ns). The path to ``m_axis_tdata[61]`` at x = 2624 um,
324 um east of the ``m_axis_tready`` pin at x = 2301 um, passes a chain of
four ``buf_1`` repeaters with 0.27 to 0.38 ns slews (-0.088 ns).

The load enable is not registered, since a registered ready would halve the
stream rate. The fix is the clock of ``port_clocks.tcl``, which moves the
capturing registers to the mean: on the ``4_cts.odb`` test the worst path from
``m_axis_tready`` went from -0.219 to +0.106 ns. The own reports on run 15,
with the parasitics scaled per corner as sign-off's, read::

    REPORT tready_setup endpoints 75 worst slack -0.097 ns

Wiring
------

- ``flow/hooks/global_place_post.tcl``: source ``sram_outputs.tcl`` after the
  keep-outs are restored and before ``scan_stitch.tcl``. Makefile: add
  ``flow/hooks/sram_outputs.tcl`` to the ``place`` stamp.
- ``flow/hooks/cts_post.tcl``: source ``port_clocks.tcl`` after the port
  budget section's ``estimate_parasitics -placement``, then ``read_sdc
  $::env(TARBES_SDC)`` and ``estimate_parasitics -placement`` before
  ``repair_timing_helper``. Makefile: add ``flow/hooks/port_clocks.tcl`` to
  the ``cts`` stamp.
- ``scripts/timing_reports.sh`` now runs three corners and takes about six
  minutes on two threads.
