# Fill, final database and extraction

source flow/common.tcl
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

# Write the final database, DEF and netlist before extraction, which drops
# the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tapcell(cell) $fillers] $build/final.v
file copy -force $build/final.v $build/$stage.v

# Extract and time every scene on the extracted wires. The kit has one set
# of extraction rules, so each corner's SPEF holds the same wires.
extract_parasitics -ext_model_file $platform/$route(extraction_rules)
write_spef $build/final.spef
foreach corner {SS TT FF} { file copy -force $build/final.spef $build/final_$corner.spef }
read_spef -name routed $build/final.spef
read_constraints $timing(modes) $timing(corners) routed
report_slack
report_clock_trees $build/finish.skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/finish.limits
report_design_area
save_stage
