# mdc_quadrant layout settings

# Cells that no step may add: the platform's small drives, flops other than
# the scan flop, latches and clock gates
set cells(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL* ICG*
}

# Floorplan
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(utilization) 46
set floorplan(aspect) 1.2
set floorplan(core_margin) 1.08
# Count in the port buffers, scan tie cells and repair that placement adds,
# as measured on the first placements
set floorplan(growth) 0.066
set routing(signal) M2-M6
set routing(clock) M4-M6
set routing(top) M6

# Scan swap
set scan(tie_cell) TIELOx1_ASAP7_75t_R
set scan(tie_pin) L
set scan(tie_bin) 8.0
set scan(tie_loads) 16

# Macros: load SRAMs along the north edge and store SRAMs along the south
# edge, in pairs whose pin edges (left in R0) face a shared channel
set macros(rows) {
    {g_sram*.u_load.u_macro north {MY R0 MY R0}}
    {g_sram*.u_store.u_macro south {R180 MX R180 MX}}
}
set macros(channel) 10.0
# Step a north row down by the M4 pitch where snapping lifted it
set macros(step) 0.048
set macros(spots) {}

# Pins: fabric ports on the outer long edge, spine ports on the inner one
set pins(sides) {
    {left * * {fab_*}}
    {right * * {*}}
}
set pins(horizontal) {M4}
set pins(vertical) {M5}
set pins(corner_avoidance) 2.0
set pins(min_distance) 2

# Tap cells
set tapcell(cell) TAPCELL_ASAP7_75t_R
set tapcell(distance) 25
set tapcell(halo) 2.0

# Power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
set power(pins) {M6}
set power(straps) {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
}
set power(connects) {
    {M2 M5 {}}
    {M5 M6 {}}
}
set power(macro_grids) {
    {sram fakeregfile_128x64 M4 M5 {}}
}
set power(macro_halo) {2.0 2.0 2.0 2.0}

# Placement: repair serves the functional and the MBIST mode, whose BIST
# paths the functional mode holds off
set place(modes) {func mbist}
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(case_ports) {test_mode scan_en}
set place(density) 0.6
set place(seed) 1
set place(repair_timing) 0
