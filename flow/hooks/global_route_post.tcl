# ANTENNA DIODES AT THE SRAMS
# The diodes were placed once the cells were legal (detail_place_post.tcl).
# After the repairs of this stage the netlist stands until detailed
# routing, so a pin of an SRAM or a gate that an SRAM output drives that a
# repair left without a diode in reach gets one here (flow/sram_diodes.tcl),
# in the nearest free sites; their nets are routed again and the guides
# written anew for the detailed router. A pin still without one is listed
# and fails the final check (make sram-diodes).
source $::env(TARBES_FLOW_DIR)/sram_diodes.tcl
global_route -start_incremental
set added [tarbes_sram_diodes add]
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_diodes.rpt
puts "global_route_post: $added diodes added at the SRAMs"
tarbes_sram_diodes_report global_route
estimate_parasitics -global_routing
puts "REPORT global_route_post setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
write_guides $::env(RESULTS_DIR)/route.guide
