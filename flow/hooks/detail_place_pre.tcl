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
