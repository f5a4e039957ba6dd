# Pin order of a level
foreach lef $::env(PINS_LEFS) {
  read_lef $lef
}
read_def $::env(PINS_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# Sort every pin to its edge and position along it
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      [list west [expr {$x - [$die xMin]}] $y] \
      [list east [expr {[$die xMax] - $x}] $y] \
      [list south [expr {$y - [$die yMin]}] $x] \
      [list north [expr {[$die yMax] - $y}] $x]]
    set nearest [lindex [lsort -integer -index 1 $distances] 0]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    lappend rows [list [lindex $nearest 0] [lindex $nearest 2] [$bterm getName] $layer $x $y]
  }
}

# Write the pins edge by edge, west and east from south to north, south and
# north from west to east
set out [open $::env(PINS_OUT) w]
puts $out "# Pin order of $design, written by flow/pin_order.tcl from the routed layout"
puts $out "# edge position_um pin layer x_um y_um"
foreach edge {west north east south} {
  set count 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side position name layer x y
    puts $out [format "%s %.3f %s %s %.3f %.3f" $side [expr {double($position) / $unit}] $name $layer \
      [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    incr count
  }
  puts "pin order: $edge $count pins"
}
close $out
exit
