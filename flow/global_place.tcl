# Global placement

source flow/common.tcl
open_previous $place(modes)

# Buffer the ports. Ports under case analysis are passed over by
# buffer_ports, so they get theirs one by one.
buffer_ports -buffer_cell $place(port_buffer)
foreach name $place(case_ports) {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell $place(port_buffer) -net [$net getName] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Place the cells with timing
global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# Share the scan tie cells by place: one tie cell for each few flops of a
# bin of the core, standing amid them, within the tie cell's load limit.
# The one that drove them all goes. The nets are kept whole, as repair
# would give every load a tie cell of its own.
set db [ord::get_db]
set block [ord::get_db_block]
set bin [ord::microns_to_dbu $scan(tie_bin)]
set shared [$block findNet scan_tie_low]
set bins {}
foreach iterm [$shared getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $scan(tie_cell)} continue
    lassign [$inst getLocation] x y
    dict lappend bins [expr {$x / $bin}]_[expr {$y / $bin}] $iterm
}
odb::dbInst_destroy [$block findInst scan_tie_low]
set ties 0
dict for {key iterms} $bins {
    for {set first 0} {$first < [llength $iterms]} {incr first $scan(tie_loads)} {
        set name scan_tie_low_${key}_$first
        set net [odb::dbNet_create $block $name]
        set x 0
        set y 0
        set group [lrange $iterms $first [expr {$first + $scan(tie_loads) - 1}]]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        set tie [odb::dbInst_create $block [$db findMaster $scan(tie_cell)] $name]
        [$tie findITerm $scan(tie_pin)] connect $net
        $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
        $net setDoNotTouch 1
        incr ties
    }
}
odb::dbNet_destroy $shared
puts "result global_place: $ties scan tie cells"

# Add the spare cells where the settings ask for them
if {[info exists spares(mix)]} { source flow/spares.tcl }

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Buffer again each input that switches and whose port buffer the placer's
# own repair took away, and mark that buffer in the database so that no later
# repair removes it. In run r17 core_rst_n lost its buffer here, and again in
# the setup repair of detailed placement, and sign-off wants one at every
# port that switches.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $name in $place(case_ports)} continue
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $place(port_buffer) -net [[$bterm getNet] getName] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    puts "result global_place: $name buffered again by [$buffer getName]"
}

report_setup
save_stage
