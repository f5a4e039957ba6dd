# Synthesis of one level

set design $::env(SYNTH_DESIGN)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
puts "stage synth: $design"

# Read the slow corner, cells first for the units, macros last
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_LEFS)

# Bar every flop but DFFHQNx1, which placement swaps for its scan twin SDFHx1.
# DFFHQx4 has no scan twin. Latches, clock gates and scan cells come only as
# instances in the RTL. The small-drive bars follow the platform.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_*
    SDF* DHL* DLL* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its own name and polarity, so that the
# rtl check and the constraints find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# Read the RTL, the package first
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $design {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep instantiated clock gates, also those that are always open
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# Keep both tie cells of each revision bit, the unloaded one too, so that a
# metal-only change can step the revision
set ties [get_cells -quiet {*u_tie.u_high *u_tie.u_low}]
if {[llength $ties]} { set_dont_touch $ties }

synthesize -effort medium -seed 0
write_netlist $out/synth.v

# Read the constraints again, so the reports see them on the mapped cells
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
report_results > $out/synth.results
report_cell_usage -flat > $out/synth.cells
report_checks -path_count 20 > $out/synth.paths

# Count cells by threshold and the flops
set counts [dict create L 0 R 0 SL 0 other 0]
set flops 0
set gates 0
set macros 0
set total 0
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell]} continue
    if {$cell in {module endmodule input output wire assign inout}} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
        dict incr counts $vt
    } elseif {[string match fake* $cell]} {
        incr macros
    } else {
        dict incr counts other
    }
    if {[regexp {^(DFF|SDF)} $cell]} { incr flops }
    if {[string match ICG* $cell]} { incr gates }
}
close $netlist

set summary [open $out/synth.summary w]
puts $summary "design $design"
puts $summary "cells $total"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
dict for {vt count} $counts {
    puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $summary
puts "result synth: [string map {\n {, }} [string trim [read [open $out/synth.summary]]]]"
