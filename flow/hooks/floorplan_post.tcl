set hooks [file dirname [info script]]
source $hooks/scan_replace.tcl
source $hooks/regions.tcl
