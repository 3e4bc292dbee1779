set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# LAYOUT AT THE TYPICAL CORNER
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set macros {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}
foreach macro [lsort -unique $macros] {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_spef $out/${design}_typical.spef

# CONSTRAINTS AS READ
# The port budgets count from the register nearest the mean clock arrival, so
# the written SDC names that register's clock pin as the reference of each
# port delay, and the scan ports their chain's clock.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $out/${design}_$mode.sdc
puts "handoff: $design constraints of $mode written"
