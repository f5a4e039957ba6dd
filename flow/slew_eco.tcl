# Routed ECO: slews and the last setup misses at SS

source flow/common.tcl
source flow/open_parasitics.tcl

# Time the routed design at SS in every mode on extracted wires
set ::clock_tree_built 1
read_libraries
read_db $build/route_eco.odb
apply_routing_layers
read_open_parasitics
read_constraints $timing(modes) {} routed

# Free the test ports and the MBIST flags in the functional mode. Each is
# held in every mode, so the flow's repair takes their nets for constants
# and leaves their slews alone, but the tester switches them between modes
# and sign-off judges their slews.
proc free_held_nets {} {
    set_mode func
    foreach port $::place(case_ports) {
        unset_case_analysis [get_ports $port]
    }
    foreach register {u_mbist_core_sync.stage2 u_mbist_fab_sync.stage2} {
        foreach pin [get_pins -quiet $register*/QN] {
            unset_case_analysis $pin
        }
    }
}
free_held_nets
report_check_types -max_slew -violators > $build/slew_eco_first.slew
puts "result slew_eco: [sta::max_slew_violation_count] pins over the slew limit"

# Resize and buffer the drivers of nets over the slew limit with a margin
set before [snapshot_instances]

# Keep the routed ECO's hold cells as they are. Setup repair at SS took nine
# of them down to BUFx2, which left the network inputs 34 ps short of hold
# at FF.
set hold_cells [get_cells -quiet eco_hold_*]
if {[llength $hold_cells]} { set_dont_touch $hold_cells }
set_global_routing_layer_adjustment $route(layers) $route(adjustment)
global_route -start_incremental
repair_design -slew_margin $route(slew_margin)

# Mend the last setup misses by cell sizes and thresholds alone, with the
# case analysis read again. Buffers stay, as most of those on the failing
# paths hold the paths' hold at FF.
read_constraints_again $timing(modes)
report_slack_summary slew_eco_first max
repair_timing -setup -setup_margin $route(eco_setup_margin) -sequence {size vt_swap} -skip_last_gasp
if {[llength $hold_cells]} { unset_dont_touch $hold_cells }
route_eco_changes $before

# Count the slews on the new extraction, then time the result with the
# case analysis read again
read_open_parasitics
free_held_nets
report_check_types -max_slew -violators > $build/slew_eco.slew
puts "result slew_eco: [sta::max_slew_violation_count] pins over the slew limit after repair"
read_constraints_again $timing(modes)
report_slack_summary slew_eco max
save_stage
