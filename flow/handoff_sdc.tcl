# Constraints on a final netlist

foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
foreach netlist $::env(HANDOFF_NETLISTS) { read_verilog $netlist }
# Keep the hierarchy of a flat read, so that a partition's pins can be named
# as in flat timing
if {$::env(HANDOFF_HIER)} {
    link_design -hier $::env(HANDOFF_DESIGN)
} else {
    link_design $::env(HANDOFF_DESIGN)
}
if {$::env(HANDOFF_SPEF) ne ""} { read_spef $::env(HANDOFF_SPEF) }

# Read each file on propagated clocks, as the routed timing did. The markers
# let the log check find each file's warnings.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDCS) {
    puts "handoff_sdc: reading $sdc"
    read_sdc $sdc
    puts "handoff_sdc: read $sdc"
}
puts "handoff_sdc: [llength [all_clocks]] clocks"

# Write what the timer holds
if {$::env(HANDOFF_WRITE) ne ""} {
    write_sdc -no_timestamp $::env(HANDOFF_WRITE)
    puts "handoff_sdc: wrote $::env(HANDOFF_WRITE)"
}
puts "handoff_sdc: done"
