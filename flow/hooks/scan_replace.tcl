# SCAN FLOPS
# Every register becomes its scan twin here, because scan_replace fails on this
# kit once the power grid exists. The chains are stitched after global placement.
set block [ord::get_db_block]
set register_count 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_\d+$} [[$inst getMaster] getName]]} {
        incr register_count
    }
}
scan_replace

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbpq?_\d+$} $master]} {
        error "scan: [$inst getName] ($master) was not replaced"
    }
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} $master]} {
        [$inst findITerm SCE] connect $scan_enable
        incr scan_count
    }
}
puts "scan: $register_count registers, $scan_count scan flops"
if {$scan_count != $register_count} {
    error "scan: $register_count registers but $scan_count scan flops"
}
