# Layout stage set-up

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set platform $::env(FLOW_PLATFORM)
set stages {
    floorplan scan macros pins tapcell power global_place scan_stitch detail_place
    cts global_route detail_route finish
}

source flow/$design.cfg.tcl

# Run the routed ECOs between detailed routing and finish where the settings
# ask for them
if {[info exists route(eco)] && $route(eco)} {
    set stages [linsert $stages [lsearch $stages finish] route_eco slew_eco]
}
puts "stage $stage: $design"

# Time the stages behind the clock tree on propagated clocks. The constraints
# then count port budgets from the mean clock arrival.
if {[lsearch $stages $stage] > [lsearch $stages cts]} { set ::clock_tree_built 1 }

# Libraries of one corner: the run's own corner, or another that the make
# include names (FLOW_FF_CELL_LIBS, FLOW_FF_MACRO_LIBS)
proc corner_libraries {corner} {
    if {$corner eq $::env(FLOW_CORNER)} {
        return [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS)]
    }
    concat $::env(FLOW_${corner}_CELL_LIBS) $::env(FLOW_${corner}_MACRO_LIBS)
}

proc read_libraries {{corners {}}} {
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    if {![llength $corners]} { set corners [list $::env(FLOW_CORNER)] }
    set done {}
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            if {$lib in $done} continue
            read_liberty $lib
            lappend done $lib
        }
    }
    set_dont_use $::cells(dont_use)
}

# Read the constraints of one mode, or of several, each with a scene of its
# own, so that repair serves them all. With several corners each mode gets a
# scene for each corner, named mode_corner. Parasitics read by name go to
# every scene.
proc read_constraints {{modes func} {corners {}} {parasitics {}}} {
    global design platform
    set spef [expr {[llength $parasitics] ? [list -spef $parasitics] : {}}]
    if {[llength $modes] == 1 && [llength $corners] <= 1 && ![llength $spef]} {
        read_sdc constraints/$design/$modes.sdc
    } else {
        foreach mode $modes { read_sdc -mode $mode constraints/$design/$mode.sdc }
        if {[llength $corners] <= 1} {
            set libraries [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS)]
            foreach mode $modes { define_scene $mode -mode $mode -liberty $libraries {*}$spef }
        } else {
            foreach mode $modes {
                foreach corner $corners {
                    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] {*}$spef
                }
            }
        }
    }
    source $platform/setRC.tcl
}

# Extract the routes and hand them to the timer, which takes extracted
# parasitics only from a SPEF, and in a session with several scenes only by
# name in each scene
proc read_routed_parasitics {} {
    global build stage platform route
    extract_parasitics -ext_model_file $platform/$route(extraction_rules)
    write_spef $build/$stage.spef
    read_spef -name routed $build/$stage.spef
}

# Repair hold, with the kit's hold cells freed where the settings name them,
# and with the options that a stage's wrapper adds
if {![info exists ::hold_repair_options]} { set ::hold_repair_options {} }
proc repair_hold {margin} {
    global cells timing
    set options $::hold_repair_options
    if {[info exists timing(hold_setup_margin)]} { lappend options -setup_margin $timing(hold_setup_margin) }
    if {[info exists cells(hold_cells)]} { unset_dont_use $cells(hold_cells) }
    repair_timing -hold -hold_margin $margin {*}$options
    if {[info exists cells(hold_cells)]} { set_dont_use $cells(hold_cells) }
}

# Keep the nets of the ports in timing(hold_at_route) untouched from the
# clock tree through global routing, so that the routed ECO alone repairs
# their hold. Setup repair runs hold passes of its own, so holding the nets
# around the hold repair alone is not enough.
proc set_held_ports_aside {} {
    global stage stages
    set ::held_nets {}
    set first [lsearch $stages cts]
    set last [lsearch $stages global_route]
    set here [lsearch $stages $stage]
    if {$here < $first || $here > $last} return
    set ::held_nets [held_port_nets]
    if {[llength $::held_nets]} {
        set_dont_touch $::held_nets
        puts "result $stage: [llength $::held_nets] network port nets held for the routed ECO"
    }
}

proc release_held_ports {} {
    if {[info exists ::held_nets] && [llength $::held_nets]} { unset_dont_touch $::held_nets }
    set ::held_nets {}
}

# Nets on the path of each port in timing(hold_at_route) to or from its
# register
proc held_port_nets {} {
    global timing
    if {![info exists timing(hold_at_route)]} { return {} }
    set nets {}
    foreach port [get_ports $timing(hold_at_route)] {
        set direction [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
        foreach path [find_timing_paths $direction $port -path_delay min -group_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
                    lappend nets [get_nets -of_objects $pin]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

proc apply_routing_layers {} {
    global routing
    set_routing_layers -signal $routing(signal) -clock $routing(clock)
}

# Read the constraints once more into the modes already defined, so that they
# see the cells and the clock tree added since
proc read_constraints_again {modes} {
    global design
    if {[llength $modes] == 1 && [llength [get_scenes]] == 1} {
        read_sdc constraints/$design/$modes.sdc
    } else {
        foreach mode $modes { read_sdc -mode $mode constraints/$design/$mode.sdc }
    }
}

# Open the database that the stage before this one wrote
proc open_previous {{modes func} {corners {}}} {
    global build stage stages
    read_libraries $corners
    read_db $build/[lindex $stages [expr {[lsearch $stages $stage] - 1}]].odb
    read_constraints $modes $corners
    apply_routing_layers
    set_held_ports_aside
}

proc save_stage {} {
    global build stage
    release_held_ports
    write_db $build/$stage.odb.part
    file rename -force $build/$stage.odb.part $build/$stage.odb
}

# Follow a clock net back through gates and buffers to its port
proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Report setup by scene and clock, with the worst and total negative slack
proc report_setup {{name ""}} {
    global build stage
    if {$name eq ""} { set name $stage }
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 3 -format end > $build/$name.setup
    report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} >> $build/$name.setup
    report_slack_summary $name max
}

# Report setup and hold on the parasitics already in hand, with the paths
# into NAME.setup and NAME.hold
proc report_slack {{name ""}} {
    global build stage
    if {$name eq ""} { set name $stage }
    report_checks -path_delay max -group_path_count 3 -format end > $build/$name.setup
    report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} >> $build/$name.setup
    report_checks -path_delay min -group_path_count 3 -format end > $build/$name.hold
    report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} >> $build/$name.hold
    report_slack_summary $name max
    report_slack_summary $name min
}

# Print the worst and total negative slack of each scene and clock
proc report_slack_summary {name delay} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        foreach group [concat [lmap clock [all_clocks] {get_name $clock}] all] {
            set only [expr {$group eq "all" ? {} : [list -path_group $group]}]
            set paths [find_timing_paths {*}$only -scenes $scene_name -path_delay $delay -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1]
            if {![llength $paths]} continue
            set worst [get_property [lindex $paths 0] slack]
            set negative 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < 0} {
                    set negative [expr {$negative + $slack}]
                    incr failing
                }
            }
            puts [format "result %s %s %s %s: wns %.1f ps, tns %.1f ps, %d of %d ends failing" \
                $name $check $scene_name $group $worst $negative $failing [llength $paths]]
        }
    }
}

# Worst slack over all scenes, in ps
proc worst_slack_of {delay} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

# Report skew and latency of every clock in each scene of the first mode
proc report_clock_trees {file} {
    # Empty the file first, since each report below appends to it
    close [open $file w]
    set scenes [lsearch -all -inline [lmap scene [get_scenes] {get_name $scene}] [lindex $::timing(modes) 0]*]
    foreach scene $scenes {
        report_clock_skew -scenes $scene >> $file
        report_clock_latency -scenes $scene >> $file
    }
}

# Note each cell's master and place ahead of an ECO
proc snapshot_instances {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $before
}

# Legalize the cells that an ECO added or resized, with the others locked,
# then take the wires off every net whose pins changed and route those nets
# again. Global routing must have been started incrementally before the edits.
proc route_eco_changes {before} {
    global build stage route
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Unroute the nets of every added, resized or moved cell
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
    puts "result $stage: [dict size $touched] nets routed again"
    global_route -end_incremental
    lassign [split $route(layers) -] bottom top
    detailed_route -output_drc $build/$stage.drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

    # Count what the router left
    set report [open $build/$stage.drc]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "result $stage: $violations violations left"
}

# Text of a log, empty where the log is missing
proc read_log {path} {
    if {![file exists $path]} { return "" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
