# Layout stage set-up

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set platform $::env(FLOW_PLATFORM)
set stages {floorplan scan macros pins tapcell power global_place detail_place}

source flow/$design.cfg.tcl
puts "stage $stage: $design"

proc read_libraries {} {
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    foreach lib [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS)] { read_liberty $lib }
    set_dont_use $::cells(dont_use)
}

# Read the constraints of one mode, or of several, each with a scene of its
# own, so that repair serves them all
proc read_constraints {{modes func}} {
    global design platform
    if {[llength $modes] == 1} {
        read_sdc constraints/$design/$modes.sdc
    } else {
        foreach mode $modes { read_sdc -mode $mode constraints/$design/$mode.sdc }
        set libraries [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS)]
        foreach mode $modes { define_scene $mode -mode $mode -liberty $libraries }
    }
    source $platform/setRC.tcl
}

proc apply_routing_layers {} {
    global routing
    set_routing_layers -signal $routing(signal) -clock $routing(clock)
}

# Open the database that the stage before this one wrote
proc open_previous {{modes func}} {
    global build stage stages
    read_libraries
    read_db $build/[lindex $stages [expr {[lsearch $stages $stage] - 1}]].odb
    read_constraints $modes
    apply_routing_layers
}

proc save_stage {} {
    global build stage
    write_db $build/$stage.odb.part
    file rename -force $build/$stage.odb.part $build/$stage.odb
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
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        foreach group [concat [lmap clock [all_clocks] {get_name $clock}] all] {
            set only [expr {$group eq "all" ? {} : [list -path_group $group]}]
            set paths [find_timing_paths {*}$only -scenes $scene_name -path_delay max -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1]
            if {![llength $paths]} continue
            set worst [get_property [lindex $paths 0] slack]
            set negative 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < 0} { set negative [expr {$negative + $slack}] }
            }
            puts [format "result %s setup %s %s: wns %.1f ps, tns %.1f ps, %d ends" \
                $name $scene_name $group $worst $negative [llength $paths]]
        }
    }
}
