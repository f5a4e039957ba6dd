# Detailed placement

source flow/common.tcl
open_previous $place(modes)

# Legalize, and repair setup where the settings ask for it
detailed_placement
if {$place(repair_timing)} {
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap
    detailed_placement
}
# Shorten the wires
improve_placement -random_seed $place(seed)

# Stand each revision bit's unused tie cell beside the one that drives the
# bit again, and fix both there. Legalization had moved one pair 6.1 um
# apart, beyond the reach of one strap.
if {[info exists spares(revision_high)]} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed]} { lappend fixed [$inst getBBox] }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $spares(revision_high) $name]} continue
        set twin [$block findInst [string range $name 0 end-4]low]
        set high_net [[$inst findITerm H] getNet]
        set driving [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1 ? $inst : $twin}]
        set other [expr {$driving eq $inst ? $twin : $inst}]
        lassign [$driving getLocation] x y
        set width [[$other getMaster] getWidth]
        foreach spot [list [expr {$x + [[$driving getMaster] getWidth]}] [expr {$x - $width}]] {
            set clear 1
            foreach box $fixed {
                if {$spot < [$box xMax] && $spot + $width > [$box xMin] && $y < [$box yMax]
                    && $y + [[$other getMaster] getHeight] > [$box yMin]} { set clear 0 }
            }
            if {$clear} break
        }
        $other setOrient [$driving getOrient]
        $other setLocation $spot $y
        foreach tie [list $driving $other] { $tie setPlacementStatus FIRM }
    }
    detailed_placement
}
check_placement -verbose

report_setup
report_design_area

# Count what was placed
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 taps 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {$name eq $tapcell(cell)} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    }
}
puts "result detail_place: [dict get $counts cells] cells, [dict get $counts flops] flops, [dict get $counts taps] taps, [dict get $counts macros] macros"

# Write a DEF beside the database for the early sign-off run
write_def $build/detail_place.def
save_stage
