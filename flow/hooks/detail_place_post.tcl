# ANTENNA DIODES AT THE SRAMS
# Every input of an SRAM and every gate that an SRAM output drives gets its
# diode once the cells are legal (flow/sram_diodes.tcl), in the free sites
# nearest to its pin, before the clock tree and the repairs fill the band
# along the SRAMs: after the clock tree, the band beside the event buffer's
# SRAMs had no free span of three sites within reach of 13 pins (run 96's
# database). The global-route stage adds a diode where a repair left a pin
# without one.
source $::env(TARBES_FLOW_DIR)/sram_diodes.tcl
puts "detail_place_post: [tarbes_sram_diodes add] diodes added at the SRAMs"
detailed_placement
check_placement -verbose
tarbes_sram_diodes_report detail_place
