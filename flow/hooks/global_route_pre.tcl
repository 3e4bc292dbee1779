# ROUTING RESOURCES
# Metal2 carries the cells' pin access, and the compactor's core needs room on
# it. With 0.25 on Metal2 and 0.2 on Metal3, global routing put 192,000 of its
# 623,000 units of demand on Metal2 and 25,000 on Metal4, and detailed routing
# kept 2,334 shorts there after 6 rounds (run 11). With 0.65 and 0.5, the core
# overflowed and 259 of its nets went round it, up to 1.4 mm (run 13). These
# values move a quarter of Metal2's demand up to Metal4 and keep Metal3.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PARASITICS CALIBRATED TO EXTRACTION
# The platform's layer values give 2.5 ohm/um and 2 ohm a via, so the slack at
# global routing read 1.0 ns better than the extracted layout of run 15. These
# values are the least-squares fit of run 15's extracted nets (the kit's
# extraction rules) on their routed length per layer, with the LEF's 20 ohm a
# cut, and each corner's capacitance scale as sign-off reads it. On run 15's
# global route they read -2.22 ns against -2.71 ns extracted.
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} {
        Metal2 0.436e-3 0.109e-3
        Metal3 0.440e-3 0.172e-3
        Metal4 0.435e-3 0.155e-3
        Metal5 0.439e-3 0.168e-3
    } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 20.0e-3
    }
    set_wire_rc -corner $corner -signal -layer Metal3
    set_wire_rc -corner $corner -clock -layer Metal4
}

# REPAIR MARGINS
# On run 15, over its 2,941 worst endpoints, the extracted setup slack was a
# median 0.01 ns and a 10th percentile 0.25 ns below the calibrated global
# route, and 0.36 ns below it where the extracted slack was under -0.5 ns. The
# repair aims 0.25 ns over. Slew and capacitance keep 20% in hand for the
# detours of detailed routing, which added up to 15% to the worst nets' load.
set ::env(SETUP_SLACK_MARGIN) 0.25
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(TNS_END_PERCENT) 100

# CLOCK NET RULES
# With the overflow left, the global router drops the tree's non-default rules
# a batch of nets at a time and starts its rounds again, which in run 10 went
# on for three cycles of 15 rounds. The rules are taken off every net here.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "global_route_pre: non-default rules taken off $ndr_nets nets"

# CONGESTION ALLOWED
# The flow's last incremental route, after power recovery, and the antenna
# repair's own incremental route carry no -allow_congestion and stop on the
# overflow that the first route reported, so both commands are wrapped to add
# it.
if {[info commands ::tarbes_global_route] eq ""} {
    rename ::global_route ::tarbes_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::tarbes_global_route {*}$args]
    }
}
if {[info commands ::tarbes_repair_antennas] eq ""} {
    rename ::repair_antennas ::tarbes_repair_antennas
    proc ::repair_antennas {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::tarbes_repair_antennas {*}$args]
    }
}
