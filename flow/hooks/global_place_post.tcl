# KEEP-OUTS RESTORED
set block [ord::get_db_block]
foreach box $::keep_outs {
    odb::dbBlockage_create $block {*}$box
}
puts "keep-outs: [llength $::keep_outs] restored"

source [file dirname [info script]]/sram_outputs.tcl
source [file dirname [info script]]/scan_stitch.tcl
