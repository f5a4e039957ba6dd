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
# Shorten the wires and check the result
improve_placement -random_seed $place(seed)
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
