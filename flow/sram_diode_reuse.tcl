# STRANDED DIODES AT THE SRAMS
# A revision that buffers a net of an SRAM pin can leave the pin's diode on
# the buffer's other side, on a net that reaches no SRAM, while the band
# along the SRAMs has no free site left for a new one. Before the ECO script
# adds new diodes (flow/sram_diodes.tcl), each pin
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
