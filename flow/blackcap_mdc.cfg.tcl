# blackcap_mdc layout settings

# Cells that no step may add: the platform's small drives, flops other than
# the scan flop, latches and clock gates
set cells(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL* ICG*
}

# Floorplan: the four partitions two each side of the spine
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(block) mdc_quadrant
set floorplan(edge) 2.0
set floorplan(spine) 52.0
set floorplan(channel) 12.0
set floorplan(core_margin) 1.08
set routing(signal) M2-M7
set routing(clock) M4-M7
set routing(top) M7

# Scan swap
set scan(tie_cell) TIELOx1_ASAP7_75t_R
set scan(tie_pin) L
set scan(tie_bin) 8.0
set scan(tie_loads) 16

# Partitions, then the spine SRAMs along the spine's east side with their
# pin edges (left in R0) toward the spine logic. Positions are Tcl
# expressions of the core and block outlines.
set macros(rows) {}
set macros(channel) 0
set quad_left {$floorplan(edge)}
set quad_right {$floorplan(edge) + $block_width + $floorplan(spine)}
set quad_lower {$floorplan(edge)}
set quad_upper {$floorplan(edge) + $block_height + $floorplan(channel)}
set spine_east {$floorplan(edge) + $block_width + $floorplan(spine) - $macros(halo)}
set macros(halo) 2.0
set macros(spots) [list \
    [list u_quad0 R0 $quad_left $quad_upper] \
    [list u_quad1 MY $quad_right $quad_upper] \
    [list u_quad2 MX $quad_left $quad_lower] \
    [list u_quad3 R180 $quad_right $quad_lower] \
    [list u_txn_tracker.u_entries.u_macro R0 "$spine_east - \$width" {$core_top - $height}] \
    [list u_thread_seq.u_queue.u_macro R0 "$spine_east - \$width" {$core_bottom}] \
    [list u_store_stage.u_data.u_macro R0 "$spine_east - \$width" {[top_of u_thread_seq.u_queue.u_macro] + 2 * $macros(halo)}] \
    [list u_store_stage.u_header.u_macro R0 "$spine_east - \$width" {[top_of u_store_stage.u_data.u_macro]}] \
]

# Pins: the network port on the north edge of the spine, the register port,
# TAP, resets, clocks and test on its south edge, and each quadrant's fabric
# ports on the die edge beside it
set spine_from {$floorplan(edge) + $block_width + $macros(halo)}
set spine_to {$floorplan(edge) + $block_width + $floorplan(spine) - $macros(halo)}
set upper_from {$floorplan(edge) + $block_height + $floorplan(channel)}
set upper_to {$floorplan(edge) + 2 * $block_height + $floorplan(channel)}
set lower_from {$floorplan(edge)}
set lower_to {$floorplan(edge) + $block_height}
set pins(sides) [list \
    [list top $spine_from $spine_to {noc_*}] \
    [list left $upper_from $upper_to {fab_q0_*}] \
    [list right $upper_from $upper_to {fab_q1_*}] \
    [list left $lower_from $lower_to {fab_q2_*}] \
    [list right $lower_from $lower_to {fab_q3_*}] \
    [list bottom $spine_from $spine_to {*}] \
]
set pins(horizontal) {M4 M6}
set pins(vertical) {M5 M7}
set pins(corner_avoidance) 2.0
set pins(min_distance) 2

# Tap cells
set tapcell(cell) TAPCELL_ASAP7_75t_R
set tapcell(distance) 25
set tapcell(halo) 2.0

# Power grid: rails on M1 and M2, straps on M5 to M7 for the spine, and wide
# supply-only straps on M8 and M9
set power(pins) {M9}
set power(straps) {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
    {M7 0.544 0.256 10.8 1.0}
    {M8 1.6 1.0 21.6 2.0}
    {M9 1.6 1.0 21.6 2.0}
}
set power(connects) {
    {M2 M5 {}}
    {M5 M6 {}}
    {M6 M7 0.078}
    {M7 M8 {}}
    {M8 M9 0.114}
}
set power(macro_grids) {
    {blocks mdc_quadrant M6 M7 0.078}
    {sram fake.* M4 M5 {}}
}
set power(macro_halo) {2.0 2.0 2.0 2.0}

# Placement: repair serves the functional and the MBIST mode, whose BIST
# paths the functional mode holds off
set place(modes) {func mbist}
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(case_ports) {test_mode scan_en}
set place(density) 0.6
set place(seed) 1
set place(repair_timing) 1
