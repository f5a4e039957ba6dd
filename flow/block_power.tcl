# Partition power for the IR estimate

source flow/common.tcl

read_libraries
read_db $::env(FLOW_BLOCK_DB)
read_sdc constraints/$floorplan(block)/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Switch the nets at the estimated activity of the workload
set_power_activity -input -activity $ir(input_activity)
set_power_activity -global -activity $ir(activity)
report_power > $build/block_power.rpt

# Count the cells as the timer gives them, and each SRAM at its figure
# under Budgets in the design specification in place of its view's power
set logic 0.0
set file [open $build/block_power.rpt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] in {Sequential Combinational Clock}} {
        set logic [expr {$logic + [lindex $line 4]}]
    }
}
close $file
set sram 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $ir(macro_mw) $master]} {
        set sram [expr {$sram + [dict get $ir(macro_mw) $master] / 1000.0}]
    }
}
set total [expr {$logic + $sram}]
puts [format "result block_power: %s cells %.2f mW, SRAMs %.2f mW, total %.2f mW" \
    $floorplan(block) [expr {$logic * 1e3}] [expr {$sram * 1e3}] [expr {$total * 1e3}]]

set out [open $build/block_power.tcl w]
puts $out "# Power of one $floorplan(block) in watts, from [file tail $::env(FLOW_BLOCK_DB)]"
puts $out [format "set block_power %.6f" $total]
close $out
