# SRAM CLOCK PINS
source $::env(TARBES_FLOW_DIR)/hooks/sram_clocks.tcl
set sram_lines [::tarbes_hang_sram_clocks]
set report [open $::env(REPORTS_DIR)/4_sram_clocks.txt w]
foreach line $sram_lines {
    puts $line
    puts $report $line
}
close $report

# LEAVES OVER THEIR LIMIT
source $::env(TARBES_FLOW_DIR)/hooks/leaf_split.tcl
::tarbes_split_leaves

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TARBES_SDC)
estimate_parasitics -placement

# STREAM STAGE CLOCK
# The delayed leaves move the mean arrival and the reference pins, so the SDC
# is read again.
source $::env(TARBES_FLOW_DIR)/hooks/port_clocks.tcl
read_sdc $::env(TARBES_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# CLOCK LEAVES
# Sinks per leaf, with the spare sinks in the units where flops may join later.
set ::env(CLOCK_LEAF_REPORT) $::env(REPORTS_DIR)/4_clock_leaves.txt
source $::env(TARBES_PROJECT_DIR)/scripts/clock_leaves.tcl
