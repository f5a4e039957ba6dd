# Static IR estimate

source flow/common.tcl

read_libraries
read_db $build/detail_place.odb
read_constraints
source $build/block_power.tcl

# Count each partition at its own sign-off run's power where that run has
# reported, as sign-off does at the top
set block_report build/signoff/$floorplan(block)/report.json
if {[file exists $block_report]} {
    set file [open $block_report]
    set report [read $file]
    close $file
    if {[regexp {"power_mw": *([0-9.eE+-]+)} $report -> milliwatts]} {
        set block_power [expr {$milliwatts / 1000.0}]
        puts [format "result ir_estimate: partitions at %.2f mW from their sign-off report" $milliwatts]
    }
}
set block [ord::get_db_block]

# Join the tie cells and buffers added after the grid to the supplies
global_connect

# Give M8 and M9 the resistance that sign-off takes. The platform leaves
# them without one, which stops the analysis.
foreach {layer resistance} $ir(layer_resistance) {
    set_layer_rc -layer $layer -resistance $resistance
}

# Switch the nets at the estimated activity of the workload
set_power_activity -input -activity $ir(input_activity)
set_power_activity -global -activity $ir(activity)
report_power > $build/ir_power.rpt

# Sum the power of the top's own cells
set logic 0.0
set file [open $build/ir_power.rpt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] in {Sequential Combinational Clock}} {
        set logic [expr {$logic + [lindex $line 4]}]
    }
}
close $file

# Draw each partition's power from its placed run and each SRAM's budget
set blocks 0.0
set sram 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $floorplan(block)} {
        set_pdnsim_inst_power -inst [$inst getName] -power $block_power
        set blocks [expr {$blocks + $block_power}]
    } elseif {[dict exists $ir(macro_mw) $master]} {
        set watts [expr {[dict get $ir(macro_mw) $master] / 1000.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set sram [expr {$sram + $watts}]
    }
}
set total [expr {$logic + $blocks + $sram}]
puts [format "result ir_estimate: power %.1f mW: top cells %.1f, partitions %.1f, spine SRAMs %.1f, current %.1f mA" \
    [expr {$total * 1e3}] [expr {$logic * 1e3}] [expr {$blocks * 1e3}] [expr {$sram * 1e3}] \
    [expr {$total / $ir(supply) * 1e3}]]

# Collect the supply shapes of one net on one layer, in microns
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

# Feed each bump into the grid along every top-layer strap of its net that
# lies wholly under its pad, at points a step apart. The pad's vias land on
# all of that metal, and points spread along it, rather than one at its
# centre, carry the bump's current into the straps as the pad does.
set top_layer [lindex $ir(feed_layers) 0]
set die [$block getDieArea]
set die_size [microns [$die dx]]
set first [expr {($die_size - ($ir(bumps) - 1) * $ir(bump_pitch)) / 2.0}]
set half [expr {$ir(pad) / 2.0}]
foreach net {VDD VSS} {
    set points($net) {}
    set tops($net) [strap_boxes $net $top_layer]
}
set bare 0
for {set column 0} {$column < $ir(bumps)} {incr column} {
    for {set row 0} {$row < $ir(bumps)} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first + $column * $ir(bump_pitch)}]
        set y [expr {$first + $row * $ir(bump_pitch)}]
        set found 0
        set straps 0
        foreach upper $tops($net) {
            lassign $upper ux0 uy0 ux1 uy1
            if {$ux0 < $x - $half || $ux1 > $x + $half} continue
            set low [expr {max($uy0, $y - $half)}]
            set high [expr {min($uy1, $y + $half)}]
            if {$low >= $high} continue
            incr straps
            set px [expr {($ux0 + $ux1) / 2.0}]
            for {set py [expr {$low + $ir(feed_step) / 2.0}]} {$py < $high} {set py [expr {$py + $ir(feed_step)}]} {
                lappend points($net) [list $px $py]
                incr found
            }
        }
        puts [format "result ir_estimate: bump %s at %.3f %.3f, %d straps, %d feed points" $net $x $y $straps $found]
        if {!$found} { incr bare }
    }
}
if {$bare} { puts "result ir_estimate: $bare bumps land on no strap of their net" }

# Write the sources for the analysis and the feed points for sign-off
set toml [open $build/ir_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $ir(supply) : 0.0}]
    set vsrc [open $build/ir_$net.vsrc w]
    set entries {}
    foreach point $points($net) {
        lassign $point px py
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $px $py $ir(feed_step) $volts]
        lappend entries [format {["%s", %.3f, %.3f]} $top_layer $px $py]
    }
    close $vsrc
    puts $toml "sources.$net = \[\n    [join $entries ",\n    "],\n\]"
}
close $toml

# Solve each rail and find its worst instance
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $ir(supply) : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $build/ir_$net.vsrc -voltage_file $build/ir_$net.csv

    set file [open $build/ir_$net.csv]
    gets $file
    set worst -1.0
    set sum 0.0
    set count 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        set sum [expr {$sum + $drop}]
        incr count
        if {$drop > $worst} { set worst $drop; set where "$inst at $x $y" }
    }
    close $file
    set percent [expr {100.0 * $worst / $ir(supply)}]
    puts [format "result ir_estimate: %s worst drop %.2f mV (%.2f%%), mean %.2f mV, at %s; %d feed points" \
        $net [expr {$worst * 1e3}] $percent [expr {$sum / $count * 1e3}] $where [llength $points($net)]]
    puts [format "result ir_estimate: %s %s the top's share of %.1f%%" $net \
        [expr {$percent <= $ir(limit_pct) ? "within" : "over"}] $ir(limit_pct)]
}
