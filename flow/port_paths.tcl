# Network port paths of the routed top

source flow/common.tcl
set corner $::env(FLOW_CORNER)
set database [expr {[info exists ::env(FLOW_PORT_DB)] ? $::env(FLOW_PORT_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(FLOW_PORT_SPEF)] ? $::env(FLOW_PORT_SPEF) : "$build/final_$corner.spef"}]
foreach input [list $database $spef] {
    if {![file exists $input]} {
        puts "error: missing $input"
        exit 1
    }
}

# Time the functional mode at one corner on the extracted routes
set ::clock_tree_built 1
read_libraries
read_db $database
read_spef $spef
read_constraints func
set mean [mean_clock_arrival core_clk]
puts "port_paths_$corner: mean core_clk arrival [format %.1f $mean] ps"

set block [ord::get_db_block]
set hold_pattern {^(hold[0-9]+|eco_hold_[0-9]+)$}

proc pin_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_location {name} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Take a clock pin's latency midway between its early and late arrival
proc clock_latency {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Split a path's delay into the cells it passes, the hold cells among them
# and the wires between them
proc path_parts {path} {
    global hold_pattern
    set cells 0.0
    set hold_delay 0.0
    set wires 0.0
    set hold_cells 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$time - $previous}]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set cells [expr {$cells + $step}]
                set owner [get_full_name [get_cells -of_objects $pin]]
                if {[regexp $hold_pattern $owner]} {
                    set hold_delay [expr {$hold_delay + $step}]
                    incr hold_cells
                }
            } else {
                set wires [expr {$wires + $step}]
            }
        }
        set previous $time
    }
    list $cells $hold_delay $wires $hold_cells
}

# Input ports: from the pin to the register that takes the data
set inputs [get_ports {noc_rd_credit noc_wr_credit noc_rsp_valid noc_rsp_tag* noc_rsp_data*}]
set outputs [get_ports {noc_rd_valid noc_rd_addr* noc_rd_tag* noc_wr_valid noc_wr_addr* noc_wr_mask* noc_wr_data* noc_rsp_credit}]
puts "port_paths_$corner: [llength $inputs] network inputs, [llength $outputs] network outputs"
set file [open $build/port_paths_$corner.csv w]
puts $file "port,direction,register,pin_to_register_um,clock_offset_ps,slack_ps,cells_ps,hold_cells,hold_ps,wires_ps,other_slack_ps"
set rows {}
set count 0

# Give the row of one port: its worst hold path for an input, its worst setup
# path for an output, and the register at the other end
proc port_row {direction port} {
    global mean count
    set name [get_full_name $port]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
        set other [find_timing_paths -from $port -path_delay max -group_path_count 1]
        set end endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
        set other [find_timing_paths -to $port -path_delay min -group_path_count 1]
        set end startpoint
    }
    if {![llength $paths]} {
        puts "port_paths_$::corner: no path at $name"
        return {}
    }
    set path [lindex $paths 0]
    set register [get_full_name [get_cells -of_objects [get_property $path $end]]]
    set latency [clock_latency [get_pins $register/CLK]]
    lassign [path_parts $path] cell_delay hold_delay wire_delay hold_cells
    set gap [distance [pin_location $name] [cell_location $register]]
    set offset [expr {$latency eq "" ? "" : $latency - $mean}]
    set other_slack [expr {[llength $other] ? [get_property [lindex $other 0] slack] : ""}]
    if {[incr count] % 100 == 0} { puts "port_paths_$::corner: $count ports done" }
    list $direction $name $register $gap $offset [get_property $path slack] $cell_delay $hold_cells $hold_delay \
        $wire_delay $other_slack
}

# Input ports to the register that captures them, output ports from the
# register that launches them
foreach port $inputs {
    set row [port_row input $port]
    if {[llength $row]} { lappend rows $row }
}
foreach port $outputs {
    set row [port_row output $port]
    if {[llength $row]} { lappend rows $row }
}
foreach row $rows {
    lassign $row direction name register gap offset slack cell_delay hold_cells hold_delay wire_delay other_slack
    puts $file [join [list $name $direction $register [format %.1f $gap] \
        [expr {$offset eq "" ? "" : [format %.1f $offset]}] [format %.1f $slack] [format %.1f $cell_delay] $hold_cells \
        [format %.1f $hold_delay] [format %.1f $wire_delay] [expr {$other_slack eq "" ? "" : [format %.1f $other_slack]}]] ,]
}
close $file

# Sum up each direction
proc spread {values} {
    set values [lsort -real $values]
    set count [llength $values]
    format "%.1f / %.1f / %.1f" [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]
}
foreach direction {input output} {
    set chosen [lsearch -all -inline -index 0 $rows $direction]
    if {![llength $chosen]} continue
    set check [expr {$direction eq "input" ? "hold" : "setup"}]
    set other_check [expr {$direction eq "input" ? "setup" : "hold"}]
    puts "result port_paths_$corner $direction: [llength $chosen] ports, [tcl::mathop::+ {*}[lmap row $chosen {lindex $row 7}]] hold cells"
    puts "result port_paths_$corner $direction: pin to register (um, least / median / most) [spread [lmap row $chosen {lindex $row 3}]]"
    puts "result port_paths_$corner $direction: clock after the mean (ps) [spread [lmap row $chosen {lindex $row 4}]]"
    puts "result port_paths_$corner $direction: $check slack (ps) [spread [lmap row $chosen {lindex $row 5}]]"
    puts "result port_paths_$corner $direction: $other_check slack (ps) [spread [lmap row $chosen {lindex $row 10}]]"
    puts "result port_paths_$corner $direction: wires (ps) [spread [lmap row $chosen {lindex $row 9}]], cells (ps) [spread [lmap row $chosen {lindex $row 6}]]"
}
puts "wrote $build/port_paths_$corner.csv"
puts "result port_paths_$corner: done"
