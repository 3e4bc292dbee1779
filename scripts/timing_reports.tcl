# TIMING REPORTS ON THE ROUTED DATABASE
# One corner a session, since with two corners loaded a clock's latency mixes them.
# Environment: ODB, SPEF, CORNER (slow, typ or fast), SIGNOFF_MODE, REPORT, PORT_WINDOW (ns).

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
# The SRAM has no m40C view, so its m55C view stands in at the fast corner.
set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
    typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

set out [open $::env(REPORT) w]
proc line {text} {
    puts $::out $text
    puts $text
}
# Properties come in ns, the sta commands' slacks in seconds.
proc fmt {value} {
    if {$value eq "" || [string is alpha $value]} { return "none" }
    return [format %.3f $value]
}
line "REPORT corner $corner mode $::env(SIGNOFF_MODE) odb $::env(ODB)"

# SUMMARY
line "REPORT setup_wns [fmt [expr {[sta::worst_slack_cmd max] * 1e9}]]"
line "REPORT hold_wns [fmt [expr {[sta::worst_slack_cmd min] * 1e9}]]"

# HOLD AT THE SRAM A PORTS
# Write address, data, mask and enables come from registers clocked beside the
# SRAM's own clock pin, so their hold margin is small (design review R7).
foreach inst [get_cells -hierarchical -filter "ref_name == $sram"] {
    set name [get_full_name $inst]
    set pins [get_pins -of_objects $inst -filter "direction == input"]
    set apins {}
    foreach pin $pins {
        set port [get_property $pin lib_pin_name]
        if {[string match {A_*} $port] && ![string match {A_CLK} $port] && ![string match {A_BIST*} $port] \
                && ![string match {A_DLY} $port]} {
            lappend apins $pin
        }
    }
    set worst ""
    set worst_pin ""
    foreach pin $apins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || [string is alpha $slack]} { continue }
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_property $pin lib_pin_name] }
    }
    if {$worst eq ""} { error "timing_reports: no timed A-port pin on $name" }
    line [format "REPORT sram_a_hold %-40s worst %s ns at %s (%d pins)" $name [fmt $worst] $worst_pin [llength $apins]]
}
report_checks -path_delay min -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "direction == input"] \
    -format full_clock_expanded -fields {slew cap} -digits 3 > $::env(REPORT).sram_a_hold_path

# STREAM READY
# m_axis_tready arrives 3.6 ns after the mean clock arrival and reaches the
# output stage's enables (design review R6).
set ready_paths [find_timing_paths -from [get_ports m_axis_tready] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {[llength $ready_paths] == 0} { error "timing_reports: no path from m_axis_tready" }
set worst ""
foreach path $ready_paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
line [format "REPORT tready_setup endpoints %d worst slack %s ns" [llength $ready_paths] [fmt $worst]]
report_checks -from [get_ports m_axis_tready] -path_delay max -format full_clock_expanded -digits 3 > $::env(REPORT).tready_path

# PORT REGISTERS AGAINST THE MEAN CLOCK ARRIVAL
# A port register is the endpoint of a timing check from an input port (the
# reset ports, bounded by set_max_delay, are left out) or the startpoint of a
# path to an output port, scan ports included. Its arrival is taken midway
# between the early and the late clock latency, and the mean over all the
# clock's registers comes from the SDC's helper, so both match the budgets.
set window $::env(PORT_WINDOW)
set reached [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk link_clk}} { continue }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            if {$end eq "NULL" || [$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} { continue }
            set cell [get_cells -of_objects [get_property $end endpoint]]
            dict lappend reached [get_full_name $cell] "$name in"
        }
    } elseif {$direction eq "output"} {
        foreach pin [get_fanin -to $port -flat -startpoints_only] {
            # an input port in the fan-in has no cell
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { continue }
            dict lappend reached [get_full_name $cell] "$name out"
        }
    }
}

proc clock_arrival {register} {
    foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin is_register_clock]} {
            return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        }
    }
    return ""
}

set outside_total 0
foreach clock {core_clk link_clk} {
    set mean [mean_clock_arrival $clock]
    set rows {}
    dict for {register ports} $reached {
        set cell [get_cells $register]
        set clocks [lmap item [get_property [get_pins -of_objects $cell -filter is_register_clock] clocks] {get_full_name $item}]
        if {$clock ni $clocks} { continue }
        set arrival [clock_arrival $cell]
        if {$arrival eq ""} { continue }
        lappend rows [list [expr {$arrival - $mean}] $arrival $register [lsort -unique $ports]]
    }
    if {[llength $rows] == 0} { error "timing_reports: no port register on $clock" }
    set rows [lsort -real -index 0 $rows]
    set worst [lindex $rows 0]
    if {abs([lindex $rows end 0]) > abs([lindex $worst 0])} { set worst [lindex $rows end] }
    set outside [lmap row $rows {if {abs([lindex $row 0]) > $window} {set row} else continue}]
    incr outside_total [llength $outside]
    line [format "REPORT port_registers %s count %d mean %s worst %s at %s offset %s outside %d window %s" \
        $clock [llength $rows] [fmt $mean] [lindex $worst 2] [fmt [lindex $worst 1]] [fmt [lindex $worst 0]] \
        [llength $outside] [fmt $window]]
    foreach row $outside {
        lassign $row offset arrival register ports
        set names [lmap item $ports {lindex $item 0}]
        set shown [join [lrange $names 0 2] ,]
        if {[llength $names] > 3} { append shown ",+[expr {[llength $names] - 3}]" }
        line [format "REPORT port_register_outside %s %s arrival %s offset %s ports %s" \
            $clock $register [fmt $arrival] [fmt $offset] $shown]
    }
}
line "REPORT port_registers_outside $outside_total"
close $out
