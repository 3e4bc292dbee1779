# STREAM STAGE CLOCK AT THE MEAN ARRIVAL
# Port budgets count from the mean clock arrival over every register, and the
# gated branches, two thirds of core_clk's registers, pull that mean about
# 0.45 ns above the ungated leaves. The stream stage sits on ungated leaves, so
# its port registers arrived 0.5 to 0.59 ns early in run 15. Every leaf of the
# units behind the stream ports gets delay cells at its input until its sinks
# arrive at the mean. Leaves shared with other units are split first, so that
# only the stream stage and the SRAM clock pins beside its registers move.
# Needs the built tree with clocks propagated and parasitics estimated.

set block [ord::get_db_block]
set delay_cell sg13g2_dlygate4sd1_1
set delay_master [[ord::get_db] findMaster $delay_cell]
set clock core_clk
set margin 0.08

proc ::tarbes_port_unit {name} {
    return [lindex [split $name /] 0]
}

# Units behind the stream ports
set stream_units [dict create]
foreach port [get_ports {m_axis_*}] {
    if {[get_property $port direction] eq "output"} {
        set pins [get_fanin -to $port -flat -startpoints_only]
    } else {
        set pins [get_fanout -from $port -flat -endpoints_only]
    }
    foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { continue }
        dict set stream_units [::tarbes_port_unit [get_full_name $cell]] 1
    }
}
if {[dict size $stream_units] == 0} { error "port_clocks: no register behind the stream ports" }

# Leaves of those units
proc ::tarbes_leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $stream_units [::tarbes_port_unit [$inst getName]]]} { continue }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$inst findITerm Q] eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set driver [::tarbes_leaf_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} { continue }
    dict set leaves [$net getName] $net
}

# Shared leaves split
# An SRAM clock pin stays with the stream stage, since it hangs on the leaf of
# the registers that capture its B_DOUT.
set split 0
dict for {name net} $leaves {
    set own {}
    set other {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[dict exists $stream_units [::tarbes_port_unit [$inst getName]]] || [[$inst getMaster] isBlock]} {
            lappend own $iterm
        } else {
            lappend other $iterm
        }
    }
    if {[llength $other] == 0} { continue }
    set source [[::tarbes_leaf_driver $net] getInst]
    set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_stream"]
    set copy_net [odb::dbNet_create $block "[$net getName]_stream"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $own {
        $sink disconnect
        $sink connect $copy_net
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $own]}] [expr {$sum_y / [llength $own]}]
    $copy setPlacementStatus PLACED
    dict set leaves $name $copy_net
    incr split
}

# Delay cells at the leaf inputs
# The mean is taken once, before any leaf moves. Each round adds one cell
# ahead of every leaf whose sinks still arrive earlier than the mean less the
# margin, so a leaf ends at most one cell delay past it. A leaf is timed at
# its buffer's output, a few picoseconds ahead of its sinks.
proc ::tarbes_leaf_arrival {net} {
    set pin [get_pins [[[::tarbes_leaf_driver $net] getInst] getName]/X]
    return [get_property $pin arrival_max_rise]
}
estimate_parasitics -placement
set mean [mean_clock_arrival $clock slow]
set before {}
dict for {name net} $leaves { lappend before [::tarbes_leaf_arrival $net] }
set added 0
for {set round 0} {$round < 6} {incr round} {
    set late 0
    dict for {name net} $leaves {
        if {[::tarbes_leaf_arrival $net] >= $mean - $margin} { continue }
        set leaf [[::tarbes_leaf_driver $net] getInst]
        set input [$leaf findITerm A]
        set feed [$input getNet]
        set cell [odb::dbInst_create $block $delay_master "port_delay_${added}_[$leaf getName]"]
        set cell_net [odb::dbNet_create $block "port_delay_${added}_[$net getName]"]
        $cell_net setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $cell_net
        $input disconnect
        $input connect $cell_net
        lassign [$leaf getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr added
        incr late
    }
    if {$late == 0} { break }
    estimate_parasitics -placement
}
set after {}
dict for {name net} $leaves { lappend after [::tarbes_leaf_arrival $net] }
puts [format "port_clocks: units %s, %d leaves (%d split), %d delay cells, mean %.3f ns, leaves from %.3f-%.3f to %.3f-%.3f ns" \
    [join [dict keys $stream_units] ,] [dict size $leaves] $split $added $mean \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
