# Hand-off views of a routed level

source flow/common.tcl
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_HANDOFF_OUT)

# Read the copied database with this corner's libraries alone
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_HANDOFF_DB)
apply_routing_layers

# Read the functional constraints without driving cells, as the partition's
# views always were, since a timing model can count them into every arc. The
# top's port budgets set them unconditionally, so the command is stubbed
# while the file is read.
set sdc_drivers 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
source $platform/setRC.tcl
read_spef $::env(FLOW_HANDOFF_SPEF)

# Write the timing model of the corner
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "result handoff_views: $out/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "result handoff_views: $out/$design.lef"
}
