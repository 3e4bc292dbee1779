# SRAM READ DATA BESIDE THE PINS
# B_DOUT drives at most 64 fF (the SRAM's Liberty), about 200 um of wire, and
# global placement left its registers up to 320 um away in run 15. The first
# load of every B_DOUT pin, a register or a repair buffer, is placed just
# outside the keep-out opposite its pin, and the legalizer that follows packs
# them along the pin edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(10.0 * $dbu)}]
set moved 0
set farthest 0.0

foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} { continue }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Nearest load
        set first ""
        set best 0
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $inst} { continue }
            lassign [[$load getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$first eq "" || $distance < $best} {
                set first [$load getInst]
                set best $distance
            }
        }
        if {$first eq "" || [$first isFixed]} { continue }
        set farthest [expr {max($farthest, $best / double($dbu))}]

        # Opposite the pin, outside the keep-out
        set master [$first getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set x [expr {$pin_x - $width / 2}]
        if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
            set y [expr {[$macro yMin] - $halo - $height}]
        } else {
            set y [expr {[$macro yMax] + $halo}]
        }
        $first setLocation $x $y
        $first setPlacementStatus PLACED
        incr moved
    }
}
puts [format "sram_outputs: %d B_DOUT loads placed beside their pins, the farthest had been %.1f um away" $moved $farthest]
