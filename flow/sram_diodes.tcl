# ANTENNA DIODES AT THE SRAMS
#
# The technology LEF limits the metal area of a net, summed over the layers
# up to each layer, to 200 times the gate area that it joins, where no driver
# or diode is joined by the metal up to that layer. The SRAM's LEF gives its
# pins' gate area, but check_antennas and repair_antennas do not add the
# metal inside the SRAM: an address pin's own wire is 16.4 um2 on 0.2 um2 of
# gate, 41% of the limit before any route is drawn. A route that climbs to
# Metal3 or Metal4 on its way to the pin joins its driver only at that layer,
# so the wire up to there counts against the SRAM's gate.
#
# Every signal input of a hardened block (CLASS BLOCK: the SRAMs) therefore
# gets a diode of its own in the free sites nearest to the pin, outside the
# block's keep-out, and every gate that a block's output drives gets a
# diode beside it, whatever the route. A driver's diffusion protects as a
# diode does, so an input whose driver already stands in reach of the pin
# needs none: most of the tie cells of the SRAMs' constant inputs (an output
# diffusion of 0.30 um2 on Metal1, over the rule's 0.16 um2) are placed
# within 40 um of the pins that they tie. The diodes are placed on the
# routed, repaired database (flow/route_diodes.tcl), so that no repair
# buffers a pin's net behind its diode or legalizes the diode away; the
# ECO script calls the procedure again for the nets that a revision
# changes, and only pins without a diode in reach get one.
#
# tarbes_sram_diodes add PREFIX   adds the missing diodes, each in the free
#                                 span nearest to its pin (one with none in
#                                 reach starts beside its pin for the
#                                 caller's legalizer), and returns their count
#                                 (::tarbes_diodes::unplaced_insts lists
#                                 those: {inst x y reach})
# tarbes_sram_diodes_room         moves each diode that found no free span
#                                 onto the span in reach whose cells can
#                                 step aside at least cost, and returns
#                                 the cells that must step aside
# tarbes_sram_diodes check        returns the pins without a diode in reach,
#                                 one line each
# tarbes_sram_diodes_report       prints one REPORT line of the pins, those
#                                 that their driver serves, those without a
#                                 diode in reach and the farthest diode, and
#                                 returns the count without

namespace eval tarbes_diodes {
    variable master_name sg13g2_antennanp
    # Keep-out around the SRAMs (flow/floorplan.py)
    variable halo 10.0
    # A block pin's diode lies within 60 um of the pin (Manhattan, to the
    # diode's centre). The wire that joins the two, 0.2 um wide, adds about
    # 1 to the ratio per micron on the SRAM's 0.2 um2 of gate, so the pin's
    # side of the net stays under 82 + 60 of the 200 until the diode joins.
    # A load's diode lies within 40 um of the load's pin, about 73 on the
    # smallest register input (0.11 um2): the band beside the SRAMs is
    # packed with the read-data registers and the drivers of the SRAM
    # inputs, and a legalized diode ends up to 40 um from its register.
    variable pin_reach 60.0
    variable load_reach 40.0
    # Gates near the limit by OpenROAD's own estimate (tarbes_near_limit):
    # {inst mterm layer ratio}, each served by a diode within near_reach
    variable near_pins {}
    variable near_fraction 0.9
    variable near_reach 20.0
}

proc tarbes_diodes::is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc tarbes_diodes::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins that need a diode: {kind net x y label target_x target_y reach
# driver}, in database units. The target is where a new diode starts before
# legalization; driver is the instance of an input's driver that protects
# the pin in reach as a diode does ("" for a load, whose driver is the
# block).
proc tarbes_diodes::needs {block} {
    variable halo
    variable pin_reach
    variable load_reach
    variable master_name
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set height [$master getHeight]
    set needs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set label "[$inst getName]/[[$iterm getMTerm] getName]"
            lassign [centre [$iterm getBBox]] x y
            if {[$iterm isInputSignal]} {
                if {$y - [$macro yMin] < [$macro yMax] - $y} {
                    set ty [expr {[$macro yMin] - round($halo * $dbu) - $height}]
                } else {
                    set ty [expr {[$macro yMax] + round($halo * $dbu)}]
                }
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                        set driver [$other getInst]
                    }
                }
                lappend needs [list input $net $x $y $label [expr {$x - $width / 2}] $ty \
                    [expr {round($pin_reach * $dbu)}] $driver]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {$gate eq $inst || ![$load isInputSignal] || [is_diode $gate]
                        || [[$gate getMaster] isBlock]} continue
                    lassign [centre [$load getBBox]] lx ly
                    set box [$gate getBBox]
                    lappend needs [list load $net $lx $ly \
                        "[$gate getName]/[[$load getMTerm] getName] (from $label)" \
                        [expr {$lx - $width / 2}] [$box yMin] [expr {round($load_reach * $dbu)}] ""]
                }
            }
        }
    }
    variable near_pins
    variable near_reach
    foreach item $near_pins {
        lassign $item inst_name mterm_name layer ratio
        set gate [$block findInst $inst_name]
        if {$gate eq "NULL"} continue
        set iterm [$gate findITerm $mterm_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [centre [$iterm getBBox]] lx ly
        lappend needs [list near [$iterm getNet] $lx $ly \
            "$inst_name/$mterm_name ($layer [format %.1f $ratio])" \
            [expr {$lx - $width / 2}] [[$gate getBBox] yMin] [expr {round($near_reach * $dbu)}] ""]
    }
    return $needs
}

# The nearest diode on NET to (x, y), or DRIVER if it is nearer, as
# {distance inst}, or {} if none
proc tarbes_diodes::nearest {net x y {driver ""}} {
    set best {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {!([is_diode $inst] || $inst eq $driver) || [$inst getPlacementStatus] eq "NONE"} continue
        lassign [centre [$inst getBBox]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return $best
}

# FREE SITES
# A new diode takes the free span of the rows nearest to the pin that it
# serves, legal as placed, so that no legalizer moves it out of reach.
# Rows are indexed by height and by buckets of 20 um; every placed cell,
# macro and placement blockage is busy.
proc tarbes_diodes::index {block} {
    variable rows {}
    variable busy [dict create]
    variable bucket [expr {20 * [$block getDbUnitsPerMicron]}]
    variable row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set row_height [$site getHeight]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        mark $box
    }
    foreach blockage [$block getBlockages] {
        mark [$blockage getBBox]
    }
}

proc tarbes_diodes::mark {box} {
    variable busy
    variable bucket
    variable row_height
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach row $::tarbes_diodes::rows {
        set ry [lindex $row 0]
        if {$ry >= $y1 || $ry + $row_height <= $y0} continue
        for {set b [expr {$x0 / $bucket}]} {$b <= ($x1 - 1) / $bucket} {incr b} {
            dict lappend busy "$ry,$b" [list $x0 $x1]
        }
    }
}

proc tarbes_diodes::mark_span {ry x0 x1} {
    variable busy
    variable bucket
    for {set b [expr {$x0 / $bucket}]} {$b <= ($x1 - 1) / $bucket} {incr b} {
        dict lappend busy "$ry,$b" [list $x0 $x1]
    }
}

# The free span nearest to (px, py) that holds WIDTH, with its centre within
# REACH (Manhattan), as {distance x y orient}, or {} if none
proc tarbes_diodes::free_spot {px py width reach} {
    variable rows
    variable busy
    variable bucket
    variable row_height
    set best {}
    foreach row $rows {
        lassign $row ry rx0 rx1 site orient
        set dy [expr {abs($ry + $row_height / 2 - $py)}]
        if {$dy > $reach || ($best ne {} && $dy >= [lindex $best 0])} continue
        set w0 [expr {max($rx0, $px - $reach - $width)}]
        set w1 [expr {min($rx1, $px + $reach + $width)}]
        if {$w1 - $w0 < $width} continue
        set taken {}
        for {set b [expr {$w0 / $bucket}]} {$b <= ($w1 - 1) / $bucket} {incr b} {
            if {[dict exists $busy "$ry,$b"]} {
                lappend taken {*}[dict get $busy "$ry,$b"]
            }
        }
        set taken [lsort -integer -index 0 $taken]
        set edge $w0
        lappend taken [list $w1 $w1]
        foreach span $taken {
            lassign $span s0 s1
            if {$s0 > $edge} {
                # free from edge to s0: site-aligned positions only
                set lo [expr {$rx0 + (($edge - $rx0 + $site - 1) / $site) * $site}]
                set hi [expr {$rx0 + (($s0 - $width - $rx0) / $site) * $site}]
                if {$hi >= $lo} {
                    set x [expr {$rx0 + (($px - $width / 2 - $rx0) / $site) * $site}]
                    set x [expr {min(max($x, $lo), $hi)}]
                    set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                    if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 0])} {
                        set best [list $distance $x $ry $orient]
                    }
                }
            }
            set edge [expr {max($edge, $s1)}]
        }
    }
    return $best
}

proc tarbes_sram_diodes {mode {prefix sram_diode}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::tarbes_diodes::master_name]
    if {$master eq "NULL"} {
        error "sram_diodes: no master $::tarbes_diodes::master_name"
    }
    set needs [tarbes_diodes::needs $block]
    if {[llength $needs] == 0} {
        error "sram_diodes: no input of a hardened block and no gate that one drives was found"
    }
    set added 0
    set missing {}
    set count 0
    if {$mode eq "add"} {
        tarbes_diodes::index $block
        set ::tarbes_diodes::unplaced 0
        set ::tarbes_diodes::unplaced_insts {}
    }
    set width [$master getWidth]
    foreach need $needs {
        lassign $need kind net x y label tx ty reach driver
        set best [tarbes_diodes::nearest $net $x $y $driver]
        if {$best ne {} && [lindex $best 0] <= $reach} continue
        if {$mode eq "check"} {
            set dbu [$block getDbUnitsPerMicron]
            lappend missing [format "%s %s: nearest diode %s" $kind $label \
                [expr {$best eq {} ? "none" : [format "%.1f um" [expr {[lindex $best 0] / double($dbu)}]]}]]
            continue
        }
        while {[$block findInst "${prefix}_$count"] ne "NULL"} {
            incr count
        }
        set inst [odb::dbInst_create $block $master "${prefix}_$count"]
        [$inst findITerm A] connect $net
        # The nearest free span in reach of the pin, else the target beside
        # it, which the caller's legalizer then resolves
        set spot [tarbes_diodes::free_spot $x $y $width $reach]
        if {$spot ne {}} {
            lassign $spot distance sx sy orient
            $inst setOrient $orient
            $inst setLocation $sx $sy
            tarbes_diodes::mark_span $sy $sx [expr {$sx + $width}]
        } else {
            $inst setLocation $tx $ty
            incr ::tarbes_diodes::unplaced
            lappend ::tarbes_diodes::unplaced_insts [list $inst $x $y $reach]
        }
        $inst setPlacementStatus PLACED
        incr added
    }
    if {$mode eq "check"} {
        return $missing
    }
    if {$added > 0} {
        global_connect
    }
    if {$::tarbes_diodes::unplaced > 0} {
        puts "sram_diodes: $::tarbes_diodes::unplaced diodes found no free span in reach and start beside their pins for the legalizer"
    }
    return $added
}

# One line of the pins served, the pins without a diode in reach and the
# farthest diode from the pin that it serves
proc tarbes_sram_diodes_report {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inputs 0
    set loads 0
    set near 0
    set by_driver 0
    set farthest 0
    foreach need [tarbes_diodes::needs $block] {
        lassign $need kind net x y label tx ty reach driver
        incr [dict get {input inputs load loads near near} $kind]
        set best [tarbes_diodes::nearest $net $x $y $driver]
        if {$best ne {} && [lindex $best 1] eq $driver && [lindex $best 0] <= $reach} {
            incr by_driver
        }
        if {$best ne {}} {
            set farthest [expr {max($farthest, [lindex $best 0])}]
        }
    }
    set missing [tarbes_sram_diodes check]
    puts [format "REPORT sram_diodes %s block inputs %d gates driven %d near-limit gates %d served by their driver %d without a diode in reach %d farthest %.1f um" \
        $stage $inputs $loads $near $by_driver [llength $missing] [expr {$farthest / double($dbu)}]]
    foreach line [lrange $missing 0 19] {
        puts "sram_diodes: missing $line"
    }
    return [llength $missing]
}

# ROOM FOR A DIODE WITHOUT A FREE SPAN
# On a routed layout the band along the event buffer's SRAMs can be full
# within reach of a pin. Such a diode then takes a span of three sites in
# reach whose cells can step aside: any placed, unfixed standard cell but a
# diode, a tie cell and a cell that drives a clock net. Moving a cell costs
# its width, four times over for a register and eight times for a cell on a
# net of an SRAM pin (the band along the event buffer's SRAMs holds little
# else, so these must move at times; an input's driver may have served its
# pin as a diode does, and a read-data load has its diode beside it, so the
# caller adds diodes again once they have moved). The span in reach of least
# cost wins, then the
# one nearest to the pin. The diode is locked there; the caller legalizes
# the listed cells around it and routes their nets again.
proc tarbes_diodes::move_weight {inst sram_nets} {
    if {[$inst getPlacementStatus] ne "PLACED"} { return -1 }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]
        || [string match *lgcp* [$master getName]]} { return -1 }
    # the clock tree's cells, should the database not mark their nets
    foreach pattern {clkbuf_* clkload* clock_* *port_leaf_* port_delay_*} {
        if {[string match $pattern [$inst getName]]} { return -1 }
    }
    set weight 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return -1 }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set weight [expr {max($weight, 4)}] }
        if {[dict exists $sram_nets [$net getName]]} { set weight 8 }
    }
    return $weight
}

proc tarbes_sram_diodes_room {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::tarbes_diodes::master_name]
    set width [$master getWidth]
    set sram_nets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set sram_nets [$net getName] 1 }
        }
    }
    # cells by row and bucket of 20 um, as {x0 x1 inst}
    set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
    set cells [dict create]
    set rows {}
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [[$row getSite] getHeight]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set pending [dict create]
    foreach item $::tarbes_diodes::unplaced_insts {
        dict set pending [lindex $item 0] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [dict exists $pending $inst]} continue
        set box [$inst getBBox]
        foreach row $rows {
            set ry [lindex $row 0]
            if {$ry >= [$box yMax] || $ry + $row_height <= [$box yMin]} continue
            for {set b [expr {[$box xMin] / $bucket}]} {$b <= ([$box xMax] - 1) / $bucket} {incr b} {
                dict lappend cells "$ry,$b" [list [$box xMin] [$box xMax] $inst]
            }
        }
    }
    set movers [dict create]
    set fixed {}
    foreach item $::tarbes_diodes::unplaced_insts {
        lassign $item diode px py reach
        set best {}
        foreach row $rows {
            lassign $row ry rx0 rx1 site orient
            set dy [expr {abs($ry + $row_height / 2 - $py)}]
            if {$dy > $reach} continue
            set span [expr {$reach - $dy}]
            set first [expr {$rx0 + max(0, ($px - $span - $width / 2 - $rx0 + $site - 1) / $site) * $site}]
            set last [expr {min($rx1 - $width, $px + $span - $width / 2)}]
            for {set x $first} {$x <= $last} {incr x $site} {
                set x1 [expr {$x + $width}]
                set cost 0
                set take {}
                set seen [dict create]
                for {set b [expr {$x / $bucket}]} {$b <= ($x1 - 1) / $bucket && $cost >= 0} {incr b} {
                    if {![dict exists $cells "$ry,$b"]} continue
                    foreach cell [dict get $cells "$ry,$b"] {
                        lassign $cell c0 c1 inst
                        if {$c0 >= $x1 || $c1 <= $x || [dict exists $seen $inst]} continue
                        dict set seen $inst 1
                        set weight [tarbes_diodes::move_weight $inst $sram_nets]
                        if {[dict exists $movers $inst] || $weight < 0} {
                            set cost -1
                            break
                        }
                        incr cost [expr {$weight * ($c1 - $c0)}]
                        lappend take $inst
                    }
                }
                if {$cost < 0} continue
                set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$best eq {} || $cost < [lindex $best 0]
                    || ($cost == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $cost $distance $x $ry $orient $take]
                }
            }
        }
        if {$best eq {}} {
            puts "sram_diodes: no span in reach of [$diode getName] has cells that can step aside"
            continue
        }
        lassign $best cost distance x ry orient take
        $diode setOrient $orient
        $diode setLocation $x $ry
        $diode setPlacementStatus LOCKED
        lappend fixed $diode
        foreach inst $take {
            dict set movers $inst 1
        }
        set box [$diode getBBox]
        foreach b [list [expr {[$box xMin] / $bucket}] [expr {([$box xMax] - 1) / $bucket}]] {
            dict lappend cells "$ry,$b" [list [$box xMin] [$box xMax] $diode]
        }
    }
    set ::tarbes_diodes::room_diodes $fixed
    return [dict keys $movers]
}

# GATES NEAR THE LIMIT
# OpenROAD's antenna check counts a net's routed metal from Metal2 up and
# leaves out the metal of the cells' own pins, which the strict check of the
# GDS (make antenna-gds) counts: on run 102's base the input A of
# u_event_buffer/fanout9415 (net u_event_buffer/_1431_, driven by an
# inverter that the net joins only on Metal4) read 199.98 on Metal3 in
# OpenROAD and 200.7 in the GDS (Metal1 0.7, Metal2 9.8, Metal3 190.2),
# against the limit of 200, and got no diode.
# repair_antennas -ratio_margin does not lower the cumulative limit, the only
# metal rule of the technology LEF (on a routed test block a margin of 95
# added no diode where cumulative ratios reached 59), so the margin is taken
# here: every gate whose cumulative ratio on a layer where no diffusion is
# joined is above near_fraction of the limit gets a diode of its own within
# near_reach (scripts/antenna_near.py reads check_antennas -verbose).
#
# tarbes_near_limit REPORT ?NETS?   sets ::tarbes_diodes::near_pins to those
#                                   gates (on the nets named as keys of the
#                                   dict NETS only, when given) and returns
#                                   their count
proc tarbes_near_limit {report {nets all}} {
    set limits {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
        set car [[$layer getDefaultAntennaRule] getCAR]
        if {$car > 0 && $car ni $limits} {
            lappend limits $car
        }
    }
    if {[llength $limits] != 1} {
        error "near_limit: expected one cumulative limit on the routing layers, found {$limits}"
    }
    check_antennas -verbose -report_file $report
    set script [file join $::env(TARBES_PROJECT_DIR) scripts antenna_near.py]
    if {[catch {exec python3 $script $report --limit [lindex $limits 0] \
            --fraction $::tarbes_diodes::near_fraction 2> $report.near.log} lines]} {
        error "near_limit: $script failed: $lines [exec cat $report.near.log]"
    }
    puts [exec cat $report.near.log]
    set block [ord::get_db_block]
    set ::tarbes_diodes::near_pins {}
    foreach line [split $lines "\n"] {
        if {$line eq ""} continue
        # split, not list parsing: a name keeps its backslashes
        set fields [split $line " "]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            error "near_limit: unparsed line: $line"
        }
        lassign $fields inst_name mterm_name layer ratio
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "near_limit: no instance $inst_name"
        }
        if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $mterm_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "near_limit: no pin $inst_name/$mterm_name on a net"
        }
        if {$nets ne "all" && ![dict exists $nets [[$iterm getNet] getName]]} continue
        lappend ::tarbes_diodes::near_pins [list $inst_name $mterm_name $layer $ratio]
    }
    foreach item [lrange $::tarbes_diodes::near_pins 0 9] {
        puts "near_limit: [join $item]"
    }
    return [llength $::tarbes_diodes::near_pins]
}
