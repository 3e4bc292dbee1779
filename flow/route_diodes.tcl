# ANTENNA DIODES ON THE ROUTED DATABASE
# Every signal input of an SRAM and every gate that an SRAM output drives
# gets an antenna diode within reach (flow/sram_diodes.tcl gives the rule and
# its reason), once the layout is routed and repaired, so that no later
# repair moves the diodes away from their pins or buffers a pin's net
# behind them. So does every gate whose cumulative antenna ratio by
# OpenROAD's estimate is within a tenth of the limit, on a layer where no
# diffusion is joined (tarbes_near_limit), since the drawn layout can be
# over the limit where the estimate is under it. A diode takes the free
# span nearest to its pin; where none is left in reach, it takes a span
# whose cells step aside (tarbes_sram_diodes_room). Only the new diodes and
# the cells that step aside move: every other cell is locked while they are
# legalized. The nets of the diodes and of the moved cells are routed again,
# and the gates near the limit are sought again on the new routes, in a
# second pass.
source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ROUTE_DIODES_INPUT)] ? $::env(ROUTE_DIODES_INPUT) : "5_2_repaired.odb"}]
set output [expr {[info exists ::env(ROUTE_DIODES_OUTPUT)] ? $::env(ROUTE_DIODES_OUTPUT) : "5_2_route.odb"}]
load_design $input 5_1_grt.sdc
set block [ord::get_db_block]
source $::env(TARBES_FLOW_DIR)/sram_diodes.tcl

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# LEGALIZATION
# The cells that step aside, and any new diode left without a span, are
# legalized around every other cell, locked: the diodes in free spans are
# legal as placed, and a cell that steps aside would otherwise take the
# span of one of them. A cell that steps aside may be an input's driver
# that served its pin as a diode does, or a read-data load with its diode
# beside it, so a further round gives a diode to any pin left without one,
# three rounds at most.
proc diode_round {block round pass} {
    set added [tarbes_sram_diodes add]
    puts "route_diodes: pass $pass round $round: $added diodes added, $::tarbes_diodes::unplaced without a free span in reach"
    if {$added == 0} {
        return 0
    }
    set movers [tarbes_sram_diodes_room]
    puts "route_diodes: pass $pass round $round: [llength $::tarbes_diodes::room_diodes] diodes take spans whose cells step aside, [llength $movers] cells to move"
    set locked {}
    set free [dict create]
    foreach inst $movers {
        dict set free $inst 1
    }
    foreach item $::tarbes_diodes::unplaced_insts {
        dict set free [lindex $item 0] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set legal [expr {![catch {detailed_placement} message]}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $::tarbes_diodes::room_diodes {
        $inst setPlacementStatus PLACED
    }
    if {!$legal} {
        error "route_diodes: legalization failed: $message"
    }
    check_placement -verbose
    return $added
}

# ONE PASS
# Diodes for the pins without one in reach, legalized in up to three rounds,
# and the changed nets routed again; returns the diodes added.
proc diode_pass {block pass} {
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set connections [$net getName] [net_pins $net]
        }
    }

    set total 0
    for {set round 1} {$round <= 3 && [set added [diode_round $block $round $pass]] > 0} {incr round} {
        incr total $added
    }

    if {$total == 0} {
        global_route -end_incremental -allow_congestion
        return 0
    }
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set farthest 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance > 0} {
            incr moved
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    puts [format "route_diodes: pass %d: %d cells of the repaired layout moved, the farthest by %.1f um" $pass $moved [expr {$farthest / double($dbu)}]]

    # REROUTING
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
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    # a net left without wires is routed too
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route_diodes: pass $pass: [dict size $nets] nets routed again"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$::route_args

    return $total
}

# GATES NEAR THE LIMIT, TWO PASSES
# The first pass serves the SRAM pins and the gates near the limit on the
# repaired routes; the second the gates that the first pass's routes bring
# near the limit.
set reports $::env(REPORTS_DIR)
set ::route_args [list -output_drc $reports/5_2_diodes_drc.rpt -droute_end_iter $::env(REPAIR_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
for {set pass 1} {$pass <= 2} {incr pass} {
    set near [tarbes_near_limit $reports/5_2_diodes_near$pass.rpt]
    puts "route_diodes: pass $pass: $near gates over $::tarbes_diodes::near_fraction of the cumulative limit by OpenROAD's estimate"
    set missing [llength [tarbes_sram_diodes check]]
    puts "route_diodes: pass $pass: $missing pins without a diode in reach"
    if {$missing == 0} break
    diode_pass $block $pass
}

# ANTENNAS
# repair_antennas legalizes its own diodes; every other cell is locked
# meanwhile, or the legalizer moves diodes of the SRAM pins out of reach
# (a trial of this stage left two A_BM pins 86 and 103 um from theirs).
if {[check_antennas]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_route {*}$::route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_diodes_antennas.log
# The gates near the limit on the final routes, for the record: a gate
# without a diode in reach is listed below.
tarbes_near_limit $reports/5_2_diodes_near_final.rpt
# A pin still without a diode in reach is listed; the final check fails
# on it (make sram-diodes).
tarbes_sram_diodes_report route_diodes

orfs_write_db $::env(RESULTS_DIR)/$output
