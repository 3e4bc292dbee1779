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

proc read_model {tag block {names {}}} {
    upvar #0 drv_$tag drv sink_$tag sink cell_$tag cell
    array unset drv
    array unset sink
    array unset cell

    # A register may take the name of another cell of this netlist, which
    # then gets a name of its own.
    set targets [dict create]
    dict for {from to} $names {
        if {$from ne $to} {
            dict set targets $to 1
        }
    }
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
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        } elseif {[dict exists $targets $name]} {
            set name $name~cell
        }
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
# Random words on the leaves give every net a value of 1024 bits. Half of the
# words lean towards 0 or 1, so that wide AND and OR terms also switch.
# Equal values serve to find the start database's copy of a net of the
# synthesized netlist, never to decide that logic is unchanged.
set words 16
set mask [expr {(1 << (64 * $words)) - 1}]
proc random_word {} {
    expr {(int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}
}
proc leaf_value {key} {
    if {![info exists ::leaf($key)]} {
        set value 0
        for {set i 0} {$i < $::words} {incr i} {
            switch [expr {$i % 8}] {
                4 {set word [expr {[random_word] & [random_word]}]}
                5 {set word [expr {[random_word] | [random_word]}]}
                6 {set word [expr {[random_word] & [random_word] & [random_word]}]}
                7 {set word [expr {[random_word] | [random_word] | [random_word]}]}
                default {set word [random_word]}
            }
            set value [expr {($value << 64) | $word}]
        }
        set ::leaf($key) $value
    }
    return $::leaf($key)
}

# A value with fewer than 8 ones or zeros is too rare to name a net by
proc rare {value} {
    set ones [string length [string map {0 {}} [format %llb [expr {$value & $::mask}]]]]
    expr {$ones < 8 || $ones > 64 * $::words - 8}
}

proc net_value {tag net} {
    set model [expr {[info exists ::model_of($tag)] ? $::model_of($tag) : $tag}]
    upvar #0 val_$tag val drv_$model drv
    if {[info exists val($net)]} {
        return $val($net)
    }
    if {![info exists drv($net)]} {
        set value 0
    } elseif {[lindex $drv($net) 0] eq "leaf"} {
        set value [leaf_value [lindex $drv($net) 1]]
    } else {
        lassign $drv($net) kind body inst
        foreach {pin input} [inputs_of $model $inst] {
            set v($pin) [net_value $tag $input]
        }
        set value [expr $body]
    }
    set val($net) $value
    return $value
}

# THE THREE NETLISTS
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(ECO_OLD_SYNTH)
set old_block [[$old_db getChip] getBlock]
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(ECO_NEW_SYNTH)
set new_block [[$new_db getChip] getBlock]

# REGISTER NAMES
# Synthesis names a few registers after a counter (u_compactor/_43049_), and
# the count moves with changes anywhere in the design, so such a name can
# stand for another register in the next synthesis. Registers of the two
# netlists are therefore matched by the RTL signals that name them: the
# instance, the output net and the next-state net, each within the
# register's own unit path. A key that two registers of one netlist share is
# not used, and a register whose keys lead to two registers stops the script.
proc is_register {master} {
    string match sg13g2_*dfrbp* $master
}

proc rtl_signal {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    set last [lindex [split $name /] end]
    if {[regexp {^(_\d+_|net\d+)$} $last] || [string first {$} $name] >= 0} {
        return ""
    }
    return $name
}

proc register_keys {block} {
    set keys [dict create]
    foreach inst [$block getInsts] {
        if {![is_register [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set path [file dirname $name]
        set list {}
        if {[rtl_signal $name] ne ""} {
            lappend list "$path|[rtl_signal $name]"
        }
        foreach {pin kind} {Q "" D "next "} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set signal [rtl_signal [[$iterm getNet] getName]]
            if {$signal ne ""} {
                lappend list "$path|$kind$signal"
            }
        }
        dict set keys $name [lsort -unique $list]
    }
    return $keys
}

proc match_registers {from to} {
    foreach side {from to} {
        set index_$side [dict create]
        dict for {inst keys} [set $side] {
            foreach key $keys {
                dict lappend index_$side $key $inst
            }
        }
    }
    set map [dict create]
    set taken [dict create]
    dict for {inst keys} $from {
        set hits {}
        foreach key $keys {
            if {[dict exists $index_to $key] && [llength [dict get $index_to $key]] == 1
                && [llength [dict get $index_from $key]] == 1} {
                lappend hits [lindex [dict get $index_to $key] 0]
            }
        }
        set hits [lsort -unique $hits]
        if {[llength $hits] > 1} {
            error "eco: register $inst of the new netlist matches [llength $hits] registers of the old one by its keys $keys: $hits"
        }
        if {![llength $hits]} continue
        set hit [lindex $hits 0]
        if {[dict exists $taken $hit]} {
            error "eco: registers [dict get $taken $hit] and $inst of the new netlist both match $hit of the old one"
        }
        dict set taken $hit $inst
        dict set map $inst $hit
    }
    return $map
}

set old_keys [register_keys $old_block]
set new_keys [register_keys $new_block]

# The base keeps the register names of its own synthesis. A revision lists
# its registers with their names in its synthesized netlist, and the next
# revision reads that list.
set start_registers {}
foreach inst [$block getInsts] {
    if {[is_register [[$inst getMaster] getName]]} {
        lappend start_registers [$inst getName]
    }
}
set synthesized_name [dict create]
if {$::env(ECO_START_NAMES) ne ""} {
    set file [open $::env(ECO_START_NAMES)]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name synthesized
        dict set synthesized_name $name $synthesized
    }
    close $file
} else {
    foreach name $start_registers {
        dict set synthesized_name $name $name
    }
}
set old_names [dict create]
foreach name $start_registers {
    if {![dict exists $synthesized_name $name]} {
        error "eco: register $name of the start database is missing from $::env(ECO_START_NAMES)"
    }
    set synthesized [dict get $synthesized_name $name]
    if {$synthesized eq "-"} continue
    if {![dict exists $old_keys $synthesized]} {
        error "eco: register $name of the start database has no register $synthesized in $::env(ECO_OLD_SYNTH)"
    }
    if {[dict exists $old_names $synthesized]} {
        error "eco: registers [dict get $old_names $synthesized] and $name of the start database both stand for $synthesized"
    }
    dict set old_names $synthesized $name
}

# Registers of the old netlist that the flow removed, and new registers,
# keep their names unless the start database already uses them.
set taken_names [dict create]
foreach inst [$block getInsts] {
    dict set taken_names [$inst getName] 1
}
dict for {inst keys} $old_keys {
    if {![dict exists $old_names $inst]} {
        set name [expr {[dict exists $taken_names $inst] ? "$inst~old" : $inst}]
        dict set old_names $inst $name
        dict set taken_names $name 1
    }
}

set new_to_old [match_registers $new_keys $old_keys]
set new_names [dict create]
set renamed {}
set unnamed 0
dict for {inst keys} $new_keys {
    if {[dict exists $new_to_old $inst]} {
        set name [dict get $old_names [dict get $new_to_old $inst]]
        if {$name ne $inst} {
            lappend renamed "$inst=$name"
        }
    } else {
        if {![llength $keys]} {
            error "eco: register $inst of the new netlist has no RTL name on its instance, output or next state, so it matches no register"
        }
        set name $inst
        while {[dict exists $taken_names $name]} {
            set name [file dirname $inst]/${revision}_register_[incr unnamed]
        }
    }
    dict set new_names $inst $name
    dict set new_instance $name $inst
    dict set taken_names $name 1
}
puts "eco: registers matched: [dict size $new_to_old] of [dict size $new_keys] in the new netlist to the old one,\
    [llength $start_registers] of the start database to the old netlist; [llength $renamed] named differently: $renamed"

read_model start $block
read_model old $old_block $old_names
read_model new $new_block $new_names
puts "eco: models read: start [array size drv_start] nets, old [array size drv_old], new [array size drv_new]"

foreach net [array names drv_start] {
    lappend start_by_value([net_value start $net]) $net
}
foreach net [array names drv_old] {
    net_value old $net
}
puts "eco: start and old netlist simulated"

foreach net [array names drv_new] {
    net_value new $net
}

# REGISTERS OF THE CHANGED MODULES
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
# Synthesis merges equal registers, not always the same ones. A register of
# a synthesized netlist that the start database lacks takes the leaf value of
# the start database's register with the same next state, so that their
# readers compare equal. Two such registers in the start database make the
# match ambiguous and stop the script.
proc d_value {tag inst} {
    set inputs [inputs_of $tag $inst]
    return [list [net_value $tag [dict get $inputs D]] [net_value $tag [dict get $inputs RESET_B]]]
}
proc registers_of {tag} {
    upvar #0 cell_$tag cell
    set registers {}
    foreach inst [array names cell] {
        if {![string match *,inputs $inst] && [string match sg13g2_*dfrbp* $cell($inst)]} {
            lappend registers $inst
        }
    }
    return $registers
}
foreach tag {start old new} {
    set q_of_$tag [dict create]
    foreach {net driver} [array get drv_$tag] {
        if {[lindex $driver 0] eq "leaf" && [string match */Q [lindex $driver 1]]} {
            dict set q_of_$tag [file dirname [lindex $driver 1]] $net
        }
    }
}
set start_by_next [dict create]
foreach inst [registers_of start] {
    dict lappend start_by_next [d_value start $inst] $inst
}
foreach tag {old new} {
    foreach inst [registers_of $tag] {
        if {[info exists cell_start($inst)] || [unit_module $inst] in $changed_modules} continue
        if {![dict exists $start_by_next [d_value $tag $inst]]} continue
        set twins [dict get $start_by_next [d_value $tag $inst]]
        if {[llength $twins] > 1} {
            error "eco: register $inst of the $tag netlist has the next state of [llength $twins] registers of the start database: $twins"
        }
        set twin [lindex $twins 0]
        set ::leaf($inst/Q) [leaf_value $twin/Q]
        set ::alias($inst) $twin
    }
}
if {[array size ::alias]} {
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

# The first gate behind a net, through buffers
proc gate_behind {tag net} {
    upvar #0 drv_$tag drv cell_$tag cell
    while {[info exists drv($net)] && [lindex $drv($net) 0] eq "gate" && [is_buffer $cell([lindex $drv($net) 2])]} {
        set net [dict get [inputs_of $tag [lindex $drv($net) 2]] A]
    }
    return $net
}

# Two nets driven by one function of inputs of equal values, such as a gate
# and its clone
proc same_gate {tag_a net_a tag_b net_b} {
    set values {}
    foreach tag [list $tag_a $tag_b] net [list $net_a $net_b] {
        set net [gate_behind $tag $net]
        if {![info exists ::drv_${tag}($net)] || [lindex [set ::drv_${tag}($net)] 0] ne "gate"} {
            return 0
        }
        lassign [set ::drv_${tag}($net)] kind body inst
        set inputs {}
        foreach {pin input} [inputs_of $tag $inst] {
            lappend inputs [net_value $tag $input]
        }
        lappend values [list $body [lsort $inputs]]
    }
    expr {[lindex $values 0] eq [lindex $values 1]}
}

# The start database's nets of one value that no buffer or inverter pair of
# that value drives
proc copies_of {value} {
    set copies {}
    foreach candidate $::start_by_value($value) {
        lassign $::drv_start($candidate) source body driver
        if {$source eq "gate" && [is_buffer $::cell_start($driver)]
            && [net_value start [dict get [inputs_of start $driver] A]] == $value} continue
        if {$source eq "gate" && $body eq {~$v(A)}} {
            set inner [dict get [inputs_of start $driver] A]
            if {[info exists ::drv_start($inner)] && [lindex $::drv_start($inner) 1] eq {~$v(A)}
                && [net_value start [dict get [inputs_of start [lindex $::drv_start($inner) 2]] A]] == $value} continue
        }
        lappend copies $candidate
    }
    return $copies
}

# NEW REGISTERS
# A register of the new netlist that the old one lacks, and that stands for
# no merged register, is added.
set new_registers {}
foreach key [array names sink_new] {
    if {[string match port:* $key]} continue
    set inst [file dirname $key]
    if {![info exists cell_old($inst)] && ![info exists cell_start($inst)] && ![info exists ::alias($inst)]
        && $inst ni $new_registers} {
        lappend new_registers $inst
    }
}
puts "eco: [llength $new_registers] new registers: [lsort $new_registers]"

# Gates by the nets they read, in the start database and the new netlist
proc index_readers {tag} {
    upvar #0 cell_$tag cell drv_$tag drv readers_$tag readers outputs_$tag outputs
    foreach key [array names cell *,inputs] {
        set inst [string range $key 0 end-7]
        if {[is_leaf_master $cell($inst)]} continue
        foreach {pin input} $cell($key) {
            lappend readers($input) $inst
        }
    }
    foreach {net driver} [array get drv] {
        if {[lindex $driver 0] eq "gate"} {
            lappend outputs([lindex $driver 2]) $net
        }
    }
}
index_readers start
index_readers new

proc fanout_of {tag nets} {
    upvar #0 readers_$tag readers outputs_$tag outputs
    set seen [dict create]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists readers($net)]} continue
        foreach inst $readers($net) {
            lappend nets {*}$outputs($inst)
        }
    }
    return $seen
}

# NETS DRIVEN ANEW
# With the new registers held at 0 the new netlist works as the old one did.
# Forward from the new registers, the first nets whose value then equals a
# net of the start database mark the change: those copies are driven anew
# by the new logic, and their readers stay as they are.
set model_of(n0) new
foreach name $new_registers {
    set val_n0([dict get $q_of_new $name]) 0
}
set roots [dict create]
set queue [lmap name $new_registers {dict get $q_of_new $name}]
set seen [dict create]
for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[lindex $drv_new($net) 0] eq "gate"} {
        set value [net_value n0 $net]
        if {![rare $value] && [info exists start_by_value($value)]} {
            set copies {}
            foreach copy [copies_of $value] {
                if {[lindex $drv_start($copy) 0] eq "gate"} {
                    lappend copies $copy
                }
            }
            if {[llength $copies]} {
                dict set roots $net $copies
                continue
            }
        }
    }
    if {[info exists readers_new($net)]} {
        foreach inst $readers_new($net) {
            lappend queue {*}$outputs_new($inst)
        }
    }
}
puts "eco: [dict size $roots] nets driven anew: [dict keys $roots]"

# CHANGED REGISTER INPUTS
# Each net driven anew takes a random value of its own in both netlists, so
# that the start database's logic behind it is compared with the new one in
# every state. Only register inputs and ports on which the start database
# and the old netlist agree are compared (scan is not in the netlists).
set model_of(s2) start
set model_of(n2) new
proc changed_sinks {} {
    array unset ::val_s2
    array unset ::val_n2
    dict for {net copies} $::roots {
        set value [leaf_value standing:$net]
        set ::val_n2($net) $value
        foreach copy $copies {
            set ::val_s2($copy) $value
        }
    }
    set changed {}
    foreach key [array names ::sink_new] {
        if {![string match port:* $key] && [file dirname $key] in $::new_registers} continue
        if {![info exists ::sink_start($key)] || ![info exists ::sink_old($key)]} continue
        if {[net_value start $::sink_start($key)] != [net_value old $::sink_old($key)]} continue
        if {[net_value s2 $::sink_start($key)] != [net_value n2 $::sink_new($key)]} {
            lappend changed $key
        }
    }
    return $changed
}

# The start database's copies of a net of the new netlist before the change:
# of its old value if the old netlist has a net of that RTL name, else of
# its value with the new registers at 0
proc rtl_name {net} {
    set last [lindex [split $net /] end]
    expr {[string first {$} $net] < 0 && ![regexp {^(_\d+_|net\d+)$} $last]}
}
proc counterpart {net} {
    if {![info exists ::drv_new($net)] || [lindex $::drv_new($net) 0] ne "gate"} {
        return {}
    }
    if {[rtl_name $net] && [info exists ::drv_old($net)]} {
        set value [net_value old $net]
    } else {
        set value [net_value n0 $net]
    }
    if {[rare $value] || ![info exists ::start_by_value($value)]} {
        return {}
    }
    set copies {}
    foreach copy [copies_of $value] {
        if {[lindex $::drv_start($copy) 0] eq "gate" && [net_value s2 $copy] != [net_value n2 $net]} {
            lappend copies $copy
        }
    }
    return $copies
}

# A net driven anew whose start copies feed register inputs that then differ
# was no copy of the old logic, only of its value. The worst of them is left
# out until no register input behind one differs.
foreach key [array names sink_start] {
    lappend sinks_by_net($sink_start($key)) $key
}
while 1 {
    set changed [changed_sinks]
    if {![llength $changed]} break
    set worst ""
    set worst_count 0
    dict for {net copies} $roots {
        set behind [fanout_of start $copies]
        set hits 0
        foreach key $changed {
            if {[dict exists $behind $sink_start($key)]} {
                incr hits
            }
        }
        if {$hits > $worst_count} {
            set worst $net
            set worst_count $hits
        }
    }
    if {$worst eq ""} break
    dict unset roots $worst
    puts "eco: $worst left out, $worst_count register inputs behind it differed"
}

proc affected {net} {
    if {[net_value n2 $net] != [net_value n0 $net]} {
        return 1
    }
    expr {[rtl_name $net] && [info exists ::drv_old($net)] && [net_value n2 $net] != [net_value old $net]}
}

# A register input that still differs moves the change towards it: of the
# nets in its cone that have copies, the one shared by most such inputs is
# driven anew as well. What is left gets new logic of its own.
for {set round 0} {$round < 6} {incr round} {
    set changed_sinks [changed_sinks]
    puts "eco: round $round, [dict size $roots] nets driven anew, [llength $changed_sinks] register inputs differ"
    if {![llength $changed_sinks]} break
    set count [dict create]
    foreach key $changed_sinks {
        set seen [dict create]
        set nets [list $sink_new($key)]
        for {set i 0} {$i < [llength $nets]} {incr i} {
            set net [lindex $nets $i]
            if {[dict exists $seen $net] || [dict exists $roots $net]} continue
            dict set seen $net 1
            if {![info exists drv_new($net)] || [lindex $drv_new($net) 0] ne "gate"} continue
            if {![affected $net]} continue
            dict incr count $net
            foreach {pin input} [inputs_of new [lindex $drv_new($net) 2]] {
                lappend nets $input
            }
        }
    }
    set added_roots 0
    foreach {net hits} [lsort -integer -decreasing -stride 2 -index 1 $count] {
        if {$hits < 2} break
        set copies [counterpart $net]
        if {[llength $copies]} {
            dict set roots $net $copies
            incr added_roots
            puts "eco: $net driven anew for $hits register inputs"
            break
        }
    }
    if {!$added_roots} break
}
puts "eco: [llength $changed_sinks] register inputs changed: [lsort $changed_sinks]"

# Nothing behind a copy may feed the new logic: its function changes, and it
# would close a loop.
set forbidden [fanout_of start [concat {*}[dict values $roots]]]
puts "eco: [dict size $forbidden] nets behind the nets driven anew"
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

# Cells of the start that a step moved or resized, named after each step that
# may move cells
proc report_shifted {stage} {
    set shifted {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        lassign [dict get $::start_cells $name] master place
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $place} continue
        lappend shifted "$name ($master at $place, now [[$inst getMaster] getName] at [$inst getLocation])"
    }
    puts "eco: [llength $shifted] cells of the start moved or resized before $stage: [join $shifted {, }]"
}

# EDITS
# New cells and nets are named after the revision in their unit's path. Every
# net of the new netlist that is built is remembered, so shared logic is
# copied once.
set count 0
set added {}
set lost_loads {}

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

proc is_driven {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# Among the start database's nets of one value (a net and its buffered
# copies), the one nearest to the new load with room under the fanout limit
# of 8. Nets behind a net driven anew are left out, since their function
# changes. A rare value must come from a clone of the new net's gate.
proc pick_net {value near {name ""}} {
    if {![info exists ::start_by_value($value)]} {
        return ""
    }
    set best ""
    foreach candidate $::start_by_value($value) {
        if {[dict exists $::forbidden $candidate]} continue
        if {$name ne "" && [rare $value] && ![same_gate new $name start $candidate]} continue
        set net [$::block findNet $candidate]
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

# The start database's net that carries net NAME of the new netlist. A net
# of equal value is taken as it is, one of opposite value through an
# inverter, and the rest is copied gate by gate. Nets built are kept by
# name: remapping and dead-gate removal destroy nets, and ODB hands a
# destroyed net's handle to the next net created, so a kept handle could
# name a net of another function.
proc build {name near} {
    if {[info exists ::built($name)]} {
        set net [$::block findNet $::built($name)]
        if {$net ne "NULL" && [is_driven $net]} {
            return $net
        }
        unset ::built($name)
    }
    upvar #0 drv_new drv
    if {![info exists drv($name)]} {
        error "eco: new net $name has no driver"
    }
    set net ""
    if {[lindex $drv($name) 0] eq "leaf"} {
        set key [lindex $drv($name) 1]
        if {[info exists ::new_flop_q($key)]} {
            set net $::new_flop_q($key)
        } else {
            set net [pick_net [leaf_value $key] $near]
            if {$net eq ""} {
                error "eco: no net of the start database carries $key"
            }
        }
    }
    set free [expr {![info exists ::no_pick($name)]}]
    if {$net eq "" && $free} {
        set net [pick_net [net_value new $name] $near $name]
        if {$net ne "" && [lindex $drv($name) 0] eq "gate"} {
            set ::picked($name) [list [$net getName] 0]
        }
    }
    if {$net eq "" && $free && [lindex $drv($name) 0] eq "gate" && ![rare [net_value new $name]]} {
        set source [pick_net [expr {~[net_value new $name]}] $near]
        if {$source ne ""} {
            set ::picked($name) [list [$source getName] 1]
            set inst [add_cell sg13g2_inv_1 [new_name [file dirname [lindex $drv($name) 2]] cell]]
            set net [odb::dbNet_create $::block [new_name [file dirname [lindex $drv($name) 2]] net]]
            [$inst findITerm Y] connect $net
            [$inst findITerm A] connect $source
        }
    }
    if {$net eq ""} {
        set net [copy_gate $name $near]
    }
    set ::built($name) [$net getName]
    return $net
}

proc copy_gate {name near} {
    upvar #0 drv_new drv
    lassign $drv($name) kind body source pin
    set path [file dirname $source]
    set inst [add_cell $::cell_new($source) [new_name $path cell]]
    set output [odb::dbNet_create $::block [new_name $path net]]
    [$inst findITerm $pin] connect $output
    set ::built($name) [$output getName]
    foreach {input_pin input} [inputs_of new $source] {
        [$inst findITerm $input_pin] connect [build $input $near]
    }
    return $output
}

# New cells that read the old net on purpose keep it
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $::added [$iterm getInst]] < 0} {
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

# NETS DRIVEN ANEW
# Where the new net only adds ones to the old one (or only takes ones away),
# and a net of the new netlist's cone gives exactly that difference, the old
# net is kept and ORed (ANDed) with it: a few gates in place of the new cone.
proc needed {name} {
    set found [dict create]
    set nets [list $name]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        if {[dict exists $found $net] || [info exists ::built($net)]} continue
        if {![info exists ::drv_new($net)] || [lindex $::drv_new($net) 0] ne "gate"} continue
        set value [net_value new $net]
        if {[pick_net $value "" $net] ne "" || (![rare $value] && [pick_net [expr {~$value}] ""] ne "")} continue
        dict set found $net 1
        foreach {pin input} [inputs_of new [lindex $::drv_new($net) 2]] {
            lappend nets $input
        }
    }
    return [dict size $found]
}

proc difference {name copy} {
    set new [expr {[net_value new $name] & $::mask}]
    set old [expr {[net_value start $copy] & $::mask}]
    if {($old & ~$new & $::mask) == 0} {
        set kind or
        set must [expr {$new & ~$old & $::mask}]
        set may $new
    } elseif {($new & ~$old & $::mask) == 0} {
        set kind and
        set must $new
        set may [expr {$new | (~$old & $::mask)}]
    } else {
        return ""
    }
    set best ""
    set best_cost [needed $name]
    set seen [dict create]
    set nets [list $name]
    for {set i 0} {$i < [llength $nets] && $i < 5000} {incr i} {
        set net [lindex $nets $i]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists ::drv_new($net)] || [lindex $::drv_new($net) 0] ne "gate"} continue
        set value [expr {[net_value new $net] & $::mask}]
        if {$i > 0 && ($value & $must) == $must && ($value & ~$may & $::mask) == 0} {
            set cost [expr {[needed $net] + 1}]
            if {$cost < $best_cost} {
                set best [list $kind $net]
                set best_cost $cost
            }
        }
        foreach {pin input} [inputs_of new [lindex $::drv_new($net) 2]] {
            lappend nets $input
        }
    }

    return $best
}

# A copy keeps its old driver and value. Where the new logic of a net driven
# anew reads a net of that old value (the value that the change ORs into,
# say), it reads the copy itself, unless the copy lies behind another one.
dict for {name copies} $roots {
    set first [lindex $copies 0]
    set others {}
    dict for {other other_copies} $roots {
        if {$other ne $name} {
            lappend others {*}$other_copies
        }
    }
    if {[dict exists [fanout_of start $others] $first]} continue
    set old_value [net_value start $first]
    set seen [dict create]
    set nets [list $name]
    for {set i 0} {$i < [llength $nets] && $i < 2000} {incr i} {
        set net [lindex $nets $i]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists drv_new($net)] || [lindex $drv_new($net) 0] ne "gate"} continue
        if {$i > 0 && [net_value new $net] == $old_value} {
            set ::built($net) $first
            puts "eco: $net of the new netlist reads $first as it is"
            continue
        }
        foreach {pin input} [inputs_of new [lindex $drv_new($net) 2]] {
            lappend nets $input
        }
    }
}

# The gate that joins the old net to the part of the new logic that
# difference found
proc old_with_change {change old target near path} {
    lassign $change kind part
    set inst [add_cell sg13g2_${kind}2_1 [new_name $path cell]]
    [$inst findITerm A] connect $old
    [$inst findITerm B] connect [build $part $near]
    [$inst findITerm X] connect $target
}

set targets {}
dict for {name copies} $roots {
    set first [lindex $copies 0]
    set others {}
    dict for {other other_copies} $roots {
        if {$other ne $name} {
            lappend others {*}$other_copies
        }
    }
    set change ""
    if {![dict exists [fanout_of start $others] $first]} {
        set change [difference $name $first]
    }
    if {$change ne ""} {
        set path [file dirname [lindex $drv_new($name) 2]]
        set target [odb::dbNet_create $block [new_name $path net]]
        foreach copy $copies {
            move_loads [$block findNet $copy] $target
        }
        old_with_change $change [$block findNet $first] $target [driver_location [$block findNet $first]] $path
        set ::built($name) [$target getName]
        set lost_loads [lsearch -all -inline -not -exact $lost_loads $first]
        puts "eco: $name is the old net [string toupper [lindex $change 0]] [lindex $change 1]"
    } else {
        set target [build $name [driver_location [$block findNet $first]]]
        foreach copy $copies {
            move_loads [$block findNet $copy] $target
        }
    }
    lappend targets [$target getName]
    puts "eco: $name driven anew in place of [llength $copies] nets"
}

# REGISTER INPUTS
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
    set change ""
    if {![dict exists $forbidden [$old getName]] && [info exists drv_start([$old getName])]
        && [lindex $drv_start([$old getName]) 0] eq "gate"} {
        set change [difference $sink_new($key) [$old getName]]
    }
    if {$change ne ""} {
        set path [file dirname [file dirname $key]]
        set target [odb::dbNet_create $block [new_name $path net]]
        old_with_change $change $old $target [location $inst] $path
        $iterm disconnect
        $iterm connect $target
        puts "eco: $key reads the old net [string toupper [lindex $change 0]] [lindex $change 1]"
        continue
    }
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
set removed_boxes {}
proc remove_dead {} {
    while {[llength $::lost_loads]} {
        set net [$::block findNet [lindex $::lost_loads 0]]
        set ::lost_loads [lrange $::lost_loads 1 end]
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
        if {[lsearch -exact $::added $driver] >= 0} {
            set ::added [lsearch -all -inline -not -exact $::added $driver]
        } else {
            lappend ::removed [$driver getName]
            if {[$driver getPlacementStatus] ne "NONE"} {
                set box [$driver getBBox]
                lappend ::removed_boxes [list [$box yMin] [$box xMin] [$box xMax]]
            }
        }
        odb::dbInst_destroy $driver

        # Antenna diodes of a net that goes go with it
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            lappend ::removed [$diode getName]
            set box [$diode getBBox]
            lappend ::removed_boxes [list [$box yMin] [$box xMin] [$box xMax]]
            odb::dbInst_destroy $diode
        }
        odb::dbNet_destroy $net
        lappend ::lost_loads {*}$inputs
    }
}

# NEW LOGIC MAPPED AGAIN
set proof_dir $::env(RESULTS_DIR)/eco_proof
file mkdir $proof_dir

# The new gates are copies from the new netlist, where they were mapped
# together with logic that the database already has. Written out as one
# block, with the start database's nets that they read as inputs, they are
# mapped again by Yosys and ABC, and the result replaces them when it has
# fewer cells.
proc remap_patch {} {
    set gates {}
    set members [dict create]
    foreach inst $::added {
        if {![is_leaf_master [[$inst getMaster] getName]]} {
            lappend gates $inst
            dict set members [$inst getName] 1
        }
    }
    if {[llength $gates] < 2} return
    set port [dict create]
    set inputs {}
    set outputs {}
    set lines {}
    foreach inst $gates {
        set master [[$inst getMaster] getName]
        set map {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getNet] getName]
            if {![dict exists $port $name]} {
                dict set port $name n[dict size $port]
            }
            if {![$iterm isOutputSignal]} {
                lappend map "\$v([[$iterm getMTerm] getName])" [dict get $port $name]
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set outer [expr {[llength [$net getBTerms]] > 0}]
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![dict exists $members [[$other getInst] getName]]} {
                    set outer 1
                }
            }
            if {$outer} {
                lappend outputs [dict get $port [$net getName]] [$net getName]
            }
            set body [dict get $::functions $master [[$iterm getMTerm] getName]]
            lappend lines "  assign [dict get $port [$net getName]] = [string map $map $body];"
        }
    }
    set driven [dict create]
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set driven [[$iterm getNet] getName] 1
            }
        }
    }
    dict for {name wire} $port {
        if {![dict exists $driven $name]} {
            lappend inputs $wire $name
        }
    }
    set file [open $::proof_dir/patch.v w]
    puts $file "module patch ([join [concat [lmap {wire name} $inputs {set wire}] [lmap {wire name} $outputs {set wire}]] {, }]);"
    foreach {wire name} $inputs {
        puts $file "  input $wire;"
    }
    foreach {wire name} $outputs {
        puts $file "  output $wire;"
    }
    foreach {wire name} $outputs {
        set is_output($wire) 1
    }
    dict for {name wire} $port {
        if {[dict exists $driven $name] && ![info exists is_output($wire)]} {
            puts $file "  wire $wire;"
        }
    }
    puts $file [join $lines \n]
    puts $file "endmodule"
    close $file

    set library ""
    foreach lib $::env(LIB_FILES) {
        if {[string match *sg13g2_stdcell* $lib]} {
            set library $lib
            break
        }
    }
    set dont_use [join [lmap cell $::env(DONT_USE_CELLS) {list -dont_use $cell}]]
    exec yosys -q -p "read_verilog $::proof_dir/patch.v; synth -top patch -flatten -noabc; abc -liberty $library $dont_use; opt_clean -purge; write_verilog -noattr $::proof_dir/patch_mapped.v" > $::proof_dir/patch_yosys.log 2>@1
    set file [open $::proof_dir/patch_mapped.v]
    set text [read $file]
    close $file
    set cells [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
    set assigns [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+);} $text]
    if {[llength $cells] / 4 >= [llength $gates]} {
        puts "eco: mapped again, [expr {[llength $cells] / 4}] cells for [llength $gates], kept as copied"
        return
    }
    foreach {all lhs rhs} $assigns {
        if {![regexp {^n\d+$} [string trim $rhs]]} {
            puts "eco: mapped again, but with a constant or expression ($lhs = $rhs), kept as copied"
            return
        }
    }

    # The copied gates go, their output nets stay where others read them
    set ::patch_path [file dirname [[lindex $gates 0] getName]]
    set wire_net [dict create]
    foreach {wire name} $inputs {
        dict set wire_net $wire [$::block findNet $name]
    }
    foreach {wire name} $outputs {
        dict set wire_net $wire [$::block findNet $name]
    }
    foreach inst $gates {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        set ::added [lsearch -all -inline -not -exact $::added $inst]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[lsearch -exact [dict values $wire_net] $net] < 0 && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    proc wire_of {wire_net name} {
        upvar $wire_net map
        set name [string trim $name]
        if {![dict exists $map $name]} {
            dict set map $name [odb::dbNet_create $::block [new_name $::patch_path net]]
        }
        return [dict get $map $name]
    }
    foreach {all lhs rhs} $assigns {
        set from [wire_of wire_net $rhs]
        set lhs [string trim $lhs]
        if {![dict exists $wire_net $lhs]} {
            dict set wire_net $lhs $from
            continue
        }
        set to [dict get $wire_net $lhs]
        foreach iterm [$to getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $from
            }
        }
        foreach bterm [$to getBTerms] {
            $bterm disconnect
            $bterm connect $from
        }
    }
    foreach {all master name pins} $cells {
        set inst [add_cell $master [new_name $::patch_path cell]]
        foreach {all pin wire} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
            [$inst findITerm $pin] connect [wire_of wire_net $wire]
        }
    }
    puts "eco: mapped again, [expr {[llength $cells] / 4}] cells in place of [llength $gates] copied ones"
}

remove_dead
puts "eco: [llength $removed] dead cells removed: $removed"
remap_patch

# CHECK OF THE EDITS
# The edited database is simulated once more on the same leaf values, and
# every register input and port behind an edit is then proved equal to the
# new netlist's by Yosys, on cones cut at registers, ports and macro pins.
# Only register inputs and ports on which the start database and the old
# netlist agree are compared. One that the proof finds different is driven
# by new logic of its own, and the proof is repeated.
proc leaf_name {key} {
    set inst [file dirname $key]
    if {[info exists ::alias($inst)]} {
        set key $::alias($inst)/[file tail $key]
    }
    if {![info exists ::cut($key)]} {
        set ::cut($key) leaf[array size ::cut]
    }
    return $::cut($key)
}

proc emit {tag net} {
    upvar #0 emitted_$tag emitted drv_$tag drv
    if {[info exists emitted($net)]} {
        return $emitted($net)
    }
    if {![info exists drv($net)]} {
        set wire 1'b0
    } elseif {[lindex $drv($net) 0] eq "leaf"} {
        set wire [leaf_name [lindex $drv($net) 1]]
    } else {
        lassign $drv($net) kind body inst
        set map {}
        foreach {pin input} [inputs_of $tag $inst] {
            lappend map "\$v($pin)" [emit $tag $input]
        }
        set text [string map $map $body]
        set text [expr {$text eq "1" ? "1'b1" : $text eq "0" ? "1'b0" : $text}]
        set wire ${tag}_[array size emitted]
        lappend ::lines($tag) "  wire $wire = $text;"
    }
    set emitted($net) $wire
    return $wire
}

proc compared {key} {
    if {![info exists ::sink_patched($key)]} {
        return 0
    }
    if {[info exists ::sink_start($key)] && [info exists ::sink_old($key)]
        && [net_value start $::sink_start($key)] != [net_value old $::sink_old($key)]} {
        return 0
    }
    return 1
}

# Pairs of a new netlist's net and a net of model TAG, each pair with an
# inversion flag. Returns the indices of the pairs that Yosys does not prove
# equal.
proc prove_nets {tag pairs} {
    if {![llength $pairs]} {
        return {}
    }
    array unset ::cut
    array unset ::emitted_$tag
    array unset ::emitted_new
    set ::lines($tag) {}
    set ::lines(new) {}
    set outputs {}
    set index 0
    foreach {new_net net invert} $pairs {
        set gold [emit new $new_net]
        lappend ::lines(new) "  assign o$index = [expr {$invert ? "~$gold" : $gold}];"
        lappend ::lines($tag) "  assign o$index = [emit $tag $net];"
        lappend outputs o$index
        incr index
    }
    set inputs [lmap key [array names ::cut] {set ::cut($key)}]
    if {![llength $inputs]} {
        set inputs unused
    }
    set file [open $::proof_dir/cones.v w]
    foreach {module lines} [list gold $::lines(new) gate $::lines($tag)] {
        puts $file "module $module (input [join $inputs {, input }], output [join $outputs {, output }]);"
        puts $file [join $lines \n]
        puts $file "endmodule"
    }
    close $file
    exec yosys -q -p "read_verilog $::proof_dir/cones.v; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; tee -o $::proof_dir/status.txt equiv_status" > $::proof_dir/yosys.log 2>@1
    set status [open $::proof_dir/status.txt]
    set different {}
    set count ""
    while {[gets $status line] >= 0} {
        regexp {Found (\d+) \$equiv cells} $line -> count
        if {[regexp {Unproven .*\\o(\d+)_gold} $line -> output]} {
            lappend different $output
        }
    }
    close $status
    if {$count != [llength $pairs] / 3} {
        error "eco: the proof read $count of [expr {[llength $pairs] / 3}] outputs"
    }
    return [lsort -integer -unique $different]
}

proc prove {keys} {
    set pairs {}
    foreach key $keys {
        lappend pairs $::sink_new($key) $::sink_patched($key) 0
    }
    return [lmap index [prove_nets patched $pairs] {lindex $keys $index}]
}

# The new netlist's nets in the cone of a net, back to its leaves
proc cone_of {name} {
    set seen [dict create]
    set nets [list $name]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists ::drv_new($net)] || [lindex $::drv_new($net) 0] ne "gate"} continue
        foreach {pin input} [inputs_of new [lindex $::drv_new($net) 2]] {
            lappend nets $input
        }
    }
    return [dict keys $seen]
}

# Register inputs that read a new register in the new netlist are proved as
# well, whether or not an edit lies in front of them. The simulation holds
# its random words on every leaf, so a change that shows only in a rare state
# (the reply of one configuration address) can pass it unseen; on eco1 of
# run 76 a net driven anew was left out that way, and the early-completion
# bit never reached the reply.
set behind_new_registers [fanout_of new [lmap name $new_registers {dict get $q_of_new $name}]]

for {set round 0} 1 {incr round} {
    foreach name {drv_patched sink_patched cell_patched val_patched readers_patched outputs_patched} {
        array unset $name
    }
    read_model patched $block
    index_readers patched
    set wrong {}
    foreach key [array names sink_new] {
        if {[compared $key] && [net_value patched $sink_patched($key)] != [net_value new $sink_new($key)]} {
            lappend wrong $key
        }
    }
    if {[llength $wrong]} {
        error "eco: [llength $wrong] register inputs differ from the new netlist after the edits: [lrange [lsort $wrong] 0 19]"
    }
    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
    lappend touched {*}$targets
    set behind [fanout_of patched $touched]
    set keys {}
    foreach key [array names sink_new] {
        if {![compared $key]} continue
        if {[dict exists $behind $sink_patched($key)] || [file dirname $key] in $new_registers || $key in $changed_sinks
            || [dict exists $behind_new_registers $sink_new($key)]} {
            lappend keys $key
        }
    }
    set different [prove $keys]
    puts "eco: proof round $round: [llength $keys] register inputs behind the edits or the new registers, [llength $different] different: $different"
    if {![llength $different]} break
    if {$round == 2} {
        error "eco: register inputs still differ from the new netlist after the proof rounds: $different"
    }
    # A net of the start picked by its simulated value can differ from the
    # new net on inputs that the simulation never met (a compare that is
    # almost always 1, say). Each such pick in a differing cone is proved,
    # one that fails is copied gate by gate from now on, and the cone is
    # built again.
    set pairs {}
    set names {}
    foreach key $different {
        foreach net [cone_of $sink_new($key)] {
            if {[info exists ::picked($net)] && $net ni $names} {
                lappend pairs $net {*}$::picked($net)
                lappend names $net
            }
        }
    }
    set false_picks [lmap index [prove_nets start $pairs] {lindex $names $index}]
    puts "eco: [llength $false_picks] of [llength $names] nets picked by value in the differing cones are not equal: $false_picks"
    foreach net $false_picks {
        set ::no_pick($net) 1
    }
    foreach key $different {
        foreach net [cone_of $sink_new($key)] {
            if {[info exists ::built($net)] && ([info exists ::no_pick($net)] || ![info exists ::drv_start($::built($net))])} {
                unset ::built($net)
            }
        }
    }
    foreach key $different {
        set name $sink_new($key)
        unset -nocomplain ::built($name)
        if {[string match port:* $key]} {
            set pin [$block findBTerm [string range $key 5 end]]
            set place ""
        } else {
            set inst [$block findInst [file dirname $key]]
            set pin [$inst findITerm [file tail $key]]
            set place [location $inst]
        }
        set old [$pin getNet]
        set target [expr {[lindex $drv_new($name) 0] eq "gate" ? [copy_gate $name $place] : [build $name $place]}]
        $pin disconnect
        $pin connect $target
        lappend lost_loads [$old getName]
        lappend targets [$target getName]
    }
    remove_dead
}
puts "eco: edited database simulated and proved, every register input behind the edits or the new registers as in the new netlist"
puts "eco: [llength $removed] dead cells removed"

if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "edits"} {
    set kinds [dict create]
    foreach inst $added {
        dict incr kinds [file dirname [$inst getName]]:[[$inst getMaster] getName]
    }
    puts "eco: added by unit and master: [lsort -stride 2 -index 1 -integer -decreasing $kinds]"
    puts "eco: REPORT cells added [llength $added] removed [llength $removed]"
    exit
}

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

proc first_places {cells} {
    set waiting $cells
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
}
first_places $added

# PLACES BY FAN-IN AND FAN-OUT
# The centre of all neighbours left chains of new gates hundreds of microns
# apart (eco1 on run 19: 108 fF on one size-1 a22oi, 1.42 ns of slew). Each
# new cell then moves to the median of the drivers of its inputs and the loads
# of its outputs, new cells included, for a few rounds.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc fan_points {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
            set place [location [$other getInst]]
            if {$place eq ""} continue
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
    }
    return [list $xs $ys]
}

proc median_rounds {cells} {
    for {set round 0} {$round < 6} {incr round} {
        set shift 0
        foreach inst $cells {
            lassign [fan_points $inst] xs ys
            if {![llength $xs]} continue
            set master [$inst getMaster]
            lassign [$inst getLocation] x0 y0
            set x [expr {[median $xs] - [$master getWidth] / 2}]
            set y [expr {[median $ys] - [$master getHeight] / 2}]
            incr shift [expr {abs($x - $x0) + abs($y - $y0)}]
            $inst setLocation $x $y
        }
        puts "eco: median round $round moved new cells [expr {$shift / [$::block getDbUnitsPerMicron]}] um in all"
    }
}
median_rounds $added

# FLOP PLACES
# A new flop is 16.8 um wide, and the free gaps beside the sequencer and the
# event buffer are mostly shorter. Legalized together with the gates, the
# eco2 flops of a trial landed up to 365 um from their medians and took
# their gates along: sign-off read up to 250 fF on new nets and missed setup
# by 1.8 ns where the placement estimate had read +0.54 ns. Each new flop
# therefore takes the free gap nearest to its median first and is locked
# there, and the gates move to their medians again around it.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# Macros cut the rows beside them into several rows at one height (three
# beside the event buffer's SRAMs: left of them, between them, right of
# them). A height's range runs from the first row's start to the last row's
# end, and the breaks between its rows are occupied, so the gap search sees
# every row at that height.
set row_range [dict create]
set row_segments [dict create]
set flop_row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend row_segments $y [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
    dict set flop_row_orient $y [$row getOrient]
}
set row_spans [dict create]
dict for {y segments} $row_segments {
    set segments [lsort -integer -index 0 $segments]
    dict set row_range $y [list [lindex $segments 0 0] [lindex $segments end 1]]
    for {set i 1} {$i < [llength $segments]} {incr i} {
        dict lappend row_spans $y [list [lindex $segments [expr {$i - 1}] 1] [lindex $segments $i 0]]
    }
}
proc occupy {box} {
    dict for {y range} $::row_range {
        if {$y < [$box yMax] && $y + $::row_height > [$box yMin]} {
            dict lappend ::row_spans $y [list [$box xMin] [$box xMax]]
        }
    }
}
set added_names [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[dict exists $row_range [$box yMin]] && [$box yMax] - [$box yMin] == $row_height} {
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
        occupy $box
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        occupy [$blockage getBBox]
    }
}

# The free gap nearest to a lower left corner, on the site grid
proc free_gap {width tx ty} {
    set best ""
    set rows [lsort -integer -index 1 [lmap y [dict keys $::row_range] {list $y [expr {abs($y - $ty)}]}]]
    foreach entry $rows {
        lassign $entry y dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        lassign [dict get $::row_range $y] x0 x1
        set spans [expr {[dict exists $::row_spans $y] ? [dict get $::row_spans $y] : {}}]
        set left $x0
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
            lassign $span a b
            if {$a - $left >= $width} {
                set x [expr {min(max($tx, $left), $a - $width)}]
                set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
                if {$x < $left} {
                    incr x $::site_width
                }
                if {$x + $width <= $a} {
                    set cost [expr {abs($x - $tx) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y]
                    }
                }
            }
            set left [expr {max($left, $b)}]
        }
    }
    return $best
}

set new_flops {}
set gates {}
foreach inst $added {
    if {[is_register [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    } else {
        lappend gates $inst
    }
}

# The flops go together, into the free gaps nearest to one point: the point
# closest to the centre of their medians that has room for all of them
# within 60 um. Each placed at the gap nearest to its own median, the eco2
# flops of a trial ended 78 to 363 um from their medians in all directions,
# and the counter's loop crossed those distances. The free gaps of a flop's
# width lie mostly in bands away from the sequencer and event buffer.
proc reserved_width {master} {
    set width [$master getWidth]
    if {[regsub {_1$} [$master getName] _2 stronger] && [$::db findMaster $stronger] ne "NULL"} {
        set width [expr {max($width, [[$::db findMaster $stronger] getWidth])}]
    }
    return $width
}
set flop_width 0
set centre_x 0
set centre_y 0
foreach inst $new_flops {
    set flop_width [expr {max($flop_width, [reserved_width [$inst getMaster]])}]
    lassign [location $inst] x y
    incr centre_x $x
    incr centre_y $y
}
if {[llength $new_flops]} {
    set centre_x [expr {$centre_x / [llength $new_flops]}]
    set centre_y [expr {$centre_y / [llength $new_flops]}]
}
set flop_gaps {}
dict for {y range} $row_range {
    lassign $range x0 x1
    set spans [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]
    set left $x0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
        lassign $span a b
        if {$a - $left >= $flop_width} {
            set x [expr {($left + $a) / 2}]
            lappend flop_gaps [list $x $y [expr {($a - $left) / $flop_width}] [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
        }
        set left [expr {max($left, $b)}]
    }
}
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set anchor [list $centre_x $centre_y]
foreach gap [lsort -integer -index 3 $flop_gaps] {
    lassign $gap x y
    set room 0
    foreach other $flop_gaps {
        if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $reach} {
            incr room [lindex $other 2]
        }
    }
    if {$room >= [llength $new_flops]} {
        set anchor [list $x $y]
        break
    }
}
if {[llength $new_flops]} {
    puts "eco: new flops gather at ([expr {[lindex $anchor 0] / [$block getDbUnitsPerMicron]}], [expr {[lindex $anchor 1] / [$block getDbUnitsPerMicron]}]), [expr {(abs([lindex $anchor 0] - $centre_x) + abs([lindex $anchor 1] - $centre_y)) / [$block getDbUnitsPerMicron]}] um from the centre of their medians"
}
foreach inst $new_flops {
    set width [reserved_width [$inst getMaster]]
    set gap [free_gap $width [expr {[lindex $anchor 0] - $width / 2}] [lindex $anchor 1]]
    if {$gap eq ""} {
        error "eco: no free gap for [$inst getName]"
    }
    lassign $gap cost x y
    $inst setOrient [dict get $flop_row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend row_spans $y [list $x [expr {$x + $width}]]
    puts "eco: [$inst getName] placed [expr {$cost / [$block getDbUnitsPerMicron]}] um from that point"
}

# Gates that touch no cell of the start start again from the centre of
# their placed neighbours, the flops now among them. Median rounds alone
# left such gates of the eco2 counter where the flops had first stood: its
# adder lay 400 um north of its flops, and the reply path from the flops
# through it missed setup by 0.245 ns. Gates that read or drive the start
# keep their places, since moved with the rest in a trial, the counter's
# excess logic followed the flops away from the sequencer's received count
# and missed by 0.938 ns.
proc touches_start {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            if {![dict exists $::added_names [[$other getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}
set inner {}
foreach inst $gates {
    if {![touches_start $inst]} {
        lappend inner $inst
    }
}
foreach inst $inner {
    $inst setPlacementStatus NONE
}
first_places $inner
puts "eco: [llength $inner] gates that touch no cell of the start placed again"
median_rounds $gates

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
# A flop of the domain that a new flop can go ahead of: a chain flop whose
# scan input comes from another chain flop, not its synchronizer stage
proc scan_follower {flop domain} {
    set scan_net [[$flop findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [clock_domain [[$flop findITerm CLK] getNet]] ne $domain} {
        return 0
    }
    set previous [driver_through_buffers $scan_net]
    if {$previous eq "" || [string match *BTerm* $previous]
        || ![string match sg13g2_sdfrbp* [[$previous getMaster] getName]]} {
        return 0
    }
    return [expr {[[$previous findITerm Q] getNet] ne [[$flop findITerm D] getNet]}]
}

set chain_file [open $::env(ECO_SCAN_IN)]
gets $chain_file chain_header
set chains {}
while {[gets $chain_file line] >= 0} {
    if {[llength $line]} {
        lappend chains [split $line \t]
    }
}
close $chain_file

# Each flop's chain, read back from the scan outputs. A new flop goes only
# into a chain of its clock no more than one flop longer than the shortest,
# so that the lengths stay within 2: on eco2 of run 21 all eight new flops
# went into one chain (730 to 738 flops).
set chain_of [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\\?\[(\d+)\\?\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} continue
    set flop ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set flop [$iterm getInst]
        }
    }
    if {$flop ne "" && [is_buffer [[$flop getMaster] getName]]} {
        set flop [driver_through_buffers [[$flop findITerm A] getNet]]
    }
    while {$flop ne "" && ![string match *BTerm* $flop] && [string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
        dict set chain_of [$flop getName] $index
        set flop [driver_through_buffers [[$flop findITerm SCD] getNet]]
    }
}
set listed [::tcl::mathop::+ {*}[lmap row $chains {lindex $row 2}]]
puts "eco: [dict size $chain_of] flops found on the scan chains, $listed listed"

proc chain_room {flop} {
    if {![dict exists $::chain_of [$flop getName]]} {
        return 0
    }
    set row [lindex $::chains [dict get $::chain_of [$flop getName]]]
    set least ""
    foreach other $::chains {
        if {[lindex $other 1] eq [lindex $row 1] && ($least eq "" || [lindex $other 2] < $least)} {
            set least [lindex $other 2]
        }
    }
    expr {[lindex $row 2] <= $least + 1}
}

foreach name $new_registers {
    set inst [$block findInst $name]
    set new_clock [[$new_block findInst [dict get $new_instance $name]] findITerm CLK]
    set root [clock_root [$new_clock getNet]]
    set flops [nearest_flops $inst]

    # The new flop goes into a chain right ahead of a flop of its clock within
    # 50 um, never between the two stages of a synchronizer. It joins that
    # flop's clock leaf where the leaf has room, so that the shift from the
    # new flop into its follower sees no skew: on eco2 of run 20, a follower
    # on another leaf missed hold by 0.456 ns. Failing that, it joins the
    # nearest leaf with room and goes ahead of the nearest flop of its chain
    # length on a leaf of the same clock, with no clock gate between. The
    # chain lengths can send that flop hundreds of microns away, and a new
    # flop on that flop's leaf then drew a clock wire as long: on an eco2
    # trial the new flops sat together and their followers were spread over
    # nine chains.
    set clock_leaf ""
    set follower ""
    foreach entry $flops {
        if {[lindex $entry 0] > 50 * [$block getDbUnitsPerMicron]} break
        set flop [lindex $entry 1]
        set flop_clock [[$flop findITerm CLK] getNet]
        if {[clock_root $flop_clock] ne $root || [load_count $flop_clock] >= [leaf_limit $flop_clock $name]} continue
        if {![chain_room $flop] || ![scan_follower $flop [clock_domain $flop_clock]]} continue
        set clock_leaf $flop_clock
        set follower $flop
        break
    }
    if {$follower eq ""} {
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
        set domain [clock_domain $clock_leaf]
        foreach entry $flops {
            set flop [lindex $entry 1]
            if {[clock_root [[$flop findITerm CLK] getNet]] ne $root} continue
            if {[chain_room $flop] && [scan_follower $flop $domain]} {
                set follower $flop
                break
            }
        }
        if {$follower eq ""} {
            error "eco: no scan flop of $domain near $name"
        }
    }
    [$inst findITerm CLK] connect $clock_leaf
    puts "eco: $name joins clock leaf [$clock_leaf getName] ([load_count $clock_leaf] sinks)"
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
    dict set chain_of $name $index
    puts "eco: $name enters scan chain $index ([lindex $row 2] flops) ahead of [$follower getName]"
}

# RESETS OF NEW FLOPS
# build gave all new flops the one copy of their reset that it picked before
# they were placed: on eco2 of run 20, 19 flops on one buf_1 of the reset
# tree missed recovery by 1.454 ns. Each placed flop now takes the copy
# nearest to it with room under the fanout limit of 8.
foreach name $new_registers {
    set inst [$block findInst $name]
    foreach {pin input} [inputs_of new $name] {
        if {$pin ne "RESET_B"} continue
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        set value [net_value new $input]
        if {![info exists start_by_value($value)] || [lsearch -exact $start_by_value($value) [$old getName]] < 0} continue
        $iterm disconnect
        set net [pick_net $value [location $inst] $input]
        if {$net eq ""} {
            set net $old
        }
        $iterm connect $net
        puts "eco: $name $pin reads [$net getName] ([load_count $net] loads)"
    }
}

file mkdir [file dirname $::env(ECO_SCAN_OUT)]
set chain_file [open $::env(ECO_SCAN_OUT) w]
puts $chain_file $chain_header
foreach row $chains {
    puts $chain_file [join $row \t]
}
close $chain_file

# TIMING OF THE NEW LOGIC
# Only new cells are sized, and buffers go only on nets that a new cell
# reaches. The kit has no nand3, nand4, o21ai, a22oi or a221oi stronger than
# size 1, so a gate whose net reaches a new cell and still slews over
# $weak_slew on a path under the margin gets a buf_4 beside it, which takes
# the wire off the gate. The placement estimate read eco1's worst path 0.6 ns
# better than sign-off did (-1.41 against -2.00 ns on run 19), hence the
# margin of 0.6 ns. Its slews were about half of the routed ones: with a
# bound of 0.25 ns, eco1's reply bit 0 kept four new gates whose routed
# slews reached 0.49 ns and missed by 7 ps, hence 0.125 ns.
set weak_slew 0.125
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc report_timing_state {stage} {
    puts "eco: $stage setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns (placement estimate)"
}
report_timing_state placed

set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] $inst
}

proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A new flop may be sized too, since its gap has room for the stronger
# master. Its scan follower can lie hundreds of microns away: an eco2 counter
# flop drove 129 fF and took 0.87 ns from clock to output.
set sized 0
foreach inst $added {
    set master [[$inst getMaster] getName]
    if {![regsub {_1$} $master _2 stronger] || [$db findMaster $stronger] eq "NULL"} continue
    if {[output_slew $inst] < 0.2} continue
    $inst swapMaster [$db findMaster $stronger]
    incr sized
}
estimate_parasitics -placement
puts "eco: $sized new gates sized up"
report_timing_state sized

# A net of the start database that now feeds a new gate is routed again
# anyway, so it may take a buffer as well.
proc new_on {net} {
    foreach iterm [$net getITerms] {
        if {[dict exists $::new_cells [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set setup_margin 0.6
set dbu [$block getDbUnitsPerMicron]

# LOADS ON THE START'S NETS
# A new gate that reads a net of the start adds its pin and its wire to that
# net. On eco1 the new completion term read each link_enable flop's output
# directly, 60 fF of new wire on the completion loop, which took 0.45 ns
# from the loop in sign-off. Where such a net's driver lies on a path under
# the margin, the new loads therefore go behind a buf_2 beside the driver,
# and the net keeps about the load that it was signed off with.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
# insert_buffer may legalize the buffer that it adds and shift its
# neighbours, so every cell of the start is locked from here until the new
# cells are legal: on eco2, a clock buffer and a flop of the start had moved
# by the fill step. Only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Buffers stop 2 cells short of the revision's limit of 150 changed cells,
# and isolation leaves 6 of them to the weak-gate buffers below. Sign-off's
# change counts leave out the antenna repair's diodes (on an eco2 trial the
# script added 134 cells, 4 of them diodes, and sign-off counted 130), so
# the diodes need no room here. With 10 cells held back for them, the
# weak-gate buffers of a later trial ran out after one, and a size-1 o21ai
# on the reply path drove 46 fF and missed setup by 0.045 ns.
set cell_limit 148
set isolate_budget [expr {$cell_limit - 6 - [llength $added] - [llength $removed]}]
# A net of the start that the new loads take over the fanout limit of 8 is
# isolated in any case, beyond the budget, and when its own loads are 8
# already, those of them with the most setup slack go behind the buffer
# too: on eco1 of run 76, a ninth load on a reply bit of the configuration
# queue failed sign-off's fanout check.
set isolated 0
set over_limit 0
set seen_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK RESET SCAN}} continue
        if {[dict exists $seen_nets [$net getName]]} continue
        set over [expr {[load_count $net] > 8}]
        if {!$over && $isolated >= $isolate_budget} continue
        dict set seen_nets [$net getName] 1
        set driver [driver_iterm $net]
        if {$driver eq "" || [dict exists $new_cells [[$driver getInst] getName]]} continue
        # A net whose loads are all new keeps no load of the start to
        # protect, and a buffer would only add its delay: on the eco2
        # trial, 0.335 ns on the reply bit between the sequencer's
        # multiplexer and the new OR.
        set old_loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $new_cells [[$load getInst] getName]]
                && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
                incr old_loads
            }
        }
        if {$old_loads == 0} continue
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {!$over && (![string is double -strict $slack] || $slack >= $setup_margin)} continue
        set loads {}
        set old_pins {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [string match *antenna* [[[$load getInst] getMaster] getName]]} continue
            set load_pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[dict exists $new_cells [[$load getInst] getName]]} {
                lappend loads $load_pin
            } else {
                set load_slack [get_property $load_pin slack_max]
                if {![string is double -strict $load_slack]} {
                    set load_slack 1e9
                }
                lappend old_pins [list $load_slack $load_pin]
            }
        }
        if {$over && $old_loads > 7} {
            set moved [lrange [lsort -real -decreasing -index 0 $old_pins] 0 [expr {$old_loads - 8}]]
            lappend loads {*}[lmap item $moved {lindex $item 1}]
            puts "eco: [$net getName] over the fanout limit, [llength $moved] of its own loads go behind the buffer too"
        }
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name [new_name . isolate] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$over} {
            incr over_limit
        } else {
            incr isolated
        }
    }
}
if {$isolated >= $isolate_budget} {
    puts "eco: isolation budget of $isolate_budget spent"
}
estimate_parasitics -placement
puts "eco: $isolated nets of the start under the margin give their new loads a buffer beside the driver"
puts "eco: $over_limit nets of the start over the fanout limit give their new loads a buffer beside the driver"
report_timing_state isolated

# FANOUT OF NEW DRIVERS
# The patch is mapped without the kit's fanout limit of 8: on eco2 of run 21
# a weak-gate buffer below took over 16 loads of a new gate, and on a trial
# a new flop drove 10. A net driven by a new cell with more than 8 loads is
# split by place into groups of at most 8, each behind a buf_4 at the
# group's centre.
set fanout_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[load_count $net] <= 8} continue
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [string match *antenna* [[[$load getInst] getMaster] getName]]} continue
            lassign [location [$load getInst]] x y
            lappend loads [list $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lsort -integer -index 1 [lrange $loads $first [expr {$first + $size - 1}]]]
            set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {get_pins [lindex $load 2]}] \
                -buffer_name [new_name . fanout] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr fanout_buffers
        }
        puts "eco: [$net getName] of [$inst getName] split into $groups groups of [llength $loads] loads"
    }
}
estimate_parasitics -placement
puts "eco: $fanout_buffers buffers under new drivers over the fanout limit"
report_timing_state "fanout split"

proc weak_new_gates {known} {
    set found [dict create]
    foreach inst $::added {
        if {[is_register [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $known [$net getName]]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack >= $::setup_margin} continue
            if {[get_property $pin slew_max] < $::weak_slew} continue
            dict set found [$net getName] [$inst getLocation]
        }
    }
    # A gate of the start whose loads are now all new is read the same way:
    # on eco1 of run 77 a nand2_1 of the start drove 100 fF to the copied
    # reply cone once legal, and missed setup by 0.017 ns.
    foreach inst $::added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $known [$net getName]]
                || [dict exists $found [$net getName]]} continue
            if {[$net getSigType] in {POWER GROUND CLOCK RESET SCAN}} continue
            set driver [driver_iterm $net]
            if {$driver eq "" || [dict exists $::new_cells [[$driver getInst] getName]]} continue
            set master [[[$driver getInst] getMaster] getName]
            if {[is_register $master] || [is_buffer $master] || [llength [$net getBTerms]]} continue
            set all_new 1
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $::new_cells [[$load getInst] getName]]
                    && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
                    set all_new 0
                }
            }
            if {!$all_new} continue
            set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack >= $::setup_margin} continue
            if {[get_property $pin slew_max] < $::weak_slew} continue
            dict set found [$net getName] [[$driver getInst] getLocation]
        }
    }
    return $found
}

set buffer_budget [expr {$cell_limit - [llength $added] - [llength $removed] - $isolated - $fanout_buffers}]
set buffers 0
for {set round 0} {$round < 4 && $buffers < $buffer_budget} {incr round} {
    set weak_nets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $weak_slew} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            # A buffer that slews drives a long wire, and a second buffer
            # beside it only moves the slew along: eco1 strung four on the
            # reset of its new flop, one each round.
            if {[is_register [[$inst getMaster] getName]] || [is_buffer [[$inst getMaster] getName]]} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[dict exists $weak_nets [$net getName]] || ![new_on $net]} continue
            dict set weak_nets [$net getName] [$inst getLocation]
        }
    }
    # The thousand worst endpoints can all lie elsewhere: eco1's reply bit 0
    # kept three new gates that slewed 0.4 to 0.5 ns at a slack of 0.39 ns
    # in the estimate, and missed by 3 ps routed. So each new gate is also
    # read at its own output.
    set weak_nets [dict merge $weak_nets [weak_new_gates $weak_nets]]
    if {[dict size $weak_nets] == 0} break
    dict for {name place} $weak_nets {
        if {$buffers >= $buffer_budget} {
            puts "eco: buffer budget of $buffer_budget spent"
            break
        }
        lassign $place x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name [new_name . buffer] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr buffers
    }
    estimate_parasitics -placement
    report_timing_state "buffer round $round"
}
puts "eco: $buffers buffers after weak new gates"
report_timing_state buffered
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow

# LEGALIZATION
# Every cell of the start stays where it is (locked since the buffers
# above), so only new cells move.
report_shifted legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_state legalized

# WEAK GATES AFTER LEGALIZATION
# Legalization moves new cells from their medians into free sites, which
# can lengthen their wires: on eco1 the estimate flagged the reply bit's
# weak gates only once they were legal. They get their buffers now, and
# the new cells are legalized again.
set late [weak_new_gates [dict create]]
set late_buffers 0
dict for {name place} $late {
    if {$buffers + $late_buffers >= $buffer_budget} {
        puts "eco: buffer budget of $buffer_budget spent"
        break
    }
    lassign $place x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name [new_name . buffer] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr late_buffers
}
if {$late_buffers > 0} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}
puts "eco: $late_buffers buffers after weak new gates once legal"

# A weak new gate that legalization left on a long wire is sized up too,
# which takes no cell of the budget: on an eco2 trial a nor3_1 drove 109 fF
# to a gathered flop, with the budget spent, and missed setup by 0.547 ns.
set late_sized 0
foreach inst $added {
    set master [[$inst getMaster] getName]
    if {![regsub {_1$} $master _2 stronger] || [$db findMaster $stronger] eq "NULL"} continue
    if {[output_slew $inst] < 0.2} continue
    $inst swapMaster [$db findMaster $stronger]
    incr late_sized
}
if {$late_sized > 0} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}
puts "eco: $late_sized new gates sized up once legal"
report_timing_state "legalized again"
report_shifted routing

# REGISTER LIST
# The next revision finds this database's registers in its own synthesis by
# their names in this revision's netlist.
set file [open $::env(RESULTS_DIR)/registers.tsv w]
puts $file "register\tsynthesized"
foreach inst [$block getInsts] {
    if {[is_register [[$inst getMaster] getName]]} {
        set name [$inst getName]
        puts $file "$name\t[expr {[dict exists $new_instance $name] ? [dict get $new_instance $name] : "-"}]"
    }
}
close $file

# A dry run to this point leaves the placed database for the next revision's
# dry run, without routing.
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "place"} {
    puts "eco: REPORT cells added [llength $added] removed [llength $removed] (placed, not routed)"
    write_db $::env(RESULTS_DIR)/6_0_placed.odb
    exit
}

# ANTENNA DIODES AT THE SRAMS
# A pin of an SRAM whose net the revision changed, or a new gate that an
# SRAM output drives, gets its diode as in the base (flow/sram_diodes.tcl),
# legalized with the cells of the start locked: a stranded diode of the set
# in reach first (flow/sram_diode_reuse.tcl), which keeps its place, else a
# new one. The tie cells of the start stay as they are, so the revision
# neither moves a tied pin nor takes a tie cell's sites (either would change
# a cell that sign-off's frozen check holds).
source $::env(TARBES_FLOW_DIR)/sram_diodes.tcl
source $::env(TARBES_FLOW_DIR)/sram_diode_reuse.tcl
puts "eco: [tarbes_reuse_diodes] stranded diodes moved to SRAM pins"
set sram_diodes [tarbes_sram_diodes add ${revision}_sram_diode]
if {$sram_diodes > 0} {
    # A diode without a free span in reach takes a span whose new cells
    # step aside (the cells of the start are locked, so none of them is
    # chosen); the diodes in free spans are locked while the rest is
    # legalized, so that no new cell pushes one out of reach.
    set movers [tarbes_sram_diodes_room]
    puts "eco: [llength $::tarbes_diodes::room_diodes] diodes take spans whose new cells step aside, [llength $movers] cells to move"
    set pending [dict create]
    foreach item $::tarbes_diodes::unplaced_insts {
        dict set pending [lindex $item 0] 1
    }
    set held $::tarbes_diodes::room_diodes
    foreach inst [$block getInsts] {
        if {[string match ${revision}_sram_diode_* [$inst getName]] && ![dict exists $pending $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts "eco: $sram_diodes diodes added at the SRAMs"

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

# GATES NEAR THE LIMIT
# As in the base's diode stage (flow/route_diodes.tcl): a gate on a net that
# the revision routed again, whose cumulative antenna ratio by OpenROAD's
# estimate is above a tenth under the limit on a layer where no diffusion is
# joined, gets a diode within reach. The new diodes are legalized with every
# other cell locked, and their nets are routed again.
set near [tarbes_near_limit $::env(REPORTS_DIR)/6_0_eco_near.rpt $nets]
puts "eco: $near gates over $::tarbes_diodes::near_fraction of the cumulative limit on the nets routed again"
if {[llength [tarbes_sram_diodes check]] > 0} {
    global_route -start_incremental
    set near_connections [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set near_connections [$net getName] [net_pins $net]
        }
    }
    set near_diodes [tarbes_sram_diodes add ${revision}_sram_diode]
    set held {}
    set pending [dict create]
    foreach item $::tarbes_diodes::unplaced_insts {
        dict set pending [lindex $item 0] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $pending $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set near_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $near_connections $name] || [dict get $near_connections $name] ne [net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set nets $name $net
            incr near_nets
        }
    }
    puts "eco: $near_diodes diodes added at gates near the limit, $near_nets nets routed again"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
}

# ANTENNAS
# Rerouted nets can break the antenna rules again, so repair and routing are
# repeated until the check is clean, three rounds at most. The diodes are
# legalized with the cells of the start still locked: on eco2, unlocked,
# three diodes moved two flops and a clock buffer of the start.
# The revision's own cells are locked too while repair_antennas legalizes
# its diodes, so that no diode of an SRAM pin is moved out of reach.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
# A pin still without a diode in reach is listed; the final check fails
# on it (make sram-diodes).
tarbes_sram_diodes_report eco
foreach inst [concat $locked $new_flops] {
    $inst setPlacementStatus PLACED
}

# FILL
# Old fill cells that no new cell covers come back by name and place. The
# free sites of the others, and those of the removed cells, get new fill.
# A cell of the start that is no longer where it was, or not of its size,
# covers fill as a new cell does; sign-off's frozen check counts it.
set covered [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master place
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $place} continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
report_shifted fill
proc covered_at {y x} {
    if {[dict exists $::covered $y]} {
        foreach span [dict get $::covered $y] {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                return 1
            }
        }
    }
    return 0
}

set gaps $removed_boxes
set kept 0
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
    if {$hit} {
        lappend gaps [list $y $x [expr {$x + $width}]]
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
}

foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters [lsort -decreasing -integer -index 0 [lmap name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    list [expr {[$master getWidth] / $site_width}] $master
}]]
set new_fill 0
foreach gap $gaps {
    lassign $gap y left right
    set site $left
    while {$site < $right} {
        if {[covered_at $y $site]} {
            incr site $site_width
            continue
        }
        set free 0
        while {$site + $free * $site_width < $right && ![covered_at $y [expr {$site + $free * $site_width}]]} {
            incr free
        }
        foreach entry $fill_masters {
            lassign $entry sites master
            while {$free >= $sites} {
                set inst [odb::dbInst_create $block $master [new_name . fill]]
                $inst setOrient $row_orient($y)
                $inst setLocation $site $y
                $inst setPlacementStatus PLACED
                incr new_fill
                incr site [expr {$sites * $site_width}]
                incr free -$sites
            }
        }
    }
}
puts "eco: [expr {[llength $fill] - $kept}] fill cells covered, $kept kept, $new_fill new"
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

# FROZEN EXCEPTIONS
# The revision's sign-off configuration includes this list: the new flops,
# which are new clock tree sinks, and the removed cells.
set except [list {*}$new_registers {*}$removed]
set file [open $::env(RESULTS_DIR)/frozen_except.toml w]
puts $file "# Written by flow/eco.tcl for $revision"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name $except {
    puts $file "  '$name',"
}
puts $file "\]"
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
