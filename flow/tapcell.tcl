# Tap cells

source flow/common.tcl
open_previous

# Place taps and end caps, cutting the rows around each macro
tapcell -distance $tapcell(distance) \
    -tapcell_master $tapcell(cell) -endcap_master $tapcell(cell) \
    -halo_width_x $tapcell(halo) -halo_width_y $tapcell(halo)

# Count the taps
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tapcell(cell)} { incr taps }
}
puts "result tapcell: $taps taps"

save_stage
