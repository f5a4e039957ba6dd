# Block views for the level above

source flow/common.tcl
set corner $::env(FLOW_CORNER)
file mkdir $build/views

# Time the placed block at one corner alone, from constraints without
# driving cells, which a timing model would count into every arc
set sdc_drivers 0
read_libraries
read_db $build/detail_place.odb
read_constraints
apply_routing_layers
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
puts "result abstract: $corner views in $build/views"
