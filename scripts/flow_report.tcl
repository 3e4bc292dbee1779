# DESIGN AFTER PLACEMENT
define_corners slow fast
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -corner slow $lib
}
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
puts "READ_SDC_BEGIN"
read_sdc $::env(SDC)
puts "READ_SDC_END"
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
puts "CHECK_SETUP_BEGIN"
check_setup -verbose
puts "CHECK_SETUP_END"

# SLACK AT THE SLOW CORNER
foreach clock {core_clk link_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -scenes slow]
    set slack none
    if {[llength $paths]} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts "REPORT setup_slack_slow_ns $clock $slack"
}
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 -scenes slow
report_design_area

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    lappend macros $inst
    if {[llength $problems]} {
        puts "REPORT FAIL macro $name: [join $problems {, }]"
    } else {
        puts "REPORT PASS macro $name"
    }
}

# CLOCK GATES
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gate_count
    }
}
puts "REPORT clock_gates $gate_count"

# SUPPLIES
# Every supply pin must sit on VDD or VSS by the grid's own connection rules, and
# the grid must reach every cell once the cells stand in rows, so a scratch
# connection and legalization come first.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "REPORT [expr {$unconnected ? "FAIL" : "PASS"}] supply_pins unconnected $unconnected"
# Repair buffers inside a fence join no group, so the fences are released
# first, as the detailed placement stage does.
source flow/hooks/detail_place_pre.tcl
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "REPORT FAIL power_grid $net: $message"
    } else {
        puts "REPORT PASS power_grid $net"
    }
}
