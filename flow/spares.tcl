# Spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set step [ord::microns_to_dbu $spares(step)]

proc top_of_name {name} { lindex [split [string map {\\ {}} $name] .] 0 }

# Collect the top's own logic cells by place and by unit
set logic {}
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match $spares(skip) [$master getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    lappend logic [list $x $y]
    set unit [top_of_name [$inst getName]]
    if {$unit in $spares(units)} { dict lappend units $unit $x $y }
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Put a group at the middle of each unit's cells
set groups {}
foreach unit $spares(units) {
    if {![dict exists $units $unit]} { error "spares: unit $unit has no placed cells" }
    set xs {}
    set ys {}
    foreach {x y} [dict get $units $unit] {
        lappend xs $x
        lappend ys $y
    }
    lappend groups [list $unit [median $xs] [median $ys]]
}

# Add a group in each square of the core that holds enough of the top's
# cells, at their centroid, unless a unit's group stands near
set squares [dict create]
foreach point $logic {
    lassign $point x y
    dict lappend squares [expr {$x / $step}],[expr {$y / $step}] $x $y
}
set clearance [ord::microns_to_dbu $spares(unit_clearance)]
foreach key [lsort -dictionary [dict keys $squares]] {
    set coords [dict get $squares $key]
    set count [expr {[llength $coords] / 2}]
    if {$count < $spares(min_cells)} continue
    set sum_x 0
    set sum_y 0
    foreach {x y} $coords {
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set near 0
    foreach group [lrange $groups 0 [expr {[llength $spares(units)] - 1}]] {
        lassign $group - unit_x unit_y
        if {hypot($x - $unit_x, $y - $unit_y) < $clearance} { set near 1 }
    }
    if {!$near} { lappend groups [list spine $x $y] }
}

# Hang the flops on the clock port's net. The scan stitch connects their
# scan input and enable.
set clock_net [[$block findBTerm $spares(clock)] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Build each group: the mix close together, inputs on tie cells of the
# group and outputs open. The flops stay free of dont_touch, which stops the
# clock tree builder.
set index 0
set total 0
set area 0
foreach group $groups {
    lassign $group unit x y
    set prefix spare_$index
    set inputs {}
    set gates {}
    set placed 0
    foreach {master_name count} $spares(mix) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $master_name _] 0]]_$copy]
            set column [expr {$placed % $spares(columns)}]
            set row [expr {$placed / $spares(columns)}]
            $inst setLocation [expr {$x + $column * [ord::microns_to_dbu $spares(pitch)]}] [expr {$y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr placed
            incr total
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                set iterm [$inst findITerm [$mterm getName]]
                switch -- [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    SI - SE {}
                    default { lappend inputs $iterm }
                }
            }
            if {![$master isSequential]} { lappend gates $inst }
        }
    }

    # Tie the inputs, a few loads a tie cell. The net takes a name of its
    # own, because a net named as its tie cell stops the netlist reader of
    # sign-off (a cell and a signal of the same name).
    set tie_master [$db findMaster $spares(tie_cell)]
    for {set first 0} {$first < [llength $inputs]} {incr first $spares(tie_loads)} {
        set name ${prefix}_tie_[expr {$first / $spares(tie_loads)}]
        set net [odb::dbNet_create $block ${name}_out]
        set tie [odb::dbInst_create $block $tie_master $name]
        [$tie findITerm $spares(tie_pin)] connect $net
        $tie setLocation [expr {$x - [ord::microns_to_dbu $spares(pitch)]}] [expr {$y + ($first / $spares(tie_loads)) * $row_height}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        foreach iterm [lrange $inputs $first [expr {$first + $spares(tie_loads) - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr total
        set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight]}]
    }
    foreach inst $gates { $inst setDoNotTouch 1 }
    puts [format "result spares: %s at %.1f %.1f (%s)" $prefix [microns $x] [microns $y] $unit]
    incr index
}
set dbu [$block getDbUnitsPerMicron]
puts [format "result spares: %d groups, %d cells, %.1f um2" $index $total [expr {double($area) / $dbu / $dbu}]]

# Stand each revision bit's unused tie cell beside the one that drives the
# bit, so that one short strap can move the bit between them
set pairs 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spares(revision_high) $name]} continue
    set twin [$block findInst [string range $name 0 end-4]low]
    if {$twin eq "NULL"} { error "spares: $name has no tie-low twin" }
    set high_net [[$inst findITerm H] getNet]
    set driving [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1 ? $inst : $twin}]
    set other [expr {$driving eq $inst ? $twin : $inst}]
    lassign [$driving getLocation] x y
    $other setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
    $other setPlacementStatus PLACED
    foreach tie [list $inst $twin] { $tie setDoNotTouch 1 }
    set bit_net [[$driving findITerm [expr {$driving eq $inst ? "H" : "L"}]] getNet]
    if {$bit_net eq "NULL"} { error "spares: neither tie of $name drives a net" }
    $bit_net setDoNotTouch 1
    incr pairs
}
puts "result spares: $pairs revision tie pairs"
