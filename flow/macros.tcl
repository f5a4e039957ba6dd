# Macro placement

source flow/common.tcl
open_previous

# Measure the core
set block [ord::get_db_block]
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

proc place {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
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

# Fail on a macro that no setting placed
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} { incr unplaced; puts "unplaced macro [$inst getName]" }
}
if {$unplaced} { error "$unplaced macros left unplaced" }

save_stage
