# CLOCK GATES
# A dont_touch instance stops repair_design from buffering the nets into its pins
# (RSZ-3006 on the test enable), so the gates are released here. Nothing after
# this point removes them: the cell is dont-use, so it is never swapped, and the
# placement checks count the gates against the netlist.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        $inst setDoNotTouch 0
        incr gate_count
    }
}
puts "resize: $gate_count clock gates released for buffering"
