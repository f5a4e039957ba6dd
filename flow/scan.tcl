# Scan flop swap

source flow/common.tcl
open_previous

set db [ord::get_db]
set block [ord::get_db_block]

# Tie scan input and enable low until the chains are stitched. One tie cell
# serves all flops here; placement gives each load its own and merges them by
# place.
set tie [odb::dbInst_create $block [$db findMaster $scan(tie_cell)] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $scan(tie_pin)] connect $tie_net

# Swap each DFFHQNx1 for the SDFHx1 of its threshold. The masters differ in
# pins, so the cell is made anew under its name and joined to its nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {^DFFHQNx1_} $name {SDFHx1_} twin]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SI] connect $tie_net
    [$scan_flop findITerm SE] connect $tie_net
    incr swapped
}

# Fail on a flop left without its scan twin
set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQNx1_* [[$inst getMaster] getName]]} { incr left }
}
puts "result scan: $swapped flops swapped to SDFHx1, $left left as DFFHQNx1"
if {$left} { error "flops left without a scan twin" }

save_stage
