set design $::env(HANDOFF_DESIGN)
set failed 0

# PINS OF THE ABSTRACT
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL $::env(HANDOFF_LEF): no macro $design"
    puts "handoff_check: 1 failed"
    exit 1
}
set lef_pins {}
set supplies 0
foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
    }
}
set lef_pins [lsort $lef_pins]
puts "abstract $::env(HANDOFF_LEF): macro $design, [llength $lef_pins] pins of which $supplies supplies"

proc library_names {} {
    set names {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend names [[$iterator next] name]
    }
    $iterator finish
    return $names
}

# Pin groups, largest clock-to-output delay at the smallest load of the
# table, and the clock insertion range of every clock pin, read from the
# Liberty text because sta gives no access to an arc's tables
proc read_tables {file} {
    set channel [open $file]
    set groups {}
    set delay ""
    set insertion {}
    set pin ""
    set type ""
    set table 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            lappend groups $pin
        }
        regexp {timing_type\s*:\s*(\w+)} $line -> type
        if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
            set table 1
        } elseif {[regexp {^\s*\w+\(} $line] && ![regexp {^\s*(index_\d|values)\(} $line]} {
            set table 0
        }
        if {!$table || ![regexp {values\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
            continue
        }
        set table 0
        if {$type in {rising_edge falling_edge}} {
            if {$delay eq "" || $value > $delay} {
                set delay $value
            }
        } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
            set range [list $value $value]
            if {[dict exists $insertion $pin]} {
                lassign [dict get $insertion $pin] low high
                set range [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
            }
            dict set insertion $pin $range
        }
    }
    close $channel
    return [list $groups $delay $insertion]
}

# LIBERTY READ BACK
# Each view must read, hold the block's cell with exactly the abstract's pins
# and have timing arcs. sta makes every bit of a bus from the bus type, also
# one whose pin group is missing, so the pin groups of the text must match
# as well. sta escapes the brackets of a bit that stands outside a bus, so
# names are compared without the escapes.
if {[llength $::env(HANDOFF_LIBS)] == 0} {
    puts "FAIL no Liberty view given"
    incr failed
}
set delays {}
foreach file $::env(HANDOFF_LIBS) {
    set before [library_names]
    if {[catch {read_liberty $file} message]} {
        puts "FAIL $file: $message"
        incr failed
        continue
    }
    set library ""
    foreach name [library_names] {
        if {$name ni $before} {
            set library $name
        }
    }
    set cell [expr {$library eq "" ? "NULL" : [[sta::find_liberty $library] find_liberty_cell $design]}]
    if {$cell eq "NULL" || $cell eq ""} {
        puts "FAIL $file: no cell $design in a library of its own"
        incr failed
        continue
    }

    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend pins [[$members next] name]
            }
            $members finish
        } else {
            lappend pins [string map {\\[ [ \\] ]} [$port name]]
        }
    }
    $iterator finish
    set pins [lsort $pins]
    lassign [read_tables $file] groups delay insertion
    set missing {}
    foreach pin $lef_pins {
        if {$pin ni $pins || $pin ni $groups} {
            lappend missing $pin
        }
    }
    set extra {}
    foreach pin [lsort -unique [concat $pins $groups]] {
        if {$pin ni $lef_pins} {
            lappend extra $pin
        }
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {[llength $missing] > 0 || [llength $extra] > 0} {
        puts "FAIL $file: [llength $pins] pins and [llength $groups] pin groups against the abstract's\
              [llength $lef_pins] pins, missing {[join [lrange $missing 0 9]]}, not in the abstract {[join [lrange $extra 0 9]]}"
        incr failed
    } elseif {$arcs == 0 || $delay eq ""} {
        puts "FAIL $file: $arcs timing arc sets, no clock-to-output arc"
        incr failed
    } else {
        set clocks {}
        dict for {clock range} $insertion {
            lappend clocks "$clock [join $range { to }] ns"
        }
        puts "PASS $file: library $library, cell $design with the abstract's [llength $pins] pins,\
              $arcs timing arc sets, clock-to-output up to $delay ns at the smallest load,\
              insertion [join $clocks {, }]"
        lappend delays $file $delay
    }
}

# CORNER ORDER
# The views come slowest first. A view that is not faster than the one before
# it was written with another corner's delays.
if {[llength $delays] == 2 * [llength $::env(HANDOFF_LIBS)]} {
    set order ok
    foreach {file delay} $delays {
        if {[info exists previous] && $delay >= $previous} {
            puts "FAIL $file: clock-to-output $delay ns is not below the slower view's $previous ns"
            incr failed
            set order ""
        }
        set previous $delay
    }
    if {$order eq "ok"} {
        puts "PASS corner order: clock-to-output [join [dict values $delays] { > }] ns"
    }
}
puts "handoff_check: $failed failed"
exit [expr {$failed > 0}]
