# REBUFFER CHAINS
# Timing repair can string dozens of single-load rebuffer cells on a side path
# and then fail on that path. A rebuffer cell that drives one load and is
# driven by another rebuffer cell is part of such a chain and is removed.
proc is_rebuffer {inst} {
    expr {[regexp {rebuffer\d+$} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} continue
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads != 1} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_rebuffer [$iterm getInst]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "REPORT rebuffer_chain_cells [llength $chained]"

# remove_buffers without names would strip every buffer, the clock tree too
if {[llength $chained]} {
    remove_buffers {*}$chained
}
