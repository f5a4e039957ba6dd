# Macro placement

source flow/common.tcl
open_previous

# Measure the die and the core
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Find the macros of one group by their instance names, in name order
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# Step a macro sideways so that its pin edge lies midway between two tracks
# of the layer that reaches its pins. Left edge in R0 and MX, right edge in MY
# and R180.
proc on_pin_grid {name x orientation} {
    global macros
    if {![info exists macros(pin_grid)]} { return $x }
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $macros(pin_grid)]]
    lassign [$grid getGridPatternX 0] origin count step
    set origin [microns $origin]
    set step [microns $step]
    set edge $x
    if {$orientation in {MY R180}} {
        set edge [expr {$x + [microns [[[$block findInst $name] getMaster] getWidth]]}]
    }
    set midway [expr {$origin + (floor(($edge - $origin) / $step) + 0.5) * $step}]
    expr {$x + $midway - $edge}
}

proc place {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    set x [on_pin_grid $name $x $orientation]
    if {[$inst isPlaced]} { $inst setPlacementStatus PLACED }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "result macros: %-40s %-4s at %8.3f %8.3f to %8.3f %8.3f" $name $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Place a row of macros in pairs whose pin edges face a shared channel, with
# equal gaps between the pairs and the core edges
proc place_pairs {names y orientations channel} {
    global core_left core_right
    set master [[[ord::get_db_block] findInst [lindex $names 0]] getMaster]
    set width [microns [$master getWidth]]
    set pairs [expr {[llength $names] / 2}]
    set pair_width [expr {2 * $width + $channel}]
    set gap [expr {($core_right - $core_left - $pairs * $pair_width) / ($pairs + 1)}]
    set x [expr {$core_left + $gap}]
    foreach {first second} $names {first_orientation second_orientation} $orientations {
        place $first $x $y $first_orientation
        place $second [expr {$x + $width + $channel}] $y $second_orientation
        set x [expr {$x + $pair_width + $gap}]
    }
}

# Place the rows of macros along their edges
foreach row $macros(rows) {
    lassign $row pattern edge orientations
    set names [find_macros $pattern]
    if {[llength $names] != [llength $orientations]} {
        error "macros matching $pattern: found [llength $names], expected [llength $orientations]"
    }
    set height [microns [[[$block findInst [lindex $names 0]] getMaster] getHeight]]
    set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
    place_pairs $names $y $orientations $macros(channel)

    # Step a north row down where snapping to the tracks lifted it past the core
    set inst [$block findInst [lindex $names 0]]
    while {$edge eq "north" && [microns [[$inst getBBox] yMax]] > $core_top} {
        set y [expr {$y - $macros(step)}]
        place_pairs $names $y $orientations $macros(channel)
    }
}

# Top edge of a macro placed before
proc top_of {pattern} {
    set inst [[ord::get_db_block] findInst [lindex [find_macros $pattern] 0]]
    microns [[$inst getBBox] yMax]
}

# Place single macros where the settings put them. The positions are
# expressions of the core, the block and the macro's own outline.
if {[info exists floorplan(block)]} {
    set master [[ord::get_db] findMaster $floorplan(block)]
    set block_width [microns [$master getWidth]]
    set block_height [microns [$master getHeight]]
}
foreach spot $macros(spots) {
    lassign $spot pattern orientation x y
    set names [find_macros $pattern]
    if {[llength $names] != 1} { error "macros matching $pattern: found [llength $names], expected 1" }
    set master [[$block findInst [lindex $names 0]] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    place [lindex $names 0] [expr $x] [expr $y] $orientation
}

# Take the rows out of the areas that the settings leave to wires, so that
# no cell, tap or end cap stands there. A soft placement blockage kept only
# the global placer out, and repair still put its buffers there.
if {[info exists macros(cleared)]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach area $macros(cleared) {
        lassign [lmap corner $area {expr {round([expr $corner] * $dbu)}}] x0 y0 x1 y1
        set cut 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            lassign [$row getOrigin] origin_x origin_y
            set step [$row getSpacing]
            set count [$row getSiteCount]
            set before [expr {max(0, ($x0 - $origin_x) / $step)}]
            set after [expr {min($count, ($x1 - $origin_x + $step - 1) / $step)}]
            set name [$row getName]
            set site [$row getSite]
            set orient [$row getOrient]
            set direction [$row getDirection]
            odb::dbRow_destroy $row
            if {$before > 0} {
                odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $before $step
            }
            if {$after < $count} {
                odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $after * $step}] $origin_y \
                    $orient $direction [expr {$count - $after}] $step
            }
            incr cut
        }
        puts [format "result macros: %d rows cut from %.3f %.3f to %.3f %.3f" $cut \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}

# Fail on a macro that no setting placed
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} { incr unplaced; puts "unplaced macro [$inst getName]" }
}
if {$unplaced} { error "$unplaced macros left unplaced" }

save_stage
