# SLACK AFTER ELECTRICAL REPAIR
# The figures of each repair step are kept for comparison.
proc report_setup {stage} {
    foreach clock {core_clk link_clk} {
        set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -scenes slow]
        set slack none
        if {[llength $paths]} {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts "REPORT setup_slack_slow_ns $stage $clock $slack"
    }
    puts "REPORT cells $stage [llength [[ord::get_db_block] getInsts]]"
    report_tns -digits 1
    report_design_area
}
report_setup repair_design

# TIMING REPAIR AND LONG WIRES
# A first timing repair resizes and rebuffers the critical nets. The kit has
# no strong variant of its complex gates (nand4_1, a22oi_1, o21ai_1, xor2_1),
# which still took 1 to 2 ns at the slow corner to drive a few hundred microns
# after it, and repair_timing does not buffer a net with one load. So every net
# longer than PLACE_MAX_WIRE_LENGTH then gets repeaters, and a second timing
# repair takes up the paths that they lengthened. The placed slack is what
# repair can reach, and the later stages start from it.
set start [clock seconds]
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
report_setup repair_timing

repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) -verbose
report_setup long_wires

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
report_setup repair_timing_2

# The chains of rebuffer cells that the repairs left go, and a last repair
# takes up the paths that they were shielding.
source [file dirname [info script]]/rebuffer_chains.tcl
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
puts "REPORT repair_timing_seconds [expr {[clock seconds] - $start}]"
report_setup final
