# Static IR estimate

source flow/common.tcl

read_libraries
read_db $build/detail_place.odb
read_constraints
source $build/block_power.tcl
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

# Feed each bump into the grid where straps of its net on the two top
# layers cross under its pad. Points across the pad, rather than one at its
# centre, spread the bump's current over the straps that it lands on.
lassign $ir(feed_layers) top_layer lower_layer
set die [$block getDieArea]
set die_size [microns [$die dx]]
set first [expr {($die_size - ($ir(bumps) - 1) * $ir(bump_pitch)) / 2.0}]
set half [expr {$ir(pad) / 2.0}]
foreach net {VDD VSS} {
    set points($net) {}
    set tops($net) [strap_boxes $net $top_layer]
    set lowers($net) [strap_boxes $net $lower_layer]
}
set bare 0
for {set column 0} {$column < $ir(bumps)} {incr column} {
    for {set row 0} {$row < $ir(bumps)} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first + $column * $ir(bump_pitch)}]
        set y [expr {$first + $row * $ir(bump_pitch)}]
        set found 0
        foreach upper $tops($net) {
            lassign $upper ux0 uy0 ux1 uy1
            foreach lower $lowers($net) {
                lassign $lower lx0 ly0 lx1 ly1
                set cx0 [expr {max($ux0, $lx0)}]
                set cy0 [expr {max($uy0, $ly0)}]
                set cx1 [expr {min($ux1, $lx1)}]
                set cy1 [expr {min($uy1, $ly1)}]
                if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
                set px [expr {($cx0 + $cx1) / 2.0}]
                set py [expr {($cy0 + $cy1) / 2.0}]
                if {abs($px - $x) > $half || abs($py - $y) > $half} continue
                lappend points($net) [list $px $py [expr {min($cx1 - $cx0, $cy1 - $cy0)}]]
                incr found
            }
        }
        puts [format "result ir_estimate: bump %s at %.3f %.3f, %d feed points" $net $x $y $found]
        if {!$found} { incr bare }
    }
}
if {$bare} { puts "result ir_estimate: $bare bumps land on no strap crossing of their net" }

# Write the sources for the analysis and the feed points for sign-off
set toml [open $build/ir_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $ir(supply) : 0.0}]
    set vsrc [open $build/ir_$net.vsrc w]
    set entries {}
    foreach point $points($net) {
        lassign $point px py size
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $px $py $size $volts]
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
