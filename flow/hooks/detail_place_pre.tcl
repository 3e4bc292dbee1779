# FENCES RELEASED
# The unit regions have served global placement. Legalization, the clock tree
# and the later repairs run without them, so that the buffers they add, which
# join no group, stay where they are put.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
puts "regions: $released fences released"

# ANTENNA DIODES AT THE SRAMS
# Every input of an SRAM and every gate that an SRAM output drives gets its
# diode before legalization (flow/sram_diodes.tcl), so the diodes take their
# sites beside the pins with the other cells. The band along the event
# buffer's SRAMs has no free sites left once the clock tree and the repairs
# have filled it. The global-route stage adds a diode where a repair left a
# pin without one.
source $::env(TARBES_FLOW_DIR)/sram_diodes.tcl
puts "detail_place_pre: [tarbes_sram_diodes add] diodes added at the SRAMs"
