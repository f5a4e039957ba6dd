# Flat timing of the top with its partitions

source flow/common.tcl
set corner $::env(FLOW_CORNER)
set modes $::env(FLOW_MODES)

# Setup at SS, hold at FF, both at TT
set checks {SS {max} TT {max min} FF {min}}
set check_names {max setup min hold}

# Sum up the corners' sessions from their logs. A corner that left no
# result for a check, or did not finish, fails that check.
if {$corner eq ""} {
    set passed 0
    set failed 0
    set rows {}
    foreach corner $::env(FLOW_CORNERS) {
        set log $build/flat_timing_$corner.log
        set text [read_log $log]

        # Annotation of the nets
        if {[regexp -line "^result flat_timing_$corner annotation: (\\d+) unannotated, (\\d+) partly annotated, (\\d+) without loads$" \
            $text -> unannotated partial dangling]} {
            set status [expr {$unannotated + $partial ? "FAIL" : "PASS"}]
            lappend rows [list $corner - parasitics - - - "$unannotated unannotated, $partial partly" $status]
        } else {
            set status FAIL
            lappend rows [list $corner - parasitics - - - "no result" FAIL]
        }
        if {$status eq "PASS"} { incr passed } else { incr failed }

        # Slack of each mode and clock
        foreach check [dict get $checks $corner] {
            set name [dict get $check_names $check]
            foreach mode $modes {
                set lines [regexp -all -inline -line "^result flat_timing_${corner}_$mode $name \[^\n\]*$" $text]
                set all_found 0
                set status PASS
                foreach line $lines {
                    if {![regexp {^result \S+ \S+ \S+ (\S+): wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps, (\d+) of (\d+) ends failing$} \
                        $line -> group wns tns failing ends]} {
                        lappend rows [list $corner $mode $name - - - "unparsed: $line" FAIL]
                        set status FAIL
                        continue
                    }
                    set verdict [expr {$wns < 0 || $failing > 0 ? "FAIL" : "PASS"}]
                    if {$verdict eq "FAIL"} { set status FAIL }
                    if {$group eq "all"} { set all_found 1 }
                    lappend rows [list $corner $mode $name $group $wns $tns "$failing/$ends" $verdict]
                }
                if {!$all_found} {
                    lappend rows [list $corner $mode $name all - - "no result" FAIL]
                    set status FAIL
                }
                if {$status eq "PASS"} { incr passed } else { incr failed }
            }
        }

        # Require the session's last line
        if {![regexp -line "^result flat_timing_$corner: done$" $text]} {
            lappend rows [list $corner - session - - - "did not finish, see $log" FAIL]
            incr failed
        }
    }

    # Print the table and keep a copy
    set header [list corner mode check clock "wns ps" "tns ps" failing result]
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set table {}
    foreach row [concat [list $header] $rows] {
        lappend table [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    }
    set file [open $build/flat_timing.rpt w]
    puts $file [join $table \n]
    close $file
    puts [join $table \n]
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# Check the inputs
set netlists $::env(FLOW_NETLISTS)
set spef $::env(FLOW_SPEF)
set block_spef $::env(FLOW_BLOCK_SPEF)
set blocks $::env(FLOW_BLOCKS)
set sdc_dir $::env(FLOW_SDC_DIR)
set flat_sdc $::env(FLOW_FLAT_SDC)
set inputs [concat $netlists $spef $block_spef [corner_libraries $corner] $flat_sdc \
    [lmap mode $modes { file join $sdc_dir $mode.sdc }]]
set missing [lmap input $inputs { if {[file exists $input]} continue; set input }]
if {[llength $missing]} {
    puts "error: missing inputs: [join $missing {, }]"
    exit 1
}

# Read the corner's libraries and both netlists
read_libraries
foreach netlist $netlists { read_verilog $netlist }

# Link the design flat with the top's parasitics and the partition's in
# each copy
proc read_flat_design {} {
    global design spef blocks block_spef
    link_design $design
    read_spef $spef
    foreach block $blocks { read_spef -path $block $block_spef }
}
read_flat_design

# Count the drivers without parasitics by level. A driver whose net has no
# load has no wire in the SPEF, so it is listed apart and passes.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $build/flat_timing_$corner.annotation w]
puts $file $annotation
close $file
set section ""
set found {}
set listed {}
set unannotated 0
set partial 0
set dangling 0
set levels [dict create top 0]
foreach block $blocks { dict set levels $block 0 }
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        dict set found $kind $count
        dict set listed $kind 0
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    dict incr listed $section
    set driver [get_pins -quiet $name]
    if {![llength $driver] && ![llength [get_ports -quiet $name]]} {
        puts "error: no pin or port $name in the annotation report"
        exit 1
    }
    if {$section eq "unannotated" && [llength $driver]} {
        set net [get_nets -of_objects $driver]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
            incr dangling
            continue
        }
    }
    set level [lindex [split $name /] 0]
    if {![dict exists $levels $level]} { set level top }
    dict incr levels $level
    if {$section eq "unannotated"} { incr unannotated } else { incr partial }
}
if {[dict size $found] != 2 || $found ne $listed} {
    puts "error: the annotation report does not list the drivers that it counts: $found, listed $listed"
    exit 1
}
puts "result flat_timing_$corner annotation by level: $levels"
puts "result flat_timing_$corner annotation: $unannotated unannotated, $partial partly annotated, $dangling without loads"

# Time each mode alone in a design linked afresh. In one design with a
# scene for each mode, only the first scene had the parasitics.
set ::clock_tree_built 1
set block_clocks $::env(FLOW_BLOCK_CLOCKS)
foreach mode $modes {
    puts "flat_timing_$corner: mode $mode"
    if {$mode ne [lindex $modes 0]} { read_flat_design }

    # Cut the partitions' clock inputs while the top's SDC is read, so that
    # its port budgets count from the mean clock arrival of the top's own
    # registers, as in the top's own timing
    set clock_loads {}
    foreach block $blocks {
        foreach clock $block_clocks {
            set loads [lmap pin [get_fanout -from [get_pins $block/$clock] -pin_levels 1] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
                set pin
            }]
            if {![llength $loads]} {
                puts "error: $block/$clock drives no cell"
                exit 1
            }
            lappend clock_loads {*}$loads
        }
    }
    set_disable_timing $clock_loads
    read_sdc [file join $sdc_dir $mode.sdc]
    unset_disable_timing $clock_loads
    read_sdc $flat_sdc

    # Report the worst paths and the slack of each clock
    foreach check [dict get $checks $corner] {
        set report $build/flat_timing_$corner.[dict get $check_names $check]
        set file [open $report [expr {$mode eq [lindex $modes 0] ? "w" : "a"}]]
        puts $file "Mode $mode, corner $corner"
        close $file
        report_checks -path_delay $check -group_path_count 3 -format end >> $report
        report_checks -path_delay $check -group_path_count 1 -fields {slew capacitance fanout} >> $report
        report_slack_summary flat_timing_${corner}_$mode $check
    }
}
puts "result flat_timing_$corner: done"
