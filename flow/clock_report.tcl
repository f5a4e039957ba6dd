# Clock insertion delay by level

source flow/common.tcl
set corner $::env(FLOW_CORNER)
set modes $::env(FLOW_MODES)
set columns {corner clock group sinks min_ps mean_ps max_ps skew_ps below_mean_ps above_mean_ps}

# Join the corners' tables into one and print it
if {$corner eq ""} {
    set rows {}
    set failed 0
    foreach corner $::env(FLOW_CORNERS) {
        set table $build/clock_report_$corner.csv
        set log $build/clock_report_$corner.log
        set text [read_log $log]
        if {![file exists $table] || ![regexp -line "^result clock_report_$corner: done$" $text]} {
            puts "error: corner $corner left no complete table, see $log"
            set failed 1
            continue
        }
        set file [open $table]
        foreach line [lrange [split [string trim [read $file]] \n] 1 end] { lappend rows [split $line ,] }
        close $file
    }
    set file [open $build/clock_report.csv w]
    puts $file [join [concat [list [join $columns ,]] [lmap row $rows { join $row , }]] \n]
    close $file

    set widths [lmap column $columns { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    foreach row [concat [list $columns] $rows] {
        puts [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    }
    puts "wrote $build/clock_report.csv"
    exit $failed
}

# Check the inputs
set netlists $::env(FLOW_NETLISTS)
set spef $::env(FLOW_SPEF)
set block_spef $::env(FLOW_BLOCK_SPEF)
set blocks $::env(FLOW_BLOCKS)
set mode [lindex $modes 0]
set mode_sdc [file join $::env(FLOW_SDC_DIR) $mode.sdc]
set flat_sdc $::env(FLOW_FLAT_SDC)
set missing [lmap input [concat $netlists $spef $block_spef [corner_libraries $corner] $mode_sdc $flat_sdc] {
    if {[file exists $input]} continue
    set input
}]
if {[llength $missing]} {
    puts "error: missing inputs: [join $missing {, }]"
    exit 1
}

# Read the design flat with its parasitics and one mode's constraints
read_libraries
foreach netlist $netlists { read_verilog $netlist }
link_design $design
read_spef $spef
foreach block $blocks { read_spef -path $block $block_spef }
set ::clock_tree_built 1
read_sdc $mode_sdc
read_sdc $flat_sdc

# Find the register clock pins and the SRAM clock pins, by level
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} continue
    dict set sinks [get_full_name $pin] [list $pin registers]
}
foreach macro [get_cells -hierarchical -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} { dict set sinks [get_full_name $pin] [list $pin SRAMs] }
    }
}
puts "clock_report_$corner: [dict size $sinks] clock pins in mode $mode"

# Find the registers behind the network ports
set network_inputs {}
set network_outputs {}
foreach port [get_ports noc_*] {
    if {[get_full_name $port] eq "noc_rst_n"} continue
    if {[get_property $port direction] eq "input"} { lappend network_inputs $port } else { lappend network_outputs $port }
}
set network {}
foreach pin [concat [get_fanout -from $network_inputs -endpoints_only] [get_fanin -to $network_outputs -startpoints_only]] {
    set name [get_full_name $pin]
    dict set network [string range $name 0 [expr {[string last / $name] - 1}]] 1
}

# Take each clock's rise time from its waveform
with_output_to_variable clock_table { report_clock_properties }
proc rise_time {clock} {
    if {![regexp -line "^\\s*$clock\\s+\\S+\\s+(-?\[0-9.\]+)" $::clock_table -> rise]} {
        error "no waveform of $clock in the clock report"
    }
    return $rise
}

# Take a pin's latency midway between its early and late arrival, from
# the rising source edge of the clock, whichever edge reaches the pin
proc latency {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^)"]
    if {![regexp "$head r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0 - [rise_time $clock]}]
        }
    }
    return ""
}

proc group_row {corner clock group times} {
    set count [llength $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    lmap value [list $corner $clock $group $count $low $mean $high [expr {$high - $low}] \
        [expr {$low - $mean}] [expr {$high - $mean}]] {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            string map {-0.0 0.0} [format %.1f $value]
        } else {
            set value
        }
    }
}

# Sort the latencies of each clock by group
set rows {}
set empty {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set groups [dict create "all sinks" {}]
    foreach level [concat top $blocks] {
        dict set groups "$level registers" {}
        dict set groups "$level SRAMs" {}
    }
    dict set groups "network-port registers" {}
    dict for {name entry} $sinks {
        lassign $entry pin kind
        if {$clock ni [lmap reached [get_property $pin clocks] { get_name $reached }]} continue
        set time [latency $pin $clock]
        if {$time eq ""} continue
        set level [lindex [split $name /] 0]
        if {$level ni $blocks} { set level top }
        dict lappend groups "all sinks" $time
        dict lappend groups "$level $kind" $time
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$kind eq "registers" && [dict exists $network $instance]} { dict lappend groups "network-port registers" $time }
    }
    if {![llength [dict get $groups "all sinks"]]} {
        lappend empty $clock
        continue
    }
    dict for {group times} $groups {
        if {[llength $times]} { lappend rows [group_row $corner $clock $group $times] }
    }
}

# Write the table, with the skew and latency reports beside it
set file [open $build/clock_report_$corner.csv w]
puts $file [join [concat [list [join $columns ,]] [lmap row $rows { join $row , }]] \n]
close $file
report_clock_skew -setup -digits 1 > $build/clock_report_$corner.skew
report_clock_latency -digits 1 >> $build/clock_report_$corner.skew
foreach row $rows { puts "clock_report_$corner: [join $row {, }]" }
if {[llength $empty]} {
    puts "error: clocks without sinks: [join $empty {, }]"
    exit 1
}
puts "result clock_report_$corner: done"
