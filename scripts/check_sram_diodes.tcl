# Every input of a hardened block (the SRAMs) and every gate that a block's
# output drives has an antenna diode in reach (flow/sram_diodes.tcl gives the
# reach and the reason). Fails when a pin has none, or when no such pin is
# found.
#   ODB=database openroad -exit -no_init scripts/check_sram_diodes.tcl
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "check_sram_diodes: FAIL, no database (ODB)"
    exit 1
}
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow sram_diodes.tcl]
if {[catch {tarbes_sram_diodes_report final} missing]} {
    puts "check_sram_diodes: FAIL, $missing"
    exit 1
}
if {$missing > 0} {
    puts "check_sram_diodes: FAIL, $missing pins without a diode in reach"
    exit 1
}
puts "check_sram_diodes: PASS"
