# Scan chain stitching

source flow/common.tcl
open_previous $place(modes)

set db [ord::get_db]
set block [ord::get_db_block]

proc excluded {name} {
    foreach pattern $::scan(exclude) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Collect the scan flops by clock domain
set domains [dict create]
foreach clock $scan(clocks) { dict set domains $clock {} }
set skipped {}
foreach inst [$block getInsts] {
    if {![string match $scan(flops) [[$inst getMaster] getName]]} continue
    if {[excluded [$inst getName]]} {
        lappend skipped [$inst getName]
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan flop [$inst getName] is clocked from '$root', which no setting names"
    }
    dict lappend domains $root $inst
}
puts "result scan_stitch: [llength $skipped] flops kept off the chains: [lsort $skipped]"

# Order each domain in a serpentine over strips of the core, west to east on
# even strips and east to west on odd ones
set strip [ord::microns_to_dbu $scan(strip)]
set order {}
foreach clock $scan(clocks) {
    set keyed {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set band [expr {$y / $strip}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst $clock]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lrange $item 2 3]
    }
    puts "result scan_stitch: $clock [llength [dict get $domains $clock]] flops"
}

# Cut the order into chains whose lengths differ by one at most
set total [llength $order]
set chains {}
set first 0
for {set index 0} {$index < $scan(chains)} {incr index} {
    set length [expr {$total / $scan(chains) + ($index < $total % $scan(chains))}]
    lappend chains [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
}

# Begin and end every chain on the first clock, so that the scan ports stay
# in one clock domain in every mode. The flops of the other clocks move to
# the middle of the last chain, between two halves of its first-clock flops.
# Where they outnumber a chain, they share the last chains that hold them.
set main_clock [lindex $scan(clocks) 0]
set others_total [expr {$total - [llength [dict get $domains $main_clock]]}]
for {set tail 1} {$tail <= [llength $chains]} {incr tail} {
    set main {}
    set others {}
    foreach item [concat {*}[lrange $chains end-[expr {$tail - 1}] end]] {
        if {[lindex $item 1] eq $main_clock} { lappend main $item } else { lappend others $item }
    }
    if {[llength $others] == $others_total && [llength $main] >= 2 * $tail} break
}
if {$tail > [llength $chains]} {
    error "$others_total flops on other clocks than $main_clock do not fit inside the chains"
}
set main_first 0
set others_first 0
for {set index [expr {[llength $chains] - $tail}]} {$index < [llength $chains]} {incr index} {
    set share [expr {$others_total / $tail + ($index - [llength $chains] + $tail < $others_total % $tail)}]
    set own_main [expr {[llength [lindex $chains $index]] - $share}]
    set part [lrange $main $main_first [expr {$main_first + $own_main - 1}]]
    set half [expr {[llength $part] / 2}]
    lset chains $index [concat [lrange $part 0 [expr {$half - 1}]] \
        [lrange $others $others_first [expr {$others_first + $share - 1}]] [lrange $part $half end]]
    incr main_first $own_main
    incr others_first $share
}
if {$tail > 1} { puts "result scan_stitch: flops of other clocks than $main_clock share the last $tail chains" }

# Net on an output pin, made where the pin has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Instance name as the netlist spells it, without the database's escapes
proc plain {name} { string map {\\ {}} $name }

proc place_beside {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Place a port buffer at the port's pin, inside the core
proc place_at_pin {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Remove a tie net and its tie cells once nothing else is on it
proc remove_unused_ties {net} {
    set ties {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} { return 0 }
        lappend ties $inst
    }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
    return 1
}

# Find the net of the scan enable behind its port buffer
set enable_net [[$block findBTerm $scan(enable_port)] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [[lindex $loads 0] getInst] ne "NULL"} {
    set buffer [[lindex $loads 0] getInst]
    if {[$buffer findITerm Y] ne "NULL"} { set enable_net [[$buffer findITerm Y] getNet] }
}

# Stitch each chain: port buffer, flops (and lockup latches), port buffer.
# SDFHx1 has only QN, so every flop inverts the shifted data.
set buffer_master [$db findMaster $scan(port_buffer)]
# Chain 0 takes the port bit that the settings give, 0 unless they say
set first_bit [expr {[info exists scan(first_bit)] ? $scan(first_bit) : 0}]
set lockup_master [$db findMaster $scan(lockup_cell)]
set records {}
set lockups 0
set tie_nets {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set bit [expr {$index + $first_bit}]
    set in_bterm [$block findBTerm $scan(in_port)\[$bit\]]
    set out_bterm [$block findBTerm $scan(out_port)\[$bit\]]

    set in_buffer [odb::dbInst_create $block $buffer_master ${scan(in_port)}_buffer_$index]
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    set previous [odb::dbNet_create $block ${scan(in_port)}_buffered_$index]
    [$in_buffer findITerm Y] connect $previous
    place_at_pin $in_buffer $in_bterm

    set previous_clock ""
    set previous_inst ""
    set inverted 0
    set lines {}
    set position 0
    foreach item $chain {
        lassign $item inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # Hold the last bit of the old domain through its clock's low
            # phase, so the first flop of the next domain takes it on its edge
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$position]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${index}_${position}_q]
            [$latch findITerm Q] connect $previous
            place_beside $latch $previous_inst
            lappend lines [format "%d %d %s %s latch %d" $index $position [plain [$latch getName]] $previous_clock $inverted]
            incr position
            incr lockups
        }
        foreach pin {SI SE} {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set tie_nets [$old getName] 1
                $old setDoNotTouch 0
                $iterm disconnect
            }
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable_net
        set inverted [expr {!$inverted}]
        lappend lines [format "%d %d %s %s flop %d" $index $position [plain [$inst getName]] $clock $inverted]
        incr position
        set previous [output_net [$inst findITerm QN] scan_chain_${index}_$position]
        set previous_clock $clock
        set previous_inst $inst
    }

    # Drive the output from the chain's end through its port buffer, in
    # place of the tie cell that held it low
    set out_net [$out_bterm getNet]
    set driver [$out_net getITerms]
    set out_buffer [expr {[llength $driver] == 1 ? [[lindex $driver 0] getInst] : "NULL"}]
    if {$out_buffer ne "NULL" && [$out_buffer findITerm A] ne "NULL"} {
        set tie_net [[$out_buffer findITerm A] getNet]
        $tie_net setDoNotTouch 0
        [$out_buffer findITerm A] disconnect
        remove_unused_ties $tie_net
    } else {
        foreach iterm $driver {
            set tie [$iterm getInst]
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
        set out_buffer [odb::dbInst_create $block $buffer_master ${scan(out_port)}_buffer_$index]
        [$out_buffer findITerm Y] connect $out_net
        place_at_pin $out_buffer $out_bterm
    }
    [$out_buffer findITerm A] connect $previous

    set flops [llength $chain]
    set latches [expr {$position - $flops}]
    lappend records [list $index $flops $latches $inverted $lines]
    puts [format "result scan_stitch: chain %d: %d flops, %d lockup latches, %s to %s" $index $flops $latches \
        [$in_bterm getName] [$out_bterm getName]]
}

# Give each flop off the chains a tie cell of its own beside it. A shared
# tie cell stood where its bin's flops had been, and its net to these few
# flops was left open by the router.
set tie_master [$db findMaster $scan(tie_cell)]
set kept 0
foreach name $skipped {
    set inst [$block findInst $name]
    set tie [odb::dbInst_create $block $tie_master scan_tie_kept_$kept]
    set net [odb::dbNet_create $block scan_tie_kept_${kept}_low]
    [$tie findITerm $scan(tie_pin)] connect $net
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set tie_nets [$old getName] 1
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
    }
    place_beside $tie $inst
    incr kept
}

# Remove the tie cells that no flop uses any more
set ties_left 0
foreach name [dict keys $tie_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![remove_unused_ties $net]} { incr ties_left }
}
puts "result scan_stitch: $lockups lockup latches, $kept tie cells for the flops off the chains, $ties_left shared tie cells left"

# Check the balance of the chains
set lengths [lmap record $records {lindex $record 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "result scan_stitch: chain lengths $lengths"
if {$longest > $scan(max_length)} { error "a chain of $longest flops, over $scan(max_length)" }
if {$shortest < 0.95 * $longest} { error "chains of $shortest to $longest flops, over 5% apart" }

# Write the chain order for the shift simulation. The last column is 1 where
# the element's output holds the complement of what entered the chain.
file mkdir [file dirname $scan(chain_file)]
set out [open $scan(chain_file) w]
puts $out "# Scan chains of $design, written by flow/scan_stitch.tcl"
puts $out "# chain $scan(in_port) $scan(out_port) flops latches inverted_at_out"
foreach record $records {
    lassign $record index flops latches inverted
    set bit [expr {$index + $first_bit}]
    puts $out "chain $index $scan(in_port)\[$bit\] $scan(out_port)\[$bit\] $flops $latches $inverted"
}
puts $out "# chain position instance clock kind inverted"
foreach record $records {
    foreach line [lindex $record 4] { puts $out $line }
}
close $out

# Keep the spare flops at their size, now that they are on the chains.
# Upsized for the next flop's scan input, three came out as SDFHx2.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# Buffer the scan enable, now that it reaches every chained flop
estimate_parasitics -placement
repair_design -case_ports

# Keep the enable's port buffer strong. Setup repair sized it down to BUFx2,
# since the held enable is on no timed path, and its slew after extraction
# came to 326 ps against the limit of 320 ps.
if {[info exists buffer]} {
    $buffer swapMaster [$db findMaster $scan(enable_buffer)]
    $buffer setDoNotTouch 1
}

# Report with the constraints read again, which now find the lockup latches
read_constraints_again $place(modes)
report_setup
write_verilog -remove_cells [list $tapcell(cell)] $build/$stage.v
save_stage
