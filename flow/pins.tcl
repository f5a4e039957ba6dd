# Pin placement

source flow/common.tcl
open_previous

# Measure the die and the block for the spans of the settings
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {[info exists floorplan(block)]} {
    set master [[ord::get_db] findMaster $floorplan(block)]
    set block_width [microns [$master getWidth]]
    set block_height [microns [$master getHeight]]
}

# Collect the ports of each edge; the first pattern that names a port wins
set taken {}
foreach side $pins(sides) {
    lassign $side edge from to patterns
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $taken} {
                lappend names $name
                lappend taken $name
            }
        }
    }
    if {![llength $names]} { error "no port for $edge $patterns" }
    set span *
    if {$from ne "*"} { set span [format %.3f-%.3f [expr $from] [expr $to]] }
    set_io_pin_constraint -pin_names $names -region $edge:$span
    puts "result pins: [llength $names] on $edge $span"
}

# Fail on a signal port that no edge names
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $taken && [$bterm getName] ni $supplies} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "ports without an edge: [lrange $missing 0 20]" }

# Place the pins within their regions
place_pins -hor_layers $pins(horizontal) -ver_layers $pins(vertical) \
    -corner_avoidance $pins(corner_avoidance) -min_distance $pins(min_distance) -min_distance_in_tracks

save_stage
