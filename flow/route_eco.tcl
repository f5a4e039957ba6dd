# Routed ECO: hold at FF on extracted wires

source flow/common.tcl
source flow/open_parasitics.tcl

# Time every mode at FF alone, as sign-off does, with the constraints read
# after the extraction. The port budgets count from the mean clock arrival,
# which the extracted wires move. With SS loaded as well, the flow's timer
# passed network inputs that sign-off then found 6.2 ps short at FF.
set ::clock_tree_built 1
read_libraries
read_db $build/detail_route.odb
apply_routing_layers
read_open_parasitics
read_constraints $timing(modes) {} routed

# Read the constraints again now that the scenes have the parasitics. At
# the first reading the clock nets had no wires yet, so the budgets counted
# from a register whose extracted arrival lay 7 ps before the mean at FF,
# and the network inputs took a hold buffer more than sign-off needs.
read_constraints_again $timing(modes)
report_slack_summary route_eco_first min
report_checks -path_delay min -group_path_count 20 -format end > $build/route_eco_first.hold

# Delay each network port whose path misses the hold margin, and each other
# path that misses hold, beside the pin of its register or partition. Each pass
# takes the hold cell whose delay covers the need, or swaps the one placed
# before for a slower one, and adds a cell only where the slowest falls short.
set block [ord::get_db_block]
set before [snapshot_instances]
set_global_routing_layer_adjustment $route(layers) $route(adjustment)
global_route -start_incremental
set ::hold_delays $route(eco_hold_cells)
proc hold_cell_for {need} {
    foreach {cell delay} $::hold_delays {
        if {$delay >= $need} { return $cell }
    }
    return [lindex $::hold_delays end-1]
}
unset_dont_use $cells(hold_cells)
set added 0
set swapped 0
for {set pass 0} {$pass < $route(eco_hold_passes)} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $route(eco_hold_margin)] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        if {[get_property $start is_port] || [get_property $end is_port]} {
            set need [expr {$route(eco_hold_margin) - $slack}]
        } elseif {$slack < 0.0} {
            set need [expr {-$slack}]
        } else continue
        dict set ends [get_full_name [get_property $path endpoint]] $need
    }
    if {![dict size $ends]} break
    dict for {name need} $ends {
        if {[llength [get_ports -quiet $name]]} {
            # Delay an output at its port buffer's input, where the hold cell
            # drives one pin and not the port's 10 fF
            set inst [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} {
                puts "error: route_eco: $name is driven by [$inst getName], which has no input A"
                exit 1
            }
            set pin [get_pins [$inst getName]/A]
        } else {
            set pin [get_pins $name]
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        }

        # Swap a hold cell that drives this pin alone for a slower one
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$iterm getNet] getITermCount] == 2
            && [string match eco_hold_* [[$driver getInst] getName]]} {
            set held [$driver getInst]
            set master [[$held getMaster] getName]
            set total [expr {$need + [dict get $::hold_delays $master]}]
            set cell [hold_cell_for $total]
            if {$cell ne $master && [dict get $::hold_delays $cell] >= $total} {
                replace_cell [$held getName] [get_lib_cells */$cell]
                incr swapped
                continue
            }
        }

        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        insert_buffer -load_pins $pin -buffer_cell [get_lib_cells */[hold_cell_for $need]] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
        incr added
    }
    puts "result route_eco: pass $pass, [dict size $ends] paths under the hold margin"
}

set_dont_use $cells(hold_cells)
puts "result route_eco: $swapped hold cells swapped for slower ones"
puts "result route_eco: $added hold cells"
route_eco_changes $before

read_open_parasitics
read_constraints_again $timing(modes)

# Take back what the table delays overshoot, on the extracted routes of the
# new cells. An inserted cell drives a longer wire than the table's load, and
# in run r17 a network input's HB4 gave 43 ps against 37, so those inputs
# ended 10 to 16 ps over the hold margin with their setup at SS the worst of
# the top. Step each hold cell down to faster ones while its path keeps the
# margin, and keep a step only if the timer agrees. Timed before the new
# nets were routed, the inputs still ended 9 ps over the margin (median).
proc hold_slack_at {pin} {
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}
set faster {}
set previous {}
foreach {cell delay} $::hold_delays {
    if {$previous ne ""} { dict set faster $cell $previous }
    set previous $cell
}
set before [snapshot_instances]
global_route -start_incremental
unset_dont_use $cells(hold_cells)
set trimmed 0
foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} continue
    set pin [get_pins [$inst getName]/A]
    while {1} {
        set master [[$inst getMaster] getName]
        if {![dict exists $faster $master]} break
        set cell [dict get $faster $master]
        set saving [expr {[dict get $::hold_delays $master] - [dict get $::hold_delays $cell]}]
        if {[hold_slack_at $pin] - $route(eco_hold_margin) < $saving} break
        replace_cell [$inst getName] [get_lib_cells */$cell]
        if {[hold_slack_at $pin] < $route(eco_hold_margin)} {
            replace_cell [$inst getName] [get_lib_cells */$master]
            break
        }
        incr trimmed
    }
}
puts "result route_eco: $trimmed steps to faster hold cells"
set_dont_use $cells(hold_cells)
if {$trimmed} {
    route_eco_changes $before
    read_open_parasitics
    read_constraints_again $timing(modes)
} else {
    global_route -end_incremental
}

report_slack_summary route_eco min
save_stage
