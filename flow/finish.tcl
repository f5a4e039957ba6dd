# Fill, final database and extraction

source flow/common.tcl
source flow/open_parasitics.tcl
read_libraries $timing(corners)
read_db $build/[lindex $stages [expr {[lsearch $stages $stage] - 1}]].odb
apply_routing_layers

# Fill the rows and join the new cells to the supplies
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $route(fill_cells) {
            if {[string match $pattern [$master getName]]} { lappend fillers [$master getName] }
        }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Fix the spare cells in place, so that no placement on this base can move
# them. A later metal-only change starts from exactly these places.
if {[info exists spares(mix)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}

# Write the final database and netlist, then the final DEF and its
# extraction by OpenROAD, as sign-off extracts it. The kit has one set of
# extraction rules, so each corner's SPEF holds the same wires.
write_db $build/final.odb
write_verilog -remove_cells [concat $tapcell(cell) $fillers] $build/final.v
file copy -force $build/final.v $build/$stage.v
read_open_parasitics final
foreach corner {SS TT FF} { file copy -force $build/final.spef $build/final_$corner.spef }

# Time every scene on the extracted wires
read_constraints $timing(modes) $timing(corners) routed
report_slack
report_clock_trees $build/finish.skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/finish.limits
report_design_area
save_stage
