set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# CORNER
# Standard cell view, SRAM view and capacitance scale of each corner. The SRAM
# has no m40C view, so its m55C view stands in at the fast corner. The scales
# are those of the flow's route extraction and of sign-off's RC corners.
set views {
    slow    {slow_1p08V_125C slow_1p08V_125C 1.12}
    typical {typ_1p20V_25C   typ_1p20V_25C   1.00}
    fast    {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $views $corner]} {
    error "handoff: unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view scale

# LAYOUT AND LIBERTY
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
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
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_view.lib
}

# EXTRACTION
# The platform's RC settings give every via 2 ohm a cut. The cut layers get
# their technology LEF values (20 to 22 ohm) back before extraction.
set tech [ord::get_db_tech]
set lef [open $::env(HANDOFF_TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
        }
    }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $out/${design}_$corner.spef
write_spef $spef

# TIMING MODEL
# The model SDC is the flow's mode (test_mode low, scan_en free) without
# set_driving_cell, because write_timing_model would count the clock port's
# driver into every arc. The tool itself sets port delays, loads, derates
# and source latency aside while it writes the model.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) ""
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "handoff: $design $corner extracted with capacitance x $scale, timing model written"
