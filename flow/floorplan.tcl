# Floorplan

source flow/common.tcl

read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# Sum the areas as they stand after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [regsub {^DFFHQNx1_} [$master getName] {SDFHx1_}]
    if {$twin ne [$master getName]} {
        set master [$db findMaster $twin]
        incr flops
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set tap [$db findMaster $floorplan(tap_cell)]
set site_width [microns [[$tap getSite] getWidth]]
set row_height [microns [[$tap getSite] getHeight]]
set tap_area [expr {[microns [$tap getWidth]] * $row_height}]

# Fix the core by the utilization and aspect of the plan. Taps and the area
# that placement adds count in, so the placed design lands on the target.
proc core_for_utilization {cell_area macro_area tap_area site_width row_height} {
    global floorplan tapcell
    set target [expr {$floorplan(utilization) / 100.0}]
    set aspect $floorplan(aspect)
    set grown [expr {$cell_area * (1.0 + $floorplan(growth)) + $macro_area}]
    set core_area [expr {$grown / $target}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_width [expr {sqrt($core_area / $aspect)}]
        set rows [expr {int(ceil($aspect * $core_width / $row_height))}]
        set taps [expr {$rows * (int(ceil($core_width / $tapcell(distance))) + 2)}]
        set core_area [expr {($grown + $taps * $tap_area) / $target}]
    }
    set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
    set rows [expr {int(round($aspect * $core_width / $row_height))}]

    # Narrow the core, a site at a time, until the die fits the largest area
    # that the settings allow
    if {[info exists floorplan(max_die_area)]} {
        set margin $floorplan(core_margin)
        while {($core_width + 2 * $margin) * ($rows * $row_height + 2 * $margin) > $floorplan(max_die_area)} {
            set core_width [expr {$core_width - $site_width}]
            set rows [expr {int(round($aspect * $core_width / $row_height))}]
        }
    }
    list $core_width [expr {$rows * $row_height}]
}

# Frame the blocks: two columns of two beside the spine, with the channel
# between the rows and the margin at the die edge
proc core_for_blocks {margin site_width row_height} {
    global floorplan
    set master [[ord::get_db] findMaster $floorplan(block)]
    set width [expr {2 * $floorplan(edge) + 2 * [microns [$master getWidth]] + $floorplan(spine)}]
    set height [expr {2 * $floorplan(edge) + 2 * [microns [$master getHeight]] + $floorplan(channel)}]

    # Square the die on its longer side. The macro settings centre the
    # blocks, so the added length goes into the margins at both ends.
    if {[info exists floorplan(square)] && $floorplan(square)} {
        set width [expr {max($width, $height)}]
        set height $width
    }
    set core_width [expr {floor(($width - 2 * $margin) / $site_width) * $site_width}]
    set core_height [expr {floor(($height - 2 * $margin) / $row_height) * $row_height}]
    list $core_width $core_height $width $height
}

set margin $floorplan(core_margin)
if {[info exists floorplan(block)]} {
    lassign [core_for_blocks $margin $site_width $row_height] core_width core_height die_width die_height
} else {
    lassign [core_for_utilization $cell_area $macro_area $tap_area $site_width $row_height] core_width core_height
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
}
set rows [expr {int(round($core_height / $row_height))}]

puts [format "result floorplan: cells %.1f um2 (%d flops as scan), macros %.1f um2" \
    $cell_area $flops $macro_area]
puts [format "result floorplan: die %.3f x %.3f um, core %.3f x %.3f um at %.3f %.3f, %d rows" \
    $die_width $die_height $core_width $core_height $margin $margin $rows]

# Make the die, the rows and the tracks
initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
apply_routing_layers

save_stage
