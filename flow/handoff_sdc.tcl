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

# Read the constraints from inside the hand-off folder, as its user would,
# and note every file that they source or open and every program that they
# run, so that the log check can hold them to the folder and the kit
set sdcs [lmap sdc $::env(HANDOFF_SDCS) { file normalize $sdc }]
set write [expr {$::env(HANDOFF_WRITE) eq "" ? "" : [file normalize $::env(HANDOFF_WRITE)]}]
cd $::env(HANDOFF_DIR)
proc handoff_note {command op} {
    set name [namespace tail [lindex $command 0]]
    if {$name eq "exec"} {
        puts "handoff_sdc: runs [lrange $command 1 end]"
    } else {
        puts "handoff_sdc: opens [file normalize [lindex $command [expr {$name eq "open" ? 1 : "end"}]]]"
    }
}
set traced {source open load exec read_sdc read_liberty read_verilog read_lef read_def read_db read_spef}
foreach command $traced { trace add execution $command enter handoff_note }

# Read each file on propagated clocks, as the routed timing did. The markers
# let the log check find each file's warnings.
set ::clock_tree_built 1
foreach sdc $sdcs {
    puts "handoff_sdc: reading $sdc"
    read_sdc $sdc
    puts "handoff_sdc: read $sdc"
}
foreach command $traced { trace remove execution $command enter handoff_note }
puts "handoff_sdc: [llength [all_clocks]] clocks"

# Write what the timer holds
if {$write ne ""} {
    write_sdc -no_timestamp $write
    puts "handoff_sdc: wrote $write"
}
puts "handoff_sdc: done"
