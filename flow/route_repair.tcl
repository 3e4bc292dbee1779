source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ROUTE_PASS_INPUT)] ? $::env(ROUTE_PASS_INPUT) : "5_2_drt.odb"}]
set spef_name [expr {[info exists ::env(ROUTE_PASS_SPEF)] ? $::env(ROUTE_PASS_SPEF) : "5_2_repair_extracted.spef"}]
load_design $input 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc report_state {stage} {
    puts "REPORT $stage setup [format %.3f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
}

# EXTRACTED PARASITICS
# flow/route_extract.tcl extracted this database in a session of its own,
# because the extractor reorders the wires at macro and port pins into shapes
# that the detailed router then refuses (DRT-1010).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef_name.$corner
}
report_state extracted

# CHANGES ARE TRACKED FROM HERE
# Cells are compared by master and place, nets by the pins that they join, so a
# pin swap or a split net counts as a change too.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# PORT BUFFERS
# The ports are buffered before the scan chains are stitched, so a chain's last
# flop drives its scan_out port directly unless repair gave the wire a repeater.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer_[$bterm getId]
        puts "route_repair: buffer on [$bterm getName]"
    }
}

# CLOCK BUFFERS OVER THE FANOUT LIMIT
# Splitting a leaf after the tree gives its parent one more child. The child
# nearest to a sibling of that parent with room moves to the sibling, so its
# insertion delay stays about the same.
proc loads_of {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc distance {a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set loads [loads_of $inst]
    if {[llength $loads] <= 8} continue
    set siblings {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        set sibling [$iterm getInst]
        if {$sibling ne $inst && [$iterm isInputSignal] && [string match clkbuf_* [$sibling getName]]
            && [llength [loads_of $sibling]] < 8} {
            lappend siblings $sibling
        }
    }
    set best ""
    foreach load $loads {
        foreach sibling $siblings {
            set length [distance $load $sibling]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $load $sibling]
            }
        }
    }
    if {$best eq ""} {
        puts "route_repair: [$inst getName] drives [llength $loads] and has no sibling with room"
        continue
    }
    lassign $best length load sibling
    $load disconnect
    $load connect [[$sibling findITerm X] getNet]
    puts "route_repair: [[$load getInst] getName] moved from [$inst getName] to [$sibling getName]"
}

# ELECTRICAL AND TIMING REPAIR
repair_design
report_state electrical
repair_timing -setup -setup_margin 0.05 -repair_tns 100
report_state setup
repair_timing -hold -hold_margin 0.05
report_state hold

# LEGALIZATION OF CHANGED CELLS
# Unchanged cells are locked, so only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# Where a changed cell finds no room among locked neighbours, they may move too.
if {!$legal} {
    puts "route_repair: $message; legalizing with every cell free"
    detailed_placement
}
check_placement -verbose
puts "route_repair: [llength $changed] cells new or resized"

# REROUTING
# Every net on a new, resized or moved cell, and every net whose pins changed,
# loses its wires and is routed again.
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route_repair: [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt -droute_end_iter $::env(REPAIR_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# ANTENNAS
if {[check_antennas]} {
    repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_repair_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
