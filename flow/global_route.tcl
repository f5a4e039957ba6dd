# Global routing

source flow/common.tcl
open_previous $timing(modes) $timing(corners)
set_wire_rc -clock -layer $cts(wire_layer)

# Route with some room kept on every layer for the detailed router
set_global_routing_layer_adjustment $route(layers) $route(adjustment)
global_route -congestion_report_file $build/global_route.congestion -verbose

# Repair on the global routes, and route the changes again
estimate_parasitics -global_routing
report_slack global_route_first
global_route -start_incremental
repair_timing -setup -setup_margin $timing(setup_margin) -skip_pin_swap
repair_hold $timing(hold_margin)

# Repair slews last, with a margin for extraction, also on the nets of ports
# under case analysis. The test ports are freed in the functional mode
# first: held, their buffer trees carry no slews, but the tester switches
# them and sign-off judges those slews.
set_mode func
foreach port $place(case_ports) {
    unset_case_analysis [get_ports $port]
}
repair_design -case_ports -slew_margin $route(slew_margin)
read_constraints_again $timing(modes)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/global_route.congestion

# Check antennas on the routes, and repair them where the kit has a diode
if {[llength $route(diode_cell)]} {
    repair_antennas $route(diode_cell) -ratio_margin 10
}
check_antennas -report_file $build/global_route.antenna

estimate_parasitics -global_routing
report_slack
report_design_area
save_stage
