# SRAM gate clocks by mode

set out $::env(GATE_CLOCKS_OUT)
set modes $::env(GATE_CLOCKS_MODES)
set mode $::env(GATE_CLOCKS_MODE)

# Clocks allowed at each kind of gate. Shift may take either clock, but
# only one.
set allowed {
    func {load_rd fab_clk load_wr core_clk store_rd core_clk store_wr fab_clk}
    capture {load_rd fab_clk load_wr core_clk store_rd core_clk store_wr fab_clk}
    mbist {load_rd core_clk load_wr core_clk store_rd core_clk store_wr core_clk}
    shift {load_rd {core_clk fab_clk} load_wr {core_clk fab_clk} store_rd {core_clk fab_clk}
        store_wr {core_clk fab_clk}}
}

# Join the modes' tables, one column for each mode
if {$mode eq ""} {
    set passed 0
    set failed 0
    set clocks {}
    set gates {}
    foreach mode $modes {
        set table $out/$mode.csv
        if {![file exists $table]} {
            puts "FAIL  mode $mode left no table, see $out/$mode.log"
            incr failed
            continue
        }
        set file [open $table]
        set lines [lrange [split [string trim [read $file]] \n] 1 end]
        close $file
        foreach line $lines {
            lassign [split $line ,] gate reached verdict
            if {$gate ni $gates} { lappend gates $gate }
            dict set clocks $gate $mode [expr {$verdict eq "pass" ? $reached : "$reached (FAIL)"}]
            if {$verdict eq "pass"} { incr passed } else { incr failed }
        }
        if {[llength $lines] != 16} {
            puts "FAIL  mode $mode: [llength $lines] SRAM gates, 16 expected"
            incr failed
        }
    }
    set rows [list [concat gate $modes]]
    foreach gate [lsort $gates] {
        set row [list $gate]
        foreach mode $modes {
            lappend row [expr {[dict exists $clocks $gate $mode] ? [dict get $clocks $gate $mode] : "-"}]
        }
        lappend rows $row
    }
    set widths [lmap cell [lindex $rows 0] { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    foreach row $rows {
        puts [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# Read the partition netlist and one mode's constraints
if {![dict exists $allowed $mode]} {
    puts "FAIL  no expected clocks for mode $mode"
    exit 1
}
set netlist $::env(GATE_CLOCKS_NETLIST)
set sdc [file join $::env(GATE_CLOCKS_SDC_DIR) $mode.sdc]
set missing [lmap input [concat $netlist $sdc $::env(GATE_CLOCKS_LIBS) $::env(GATE_CLOCKS_LEFS)] {
    if {[file exists $input]} continue
    set input
}]
if {[llength $missing]} {
    puts "FAIL  missing inputs: [join $missing {, }]"
    exit 1
}
foreach lef $::env(GATE_CLOCKS_LEFS) { read_lef $lef }
foreach lib $::env(GATE_CLOCKS_LIBS) { read_liberty $lib }
puts "sram_gate_clocks $mode: reading $netlist"
read_verilog $netlist
link_design $::env(GATE_CLOCKS_DESIGN)
puts "sram_gate_clocks $mode: reading $sdc"
read_sdc $sdc

# List the clocks at each gate's clock pin
set rows {}
set failed 0
set pins [get_pins -quiet {g_sram*.u_load.u_*_gate.u_icg/CLK g_sram*.u_store.u_*_gate.u_icg/CLK}]
puts "sram_gate_clocks $mode: [llength $pins] SRAM gate clock pins"
foreach pin $pins {
    set name [get_full_name $pin]
    set gate [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![regexp {u_(load|store)\.u_(wr|rd)_gate\.u_icg$} $gate -> side port]} {
        puts "FAIL  $gate: not an SRAM gate of a known kind"
        incr failed
        continue
    }
    set expected [dict get $allowed $mode ${side}_$port]
    set reached [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $reached] == 0} {
        set verdict FAIL
        set note "no clock"
    } elseif {[llength $reached] > 1} {
        set verdict FAIL
        set note "[llength $reached] clocks"
    } elseif {$reached ni $expected} {
        set verdict FAIL
        set note "expected [join $expected { or }]"
    } else {
        set verdict pass
        set note "expected [join $expected { or }]"
    }
    if {$verdict eq "FAIL"} { incr failed }
    set shown [expr {[llength $reached] ? [join $reached " "] : "none"}]
    puts "$verdict  $mode $name: $shown, $note"
    lappend rows [list $gate $shown [string tolower $verdict]]
}
if {[llength $pins] != 16} {
    puts "FAIL  $mode: [llength $pins] SRAM gate clock pins, 16 expected"
    incr failed
}

# Keep the table for the join
set file [open $out/$mode.csv w]
puts $file "gate,clocks,result"
foreach row [lsort -index 0 $rows] { puts $file [join $row ,] }
close $file
puts "result sram_gate_clocks $mode: [llength $rows] gates, $failed failed"
exit [expr {$failed > 0}]
