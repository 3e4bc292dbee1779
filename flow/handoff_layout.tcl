read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)

# ABSTRACT
# Every layer that the block uses is an obstruction over the whole block,
# apart from the pins.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLISTS
# The netlist without supplies leaves out the physical cells (fill, tap and
# antenna diodes), as the flow's final netlist does. The one with supplies
# keeps the antenna diodes, which are devices in the layout, and leaves out
# only the cells without signal pins.
set physical {}
set empty {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend empty [$master getName]
            lappend physical [$master getName]
        } elseif {[$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $empty $out/${design}_pg.v
puts "handoff: $design abstract and netlists written, [llength $physical] physical masters left out"
