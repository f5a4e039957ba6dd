# Block views for the level above

source flow/common.tcl
set corner $::env(FLOW_CORNER)
file mkdir $build/views

# Time the routed block at one corner alone, from constraints without
# driving cells, which a timing model would count into every arc
set sdc_drivers 0
set ::clock_tree_built 1
read_libraries
read_db $build/finish.odb
read_constraints
apply_routing_layers
read_spef $build/final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
file copy -force $build/final_$corner.spef $build/views/${design}_$corner.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    file copy -force $build/final.v $build/views/$design.v
}
puts "result abstract: $corner views in $build/views"
