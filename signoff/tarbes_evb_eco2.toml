include = ["signoff/tarbes_evb.limits.toml", "signoff/power_sources.toml",
           "build/tarbes_evb_eco2/results/ihp-sg13g2/tarbes_evb/eco2/frozen_except.toml"]
design = "designs/tarbes_evb_eco2.json"
patience = 4

[vars]
start = "build/tarbes_evb_eco1/results/ihp-sg13g2/tarbes_evb/eco1"
# The routed database; make rtl-synth LEVEL=eco2 can set it to the synthesized
# netlist for the RTL comparison of that netlist (signoff/pending).
netlist = "build/tarbes_evb_eco2/results/ihp-sg13g2/tarbes_evb/eco2/6_final.odb"

[files]
# The revision's synthesis with the modules that the patch leaves alone
# taken from the start's reference (scripts/eco_equiv_netlist.py): the
# routed netlist keeps the start's structure there, and on eco1 of run 80
# the equiv check left six compactor registers undecided against a
# synthesis of its own.
synth = "build/tarbes_evb_eco2/results/ihp-sg13g2/tarbes_evb/eco2/1_2_equiv.v"
odb = "$netlist"
gds = "build/tarbes_evb_eco2/results/ihp-sg13g2/tarbes_evb/eco2/6_final.gds"

# The revision is a patch of the level before it. flow/eco.tcl writes the
# frozen exceptions beside the database: the new flops, which are new clock
# tree sinks, and the cells that the patch removes. Added cells and fill are
# no change to the kept kinds.
[frozen]
start = "$start/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "The revision's new flops join existing clock leaves. The patch removes the gates that it leaves without loads, with their antenna diodes."

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/constraints/tarbes_evb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tarbes_evb.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
# CLOCK-DOMAIN CROSSINGS (specification, Clock-domain crossings)
# Synthesis merges the top bit of each binary index with its Gray pointer, so
# wr_index and write_ptr stand for that shared bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].u_header_queue.wr_gray", "u_lane[*].u_header_queue.rd_gray", "u_lane[*].u_header_queue.wr_index",
        "u_link_buffer[*].write_gray", "u_link_buffer[*].write_ptr", "u_link_buffer[*].read_gray_core",
        "u_config.u_queue.wr_gray", "u_config.u_queue.rd_gray", "u_config.u_queue.wr_index[2]",
        "u_bridge.core_ack", "u_bridge.core_drained", "u_bridge.core_kick",
        "u_bridge.link_done", "u_bridge.link_round", "u_bridge.link_stop"]
reason = "Gray queue and buffer pointers, and the restart round's toggles and levels, each a flop of its own into a two-flop evb_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through evb_reset_sync, link_rst_n is asserted and released through a two-flop evb_sync on link_clk, and both reach the both-domain synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_lane[*].u_header_queue.g_entry[*].stored"]
to = ["u_aligner[*].u_aligner.pipe1_entry"]
reason = "header queue entries are held until the synchronized write pointer shows them to the aligner"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_queue.g_entry[*].stored"]
reason = "configuration queue entries are held until the synchronized write pointer shows them to the core side"

# PORT BUDGETS THAT THE SPECIFICATION LEAVES TO THE IMPLEMENTATION
# Scan ports are timed in both modes; shift keeps the functional budgets of the other ports.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.786]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.786]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "link_data*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "link_valid*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "m_axis_t*"
modes = ["shift"]
output_ns = [0.0, 3.2]
# GOALS
# A revision changes at most 150 cells in all.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 150
