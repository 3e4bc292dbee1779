# Trim of a revision's routed database, after flow/eco.tcl.
#
# flow/eco.tcl places a buffer of sg13g2_buf_4 after a new gate that slews
# while the new gates still stand at the medians of their neighbours, before
# legalization. Once legal, a new gate and its single load can end a few
# microns apart, and the buffer then only adds its delay: on eco2 of run 86,
# eco2_buffer_43121077 sat between a21oi_1 eco2_cell_317 and nor4_2
# eco2_cell_319, 10 um apart, and gave 0.165 ns of the 8.8 ns on each of the
# five endpoints that missed setup at slow by up to 0.067 ns in sign-off
# (the overflow bit's skid entries and the drop counter's drop_pending).
#
# This stage removes every buffer that the revision's script added (named
# REVISION_buffer_N) with a single load, other than antenna diodes, whose
# driver is a cell within TRIM_REACH um of that load, so the driver drives
# the load. No cell of the start is touched, so the change counts of
# sign-off are unchanged but for fewer cells added. The merged nets are
# routed again, the antenna check must come out clean (a violation stops
# the stage), and the sites of the removed buffers get new fill.
#
# Reads RESULTS_DIR/6_1_eco.odb (flow/eco.tcl's result), writes
# RESULTS_DIR/6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set revision $::env(ECO_REVISION)
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]

proc is_antenna {inst} {
    return [string match *antenna* [[$inst getMaster] getName]]
}

# CANDIDATES
set trimmed {}
set merged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${revision}_buffer_*" $name]} continue
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        }
    }
    if {$in eq "" || $in eq "NULL" || $out eq "" || $out eq "NULL"} {
        error "trim: buffer $name is not connected on both sides"
    }
    if {[llength [$in getBTerms]] || [llength [$out getBTerms]]} continue
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
            lappend loads [$iterm getInst]
        }
    }
    set drivers {}
    foreach iterm [$in getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || [llength $drivers] != 1} continue
    lassign [[lindex $drivers 0] getLocation] dx dy
    lassign [[lindex $loads 0] getLocation] lx ly
    set distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
    puts [format "trim: %s (%s) from %s to %s, %.1f um apart" $name [[$inst getMaster] getName] \
        [[lindex $drivers 0] getName] [[lindex $loads 0] getName] [expr {double($distance) / $dbu}]]
    if {$distance > $reach} continue
    lappend trimmed $name
    lappend merged [list [lindex $drivers 0] [$inst getBBox]]
}
puts "trim: [llength $trimmed] buffers to remove: $trimmed"

# EDITS
set sites {}
foreach name $trimmed {
    set box [[$block findInst $name] getBBox]
    lappend sites [list [$box xMin] [$box yMin] [$box xMax]]
}
# As in flow/eco.tcl, the fill goes out before the incremental global
# router starts (with the fill in, it stops on GRT-0703 here), and comes
# back by name and place.
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} {
        lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "trim: [llength $fill] fill cells taken out"
global_route -start_incremental
# Each buffer is taken out in the database: its load (and any antenna diode
# on its output) moves to the buffer's input net, and the output net goes.
# The resizer's remove_buffers stopped here on GRT-0703 with the incremental
# router running.
foreach name $trimmed {
    set inst [$block findInst $name]
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        }
    }
    foreach net [list $in $out] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
foreach name $trimmed {
    if {[$block findInst $name] ne "NULL"} {
        error "trim: buffer $name is still there"
    }
}

# ROUTING
# Every net on a driver of a removed buffer loses its wires and is routed
# again, with its load.
set nets [dict create]
foreach entry $merged {
    set driver [lindex $entry 0]
    foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "trim: [dict size $nets] nets routed again: [dict keys $nets]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_trim_drc.rpt -droute_end_iter $::env(REPAIR_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5
# A removed buffer never stood at an SRAM pin, so every pin of an SRAM keeps
# its diode in reach (flow/sram_diodes.tcl); a pin without one is listed,
# and the final check fails on it (make sram-diodes).
source $::env(TARBES_FLOW_DIR)/sram_diodes.tcl
tarbes_sram_diodes_report trim
# Gates of the merged nets near the cumulative limit by OpenROAD's estimate
# are counted, not given diodes (the stage has no free sites: fill is in);
# the strict check of the GDS (make antenna-gds) judges them.
puts "trim: [tarbes_near_limit $::env(REPORTS_DIR)/6_1_trim_near.rpt $nets] gates over $::tarbes_diodes::near_fraction of the cumulative limit on the nets routed again, without a new diode"
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_1_trim_antennas.log]
if {$violations} {
    error "trim: $violations antenna violations after routing"
}

# FILL
# The old fill comes back by name and place, and the sites of each removed
# buffer get new fill of the widest cells first.
foreach entry $fill {
    lassign $entry name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "trim: [llength $fill] fill cells put back"
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set fill_masters [lsort -decreasing -integer -index 0 [lmap name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    list [expr {[$master getWidth] / $site_width}] $master
}]]
set count 0
set new_fill 0
foreach entry $sites {
    lassign $entry x y right
    set free [expr {($right - $x) / $site_width}]
    foreach fill $fill_masters {
        lassign $fill width master
        while {$free >= $width} {
            incr count
            set inst [odb::dbInst_create $block $master "${revision}_trimfill_$count"]
            $inst setOrient $row_orient($y)
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr new_fill
            incr x [expr {$width * $site_width}]
            incr free -$width
        }
    }
}
puts "trim: $new_fill fill cells added"
check_placement -verbose

puts "trim: REPORT buffers removed [llength $trimmed]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
