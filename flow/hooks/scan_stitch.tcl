# SCAN REGISTERS BY CLOCK
# Chains never mix clocks, so every scan flop is sorted by the clock that
# reaches it. A register that no clock reaches stops the flow.
set block [ord::get_db_block]
set chain_total $::env(SCAN_CHAINS)
set clocks {core_clk link_clk}
set domain [dict create]
foreach clock $clocks {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} continue
        if {[dict exists $domain $inst]} {
            error "scan: [$inst getName] is clocked by [dict get $domain $inst] and $clock"
        }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        error "scan: no clock reaches [$inst getName]"
    }
}

# SYNCHRONIZER PAIRS
# A first stage takes its D from another clock, a tie cell or a port, and its Q
# feeds only the D of one register of its own clock. It is stitched right ahead
# of that second stage, so it feeds one register and never ends a chain.
proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set second_stage [dict create]
dict for {inst clock} $domain {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set next [[lindex $loads 0] getInst]
    if {![dict exists $domain $next] || [dict get $domain $next] ne $clock} continue
    set d_net [[$inst findITerm D] getNet]
    set source [net_driver $d_net]
    set foreign [expr {$d_net ne "NULL" && [llength [$d_net getBTerms]] > 0}]
    if {$source ne ""} {
        set source_inst [$source getInst]
        if {[dict exists $domain $source_inst] && [dict get $domain $source_inst] ne $clock} {
            set foreign 1
        }
        if {[string match sg13g2_tie* [[$source_inst getMaster] getName]]} {
            set foreign 1
        }

        # The flow buffers every input port, so a port reaches a first stage
        # through its input buffer
        if {[string match sg13g2_buf* [[$source_inst getMaster] getName]]} {
            set buffer_in [[$source_inst findITerm A] getNet]
            if {$buffer_in ne "NULL" && [llength [$buffer_in getBTerms]] > 0} {
                set foreign 1
            }
        }
    }
    if {$foreign} {
        dict set second_stage $inst $next
    }
}
set paired [dict create]
dict for {first second} $second_stage {
    dict set paired $second 1
}
puts "scan: [dict size $second_stage] synchronizer pairs kept together"

# CHAINS PER CLOCK
# Chains go to the clock whose longest chain is longest until all are given out.
set flops [dict create]
foreach clock $clocks {
    dict set flops $clock 0
    dict set chains $clock 1
}
dict for {inst clock} $domain {
    dict incr flops $clock
}
for {set given [llength $clocks]} {$given < $chain_total} {incr given} {
    set worst ""
    foreach clock $clocks {
        set length [expr {ceil(double([dict get $flops $clock]) / [dict get $chains $clock])}]
        if {$worst eq "" || $length > $worst_length} {
            set worst $clock
            set worst_length $length
        }
    }
    dict incr chains $worst
}

# ORDER BY PLACEMENT
# Each clock's units (a flop, or a synchronizer pair) are cut into bands of equal
# flop count from south to north. A pair that would overfill a band is left for
# the next one and the nearest single flop takes its place, so the chains of a
# clock differ by one flop at most. A chain runs east along the lower half of its
# band and back west along the upper half, so both of its ends lie at the west
# edge beside the scan ports.
# BALANCED CHAIN ENDS
# The scan ports are port paths, so a chain's first and last flops must arrive
# within 0.5 ns of their clock's mean arrival. On core_clk two thirds of the
# registers sit behind clock gates and the mean lies between the ungated leaves
# (0.45 to 0.63 ns early in run 15) and the branches of the large gates (up to
# 1 ns late). Flops behind a gate of at most 48 registers arrived within 0.37 ns
# of it, so each end is taken from those among the nearest units to the west
# end of its band. link_clk's port registers lay within 0.23 ns, and its ends
# are left as they fall.
set balanced_clocks {core_clk}
set balanced_gate_size 48
set end_search 40
proc gate_size {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    set source [net_driver $net]
    if {$source eq "" || ![string match *lgcp* [[[$source getInst] getMaster] getName]]} { return 0 }
    set size 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { incr size }
    }
    return $size
}
proc balanced_end {units search limit} {
    for {set index 0} {$index < min($search, [llength $units])} {incr index} {
        set members [lindex $units $index 2]
        if {[llength $members] != 1} { continue }
        set size [gate_size [lindex $members 0]]
        if {$size > 0 && $size <= $limit} { return $index }
    }
    return -1
}

set built {}
set moved_ends 0
foreach clock $clocks {
    set units {}
    dict for {inst unit_clock} $domain {
        if {$unit_clock ne $clock || [dict exists $paired $inst]} continue
        set members [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend members [dict get $second_stage $inst]
        }
        set box [$inst getBBox]
        lappend units [list [$box xMin] [$box yMin] $members]
    }
    set units [lsort -integer -index 1 $units]
    set count [dict get $chains $clock]
    set total [dict get $flops $clock]
    set bands {}
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {$index == $count - 1 ? $total : $total / $count + ($index < $total % $count)}]
        set band {}
        set filled 0
        while {$filled < $size && [llength $units]} {
            set pick 0
            for {set look 0} {$look < [llength $units]} {incr look} {
                if {$filled + [llength [lindex $units $look 2]] <= $size} {
                    set pick $look
                    break
                }
            }
            set unit [lindex $units $pick]
            set units [lreplace $units $pick $pick]
            lappend band $unit
            incr filled [llength [lindex $unit 2]]
        }
        if {$index == $count - 1} {
            set band [concat $band $units]
        }
        lappend bands $band
    }
    foreach band $bands {
        set half [expr {[llength $band] / 2}]
        set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
        if {$clock in $balanced_clocks} {
            set pick [balanced_end $lower $end_search $balanced_gate_size]
            if {$pick > 0} {
                set lower [concat [list [lindex $lower $pick]] [lreplace $lower $pick $pick]]
                incr moved_ends
            }
            set reversed [lreverse $upper]
            set pick [balanced_end $reversed $end_search $balanced_gate_size]
            if {$pick > 0} {
                set reversed [concat [list [lindex $reversed $pick]] [lreplace $reversed $pick $pick]]
                incr moved_ends
            }
            set upper [lreverse $reversed]
        }
        set order {}
        set y_sum 0.0
        foreach unit [concat $lower $upper] {
            lappend order {*}[lindex $unit 2]
            set y_sum [expr {$y_sum + [lindex $unit 1]}]
        }
        lappend built [list [expr {$y_sum / [llength $band]}] $clock $order]
    }
}
if {[llength $built] != $chain_total} {
    error "scan: built [llength $built] chains, $chain_total wanted"
}

# STITCH
# Chains take the scan port pairs in the order of their bands from south to north.
# The RTL ties every scan_out low; that tie is removed and the port driven by the
# chain's last flop.
proc signal_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc through_buffers {net} {
    while 1 {
        set loads [$net getITerms]
        if {[llength $loads] != 1} { return $net }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm X] getNet]
    }
}

set built [lsort -real -index 0 $built]
file mkdir [file dirname $::env(SCAN_REPORT)]
set report [open $::env(SCAN_REPORT) w]
puts $report "chain\tclock\tflops\tfirst\tlast"
set index 0
foreach chain $built {
    lassign $chain y_mean clock order

    set in_net [through_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set previous $in_net
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [signal_net $block [$inst findITerm Q] "scan_q_[$inst getId]"]
    }

    # Replace the tie on scan_out by the last flop
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_term getNet]
    set driver [net_driver $out_net]
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set out_net [$buffer_input getNet]
        set driver [net_driver $out_net]
        $buffer_input connect $previous
    } else {
        $out_term connect $previous
    }
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    if {$out_net ne "NULL" && $out_net ne $previous && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }

    puts $report "$index\t$clock\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    puts "scan: chain $index on $clock, [llength $order] flops"
    incr index
}
close $report
foreach clock $clocks {
    puts "scan: $clock has [dict get $flops $clock] flops in [dict get $chains $clock] chains"
}
puts "scan: $moved_ends chain ends moved to flops behind gates of at most $balanced_gate_size registers"

# CONSTRAINTS ON THE STITCHED PORTS
read_sdc $::env(TARBES_SDC)
estimate_parasitics -placement
