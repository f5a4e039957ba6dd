# Routed ECO: hold at the input ports on extracted wires

source flow/common.tcl

# Time the routed design at SS and FF in every mode, and read the
# constraints after the extraction. The port budgets count from the mean
# clock arrival, which the extracted wires move, and the network and scan
# inputs that met hold on the estimated wires of global routing missed it
# after extraction by up to 13 ps at FF.
set ::clock_tree_built 1
read_libraries $timing(corners)
read_db $build/detail_route.odb
apply_routing_layers
extract_parasitics -ext_model_file $platform/$route(extraction_rules)
read_constraints $timing(modes) $timing(corners)
report_slack_summary route_eco_first min
set fast_scenes [lsearch -all -inline [lmap scene [get_scenes] {get_name $scene}] *_FF]

# Delay each input whose path misses the hold margin at FF by buffers beside
# its register, one more in each pass, until the margin is met
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set buffer_cell [get_lib_cells */$route(eco_hold_buffer)]
set added 0
for {set pass 0} {$pass < $route(eco_hold_passes)} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $route(eco_hold_margin) -scenes $fast_scenes] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} continue
        dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    if {![dict size $ends]} break
    foreach name [dict keys $ends] {
        set pin [get_pins $name]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        insert_buffer -load_pins $pin -buffer_cell $buffer_cell -location [list [microns $x] [microns $y]] \
            -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
        incr added
    }
    puts "result route_eco: pass $pass, [dict size $ends] input paths under the hold margin"
}
puts "result route_eco: $added hold buffers at the input ports"

# Legalize with the old cells locked, so that only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Take the wires off every net whose pins changed, and route them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "result route_eco: [dict size $touched] nets routed again"
set_global_routing_layer_adjustment $route(layers) $route(adjustment)
global_route -start_incremental
global_route -end_incremental
lassign [split $route(layers) -] bottom top
detailed_route -output_drc $build/route_eco.drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Count what the router left
set report [open $build/route_eco.drc]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "result route_eco: $violations violations left"

extract_parasitics -ext_model_file $platform/$route(extraction_rules)
read_constraints_again $timing(modes)
report_slack_summary route_eco min
save_stage
