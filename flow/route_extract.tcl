source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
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
set spef $::env(RESULTS_DIR)/5_2_repair_extracted.spef
write_spef $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $spef.$corner
}
