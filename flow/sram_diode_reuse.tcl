# STRANDED DIODES AT THE SRAMS
# A repair that buffers a net of an SRAM pin can leave the pin's diode on
# the buffer's other side, on a net that reaches no SRAM, while the band
# along the SRAMs has no free site left for a new one: at run 98's global
# route, 155 pins had lost their diode so, and 15 of them found no free span
# within reach. Before new diodes are added (flow/sram_diodes.tcl), each pin
# without a diode in reach takes the nearest diode of the SRAM set
# (sram_diode_*, or a revision's REVISION_sram_diode_*) that lies within
# reach and stands on a net with no SRAM pin and no gate that an SRAM
# drives. The caller routes both nets again, and its antenna check and
# repair then cover the net that the diode left.
#
# tarbes_reuse_diodes   moves stranded diodes and returns their count
proc tarbes_reuse_diodes {} {
    set block [ord::get_db_block]
    set needs [tarbes_diodes::needs $block]
    set sram_nets [dict create]
    foreach need $needs {
        dict set sram_nets [[lindex $need 1] getName] 1
    }
    set stranded {}
    foreach inst [$block getInsts] {
        if {![tarbes_diodes::is_diode $inst] || ![string match *sram_diode_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [dict exists $sram_nets [$net getName]]} continue
        lappend stranded $inst
    }
    set moved 0
    foreach need $needs {
        lassign $need kind net x y label tx ty reach driver
        set best [tarbes_diodes::nearest $net $x $y $driver]
        if {$best ne {} && [lindex $best 0] <= $reach} continue
        set pick ""
        set pick_distance 0
        foreach inst $stranded {
            lassign [tarbes_diodes::centre [$inst getBBox]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance <= $reach && ($pick eq "" || $distance < $pick_distance)} {
                set pick $inst
                set pick_distance $distance
            }
        }
        if {$pick eq ""} continue
        set iterm [$pick findITerm A]
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getWire] ne "NULL"} {
            odb::dbWire_destroy [$old getWire]
        }
        $iterm disconnect
        $iterm connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set stranded [lsearch -all -inline -not -exact $stranded $pick]
        incr moved
    }
    return $moved
}

# ROOM FROM TIE CELLS
# The band along the event buffer's SRAMs is filled with the tie cells of
# the SRAMs' constant inputs, one 1.92 um cell a pin (about 220 an SRAM),
# beside the read-data registers. Where a pin still has no diode in reach
# and no free span is left, the nearest tie cell in reach whose net ties
# only SRAM pins hands its pins to another tie cell of the same constant
# within 40 um whose net ties only SRAM pins too, and goes; its sites take
# the diode. The tie that stays remains within reach of the pins that it
# took over: a partner is taken only within the pin reach of each of them.
#
# tarbes_tie_room   frees tie sites for pins without a diode in reach and
#                   places a diode there; returns the count
proc tarbes_diodes::ties_only {tie} {
    set out ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        }
    }
    if {$out eq "" || $out eq "NULL"} {
        return ""
    }
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $tie && ![[[$iterm getInst] getMaster] isBlock]} {
            return ""
        }
    }
    if {[llength [$out getBTerms]] > 0} {
        return ""
    }
    return $out
}

proc tarbes_tie_room {{prefix sram_diode}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::tarbes_diodes::master_name]
    set partner_reach [expr {40 * $dbu}]
    set pin_reach [expr {round($::tarbes_diodes::pin_reach * $dbu)}]
    set ties {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [tarbes_diodes::ties_only $inst] ne ""} {
            lappend ties $inst
        }
    }
    set orient_at [dict create]
    foreach row [$block getRows] {
        dict set orient_at [[$row getBBox] yMin] [$row getOrient]
    }
    set placed 0
    set count 0
    set hopeless [dict create]
    # A merge changes nets, so the pins are read again after each one
    while 1 {
        set target {}
        foreach need [tarbes_diodes::needs $block] {
            lassign $need kind net x y label tx ty reach driver
            if {[dict exists $hopeless $label]} continue
            set best [tarbes_diodes::nearest $net $x $y $driver]
            if {$best eq {} || [lindex $best 0] > $reach} {
                set target $need
                break
            }
        }
        if {$target eq {}} break
        lassign $target kind net x y label tx ty reach driver
        # Tie cells in reach of the pin, nearest first
        set near {}
        foreach tie $ties {
            lassign [tarbes_diodes::centre [$tie getBBox]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance <= $reach} {
                lappend near [list $distance $tie]
            }
        }
        set done 0
        foreach entry [lsort -integer -index 0 $near] {
            set tie [lindex $entry 1]
            lassign [tarbes_diodes::centre [$tie getBBox]] cx cy
            set from [tarbes_diodes::ties_only $tie]
            set pins {}
            foreach iterm [$from getITerms] {
                if {[$iterm getInst] ne $tie} {
                    lappend pins [tarbes_diodes::centre [$iterm getBBox]]
                }
            }
            # A partner of the same constant within 40 um, and within the
            # pin reach of every pin that it takes over
            set partner ""
            foreach other $ties {
                if {$other eq $tie || [$other getMaster] ne [$tie getMaster]} continue
                lassign [tarbes_diodes::centre [$other getBBox]] ox oy
                if {abs($ox - $cx) + abs($oy - $cy) > $partner_reach} continue
                set fits 1
                foreach pin $pins {
                    lassign $pin px py
                    if {abs($ox - $px) + abs($oy - $py) > $pin_reach} {
                        set fits 0
                        break
                    }
                }
                if {$fits} {
                    set partner $other
                    break
                }
            }
            if {$partner eq ""} continue
            set to [tarbes_diodes::ties_only $partner]
            foreach iterm [$from getITerms] {
                if {[$iterm getInst] ne $tie} {
                    $iterm disconnect
                    $iterm connect $to
                }
            }
            foreach wired [list $from $to] {
                if {[$wired getWire] ne "NULL"} {
                    odb::dbWire_destroy [$wired getWire]
                }
            }
            set box [$tie getBBox]
            set sx [$box xMin]
            set sy [$box yMin]
            set ties [lsearch -all -inline -not -exact $ties $tie]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $from
            while {[$block findInst "${prefix}_$count"] ne "NULL"} {
                incr count
            }
            set inst [odb::dbInst_create $block $master "${prefix}_$count"]
            [$inst findITerm A] connect $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $inst setOrient [dict get $orient_at $sy]
            $inst setLocation $sx $sy
            $inst setPlacementStatus PLACED
            incr placed
            set done 1
            break
        }
        if {!$done} {
            dict set hopeless $label 1
        }
    }
    if {$placed > 0} {
        global_connect
    }
    return $placed
}

# TIED PINS OUT OF REACH
# A constant input of an SRAM whose own tie cell stands beyond the pin
# reach moves to the nearest tie cell of the same constant in reach whose
# net ties only SRAM pins; a tie cell left without a pin goes, and frees
# its sites.
#
# tarbes_retie   returns the count of pins moved
proc tarbes_retie {} {
    set block [ord::get_db_block]
    set ties {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [tarbes_diodes::ties_only $inst] ne ""} {
            lappend ties $inst
        }
    }
    set moved 0
    foreach need [tarbes_diodes::needs $block] {
        lassign $need kind net x y label tx ty reach driver
        if {$kind ne "input" || $driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        if {[lsearch -exact $ties $driver] < 0} continue
        set best [tarbes_diodes::nearest $net $x $y $driver]
        if {$best ne {} && [lindex $best 0] <= $reach} continue
        set pick ""
        set pick_distance 0
        foreach tie $ties {
            if {$tie eq $driver || [$tie getMaster] ne [$driver getMaster]} continue
            lassign [tarbes_diodes::centre [$tie getBBox]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance <= $reach && ($pick eq "" || $distance < $pick_distance)} {
                set pick $tie
                set pick_distance $distance
            }
        }
        if {$pick eq ""} continue
        set to [tarbes_diodes::ties_only $pick]
        set pin ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lassign [tarbes_diodes::centre [$iterm getBBox]] px py
                if {$px == $x && $py == $y} {
                    set pin $iterm
                }
            }
        }
        if {$pin eq ""} continue
        foreach wired [list $net $to] {
            if {[$wired getWire] ne "NULL"} {
                odb::dbWire_destroy [$wired getWire]
            }
        }
        $pin disconnect
        $pin connect $to
        incr moved
        # The old tie cell goes once it ties nothing
        set left 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $driver} {
                incr left
            }
        }
        if {$left == 0} {
            set ties [lsearch -all -inline -not -exact $ties $driver]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    return $moved
}
