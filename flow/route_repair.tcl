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

# A clock buffer whose children all lack room gives its farthest loads, eight
# at most at a time, to a new buffer beside them, until it drives eight. Leaf
# splits after the tree add children without looking at the parent.
set clock_splits 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clock_split_* [$inst getName]]} continue
    while {[llength [loads_of $inst]] > 8} {
        lassign [$inst getLocation] x0 y0
        set ranked {}
        foreach load [loads_of $inst] {
            lassign [[$load getInst] getLocation] x y
            lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $load]
        }
        set count [llength $ranked]
        set take [expr {min(8, $count - 7)}]
        set group [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$take - 1}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            set load [lindex $item 1]
            lappend pins [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            lassign [[$load getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split_$clock_splits \
            -location [list [expr {$sum_x / $take / $dbu}] [expr {$sum_y / $take / $dbu}]]
        incr clock_splits
    }
}
puts "route_repair: $clock_splits clock buffers added under buffers over the fanout limit"

# REGISTERS ON BRANCH NETS
# A register clocked straight from a branch of the tree, above the leaves,
# arrives a leaf stage early and sees the branch's slew (212 ps at typical on
# one chain end in run 18). It gets a leaf buffer of its own.
set branch_leaves 0
foreach net [$block getNets] {
    set driver ""
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            # dummy loads of the tree builder drive nothing
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                incr buffers
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
            lappend registers $iterm
        }
    }
    if {$driver eq "" || $buffers == 0 || [llength $registers] == 0} continue
    if {![string match clkbuf_* [$driver getName]] || [string match *leaf* [$net getName]]} continue
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
        lappend pins [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $registers]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clock_leaf_$branch_leaves \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    puts "route_repair: $count registers on [$net getName] moved behind a leaf buffer of their own"
    incr branch_leaves
}

# PORT REGISTERS LATE BEHIND CLOCK GATES
# A scan chain end behind a small clock gate hangs two buffer levels below the
# gate, and three such ends in run 19 arrived 0.50 to 0.52 ns after core_clk's
# mean at slow, outside the 0.5 ns port window. A core_clk port register more
# than 0.35 ns after the mean gets a leaf buffer of its own on its gate's
# output. The buffer sits beside the gate and drives the long wire itself,
# because the size-1 gate made 0.3 ns later still with that wire on its own
# output. Arrivals are the late ones at slow, for the register and the mean
# alike.
proc clock_late {pin} {
    return [get_property $pin arrival_max_rise]
}

# the second pass must not reuse a name of the first
proc free_name {prefix} {
    set index 0
    while {[llength [get_cells -quiet -hierarchical $prefix$index]]} {
        incr index
    }
    return $prefix$index
}
set port_registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk link_clk}} continue
    if {[get_property $port direction] eq "input"} {
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {$end eq "NULL" || [$end is_path_delay] || ![$end is_check]} continue
            dict set port_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
        }
    } else {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
            set start [get_property $path startpoint]
            if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
            dict set port_registers [get_full_name $cell] 1
        }
    }
}
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    set arrival [clock_late $pin]
    if {"core_clk" ni $clocks || $arrival eq "" || [string is alpha $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
set mean [expr {$sum / $count}]
set port_leaves 0
foreach register [dict keys $port_registers] {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq ""} continue
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    set arrival [clock_late $pin]
    if {"core_clk" ni $clocks || $arrival eq "" || [string is alpha $arrival] || $arrival - $mean <= 0.35} continue
    set iterm [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
    set clock_driver ""
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} { set clock_driver [[$term getInst] getName] }
    }
    if {[string match *port_leaf* $clock_driver]} {
        puts "route_repair: $register arrives [format %.3f [expr {$arrival - $mean}]] ns late on its own leaf $clock_driver"
        continue
    }
    set gate_net ""
    set gate ""
    set net [$iterm getNet]
    for {set level 0} {$level < 6 && $gate_net eq ""} {incr level} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            set gate_net $net
            set gate $driver
        } else {
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
    if {$gate_net eq ""} {
        puts "route_repair: $register arrives [format %.3f [expr {$arrival - $mean}]] ns late and has no clock gate above it"
        continue
    }
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -buffer_name [free_name port_leaf_] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # the buffer may take its module's prefix, so it is found as the new driver
    set leaf ""
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} { set leaf [$term getInst] }
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $gate_net
    puts "route_repair: $register, [format %.3f [expr {$arrival - $mean}]] ns after the mean, on a leaf of its own under [$gate_net getName]"
    incr port_leaves
}
puts "route_repair: $port_leaves port registers given leaves under their clock gates (mean [format %.3f $mean] ns)"

# ELECTRICAL AND TIMING REPAIR
# Rerouting the repaired nets took 0.09 to 0.14 ns of the repair's setup
# estimate in run 19 (+0.047 to -0.096 ns after the first pass, +0.035 to
# -0.056 ns in sign-off after the second), so setup is repaired to 0.15 ns.
set setup_margin 0.15
repair_design
report_state electrical

# The third pass is an ECO on a layout that nearly meets setup. It leaves the
# resizer's setup repair out, because each of its passes moved a hundred cells
# and lost up to 0.2 ns of its estimate to the reroute, and only buffers the
# weak drivers below.
set eco_pass [expr {[info exists ::env(ROUTE_REPAIR_ECO)] && $::env(ROUTE_REPAIR_ECO)}]
if {!$eco_pass} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
report_state setup
repair_timing -hold -hold_margin 0.05
report_state hold

# BUFFERS AFTER WEAK DRIVERS
# On a routed net the repair can only resize (RSZ-0075), and the kit has no
# stronger nand4, nand3b, o21ai or a22oi than size 1. Each gate on a path still
# under the setup margin whose output slews more than 0.35 ns at slow gets a buffer beside
# it, which takes the wire off the gate. The buffers come last, because the
# wire's extracted parasitics stay with the gate's side of the split net until
# the layout is extracted again, and the next pass repairs on that.
set dbu [$block getDbUnitsPerMicron]
set weak_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.35} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "SIGNAL" || [dict exists $weak_nets [$net getName]]} continue
        dict set weak_nets [$net getName] [$inst getLocation]
    }
}
set weak 0
dict for {name location} $weak_nets {
    lassign $location x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name [free_name weak_buffer_] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr weak
}
puts "route_repair: $weak buffers after weak drivers"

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
