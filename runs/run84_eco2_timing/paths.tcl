# Path listing of runs/run84_eco2_timing/slow_paths.txt: run from the project folder with
# CORNER=slow ODB=<6_final.odb> SPEF=<6_final.spef with C_UNIT scaled by 1.12> openroad -no_init -exit THIS
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/constraints/tarbes_evb.sdc
read_spef $::env(SPEF)
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full -fields {fanout cap slew} -digits 3
  puts "VIOLATING ENDPOINTS"
  foreach p [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    puts "[format %.3f [get_property $p slack]] [get_full_name [get_property $p endpoint]] from [get_full_name [get_property $p startpoint]]"
  }
} else {
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full -fields {fanout cap slew} -digits 3
  foreach p [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    puts "HOLDV [format %.3f [get_property $p slack]] [get_full_name [get_property $p endpoint]] from [get_full_name [get_property $p startpoint]]"
  }
}

foreach ep {u_drop_counter.drop_large$_DFF_PN0_/D u_output/skid_data[38]$_DFFE_PN0P_/D u_drop_counter.drop_pending$_DFF_PN0_/D} {
  report_checks -path_delay max -to [get_pins $ep] -format full -fields {fanout cap slew} -digits 3
}
