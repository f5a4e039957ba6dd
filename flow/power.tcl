# Power grid

source flow/common.tcl
open_previous

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails along the rows and straps up to the top supply layer
define_pdn_grid -name core -voltage_domains CORE -pins $power(pins)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Measure the die, the core and the middle of the first hardened block,
# which a strap's offset may name
set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] dx]]
set core_left [microns [[$block getCoreArea] xMin]]
set core_bottom [microns [[$block getCoreArea] yMin]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set block_middle_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    break
}
# Measure the left edge of the macro that the settings anchor the spine
# straps to, which a strap's offset may name too
if {[info exists power(anchor)]} {
    set anchor_left [microns [[[$block findInst $power(anchor)] getBBox] xMin]]
}

foreach strap $power(straps) {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr $offset]
}
add_pdn_connect -grid core -layers {M1 M2}
foreach connect $power(connects) {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# Give the named macros straps of their own over them and their halo,
# joined down to their pins and up to the core's straps
if {[info exists power(instance_grids)]} {
    foreach grid $power(instance_grids) {
        lassign $grid name instance straps connects
        define_pdn_grid -name $name -voltage_domains CORE -macro -instances $instance -halo $power(macro_halo)
        foreach strap $straps {
            lassign $strap layer width spacing pitch offset
            add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr $offset]
        }
        foreach connect $connects {
            lassign $connect lower upper cut_pitch
            if {$cut_pitch eq ""} {
                add_pdn_connect -grid $name -layers [list $lower $upper]
            } else {
                add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
            }
        }
    }
}

# Join each kind of macro to the straps that pass over it
foreach grid $power(macro_grids) {
    lassign $grid name masters lower upper cut_pitch
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters -halo $power(macro_halo)
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

pdngen -failed_via_report $build/power.failed_vias

# Take out the supply vias beside the macros' signal pins. A strap across a
# macro's pin edge gets a via at the end of each supply stripe there, 31 nm
# from the next signal pin, where M4 needs 40 nm.
if {[info exists power(pin_clearance)]} {
    set clearance [expr {round($power(pin_clearance) * [$block getDbUnitsPerMicron])}]
    set blocks_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set signal_pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { lappend signal_pins [$iterm getBBox] }
        }
        lappend blocks_pins [list [$inst getBBox] $signal_pins]
    }
    set removed 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set x0 [expr {[$sbox xMin] - $clearance}]
                set y0 [expr {[$sbox yMin] - $clearance}]
                set x1 [expr {[$sbox xMax] + $clearance}]
                set y1 [expr {[$sbox yMax] + $clearance}]
                set near 0
                foreach macro $blocks_pins {
                    lassign $macro outline signal_pins
                    if {$x1 <= [$outline xMin] || $x0 >= [$outline xMax] || $y1 <= [$outline yMin] || $y0 >= [$outline yMax]} continue
                    foreach pin $signal_pins {
                        if {$x1 > [$pin xMin] && $x0 < [$pin xMax] && $y1 > [$pin yMin] && $y0 < [$pin yMax]} { set near 1 }
                    }
                }
                if {$near} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    puts "result power: $removed supply vias taken out beside macro signal pins"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
