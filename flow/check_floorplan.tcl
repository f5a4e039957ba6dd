# Floorplan checks

set design $::env(FLOW_DESIGN)
source flow/$design.cfg.tcl
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_db $::env(FLOW_CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc microns {dbu} { expr {double($dbu) / $::unit} }

proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "die %.3f x %.3f um, core %.3f %.3f to %.3f %.3f" $die_width $die_height \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Check the utilization and aspect that the plan gives
if {[info exists floorplan(utilization)]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    check utilization [expr {abs($utilization - $floorplan(utilization)) <= 1.0}] \
        [format "%.2f%% of the core, target %s%% within 1 point" $utilization $floorplan(utilization)]
    set aspect [expr {$die_height / $die_width}]
    check aspect [expr {abs($aspect - $floorplan(aspect)) <= 0.02 * $floorplan(aspect)}] \
        [format "die height over width %.3f, target %s within 2%%" $aspect $floorplan(aspect)]
}

# Check the routing layers against the settings
set top_layer [lindex [split $routing(signal) -] 1]
check routing_setting [expr {$top_layer eq $routing(top)}] "signal layers $routing(signal), top $routing(top)"
set highest [$tech findLayer $routing(top)]
set stored [$block getMaxRoutingLayer]
if {$stored > 0} {
    check routing_layers [expr {$stored <= [$highest getRoutingLevel]}] \
        "stored top routing level $stored, $routing(top) is [$highest getRoutingLevel]"
}

# Check that every signal pin lies on the edge that the settings give it
proc edge_of {box} {
    global die
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides left }
    if {[$box xMax] >= [$die xMax]} { lappend sides right }
    if {[$box yMin] <= [$die yMin]} { lappend sides bottom }
    if {[$box yMax] >= [$die yMax]} { lappend sides top }
    return $sides
}
if {[info exists floorplan(block)]} {
    set master [[ord::get_db] findMaster $floorplan(block)]
    set block_width [microns [$master getWidth]]
    set block_height [microns [$master getHeight]]
}
set taken {}
set wrong {}
set high {}
set counts {}
foreach side $pins(sides) {
    lassign $side edge from to patterns
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name] || $name in $taken} continue
            lappend taken $name
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getRoutingLevel] > [$highest getRoutingLevel]} { lappend high $name }
                    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                    set along [expr {$edge in {left right} ? $y : $x}]
                    set inside [expr {$from eq "*" || ($along >= [expr $from] && $along <= [expr $to])}]
                    if {$edge ni [edge_of $box] || !$inside} { lappend wrong "$name ([format %.3f,%.3f $x $y])" }
                }
            }
            dict incr counts $edge
        }
    }
}
check pin_sides [expr {![llength $wrong]}] "[llength $taken] pins, by edge $counts; off their side: [lrange $wrong 0 5]"
check pin_layers [expr {![llength $high]}] "pins above $routing(top): [lrange $high 0 5]"

# Check each macro's orientation and the keep-out around it
set expected {}
foreach row $macros(rows) {
    lassign $row pattern edge orientations
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend names [$inst getName] }
    }
    foreach name [lsort -dictionary $names] orientation $orientations { dict set expected $name $orientation }
}
foreach spot $macros(spots) {
    lassign $spot pattern orientation
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            dict set expected [$inst getName] $orientation
        }
    }
}
set macros_found {}
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros_found $inst
    set name [$inst getName]
    if {![dict exists $expected $name]} {
        lappend turned "$name (no setting)"
    } elseif {[$inst getOrient] ne [dict get $expected $name]} {
        lappend turned "$name [$inst getOrient], expected [dict get $expected $name]"
    }
}
check macro_orientations [expr {![llength $turned] && [dict size $expected] == [llength $macros_found]}] \
    "[llength $macros_found] macros; wrong: [lrange $turned 0 5]"

set halo [expr {round($tapcell(halo) * $unit)}]
set crowded {}
set overlaps {}
foreach inst $macros_found {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        if {![info exists floorplan(block)]} { lappend overlaps "[$inst getName] outside the core" }
    }
    foreach other $macros_found {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend overlaps "[$inst getName] on [$other getName]"
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros_found {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend crowded "[$inst getName] at [$macro getName]"
        }
    }
}
check macro_overlaps [expr {![llength $overlaps]}] "[lrange $overlaps 0 5]"
check macro_keepout [expr {![llength $crowded]}] "cells within $tapcell(halo) um of a macro: [llength $crowded] [lrange $crowded 0 3]"

# Check that no supply shape on M4 comes within 40 nm (the M4 spacing) of a
# macro's signal pin. The kit's SRAM abstracts put the supply stripes 24 nm
# from the signal pins, so a via that the grid drops on a stripe's end there
# breaks the spacing.
set m4_spacing 40
set near_pins {}
foreach inst $macros_found {
    set outline [$inst getBBox]
    set signal_boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} { lappend signal_boxes [$iterm getBBox] }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                if {"M4" ni $layers} continue
                if {[$sbox xMax] <= [$outline xMin] - $m4_spacing || [$sbox xMin] >= [$outline xMax] + $m4_spacing ||
                    [$sbox yMax] <= [$outline yMin] - $m4_spacing || [$sbox yMin] >= [$outline yMax] + $m4_spacing} continue
                foreach pin $signal_boxes {
                    set gap_x [expr {max([$pin xMin] - [$sbox xMax], [$sbox xMin] - [$pin xMax])}]
                    set gap_y [expr {max([$pin yMin] - [$sbox yMax], [$sbox yMin] - [$pin yMax])}]
                    if {$gap_x < $m4_spacing && $gap_y < $m4_spacing} {
                        lappend near_pins [format "%s %s at %.3f %.3f" [$inst getName] [$net getName] \
                            [microns [$sbox xMin]] [microns [$sbox yMin]]]
                        break
                    }
                }
            }
        }
    }
}
check supply_clear_of_pins [expr {![llength $near_pins]}] \
    "M4 supply shapes within 40 nm of a macro signal pin: [llength $near_pins] [lrange $near_pins 0 3]"

# Check the top's outline and the channels between its partitions
set quadrants {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mdc_quadrant"} { lappend quadrants $inst }
}
if {[llength $quadrants]} {
    check die_square [expr {abs($die_width - $die_height) < 0.01}] \
        [format "die %.3f x %.3f um" $die_width $die_height]
    set widest 0.0
    set gaps {}
    foreach upper $quadrants {
        set high [$upper getBBox]
        foreach lower $quadrants {
            set low [$lower getBBox]
            if {[$low xMin] != [$high xMin] || [$low yMax] >= [$high yMin]} continue
            set gap [microns [expr {[$high yMin] - [$low yMax]}]]
            lappend gaps [format "%s-%s %.3f" [$lower getName] [$upper getName] $gap]
            set widest [expr {max($widest, $gap)}]
        }
    }
    check channel_width [expr {[llength $gaps] == 2 && $widest <= 12.0}] "channels (at most 12 um): $gaps"
}

# Check the chain lengths of both levels against the scan targets
# Every chain of every level must lie within 5% of the longest one and hold at
# most 300 flops, so the chain files of both levels are read together.
set lengths {}
set chain_files [lsort [glob -nocomplain flow/chains/*.chains]]
foreach path $chain_files {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] eq "chain"} {
            lappend lengths [list [file rootname [file tail $path]] [lindex $line 1] [lindex $line 4]]
        }
    }
    close $handle
}
set own [lsearch -all -inline -index 0 $lengths $design]
set longest 0
foreach entry $lengths { set longest [expr {max($longest, [lindex $entry 2])}] }
set short {}
foreach entry $lengths {
    if {[lindex $entry 2] < 0.95 * $longest || [lindex $entry 2] > 300} { lappend short $entry }
}
set ports [llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_out*]]
check chain_balance [expr {[llength $own] > 0 && ![llength $short]}] \
    "[llength $lengths] chains in [llength $chain_files] files, longest $longest flops, off target: [lrange $short 0 5]"
check chain_ports [expr {[llength $own] <= $ports}] "$design has [llength $own] chains and $ports scan_out ports"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
