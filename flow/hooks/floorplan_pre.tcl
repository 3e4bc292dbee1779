# CLOCK GATES
# The platform lists sg13g2_slgcp_1 as dont-use, so the gates that the RTL
# instantiates are set dont_touch to keep every repair step off them.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        $inst setDoNotTouch 1
        incr gate_count
    }
}
puts "floorplan: $gate_count clock gates kept"
if {$gate_count == 0} {
    error "floorplan: the netlist has no clock gate"
}
