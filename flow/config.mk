# DESIGN
export DESIGN_NAME = tarbes_evb
export DESIGN_NICKNAME = tarbes_evb
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/tarbes_evb.sdc
# SDC_FILE is unset by the clock tree step, so the hooks read the SDC under this name
export TARBES_SDC = $(SDC_FILE)

# CORNERS
# Sign-off times slow_1p08V_125C and fast_1p32V_m40C. The SRAM has no m40C view,
# so its fast view (1p32V, m55C) stands in at the fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Every unit keeps its hierarchy (the wrappers, under 300 NAND2 equivalents, are
# flattened into their units), so equal registers of the twelve lanes are never
# merged across the die, and every cell keeps its unit's path for the placement
# regions, the clock tree and the ECOs.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 300
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# flow/floorplan.py writes the outline, macro and pin placement after synthesis.
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
# The platform adds its pad views whenever FOOTPRINT_TCL is set.
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/floorplan_pre.tcl
# Scan flops are swapped in, then the units are fenced into their regions.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/floorplan_post.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven mode is off. With it the placer buffers nets as it goes, and
# stopped first on the dont_touch clock gates (RSZ-3006) and, with those
# released, on a reset driver and a link buffer's net (RSZ-2008, "wire step
# options empty"), both on the netlist of run 15.
export GPL_TIMING_DRIVEN = 0
# Routability mode is off. In the compaction region, filled to 0.65, it inflated
# the cells where the lanes' wires meet by 31% and packed the rest of the
# compactor to 95-99%, where legalization and global routing then failed (run 10).
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/global_place_pre.tcl
# The keep-outs come back, then the chains are stitched by placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/global_place_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/hooks/resize_pre.tcl
# Setup is repaired, long nets get repeaters and setup is repaired again, with
# margin for the clock tree and routing.
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/hooks/resize_post.tcl
export PLACE_MAX_WIRE_LENGTH = 300
export PLACE_SETUP_MARGIN = 0.1
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/detail_place_pre.tcl
export SCAN_CHAINS = 16
export SCAN_REPORT = $(WORK_HOME)/scan/chains.tsv

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves too, and the plan allows 6 sinks a
# leaf in the sequencer, descriptor, configuration and output logic so that flops
# added later can join a leaf. The tree builder takes one cluster size, so every
# leaf is built for 6.
export CTS_CLUSTER_SIZE = 6
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400
# Left to itself the tree builder takes sg13g2_buf_16 for every leaf, and the
# legalizer then finds no room in the compaction region. A leaf of 6 sinks needs
# no more than sg13g2_buf_4. CTS_ARGS replaces the settings above, so they are
# repeated as flags.
# Trunk repeaters every 400 um in place of 100 take the slow-corner insertion
# delay from 4.3 to about 3.7 ns. The clock gates get no insertion-delay
# allowance: with it the builder clocked them 1.6 ns ahead of the registers that
# drive their enables, and without it core_clk TNS after the tree fell from
# -2718 to -1981 ns at the same WNS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAM clock pins leave the clock nets before the tree is built and join the
# register tree after it, beside the registers they work with.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_pre.tcl
export TARBES_FLOW_DIR = $(PROJECT_DIR)/flow
export TARBES_PROJECT_DIR = $(PROJECT_DIR)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.08
# The repair after the tree works on the worst 5% of the failing endpoints.
# After run 9's tree it had 3,181 of them, and repairing all took TNS from -1184
# to -1132 ns in five minutes without moving the worst slack.
export TNS_END_PERCENT = 5
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/global_route_pre.tcl
# Global routing ends with its overflow reported rather than stopping, so that
# a congested layout still reaches detailed routing and sign-off, where every
# remaining short is listed. Run 11 routed globally with no overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# Setup, slew and capacitance are repaired after global routing, the last
# stage at which the repair can still buffer. Run 15 left that repair out and
# lost 2.4 ns between the tree and the routed layout, where only resizing was
# possible (RSZ-0075). The hook global_route_pre.tcl sets the parasitics
# calibrated to extraction and the margins of this repair.
export SKIP_INCREMENTAL_REPAIR = 0
# Detailed routing stops after 12 rounds, and antenna repair after it (each
# round of which routes again) is left out. Antennas are repaired after global
# routing and again in the route repair. With run 15's layer adjustments the
# rounds left 24,666, 8,275, 6,971, 855, 276, 95, 35, 21, 21 and 0 violations
# in 54 minutes on 7 threads.
export DETAILED_ROUTE_END_ITERATION = 12
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ROUTE REPAIR
# flow/route_extract.tcl extracts the routed database as sign-off does, and
# flow/route_repair.tcl repairs it on those parasitics, then routes the changed
# nets and the remaining violations again.
export REPAIR_ROUTE_END_ITERATION = 20

# FINISH
# Decap cells next to some cells break rule M1.b, so the filler is plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS ?= 0
