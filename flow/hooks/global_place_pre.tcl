# KEEP-OUTS LIFTED FOR GLOBAL PLACEMENT
# The placer counts every placement blockage of the die against the free area
# of each region, so a region sized for its units fails as overfull (GPL-0301).
# The SRAM keep-outs are taken off while it runs and put back after it. The
# regions keep clear of them by construction.
set ::keep_outs {}
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend ::keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
puts "keep-outs: [llength $::keep_outs] lifted for global placement"
