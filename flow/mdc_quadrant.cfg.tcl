# mdc_quadrant layout settings

# Cells that no step may add: the platform's small drives, flops other than
# the scan flop, latches and clock gates
set cells(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL* ICG*
}

# Hold cells, freed for hold repair alone, which would otherwise pad with
# plain buffers
set cells(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Floorplan
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(utilization) 46
# Keep the die within the specification's outline. The SRAM clock gates and
# their enables took the die from 11,170 to 11,221 um2 at 46%.
set floorplan(max_die_area) 11171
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
# Keep each pin edge midway between two M5 tracks. With a track 5 nm inside
# the edge, the router reached the pins only across the SRAM's supply pins.
set macros(pin_grid) M5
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

# Power grid: rails on M1 and M2, straps on M5 and M6, pins on M6. The M5
# straps stand every 1.8 um: the SRAMs take their supply from M4 stripes
# across their width, and at 5.4 um each stripe met one or two M5 straps,
# which left 0.76% of drop at the SRAMs against 0.05 mV in the logic.
#
# The M6 pins stand every 2.7 um. Sign-off feeds a block's supply current
# into the top at the middle of each pin, so each pin's share of it runs
# through one M6 to M7 via stack and up an M7 strap to the nearest M8 strap.
# At 5.4 um that path took 0.9 of the top's 2.6% of drop in MBIST mode, and
# halving each pin's current took the top from 2.62% to 2.07% and this
# partition from 0.24% to 0.16% (own estimates on the placed databases).
set power(pins) {M6}
set power(straps) {
    {M5 0.12 0.072 1.8 0.3}
    {M6 0.288 0.096 2.7 0.513}
}
set power(connects) {
    {M2 M5 {}}
    {M5 M6 {}}
}
set power(macro_grids) {
    {sram fakeregfile_128x64 M4 M5 {}}
}
# Keep supply vias 40 nm (M4 spacing) clear of the macros' signal pins
set power(pin_clearance) 0.040
set power(macro_halo) {2.0 2.0 2.0 2.0}

# Placement: repair serves the functional and the MBIST mode, whose BIST
# paths the functional mode holds off
set place(modes) {func mbist}
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(case_ports) {test_mode scan_en}
set place(density) 0.6
set place(seed) 1
set place(repair_timing) 0

# Scan stitch: chains by clock domain and then by place, with a lockup latch
# where a chain passes from one clock to the next. Synchronizers stay off the
# chains, since a scan path out of a first stage would break the synchronizer.
# So does the MBIST switch's SRAM select, because a shifted select would swap
# the SRAM clocks during shift.
set scan(chains) 9
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(enable_port) scan_en
set scan(flops) SDFH*
set scan(clocks) {core_clk fab_clk}
set scan(exclude) {
    u_core_rst_sync.* u_fab_rst_sync.* u_bist_rst_sync.*
    u_bist_core_sync.* u_bist_fab_sync.* u_bist_drained_sync.* u_sram_bist_sync.*
    sram_bist*
}
set scan(lockup_cell) DLLx1_ASAP7_75t_R
set scan(port_buffer) BUFx4_ASAP7_75t_R
set scan(enable_buffer) BUFx8_ASAP7_75t_R
set scan(strip) 5.0
set scan(max_length) 300
set scan(chain_file) flow/chains/mdc_quadrant.chains

# Timing repair from the clock tree on: every mode at the slow and the fast
# corner
set timing(modes) {func mbist capture shift}
set timing(corners) {SS FF}
set timing(hold_margin) 10.0
set timing(setup_margin) 0.0

# Clock trees. Clock wires are estimated on M5, where the tree runs. The
# gates in front of the SRAM clock pins and the clock mux inputs stay off the
# tree builder, which would put the macros on a tree of their own, and are
# hung on the trees afterwards, each through a buffer of its own. The core_clk
# gates hang on the root's output through a buffer beside the gate, so that
# the SRAMs are clocked before the registers that launch into them. An SRAM input needs
# 50 ps of hold, and hung a level above the leaf nets the SRAMs were clocked
# up to 44 ps after those registers, which took 3,015 hold buffers. The mux
# inputs hang on the clock ports, through a buffer beside the port.
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts(root_buffer) BUFx12_ASAP7_75t_R
set cts(hang) {
    {g_sram*.u_load.u_wr_gate.u_icg/CLK 9 pin}
    {g_sram*.u_store.u_rd_gate.u_icg/CLK 9 pin}
    {u_load_rd_clk_mux.u_mux/A2 port}
    {u_load_rd_clk_mux.u_mux/B2 port}
    {u_store_wr_clk_mux.u_mux/A2 port}
    {u_store_wr_clk_mux.u_mux/B2 port}
}
set cts(hang_buffer) BUFx8_ASAP7_75t_R
set cts(gates) {g_sram*.u_*.u_*_gate.u_icg}
set cts(gate_cell) ICGx4_ASAP7_75t_R
# Each clock mux drives four SRAM clock gates across the core: it moves to
# the middle of its pins and gets a buffer there
set cts(muxes) {u_load_rd_clk_mux.u_mux u_store_wr_clk_mux.u_mux}
set cts(mux_buffer) BUFx12_ASAP7_75t_R
set cts(mux_cell) AO22x2_ASAP7_75t_R

# Routing
set route(adjustment) 0.25
set route(layers) M2-M6
set route(least_slack) -20.0
set route(slew_margin) 10
set route(diode_cell) {}
set route(fill_cells) {DECAPx* FILLER_* FILLERxp5_*}
set route(extraction_rules) rcx_patterns.rules
