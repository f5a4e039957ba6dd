# Clock trees

source flow/common.tcl
open_previous $timing(modes) $timing(corners)

set block [ord::get_db_block]

# Estimate clock wires on the layer that the trees take
set_wire_rc -clock -layer $cts(wire_layer)

# Size each SRAM clock gate for the macro's clock pin, its only load, and
# move it beside that pin. An ICGx1 took 190 ps to drive the pin.
foreach pattern $cts(gates) {
    foreach gate [$block getInsts] {
        if {![string match $pattern [$gate getName]]} continue
        $gate swapMaster [[ord::get_db] findMaster $cts(gate_cell)]
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lassign [$iterm getAvgXY] found x y }
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}
puts "result cts: SRAM clock gates sized to $cts(gate_cell) and moved beside their pins"

# Move each clock mux to the middle of the pins it drives, with a buffer
foreach name $cts(muxes) {
    set mux [$block findInst $name]
    if {[info exists cts(mux_cell)]} { $mux swapMaster [[ord::get_db] findMaster $cts(mux_cell)] }
    set net [[$mux findITerm Y] getNet]
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr loads
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    insert_buffer -net [$net getName] -buffer_cell $cts(mux_buffer) \
        -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    puts [format "result cts: %s moved to %.1f %.1f, buffered for %d pins" $name [microns $x] [microns $y] $loads]
}
detailed_placement

# Take the pins to be hung off their clock nets
set hung {}
foreach item $cts(hang) {
    lassign $item pattern levels beside
    set slash [string last / $pattern]
    set inst_pattern [string range $pattern 0 [expr {$slash - 1}]]
    set pin [string range $pattern [expr {$slash + 1}] end]
    foreach inst [$block getInsts] {
        if {![string match $inst_pattern [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend hung [list $iterm [clock_root $net] $levels $beside]
        $iterm disconnect
    }
}
puts "result cts: [llength $hung] pins taken off the clock nets before the tree"

# Bound the skew where the settings ask for it. Unbounded, the tree builder
# skews registers on purpose for setup at SS.
set skew_limit {}
if {[info exists cts(max_skew)]} { set skew_limit [list -max_skew $cts(max_skew)] }
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) {*}$skew_limit

# Find the leaf nets of a clock's register tree. They are searched below the
# root through buffers only, so that no macro hangs behind a clock gate.
proc leaf_nets {root} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm $root] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
            if {$pin eq "CLK"} {
                incr registers
            } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        if {$registers} { lappend found $net }
    }
    return $found
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

foreach clock [lsort -unique [lmap item $hung {lindex $item 1}]] {
    set leaves($clock) [leaf_nets $clock]
    puts "result cts: $clock has [llength $leaves($clock)] leaf nets"
}

# Climb some levels up the tree from a net, at most to the root buffer's
# output. The level "port" stands for the clock port's own net.
proc net_above {net levels clock} {
    if {$levels eq "port"} { return [[[ord::get_db_block] findBTerm $clock] getNet] }
    for {set level 0} {$level < $levels} {incr level} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
                if {$input ne "NULL" && ![llength [[$input getNet] getBTerms]]} { set net [$input getNet] }
            }
        }
    }
    return $net
}

# Hang each pin some levels above the leaf net whose driver stands nearest
set hang_master [[ord::get_db] findMaster $cts(hang_buffer)]
set count 0
foreach item $hung {
    lassign $item iterm clock levels beside
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} { lassign [[$iterm getInst] getLocation] pin_x pin_y }
    set best ""
    set distance 1e30
    foreach net $leaves($clock) {
        lassign [driver_location $net] leaf_x leaf_y
        set gap [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$gap < $distance} {
            set distance $gap
            set best $net
        }
    }
    set source [net_above $best $levels $clock]

    # Drive the pin through a buffer of its own, beside the tree's driver or,
    # where the settings ask, beside the pin, whose clock then arrives early
    # and with a sharp edge
    set buffer [odb::dbInst_create $block $hang_master clock_hang_$count]
    set net [odb::dbNet_create $block clock_hang_${count}_out]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    if {$beside eq "pin"} {
        set x $pin_x
        set y $pin_y
    } else {
        lassign [driver_location $source] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "result cts: hung %s/%s on %s through %s, %.1f um from the nearest leaf" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$source getName] [$buffer getName] \
        [microns $distance]]
}
detailed_placement

# Time the trees as built, with port budgets from the mean clock arrival
set ::clock_tree_built 1
read_constraints_again $timing(modes)
estimate_parasitics -placement
report_clock_trees $build/cts_tree.skew
report_slack cts_tree

# Move each late register on the port paths that the settings name to the
# nearest leaf net whose driver gives it an arrival nearer the mean. Their
# hold budgets count from the mean arrival, so in one build 36 network input
# registers on a late branch needed up to 50 ps of hold cells at FF, which
# took the setup of those inputs at SS down to +5 ps.
if {[info exists cts(balance)]} {
    proc clock_arrival {pin} {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
    }
    set sum 0.0
    set registers {}
    foreach pin [all_registers -rise_clock $cts(balance_clock) -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        if {[get_property $pin arrival_min_rise] > [get_property $pin arrival_max_rise]} continue
        set sum [expr {$sum + [clock_arrival $pin]}]
        lappend registers $pin
    }
    set mean [expr {$sum / [llength $registers]}]

    # Find the leaf nets, with their driver's place and output arrival
    set candidates {}
    foreach net $leaves($cts(balance_clock)) {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        dict set candidates [$net getName] [list $net $x $y [clock_arrival $output] 0]
    }

    set radius [ord::microns_to_dbu $cts(balance_radius)]
    set moved 0
    foreach pin $registers {
        set name [get_full_name $pin]
        set matched 0
        foreach pattern $cts(balance) { if {[string match $pattern $name]} { set matched 1 } }
        if {!$matched} continue
        set late [expr {[clock_arrival $pin] - $mean}]
        if {$late <= $cts(balance_limit)} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$inst getLocation] x y
        set best ""
        set best_offset $late
        dict for {leaf entry} $candidates {
            lassign $entry net leaf_x leaf_y arrival added
            if {$net eq [$iterm getNet] || $added >= $cts(balance_loads)} continue
            set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$gap > $radius} continue
            # About 0.1 ps a micron of leaf wire
            set offset [expr {$arrival + 0.1 * [microns $gap] - $mean}]
            if {abs($offset) < abs($best_offset)} {
                set best $leaf
                set best_offset $offset
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect [lindex [dict get $candidates $best] 0]
        dict set candidates $best [lreplace [dict get $candidates $best] 4 4 [expr {[lindex [dict get $candidates $best] 4] + 1}]]
        incr moved
        puts [format "result cts: %s from %.1f ps after the mean to %s, about %.1f ps" $name $late $best $best_offset]
    }
    puts "result cts: $moved late port registers moved to earlier leaf nets"
    estimate_parasitics -placement
}

# Keep the spare flops at their size again
foreach inst $spare_flops { $inst setDoNotTouch 1 }

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $timing(setup_margin) -skip_pin_swap
repair_hold $timing(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_trees $build/cts.skew
report_slack
report_design_area
save_stage
