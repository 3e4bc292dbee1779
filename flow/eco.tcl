source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set revision $::env(ECO_REVISION)
interp recursionlimit {} 20000
expr {srand(1)}

# CELL FUNCTIONS
# Liberty gives each output its function. A cell whose function reads an
# internal state (flops, the clock gate) and a cell with no function at all
# (SRAMs) is a leaf: its outputs start the cones.
set functions [dict create]
set sequential [dict create]
foreach lib $::env(LIB_FILES) {
    if {![string match *sg13g2_stdcell* $lib]} continue
    set file [open $lib]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$cell ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
            if {[regexp {IQ|int_GATE} $function]} {
                dict set sequential $cell 1
                continue
            }
            set body [string map {! ~ * & + |} $function]
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$v(&)} body
            dict set functions $cell $pin $body
        }
    }
    close $file
}

proc is_leaf_master {master} {
    expr {[dict exists $::sequential $master] || ![dict exists $::functions $master]}
}

proc is_buffer {master} {
    expr {[dict exists $::functions $master] && [dict size [dict get $::functions $master]] == 1
          && [lindex [dict values [dict get $::functions $master]] 0] eq {$v(A)}}
}

# NETLIST MODELS
# Each netlist is kept as Tcl arrays: the driver of every net (a leaf, a gate
# with its function and inputs, or nothing) and the sinks that the comparison
# covers (register, clock gate and SRAM inputs other than clock and scan pins,
# and output ports). The start database, the synthesized netlist it was built
# from, and the new netlist share the leaf names of registers, ports and SRAM pins.
set skipped_pins {CLK A_CLK B_CLK SCD SCE}

proc read_model {tag block} {
    upvar #0 drv_$tag drv sink_$tag sink cell_$tag cell
    array unset drv
    array unset sink
    array unset cell
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set drv([$net getName]) [list leaf port:[$bterm getName]]
        } else {
            set sink(port:[$bterm getName]) [$net getName]
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill* $master]} continue
        set name [$inst getName]
        set leaf [is_leaf_master $master]
        set cell($name) $master
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$leaf} {
                    set drv([$net getName]) [list leaf $name/$pin]
                } else {
                    set drv([$net getName]) [list gate [dict get $::functions $master $pin] $name $pin]
                }
            } else {
                lappend inputs $pin [$net getName]
                if {$leaf && $pin ni $::skipped_pins} {
                    set sink($name/$pin) [$net getName]
                }
            }
        }
        set cell($name,inputs) $inputs
    }
}

proc inputs_of {tag inst} {
    upvar #0 cell_$tag cell
    return $cell($inst,inputs)
}

# SIMULATION
# Random words on the leaves give every net a value of 1024 bits. Equal values
# serve only to find the start database's copy of a net of the synthesized
# netlist, never to decide that logic is unchanged.
set words 16
proc leaf_value {key} {
    if {![info exists ::leaf($key)]} {
        set value 0
        for {set i 0} {$i < $::words} {incr i} {
            set value [expr {($value << 64) | (int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}]
        }
        set ::leaf($key) $value
    }
    return $::leaf($key)
}

proc net_value {tag net} {
    upvar #0 val_$tag val drv_$tag drv
    if {[info exists val($net)]} {
        return $val($net)
    }
    if {![info exists drv($net)]} {
        set value 0
    } elseif {[lindex $drv($net) 0] eq "leaf"} {
        set value [leaf_value [lindex $drv($net) 1]]
    } else {
        lassign $drv($net) kind body inst
        foreach {pin input} [inputs_of $tag $inst] {
            set v($pin) [net_value $tag $input]
        }
        set value [expr $body]
    }
    set val($net) $value
    return $value
}

# STRUCTURE
# Two synthesized netlists are compared by structure. A net between units
# keeps its RTL name and cuts its consumers' cones, so logic that reads a
# changed named net stays unchanged itself once that net is driven anew.
# Buffers are transparent.
proc named {net} {
    expr {![info exists ::uncut($net)] && [string first / $net] < 0 && ![regexp {^_\d+_$} $net] && [string first {$} $net] < 0 && ![regexp {^net\d+$} $net]}
}

proc intern {text} {
    if {![info exists ::intern($text)]} {
        set ::intern($text) [array size ::intern]
    }
    return $::intern($text)
}

proc reference_id {tag net} {
    if {[named $net]} {
        return N:$net
    }
    return [definition_id $tag $net]
}

proc definition_id {tag net} {
    upvar #0 sid_$tag sid drv_$tag drv
    if {[info exists sid($net)]} {
        return $sid($net)
    }
    if {![info exists drv($net)]} {
        set id undriven
    } elseif {[lindex $drv($net) 0] eq "leaf"} {
        set id L:[lindex $drv($net) 1]
    } else {
        lassign $drv($net) kind body inst
        set inputs [inputs_of $tag $inst]
        if {$body eq {$v(A)}} {
            set id [reference_id $tag [dict get $inputs A]]
        } else {
            set text $body
            foreach {pin input} [lsort -stride 2 -index 0 $inputs] {
                append text " $pin=[reference_id $tag $input]"
            }
            set id [intern $text]
        }
    }
    set sid($net) $id
    return $id
}

# THE THREE NETLISTS
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(ECO_OLD_SYNTH)
set old_block [[$old_db getChip] getBlock]
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(ECO_NEW_SYNTH)
set new_block [[$new_db getChip] getBlock]

read_model start $block
read_model old $old_block
read_model new $new_block
puts "eco: models read: start [array size drv_start] nets, old [array size drv_old], new [array size drv_new]"

foreach net [array names drv_start] {
    lappend start_by_value([net_value start $net]) $net
}
foreach net [array names drv_old] {
    net_value old $net
}
puts "eco: start and old netlist simulated"

# CHANGED NAMED NETS AND REGISTER INPUTS
# Synthesis does not repeat itself exactly, even in modules whose RTL is the
# same, so a difference of structure alone is not a change. A named net or a
# register input is changed when its cone differs in structure and either its
# simulated value differs or its logic lies in a module whose RTL changed; in
# the last case a proof decides, since a change there may show in too few
# states for random values.
foreach net [array names drv_new] {
    net_value new $net
}
set changed_modules $::env(ECO_CHANGED_MODULES)
proc unit_module {inst} {
    set path [file dirname $inst]
    if {$path eq "."} {
        return $::env(DESIGN_NAME)
    }
    set unit [lindex [split $path /] 0]
    set modinst [$::new_block findModInst $unit]
    if {$modinst eq "NULL"} {
        return $::env(DESIGN_NAME)
    }
    return [lindex [split [[$modinst getMaster] getName] {$}] 0]
}

# MERGED REGISTERS
# Synthesis merges equal registers, not always the same ones. A register that
# only one netlist has takes the leaf value of a register of both netlists
# with the same next state, so that its readers compare equal.
proc d_value {tag inst} {
    upvar #0 cell_$tag cell
    set inputs [inputs_of $tag $inst]
    return [list [net_value $tag [dict get $inputs D]] [net_value $tag [dict get $inputs RESET_B]]]
}
set aliases 0
proc registers_only_in {tag other} {
    upvar #0 cell_$tag cell cell_$other other_cell
    set only {}
    set both [dict create]
    foreach inst [array names cell] {
        if {[string match *,inputs $inst] || ![string match sg13g2_dfrbp* $cell($inst)]} continue
        if {[info exists other_cell($inst)]} {
            dict set both [d_value $tag $inst] $inst
        } elseif {[unit_module $inst] ni $::changed_modules} {
            lappend only $inst
        }
    }
    return [list $only $both]
}
lassign [registers_only_in old new] old_only old_both
lassign [registers_only_in new old] new_only new_both
# A register that synthesis left without its RTL name is known by its output.
foreach tag {old new} {
    set q_of_$tag [dict create]
    foreach {net driver} [array get drv_$tag] {
        if {[lindex $driver 0] eq "leaf" && [string match */Q [lindex $driver 1]]} {
            dict set q_of_$tag [file dirname [lindex $driver 1]] $net
        }
    }
}
set old_by_output [dict create]
foreach inst $old_only {
    dict set old_by_output [dict get $q_of_old $inst] $inst
}
foreach inst $new_only {
    set next [d_value new $inst]
    set output [dict get $q_of_new $inst]
    if {[dict exists $old_by_output $output]} {
        set ::leaf($inst/Q) [leaf_value [dict get $old_by_output $output]/Q]
        set ::alias($inst) [dict get $old_by_output $output]
        incr aliases
        continue
    }
    foreach table [list $new_both] {
        if {[dict exists $table $next]} {
            set ::leaf($inst/Q) [leaf_value [dict get $table $next]/Q]
            set ::alias($inst) [dict get $table $next]
            incr aliases
            break
        }
    }
}
foreach inst $old_only {
    set next [d_value old $inst]
    if {[dict exists $old_both $next]} {
        set ::leaf($inst/Q) [leaf_value [dict get $old_both $next]/Q]
        set ::alias($inst) [dict get $old_both $next]
        incr aliases
    }
}
if {$aliases} {
    array unset val_start
    array unset val_old
    array unset val_new
    array unset start_by_value
    foreach net [array names drv_start] {
        lappend start_by_value([net_value start $net]) $net
    }
    foreach tag {old new} {
        foreach net [array names drv_$tag] {
            net_value $tag $net
        }
    }
}
puts "eco: [array size ::alias] registers merged differently: [array get ::alias]"

proc changed_kind {old_net new_net inst {id reference_id}} {
    if {[$id new $new_net] eq [$id old $old_net]} {
        return same
    }
    if {[net_value new $new_net] != [net_value old $old_net]} {
        return changed
    }
    if {[unit_module $inst] in $::changed_modules} {
        return unsure
    }
    return same
}

# The start database's nets of one value that no buffer of that value drives
proc copies_of {value} {
    set copies {}
    foreach candidate $::start_by_value($value) {
        lassign $::drv_start($candidate) source body driver
        if {$source eq "gate" && [is_buffer $::cell_start($driver)]
            && [net_value start [dict get [inputs_of start $driver] A]] == $value} continue
        lappend copies $candidate
    }
    return $copies
}

# A changed named net whose old value many nets of the start database carry
# (a constant, say) has no copy to drive anew. It stops cutting cones, and
# the logic that reads it is compared again.
while 1 {
    set changed_named {}
    set unsure {}
    foreach net [array names drv_new] {
        if {![named $net] || ![info exists drv_old($net)] || [lindex $drv_new($net) 0] ne "gate"} continue
        set kind [changed_kind $net $net [lindex $drv_new($net) 2] definition_id]
        if {$kind eq "changed"} {
            lappend changed_named $net
        } elseif {$kind eq "unsure"} {
            lappend unsure [list named $net $net $net]
        }
    }

    set changed_sinks {}
    set new_registers {}
    foreach key [array names sink_new] {
        set inst [expr {[string match port:* $key] ? "" : [file dirname $key]}]
        if {$inst ne "" && ![info exists cell_old($inst)]} {
            if {$inst ni $new_registers && ![info exists ::alias($inst)]} {
                lappend new_registers $inst
            }
            continue
        }
        if {![info exists sink_old($key)]} {
            error "eco: sink $key has no counterpart in the old netlist"
        }
        set kind [changed_kind $sink_old($key) $sink_new($key) [expr {$inst eq "" ? "port" : $inst}]]
        if {$kind eq "changed"} {
            lappend changed_sinks $key
        } elseif {$kind eq "unsure"} {
            lappend unsure [list sink $key $sink_old($key) $sink_new($key)]
        }
    }
# PROOF OF THE UNSURE ONES
# The old and new cones, cut at named nets and leaves, are written out as
# Verilog and compared by Yosys, one output pair each.
proc cut_name {key} {
    if {![info exists ::cut($key)]} {
        set ::cut($key) c[array size ::cut]
    }
    return $::cut($key)
}

proc emit {tag net top} {
    upvar #0 emitted_$tag emitted drv_$tag drv
    if {!$top && [named $net]} {
        return [cut_name N:$net]
    }
    if {[info exists emitted($net)]} {
        return $emitted($net)
    }
    if {![info exists drv($net)]} {
        set wire 1'b0
    } elseif {[lindex $drv($net) 0] eq "leaf"} {
        set wire [cut_name L:[lindex $drv($net) 1]]
    } else {
        lassign $drv($net) kind body inst
        set map {}
        foreach {pin input} [inputs_of $tag $inst] {
            lappend map "\$v($pin)" [emit $tag $input 0]
        }
        set text [string map $map $body]
        set text [expr {$text eq "1" ? "1'b1" : $text eq "0" ? "1'b0" : $text}]
        set wire ${tag}_[array size emitted]
        lappend ::lines($tag) "  wire $wire = $text;"
    }
    set emitted($net) $wire
    return $wire
}

set proof_dir $::env(RESULTS_DIR)/eco_proof
file mkdir $proof_dir
set verdict [dict create]
if {[llength $unsure]} {
    set lines(old) {}
    set lines(new) {}
    set outputs {}
    set index 0
    foreach item $unsure {
        lassign $item kind key old_net new_net
        lappend lines(old) "  assign o$index = [emit old $old_net 1];"
        lappend lines(new) "  assign o$index = [emit new $new_net 1];"
        lappend outputs o$index
        incr index
    }
    set ports [concat [lsort [array names cut]] ]
    set inputs {}
    foreach key [array names cut] {
        lappend inputs $cut($key)
    }
    set file [open $proof_dir/cones.v w]
    foreach {module tag} {gold old gate new} {
        puts $file "module $module (input [join $inputs {, input }], output [join $outputs {, output }]);"
        puts $file [join $lines($tag) \n]
        puts $file "endmodule"
    }
    close $file
    exec yosys -q -p "read_verilog $proof_dir/cones.v; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; tee -o $proof_dir/status.txt equiv_status" > $proof_dir/yosys.log 2>@1
    set status [open $proof_dir/status.txt]
    set unproven [dict create]
    while {[gets $status line] >= 0} {
        if {[regexp {Unproven .*\\(o\d+)_gold} $line -> output]} {
            dict set unproven $output 1
        }
    }
    close $status
    set index 0
    foreach item $unsure {
        lassign $item kind key
        puts "eco: unsure $kind $key: [expr {[dict exists $unproven o$index] ? {changed} : {same}}]"
        if {[dict exists $unproven o$index]} {
            if {$kind eq "named"} {
                lappend changed_named $key
            } else {
                lappend changed_sinks $key
            }
        }
        incr index
    }
    puts "eco: [llength $unsure] unsure items, [dict size $unproven] of them changed"
}
    set again 0
    foreach name $changed_named {
        set value [net_value old $name]
        if {$value == 0 || $value == -1 || ![info exists start_by_value($value)]
            || [llength [copies_of $value]] > 16} {
            set ::uncut($name) 1
            set again 1
            puts "eco: $name has no single copy in the start database; its readers are compared instead"
        }
    }
    if {!$again} break
    array unset sid_old
    array unset sid_new
    array unset cut
    array unset emitted_old
    array unset emitted_new
}
puts "eco: [llength $changed_named] named nets changed: [lsort $changed_named]"

foreach inst [array names cell_old] {
    if {[string match sg13g2_dfrbp* $cell_old($inst)] && ![info exists cell_new($inst)]
        && [lsearch -exact [array get ::alias] $inst] < 0} {
        puts "eco: register $inst is merged away in the new netlist and stays as it is"
    }
}
puts "eco: [llength $changed_sinks] register inputs changed: [lsort $changed_sinks]"
puts "eco: [llength $new_registers] new registers: [lsort $new_registers]"
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "compare"} {
    exit
}

# WIRES AND FILL
# The fill is kept by name and place, so only the cells that a new cell
# covers are lost. The incremental global router starts before any edit.
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} {
        lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "eco: [llength $fill] fill cells taken out"

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

global_route -start_incremental
set connections [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set connections [$net getName] [net_pins $net]
    }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# EDITS
# New cells and nets are named after the revision in their unit's path. Every
# net of the new netlist that is built is remembered, so shared logic is
# copied once.
set count 0
set added {}
set lost_loads {}
set redriven [dict create]
set roots [dict create]

proc new_name {path kind} {
    incr ::count
    set prefix [expr {$path eq "." ? "" : "$path/"}]
    return "${prefix}${::revision}_${kind}_$::count"
}

proc add_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::added $inst
    return $inst
}

proc location {inst} {
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "NONE"} {
        return ""
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [location [$iterm getInst]]
        }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return $loads
}

# Among the start database's nets of one value (a net and its buffered
# copies), the one nearest to the new load with room under the fanout limit of 8
proc pick_net {value near} {
    if {![info exists ::start_by_value($value)]} {
        return ""
    }
    set best ""
    foreach name $::start_by_value($value) {
        if {[dict exists $::redriven $name]} continue
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set full [expr {[load_count $net] >= 8}]
        set place [driver_location $net]
        set distance 0
        if {$near ne "" && $place ne ""} {
            set distance [expr {abs([lindex $near 0] - [lindex $place 0]) + abs([lindex $near 1] - [lindex $place 1])}]
        }
        if {$best eq "" || $full < [lindex $best 0] || ($full == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $full $distance $net]
        }
    }
    return [lindex $best 2]
}

# Old nets by structure, so that unchanged logic of the new netlist is found
# in the start database through its copy in the old netlist
foreach net [array names drv_old] {
    set old_by_id([definition_id old $net]) $net
}

# The start database's net that carries net NAME of the new netlist.
# Unchanged logic is taken from the database, the rest is copied gate by gate.
proc build {name near} {
    if {[info exists ::built($name)]} {
        return $::built($name)
    }
    upvar #0 drv_new drv
    if {![info exists drv($name)]} {
        error "eco: new net $name has no driver"
    }
    set net ""
    set reuse ""
    if {[lindex $drv($name) 0] eq "leaf"} {
        set key [lindex $drv($name) 1]
        if {[info exists ::new_flop_q($key)]} {
            set net $::new_flop_q($key)
        } else {
            set reuse [leaf_value $key]
        }
    } elseif {[named $name] && [info exists ::drv_old($name)] && ![dict exists $::roots $name]} {
        set reuse [net_value old $name]
    } elseif {![named $name] && [info exists ::old_by_id([definition_id new $name])]} {
        set reuse [net_value old $::old_by_id([definition_id new $name])]
    }
    if {$reuse ne ""} {
        set net [pick_net $reuse $near]
    }
    if {$net eq ""} {
        set net [copy_gate $name $near]
    }
    set ::built($name) $net
    return $net
}

proc copy_gate {name near} {
    upvar #0 drv_new drv
    lassign $drv($name) kind body source pin
    set path [file dirname $source]
    set inst [add_cell $::cell_new($source) [new_name $path cell]]
    set output [odb::dbNet_create $::block [new_name $path net]]
    [$inst findITerm $pin] connect $output
    set ::built($name) $output
    foreach {input_pin input} [inputs_of new $source] {
        [$inst findITerm $input_pin] connect [build $input $near]
    }
    return $output
}

proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
    lappend ::lost_loads [$from getName]
}

# NEW REGISTERS
# Each becomes the scan twin of its synthesized flop, under its own name.
foreach name $new_registers {
    set master [regsub {^sg13g2_dfrbp(q?)_(\d+)$} $cell_new($name) {sg13g2_sdfrbp\1_\2}]
    set inst [add_cell $master $name]
    set q [odb::dbNet_create $block [new_name [file dirname $name] net]]
    [$inst findITerm Q] connect $q
    set new_flop_q($name/Q) $q
}

# NAMED NETS DRIVEN ANEW
# The start database's copies of the old net (the net itself, never its
# buffered copies) lose their loads to the new logic. Every copy is marked
# first, so that no new logic reads an old copy.
foreach name $changed_named {
    set value [net_value old $name]
    if {![info exists start_by_value($value)]} {
        error "eco: no net of the start database carries $name"
    }
    foreach candidate [copies_of $value] {
        if {[lindex $drv_start($candidate) 0] ne "gate"} {
            error "eco: $name is carried by $candidate, which a leaf drives"
        }
        dict lappend roots $name $candidate
        dict set redriven $candidate 1
    }
}
foreach name $changed_named {
    set first [$block findNet [lindex [dict get $roots $name] 0]]
    set target [build $name [driver_location $first]]
    foreach candidate [dict get $roots $name] {
        move_loads [$block findNet $candidate] $target
    }
    puts "eco: $name driven anew in place of [llength [dict get $roots $name]] nets"
}

# CHANGED REGISTER INPUTS
foreach key $changed_sinks {
    if {[string match port:* $key]} {
        set bterm [$block findBTerm [string range $key 5 end]]
        set target [build $sink_new($key) ""]
        set old [$bterm getNet]
        if {$old ne $target} {
            $bterm disconnect
            $bterm connect $target
            lappend lost_loads [$old getName]
        }
        continue
    }
    set inst [$block findInst [file dirname $key]]
    set iterm [$inst findITerm [file tail $key]]
    set old [$iterm getNet]
    set target [build $sink_new($key) [location $inst]]
    if {$old ne $target} {
        $iterm disconnect
        $iterm connect $target
        lappend lost_loads [$old getName]
    }
}

# NEW REGISTER INPUTS
foreach name $new_registers {
    set inst [$block findInst $name]
    foreach {pin input} [inputs_of new $name] {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [build $input ""]
    }
}
puts "eco: [llength $added] cells added"

# DEAD LOGIC
# Gates whose outputs no longer drive anything are removed, back through their
# inputs. Leaves (registers, SRAMs) and cells without outputs stay.
set removed {}
while {[llength $lost_loads]} {
    set net [$block findNet [lindex $lost_loads 0]]
    set lost_loads [lrange $lost_loads 1 end]
    if {$net eq "NULL"} continue
    if {[load_count $net] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [is_leaf_master [[$driver getMaster] getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [load_count [$iterm getNet]] > 0} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend lost_loads {*}$inputs
}
puts "eco: [llength $removed] dead cells removed: $removed"

# FIRST PLACES
# A new cell starts at the centre of the placed cells that it connects to,
# over nets of up to 20 pins, and legalization moves it to free sites later.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set place [location [$other getInst]]
            if {[$other getInst] ne $inst && $place ne ""} {
                lappend points $place
            }
        }
    }
    return $points
}

set waiting $added
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set points [neighbours $inst]
        if {[llength $points] == 0} {
            lappend next $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$x / [llength $points] - [$master getWidth] / 2}] [expr {$y / [llength $points] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} {
        error "eco: no placed neighbour for [llength $next] new cells"
    }
    set waiting $next
}

# CLOCK LEAVES OF NEW FLOPS
# A new flop joins the nearest leaf of its own clock (the port, or the clock
# gate, that drives its clock in the new netlist) that has room: 6 sinks in the
# sequencer, descriptor, configuration and output logic, 8 elsewhere.
proc clock_root {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return port:[[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} {
            return gate:[$driver getName]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc clock_domain {net} {
    set root [clock_root $net]
    while {[string match gate:* $root]} {
        set root [clock_root [[[$::block findInst [string range $root 5 end]] findITerm CLK] getNet]]
    }
    return $root
}

proc unit_of {name} {
    set first [lindex [split $name /] 0]
    regsub {\\?\[.*$} $first {} first
    return [expr {[llength [split $name /]] == 1 ? "top" : $first}]
}

set limited_units {u_sequencer u_event_buffer u_config u_output}
proc leaf_limit {net extra} {
    set units [list [unit_of $extra]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend units [unit_of [[$iterm getInst] getName]]
        }
    }
    foreach unit $units {
        if {$unit in $::limited_units} {
            return 6
        }
    }
    return 8
}

proc nearest_flops {inst} {
    lassign [location $inst] x y
    set flops {}
    foreach other [$::block getInsts] {
        if {$other eq $inst || ![string match sg13g2_sdfrbp* [[$other getMaster] getName]]} continue
        if {[dict exists $::start_cells [$other getName]] == 0} continue
        lassign [location $other] ox oy
        lappend flops [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    return [lsort -integer -index 0 $flops]
}

proc driver_through_buffers {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [lindex [$net getBTerms] 0]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# SCAN CHAINS
set chain_file [open $::env(ECO_SCAN_IN)]
gets $chain_file chain_header
set chains {}
while {[gets $chain_file line] >= 0} {
    if {[llength $line]} {
        lappend chains [split $line \t]
    }
}
close $chain_file

foreach name $new_registers {
    set inst [$block findInst $name]
    set new_clock [[$new_block findInst $name] findITerm CLK]
    set root [clock_root [$new_clock getNet]]
    set flops [nearest_flops $inst]

    set clock_leaf ""
    foreach entry $flops {
        set net [[[lindex $entry 1] findITerm CLK] getNet]
        if {[clock_root $net] eq $root && [load_count $net] < [leaf_limit $net $name]} {
            set clock_leaf $net
            break
        }
    }
    if {$clock_leaf eq ""} {
        error "eco: no clock leaf of $root has room for $name"
    }
    [$inst findITerm CLK] connect $clock_leaf
    puts "eco: $name joins clock leaf [$clock_leaf getName] ([load_count $clock_leaf] sinks)"

    # The new flop goes into a chain right ahead of a nearby flop of its clock,
    # never between the two stages of a synchronizer.
    set domain [clock_domain $clock_leaf]
    set follower ""
    foreach entry $flops {
        set flop [lindex $entry 1]
        set scan_net [[$flop findITerm SCD] getNet]
        if {$scan_net eq "NULL" || [clock_domain [[$flop findITerm CLK] getNet]] ne $domain} continue
        set previous [driver_through_buffers $scan_net]
        if {$previous eq "" || [string match *BTerm* $previous]
            || ![string match sg13g2_sdfrbp* [[$previous getMaster] getName]]} continue
        if {[[$previous findITerm Q] getNet] eq [[$flop findITerm D] getNet]} continue
        set follower $flop
        break
    }
    if {$follower eq ""} {
        error "eco: no scan flop of $domain near $name"
    }
    set scan_in [[$follower findITerm SCD] getNet]
    [$follower findITerm SCD] disconnect
    [$follower findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect [pick_net [leaf_value port:scan_en] [location $inst]]

    set walk $inst
    while 1 {
        set source [driver_through_buffers [[$walk findITerm SCD] getNet]]
        if {[string match *BTerm* $source]} break
        set walk $source
    }
    regexp {(\d+)\\?\]$} [$source getName] -> index
    set row [lindex $chains $index]
    lset row 2 [expr {[lindex $row 2] + 1}]
    if {$walk eq $inst} {
        lset row 3 $name
    }
    lset chains $index $row
    puts "eco: $name enters scan chain $index ahead of [$follower getName]"
}

file mkdir [file dirname $::env(ECO_SCAN_OUT)]
set chain_file [open $::env(ECO_SCAN_OUT) w]
puts $chain_file $chain_header
foreach row $chains {
    puts $chain_file [join $row \t]
}
close $chain_file

# LEGALIZATION
# Every cell of the start stays where it is, so only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net whose pins changed, and every net on a new cell, loses its wires
# and is routed again.
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $::env(REPAIR_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted nets can break the antenna rules again, so repair and routing are
# repeated until the check is clean, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# FILL
# The gaps are filled first, then every new fill cell that stands on a site
# of an old one that no new cell covers gives way to the old one, which comes
# back by name and place.
set covered [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set back {}
foreach entry $fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set hit 0
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} continue
    lappend back $entry
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
        set taken($y,$site) 1
    }
}
filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || ![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    for {set site [$box xMin]} {$site < [$box xMax]} {incr site $site_width} {
        if {[info exists taken([$box yMin],$site)]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
foreach entry $back {
    lassign $entry name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength $fill] - [llength $back]}] fill cells covered, [llength $back] kept"
check_placement -verbose

# CHANGES
set moved 0
set resized 0
set new_cells 0
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
        incr resized
    } elseif {[$inst getLocation] ne [lindex $entry 1]} {
        incr moved
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr new_cells
    }
}
puts "eco: REPORT cells added $new_cells removed [llength $removed] moved $moved resized $resized"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
