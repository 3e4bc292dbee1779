# CLOCK LEAVES
# Walks both clock trees from their ports through buffers, inverters and clock
# gates and lists every leaf net (a net that drives a sink). The kit's fanout
# limit allows 8 sinks a leaf; the architecture plan allows 6 in the sequencer,
# descriptor (event buffer), configuration and output logic, so that flops added
# later can join a leaf there. The report gives the sinks of each leaf in those
# units with its spare sinks (the room left under the kit's 8), and a summary
# for every unit.
# Input: an open database. CLOCK_LEAF_REPORT names the report; with
# CLOCK_LEAF_STRICT=1 a leaf over its limit, or a clock pin off both trees, is an error.

set block [ord::get_db_block]
set limited {u_sequencer u_event_buffer u_config u_output}
set limit_all 8
set limit_unit 6

# Registers of the top level (synchronizers, the bridge) count as one unit.
proc leaf_unit {name} {
    set parts [split $name /]
    if {[llength $parts] == 1} {
        return top
    }
    set first [lindex $parts 0]
    regsub {\\?\[.*$} $first {} first
    return $first
}

set leaves {}
set visited [dict create]
set clock_pins 0
foreach port {core_clk link_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "clock_leaves: no port $port" }
    set frontier [list [$bterm getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[dict exists $visited [$net getName]]} { continue }
            dict set visited [$net getName] 1
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                # antenna diodes on a clock net are no sinks
                if {[string match *antenna* $master]} { continue }
                set mterm [[$iterm getMTerm] getName]
                set driven {}
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend driven [$out getNet] }
                }
                # a buffer that drives nothing is a dummy load of the tree builder;
                # delay cells are the stream stage's leaf delays (port_clocks.tcl)
                set repeater [expr {[string match {sg13g2_buf*} $master] || [string match {sg13g2_inv*} $master]
                                    || [string match {sg13g2_dlygate*} $master]}]
                if {$repeater && [llength $driven] > 0} {
                    lappend next {*}$driven
                } elseif {$repeater} {
                    lappend sinks $iterm
                } elseif {[string match *lgcp* $master] && $mterm eq "CLK"} {
                    lappend sinks $iterm
                    set gclk [[$inst findITerm GCLK] getNet]
                    if {$gclk ne "NULL"} { lappend next $gclk }
                } else {
                    lappend sinks $iterm
                }
            }
            if {[llength $sinks] > 0} {
                lappend leaves [list $port [$net getName] $sinks]
                incr clock_pins [llength $sinks]
            }
        }
        set frontier $next
    }
}

set out [open $::env(CLOCK_LEAF_REPORT) w]
set errors 0
set summary [dict create]
puts $out "# Clock leaves: net, clock, sinks, spare sinks under the limit, units of its sinks"
puts $out "# Limits: $limit_all sinks a leaf, $limit_unit in [join $limited {, }]"
foreach leaf $leaves {
    lassign $leaf port net sinks
    set count [llength $sinks]
    set units [dict create]
    foreach iterm $sinks { dict set units [leaf_unit [[$iterm getInst] getName]] 1 }
    set limit $limit_all
    foreach unit [dict keys $units] {
        if {$unit in $limited} { set limit $limit_unit }
    }
    foreach unit [dict keys $units] {
        dict lappend summary $unit $count
    }
    set flag ""
    if {$count > $limit} {
        set flag " OVER LIMIT $limit"
        incr errors
    }
    if {$limit == $limit_unit || $flag ne ""} {
        puts $out [format "leaf %-50s %-8s sinks %2d spare %2d units %s%s" $net $port $count \
            [expr {$limit_all - $count}] [join [dict keys $units] ,] $flag]
    }
}
puts $out ""
puts $out "# unit, leaves, largest leaf, sinks, spare sinks under the kit's limit, the unit's limit"
foreach unit [lsort [dict keys $summary]] {
    set counts [dict get $summary $unit]
    set limit [expr {$unit in $limited ? $limit_unit : $limit_all}]
    set spare 0
    foreach c $counts { incr spare [expr {max(0, $limit_all - $c)}] }
    puts $out [format "unit %-20s leaves %5d largest %2d sinks %6d spare %5d limit %d" $unit \
        [llength $counts] [tcl::mathfunc::max {*}$counts] [tcl::mathop::+ {*}$counts] $spare $limit]
}

# Every register clock pin and SRAM clock pin must sit on one of the trees.
set off_tree 0
foreach inst [$block getInsts] {
    foreach pin {CLK A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $visited [$net getName]]} {
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master] || [$inst findITerm Q] ne "NULL" || $pin ne "CLK"} {
                puts $out "OFF TREE [$inst getName]/$pin"
                incr off_tree
            }
        }
    }
}
puts $out "leaves [llength $leaves] clock pins $clock_pins over limit $errors off tree $off_tree"
close $out
puts "clock_leaves: [llength $leaves] leaves, $clock_pins clock pins, $errors over limit, $off_tree off the trees"
if {[info exists ::env(CLOCK_LEAF_STRICT)] && $::env(CLOCK_LEAF_STRICT) eq "1" && ($errors > 0 || $off_tree > 0)} {
    error "clock_leaves: $errors leaves over their limit, $off_tree clock pins off the trees"
}
