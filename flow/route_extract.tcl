source $::env(SCRIPTS_DIR)/load.tcl
# The first pass extracts the detailed route, the second the repaired layout.
set input [expr {[info exists ::env(ROUTE_PASS_INPUT)] ? $::env(ROUTE_PASS_INPUT) : "5_2_drt.odb"}]
set spef_name [expr {[info exists ::env(ROUTE_PASS_SPEF)] ? $::env(ROUTE_PASS_SPEF) : "5_2_repair_extracted.spef"}]
load_design $input 5_1_grt.sdc
set tech [ord::get_db_tech]

# EXTRACTED PARASITICS
# The platform's RC settings give every via 2 ohm a cut, and the database keeps
# that. The technology LEF gives 20 to 22 ohm, so the cut layers get their LEF
# values back before extraction. The slow corner reads the capacitance 12% over
# the extracted value and the fast corner 12% under it, as the maximum and
# minimum RC corners of sign-off do.
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
        set tech_layer [$tech findLayer $layer]
        if {[$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
        }
    }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(RESULTS_DIR)/$spef_name
write_spef $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $spef.$corner
}

# STATE OF THE EXTRACTED LAYOUT
# The counts decide whether the repair runs again.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef.$corner
}
set violations $::env(REPORTS_DIR)/[file rootname $spef_name]_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $violations
set count 0
set file [open $violations]
while {[gets $file line] >= 0} {
    if {[string match *VIOLATED* $line]} { incr count }
}
close $file
puts "REPORT extracted $input setup [format %.3f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]] electrical $count"
