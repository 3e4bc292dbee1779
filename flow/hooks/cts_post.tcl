# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TARBES_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
