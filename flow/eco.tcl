# Metal-only ECO of the routed top

source flow/common.tcl
source flow/open_parasitics.tcl

set base $::env(FLOW_ECO_BASE)
set change_list $::env(FLOW_ECO_LIST)
set started [clock seconds]

read_libraries
read_db $base/final.odb
apply_routing_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "result eco: base $base/final.odb, change list $change_list"

# Read the change list
set problems {}
proc problem {line text} {
    global change_list
    lappend ::problems "$change_list:$line: $text"
}

proc plain {name} { string map {\\ {}} $name }

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

# Resolve INST/PIN to an instance terminal, or NULL after noting why
proc find_pin {line text} {
    set cut [string last / $text]
    if {$cut < 1} {
        problem $line "'$text' is not INST/PIN"
        return NULL
    }
    set inst_name [string range $text 0 [expr {$cut - 1}]]
    set pin_name [string range $text [expr {$cut + 1}] end]
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        problem $line "no cell named $inst_name"
        return NULL
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        problem $line "cell $inst_name ([[$inst getMaster] getName]) has no signal pin $pin_name"
        return NULL
    }
    return $iterm
}

# Spares and the revision ties are the only cells whose pins a change may
# pick freely
proc is_free {inst} {
    set name [plain [$inst getName]]
    expr {[regexp {^spare_\d+_} $name] || [regexp {^g_revision\[\d+\]\.u_tie\.u_(high|low)$} $name]}
}

proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }

proc is_output {iterm} { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"} }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} { return $iterm }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_output $iterm] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { return $iterm }
    }
    return NULL
}

# Find the spare tie cells, by group
set spare_ties {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_tie(hi|lo)x1_\d+$} [$inst getName] - group level]} {
        lappend spare_ties [list $inst $group [expr {$level eq "hi" ? "high" : "low"}]]
    }
}

proc nearest_tie {iterm level} {
    lassign [[$iterm getInst] getLocation] x y
    set own ""
    regexp {^spare_(\d+)_} [[$iterm getInst] getName] - own
    set best NULL
    set best_distance Inf
    foreach tie $::spare_ties {
        lassign $tie inst group tie_level
        if {$tie_level ne $level} continue
        lassign [$inst getLocation] tie_x tie_y
        set distance [expr {$group eq $own ? -1.0 : hypot($tie_x - $x, $tie_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Check every statement before any edit, and turn each into moves of one
# pin. A move's target is a net, or the pin whose net it joins.
set moves {}
set revision_ties {}
set line_number 0
set file [open $change_list]
foreach text [split [read $file] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    set count [llength $words]
    switch -- $verb {
        connect {
            if {$count != 3} { problem $line_number "connect takes INST/PIN and a net or INST/PIN"; continue }
            set iterm [find_pin $line_number [lindex $words 1]]
            set target [lindex $words 2]
            if {[string first / $target] >= 0} {
                set target_pin [find_pin $line_number $target]
                if {$target_pin eq "NULL"} continue
                set net [$target_pin getNet]
                set driver [expr {[is_output $target_pin] ? $target_pin : ($net eq "NULL" ? "NULL" : [driver_of $net])}]
                if {$net eq "NULL" && ![is_output $target_pin]} {
                    problem $line_number "[pin_name $target_pin] is an open input, and no net to join"
                    continue
                }
                set target [list pin $target_pin]
            } else {
                set net [find_net $target]
                if {$net eq "NULL"} { problem $line_number "no net named $target"; continue }
                if {[$net isSpecial]} { problem $line_number "$target is a supply net"; continue }
                set driver [driver_of $net]
                set target [list net $net]
            }
            if {$iterm eq "NULL"} continue
            # Let another cell's input move only onto a net that a spare or a revision
            # tie drives. Anything else would be a change of the logic itself.
            if {![is_free [$iterm getInst]]} {
                if {[is_output $iterm]} {
                    problem $line_number "[pin_name $iterm] is an output of a cell that is neither a spare nor a revision tie"
                    continue
                }
                if {$driver eq "NULL" || ![is_free [$driver getInst]]} {
                    problem $line_number "[pin_name $iterm] is not a spare's or a revision tie's pin, and its new net is not driven by one"
                    continue
                }
            }
            lappend moves [list $line_number $iterm $target]
        }
        disconnect {
            if {$count != 2} { problem $line_number "disconnect takes INST/PIN"; continue }
            set iterm [find_pin $line_number [lindex $words 1]]
            if {$iterm eq "NULL"} continue
            if {![is_free [$iterm getInst]] || ![is_output $iterm]} {
                problem $line_number "[pin_name $iterm] is not an output of a spare or a revision tie"
                continue
            }
            lappend moves [list $line_number $iterm none]
        }
        tie {
            if {$count != 3 || [lindex $words 2] ni {high low}} { problem $line_number "tie takes INST/PIN and high or low"; continue }
            set iterm [find_pin $line_number [lindex $words 1]]
            if {$iterm eq "NULL"} continue
            if {[is_output $iterm]} { problem $line_number "[pin_name $iterm] is an output"; continue }
            set tie [nearest_tie $iterm [lindex $words 2]]
            if {$tie eq "NULL"} { problem $line_number "no spare tie cell for [lindex $words 2]"; continue }
            lappend moves [list $line_number $iterm [list pin [output_of $tie]]]
        }
        swap {
            if {$count != 2 || ![string is integer -strict [lindex $words 1]]} { problem $line_number "swap takes a revision bit"; continue }
            set bit [lindex $words 1]
            set high [find_inst "g_revision\[$bit\].u_tie.u_high"]
            set low [find_inst "g_revision\[$bit\].u_tie.u_low"]
            if {$high eq "NULL" || $low eq "NULL"} { problem $line_number "revision bit $bit has no tie pair"; continue }
            set loaded {}
            foreach tie [list $high $low] {
                set net [[output_of $tie] getNet]
                set loads {}
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        if {![is_output $iterm]} { lappend loads $iterm }
                    }
                    if {[llength [$net getBTerms]]} { problem $line_number "revision bit $bit drives a port" }
                }
                if {[llength $loads]} { lappend loaded [list $tie $loads] }
            }
            if {[llength $loaded] != 1} {
                problem $line_number "revision bit $bit is driven by [llength $loaded] of its tie cells, not one"
                continue
            }
            lassign [lindex $loaded 0] driving loads
            set other [expr {$driving eq $high ? $low : $high}]
            foreach iterm $loads {
                lappend moves [list $line_number $iterm [list pin [output_of $other]]]
            }
            lappend revision_ties $other
            puts "result eco: revision bit $bit moves [llength $loads] loads from [plain [$driving getName]] to [plain [$other getName]]"
        }
        default { problem $line_number "unknown statement '$verb'" }
    }
}
close $file
if {![llength $moves] && ![llength $problems]} { problem $line_number "no changes" }
if {[llength $problems]} {
    foreach text $problems { puts "FAIL eco: $text" }
    puts "FAIL eco: [llength $problems] problems in $change_list, nothing changed"
    exit 1
}

# Note every cell's master and place, and the fill
set before [dict create]
set fill_count 0
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    foreach pattern $route(fill_cells) {
        if {[string match $pattern [[$inst getMaster] getName]]} { incr fill_count; break }
    }
}

# Apply the moves. The spares, the ties and their nets are dont_touch,
# which refuses any change of their pins, so it is lifted around each edit
# and set back after it.
set touched [dict create]
set changed_cells [dict create]
set report [open $build/eco.changes w]
set created 0
set net_index 0
proc new_net {} {
    while {[$::block findNet eco_net_$::net_index] ne "NULL"} { incr ::net_index }
    set net [odb::dbNet_create $::block eco_net_$::net_index]
    incr ::created
    return $net
}
proc edit {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held { $object setDoNotTouch 1 }
}
foreach move $moves {
    lassign $move line_number iterm target
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$target eq "none"} {
        set net NULL
    } elseif {[lindex $target 0] eq "net"} {
        set net [lindex $target 1]
    } else {
        set target_pin [lindex $target 1]
        set net [$target_pin getNet]
        if {$net eq "NULL"} {
            set net [new_net]
            edit [list [$target_pin getInst]] { $target_pin connect $net }
            dict set touched [$net getName] $net
            dict set changed_cells [$target_pin getInst] 1
            puts $report "line $line_number: [pin_name $target_pin] drives new net [$net getName]"
        }
    }
    if {$old eq $net} {
        puts "FAIL eco: $change_list:$line_number: [pin_name $iterm] is already on [plain [$net getName]]"
        exit 1
    }
    edit [list $inst $old $net] {
        if {$old ne "NULL"} { $iterm disconnect }
        if {$net ne "NULL"} { $iterm connect $net }
    }
    foreach each [list $old $net] {
        if {$each ne "NULL"} { dict set touched [$each getName] $each }
    }
    dict set changed_cells $inst 1
    set old_name [expr {$old eq "NULL" ? "(open)" : [plain [$old getName]]}]
    set new_name [expr {$net eq "NULL" ? "(open)" : [plain [$net getName]]}]
    puts $report "line $line_number: [pin_name $iterm] from $old_name to $new_name"
}
close $report

# Keep a revision bit's new net as its old one was: the other tie of the
# pair drove a net of its own that nothing marked
foreach tie $revision_ties {
    [[output_of $tie] getNet] setDoNotTouch 1
}

# Check each touched net for exactly one driver where it has loads, and
# each changed cell for open inputs
foreach net [dict values $touched] {
    set drivers [llength [lmap iterm [$net getITerms] { if {[is_output $iterm]} { set iterm } else continue }]]
    set loads [expr {[$net getITermCount] - $drivers}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1 || ($loads && !$drivers)} {
        lappend problems "net [plain [$net getName]] has $drivers drivers and $loads loads"
    }
}
foreach inst [dict keys $changed_cells] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [is_output $iterm]} continue
        if {[$iterm getNet] eq "NULL"} { lappend problems "[pin_name $iterm] is left open" }
    }
}
if {[llength $problems]} {
    foreach text $problems { puts "FAIL eco: $text" }
    exit 1
}
puts "result eco: [llength $moves] pins moved on [dict size $changed_cells] cells, [dict size $touched] nets changed, $created nets made"

# Clear the changed nets' wires
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# List a wire's shapes
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc shapes_of {wire} {
    set text {}
    $::wire_shapes begin $wire
    while {[$::wire_shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            lappend text [$via getName]
        } else {
            lappend text [[$::shape getTechLayer] getName]
        }
        lappend text [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]
    }
    return $text
}

# Hold every other net for the route. Left as it was, the detailed router
# rerouted the neighbours of the changed nets to clear its violations, 217
# nets on M2 to M7 for revision 5, but it never reroutes a special net. Each
# held net turns special, and its shapes are copied as special wires, which
# global routing takes as blockages.
set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        dict set held $net {}
        continue
    }
    set shapes [shapes_of $wire]
    dict set held $net $shapes
    set swire [odb::dbSWire_create $net ROUTED]
    foreach {name x_min y_min x_max y_max} $shapes {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL"} {
            odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
            continue
        }
        set via [$tech findVia $name]
        if {$via eq "NULL"} { set via [$block findVia $name] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {$x_min - [$box xMin]}] [expr {$y_min - [$box yMin]}] NONE
    }
}
puts "result eco: [dict size $held] nets held for the route"

# Route the changed nets alone. Drop the copies before the detailed route,
# which also reads a special net's own wire and takes each via twice as a
# cut short.
set_global_routing_layer_adjustment $route(layers) $route(adjustment)
global_route
dict for {net shapes} $held { $net destroySWires }
lassign [split $route(layers) -] bottom top
detailed_route -output_drc $build/eco.drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Release the held nets and compare their wires
set altered 0
dict for {net shapes} $held {
    $net clearSpecial
    set wire [$net getWire]
    if {[expr {$wire eq "NULL" ? {} : [shapes_of $wire]}] ne $shapes} {
        puts "FAIL eco: the route changed the wires of held net [plain [$net getName]]"
        incr altered
    }
}
if {$altered} {
    puts "FAIL eco: $altered held nets rerouted"
    exit 1
}
puts "result eco: [dict size $held] held nets keep every wire and via"
set drc [read_log $build/eco.drc]
puts "result eco: [regexp -all -line {^violation type} $drc] violations left"
puts "result eco: [check_wiring] wiring faults"

# Check that no cell moved, changed or came or went
set moved 0
set now_count 0
foreach inst [$block getInsts] {
    incr now_count
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        puts "FAIL eco: cell [plain $name] is new, moved or resized"
        incr moved
    }
}
if {$moved || $now_count != [dict size $before]} {
    puts "FAIL eco: $moved cells changed, $now_count cells against [dict size $before] in the base"
    exit 1
}
puts "result eco: $now_count cells in place, $fill_count of them fill, as in the base"

# Write the database and netlist, then the DEF and its extraction by
# OpenROAD, as sign-off extracts it
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $route(fill_cells) {
            if {[string match $pattern [$master getName]]} { lappend fillers [$master getName] }
        }
    }
}
write_db $build/final.odb
write_verilog -remove_cells [concat $tapcell(cell) $fillers] $build/final.v
write_open_parasitics final
foreach corner {SS TT FF} { file copy -force $build/final.spef $build/final_$corner.spef }

# Time the paths through the changed nets at SS in the functional mode
read_constraints func
read_spef $build/final.spef
foreach name [lsort [dict keys $touched]] {
    set net [get_nets -quiet [plain $name]]
    if {![llength $net]} continue
    foreach {kind check} {setup max hold min} {
        set path [lindex [find_timing_paths -through $net -path_delay $check -sort_by_slack] 0]
        if {$path ne ""} {
            puts [format "result eco: %s through %s: %s ps, %s to %s" $kind [plain $name] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
puts "result eco: done in [expr {[clock seconds] - $started}] s"
