# Detailed routing

source flow/common.tcl
open_previous $timing(modes) $timing(corners)
set_wire_rc -clock -layer $cts(wire_layer)

# Route in detail only on a clean global route with timing nearly met
estimate_parasitics -global_routing
set worst [worst_slack_of max]
puts [format "result detail_route: worst setup slack on the global routes %.1f ps" $worst]
if {$worst < $route(least_slack)} {
    error "setup slack $worst ps on the global routes is below $route(least_slack) ps"
}

lassign [split $route(layers) -] bottom top
detailed_route -output_drc $build/detail_route.drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
check_antennas -report_file $build/detail_route.antenna

# Count what the router left
set report [open $build/detail_route.drc]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "result detail_route: $violations violations left"

save_stage
