# blackcap_mdc layout settings

# Cells that no step may add: the platform's small drives, flops other than
# the scan flop, latches and clock gates
set cells(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL* ICG*
}

# Hold cells, freed for hold repair alone. An HB4xp67 gives about 37 ps at
# FF in 0.10 um2, where plain buffers took two or three BUFx2 of 15 ps each.
set cells(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Floorplan: the four partitions two each side of the spine
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(block) mdc_quadrant
set floorplan(edge) 6.0
set floorplan(spine) 60.0
set floorplan(channel) 12.0
set floorplan(core_margin) 1.08
set floorplan(square) 1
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
# expressions of the die, core and block outlines. The partitions are
# centred from north to south, so the square die's extra height goes into
# the north and south margins.
set macros(rows) {}
set macros(channel) 0
set quad_left {$floorplan(edge)}
set quad_right {$floorplan(edge) + $block_width + $floorplan(spine)}
set quad_lower {($die_height - $floorplan(channel)) / 2 - $block_height}
set quad_upper {($die_height + $floorplan(channel)) / 2}
set spine_east {$floorplan(edge) + $block_width + $floorplan(spine) - $macros(halo)}
set macros(halo) 2.0

# place_macro lifts a macro onto the M4 pitch. Round the upper partitions
# and the tracker down onto it, so that the lift cannot widen the channel or
# push the tracker past the core.
set macros(pitch) 0.048
set upper_quad {floor(([top_of u_quad2] + $floorplan(channel)) / $macros(pitch)) * $macros(pitch)}
set north_end {floor(($core_top - $height) / $macros(pitch)) * $macros(pitch)}
# Stack the SRAMs of the south half with a 4 um gap between them. Abutted,
# the two staging SRAMs left a spacing violation on M4 at the corner of
# their pin edges.
set macros(spots) [list \
    [list u_quad2 MX $quad_left $quad_lower] \
    [list u_quad3 R180 $quad_right $quad_lower] \
    [list u_quad0 R0 $quad_left $upper_quad] \
    [list u_quad1 MY $quad_right $upper_quad] \
    [list u_txn_tracker.u_entries.u_macro R0 "$spine_east - \$width" $north_end] \
    [list u_thread_seq.u_queue.u_macro R0 "$spine_east - \$width" {$core_bottom}] \
    [list u_store_stage.u_data.u_macro R0 "$spine_east - \$width" {[top_of u_thread_seq.u_queue.u_macro] + 2 * $macros(halo)}] \
    [list u_store_stage.u_header.u_macro R0 "$spine_east - \$width" {[top_of u_store_stage.u_data.u_macro] + 2 * $macros(halo)}] \
]

# Leave no rows east of the SRAM column in the channel and in the north and
# south margins. The tracker, the staging SRAMs and the queue close those
# areas off from the spine but for 2 um gaps at the SRAMs' east edge, so
# that every cell placed there reaches the spine logic through a gap.
set east_from {$floorplan(edge) + $block_width + $floorplan(spine)}
set east_to {$floorplan(edge) + 2 * $block_width + $floorplan(spine)}
set macros(cleared) [list \
    [list $east_from {($die_height - $floorplan(channel)) / 2} $east_to $quad_upper] \
    [list $east_from {($die_height + $floorplan(channel)) / 2 + $block_height} {$die_width} {$die_height}] \
    [list $east_from 0 {$die_width} $quad_lower] \
]

# Pins: the network port on the north edge of the spine, the register port,
# TAP, resets, clocks and test on its south edge, and each quadrant's fabric
# ports on the die edge beside it. A quadrant's scan ports (bits 9q to
# 9q + 8) join its fabric ports there. The top's own chains follow the core
# from south to north, so the chains on bits 36 to 49 lie in the south half
# and take the south edge. Bits 50 to 63 take the north edge beside the
# network port. The fab_clk flops sit in the middle of chains 62 and 63,
# which begin and end on the last core_clk flops in the north.
proc scan_ports {first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
    }
    return $names
}
set spine_from {$floorplan(edge) + $block_width + $macros(halo)}
set spine_to {$floorplan(edge) + $block_width + $floorplan(spine) - $macros(halo)}
set upper_from $quad_upper
set upper_to {($die_height + $floorplan(channel)) / 2 + $block_height}
set lower_from $quad_lower
set lower_to {($die_height - $floorplan(channel)) / 2}
set pins(sides) [list \
    [list top $spine_from $spine_to [concat {noc_*} [scan_ports 50 63]]] \
    [list left $upper_from $upper_to [concat {fab_q0_*} [scan_ports 0 8]]] \
    [list right $upper_from $upper_to [concat {fab_q1_*} [scan_ports 9 17]]] \
    [list left $lower_from $lower_to [concat {fab_q2_*} [scan_ports 18 26]]] \
    [list right $lower_from $lower_to [concat {fab_q3_*} [scan_ports 27 35]]] \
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
# supply-only straps on M8 and M9. Each rail has an M8 and an M9 strap every
# 6.25 um, which divides the bump pitch, so that every pad lands on two or
# three straps of its own rail in each direction. VSS straps stand 1.5625 um
# past each bump centre and VDD straps as far before it, 1.125 um apart, just
# over the wide-wire spacing of both layers. The offsets count from the
# core's edge to the first strap, which is VSS.
#
# Sign-off feeds each supply pin of a hardened block or SRAM at the middle of
# the pin's shape, so all of a partition's current enters the top along the
# vertical line through its middle. The offset gives the middle of the first
# strap, which is VSS: its middle stands 0.672 um before that line, and the
# VDD strap's 0.128 um after it, so the VDD strap covers the line and the VSS
# strap ends 0.4 um before it. From each pin the current climbs one M6 to M7
# via stack and runs along an M7 strap to the nearest M8 strap of its net. At 10.8 um the pin middles lay 2.9 um of M6
# from the nearest strap, which took 9 mV of the 19.4 mV worst drop. With the
# partitions' pins every 5.4 um the M7 path took 0.9 of 2.6% in MBIST mode,
# and pins every 2.7 um brought VSS from 2.62% to 2.03% there (own estimate on
# the placed top, partitions at 64 mW). M7 pairs every 2.7 um gave 1.85%,
# but the longest core_clk arrival then grew from 495 to 523 ps at SS, the
# network inputs took six hold buffers each, and setup fell to -0.3 ps.
# M5 straps at 2.7 um, for the spine SRAMs' M4 pins, overflowed global
# routing by 48,402 tracks at first and left -24 ps of setup after repair.
set power(pins) {M9}
set bump_strap_x {fmod(($die_width - ($ir(bumps) - 1) * $ir(bump_pitch)) / 2 + 1.5625 - $core_left, 6.25)}
set bump_strap_y {fmod(($die_width - ($ir(bumps) - 1) * $ir(bump_pitch)) / 2 + 1.5625 - $core_bottom, 6.25)}
set m7_offset {fmod($block_middle_x - 0.672 - $core_left + 54.0, 5.4)}
# The M5 pairs stand 1.0 um inside the tracker SRAM's pin edge, and 0.8 and
# 1.1 um clear of the other spine SRAMs' pin edges. A pair counted from the
# core's edge moved with the partitions' width, and when it lay 0.06 um
# inside the tracker's pin edge the vias beside its signal pins were taken
# out and its VSS drop rose from 14.3 to 18.8 mV.
set power(anchor) u_txn_tracker.u_entries.u_macro
set m5_offset {fmod($anchor_left + 1.0 - $core_left, 5.4)}
set power(straps) [list \
    [list M5 0.12 0.072 5.4 $m5_offset] \
    {M6 0.288 0.096 5.4 0.513} \
    [list M7 0.544 0.256 5.4 $m7_offset] \
    [list M8 2.0 1.125 6.25 $bump_strap_y] \
    [list M9 2.0 1.125 6.25 $bump_strap_x] \
]
set power(connects) {
    {M2 M5 {}}
    {M5 M6 {}}
    {M6 M7 0.078}
    {M7 M8 {}}
    {M8 M9 0.114}
}
# The tracker SRAM draws nearly full power in every cycle of the peak window
# and its 8.36 um took its supply from one or two M5 pairs of each rail
# (2.07% on VSS, run r14). It gets M5 and M6 pairs of its own every 2.7 um,
# with an M5 pair across the middle of its pins, where sign-off feeds them.
set power(instance_grids) {
    {tracker u_txn_tracker.u_entries.u_macro {{M5 0.12 0.072 2.7 1.384} {M6 0.288 0.096 2.7 1.35}}
        {{M4 M5 {}} {M5 M6 {}} {M6 M7 0.078}}}
}
set power(macro_grids) {
    {blocks mdc_quadrant M6 M7 0.078}
    {sram fake.* M4 M5 {}}
}
# Keep supply vias 40 nm (M4 spacing) clear of the macros' signal pins
set power(pin_clearance) 0.040
set power(macro_halo) {2.0 2.0 2.0 2.0}

# IR estimate at the typical corner, on the placed top. The activity
# stands for the workload's full-rate streams: random data on the ports
# toggles every other cycle, and the logic behind them half as often. The
# SRAMs count at their budget.
set ir(supply) 0.7
set ir(limit_pct) 2.1
set ir(input_activity) 0.5
set ir(activity) 0.25
set ir(macro_mw) {fakeregfile_128x64 1.8 fakeram_256x128 3.0 fakeram7_64x256 4.0}
# Sign-off's resistance for M8 and M9, in kohm per um of a minimum wire
set ir(layer_resistance) {M8 1.0e-2 M9 1.0e-2}
# Bumps on a square array centred on the die, alternating VDD and VSS from
# VDD at the corners. The pads are taken as 16 um across.
set ir(bumps) 5
set ir(bump_pitch) 50.0
set ir(pad) 16.0
set ir(feed_step) 1.0
set ir(feed_layers) {M9 M8}

# Placement: repair serves the functional and the MBIST mode, whose BIST
# paths the functional mode holds off
set place(modes) {func mbist}
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(case_ports) {test_mode scan_en}
set place(density) 0.6
set place(seed) 1
set place(repair_timing) 1

# Spare cells for metal-only changes: a group at the middle of each unit
# that a late change is likely to touch, and one in each 30 um square of the
# core that holds 60 of the top's cells or more, unless a unit's group
# stands within 18 um. At 150 cells the port buffers along the die's east
# and west edges lay up to 130 um from a group. The kit has no MUX2, so an AO22 with a spare
# inverter stands in for one. The flops join the core_clk tree and the scan
# chains with their data input tied. One a group keeps the top's 28 chains
# at 265 flops at most, within 5% of the partition's chains of 252; with two
# they came to 266 and with four to 268.
set spares(units) {u_reg_port u_thread_seq u_agu_load u_agu_store u_txn_tracker u_noc_port u_tap_ctrl}
set spares(step) 30.0
set spares(min_cells) 60
set spares(unit_clearance) 18.0
set spares(skip) TAPCELL*
set spares(clock) core_clk
set spares(mix) {
    SDFHx1_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 2
    AO22x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 2
    XOR2x1_ASAP7_75t_R 1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}
set spares(tie_cell) TIELOx1_ASAP7_75t_R
set spares(tie_pin) L
set spares(tie_loads) 16
set spares(columns) 6
set spares(pitch) 1.0
set spares(revision_high) *u_tie.u_high

# Scan stitch: 28 chains over the top's own flops on port bits 36 to 63, by
# clock domain and then by place, with a lockup latch where a chain passes
# from one clock to the next. The TAP and the reset synchronizers stay off
# the chains. So do the other synchronizers, so that no chain ends on a
# first stage.
set scan(chains) 28
set scan(first_bit) 36
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(enable_port) scan_en
set scan(flops) SDFH*
set scan(clocks) {core_clk fab_clk}
set scan(exclude) {
    u_tap_ctrl.*
    u_core_rst_sync.* u_link_rst_sync.* u_fab_rst_sync.*
    u_mbist_core_sync.* u_mbist_fab_sync.* u_core_ready_sync.*
    u_reg_port.u_core.u_request_sync.* u_reg_port.u_fab.u_acknowledge_sync.*
}
set scan(lockup_cell) DLLx1_ASAP7_75t_R
set scan(port_buffer) BUFx4_ASAP7_75t_R
set scan(enable_buffer) BUFx8_ASAP7_75t_R
set scan(strip) 5.0
set scan(max_length) 300
set scan(chain_file) flow/chains/blackcap_mdc.chains

# Timing repair from the clock tree on: every mode at the slow and the fast
# corner
set timing(modes) {func mbist capture shift}
set timing(corners) {SS FF}
set timing(hold_margin) 10.0
# Keep setup slack at SS that hold repair may not spend. With the hold cells
# freed and no such margin, an HB4xp67 on a 5.5 fF SRAM address net took
# 175 ps at SS and left the path 8 ps over setup.
set timing(hold_setup_margin) 30.0
# Repair setup 15 ps past the limit. On the routed top sign-off read logic
# paths 15 ps better than the flow's own timing, and a margin of 0 left
# sign-off at +26 ps against the +40 ps target.
set timing(setup_margin) 15.0

# Leave the network ports' hold to the routed ECO. Repaired at the clock
# tree and at global route on estimated wires, the inputs took four to six
# buffers each and kept 18 to 39 ps over hold at FF once routed, which cost
# up to 20 ps of setup at SS. The outputs took one hold cell each at the
# clock tree, beside the port's 10 fF load, and kept 39 to 71 ps over hold
# at FF once routed, which left noc_wr_data[81] 21 ps over setup at SS
# (run r17, build 4). Their nets stay untouched through every repair of
# those stages, setup repair included, whose own hold passes gave 16 inputs
# two or three buffers each in run r13.
set timing(hold_at_route) {
    noc_rd_credit noc_wr_credit noc_rsp_valid noc_rsp_tag* noc_rsp_data*
    noc_rd_valid noc_rd_addr* noc_rd_tag* noc_wr_valid noc_wr_addr* noc_wr_mask* noc_wr_data* noc_rsp_credit
}

# Clock trees. The partitions' clock pins stay on the tree, which balances
# them by the insertion delay of their views. The spine SRAMs' clock gates
# stay off the tree builder, which would put the SRAMs on a macro tree of
# their own, and are hung on the register tree afterwards, three levels
# above a leaf net. Hung one level above, where the SRAM pins hung without
# gates, the gate's delay put the SRAMs 72 ps after their launching
# registers at FF, and the repair after the tree took 2,723 hold buffers. On
# one placement, hung two, three and four levels above, the tree's repair
# took 1,986, 1,361 and 1,214 hold buffers, and setup at global route was
# +34.9, +47.8 and +3.7 ps: four levels clock the SRAMs so early that their
# address and data paths lose the setup.
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts(root_buffer) BUFx12_ASAP7_75t_R
set cts(hang_buffer) BUFx4_ASAP7_75t_R
set cts(gates) {u_txn_tracker.u_entries.u_*_gate.u_icg u_thread_seq.u_queue.u_gate.u_icg u_store_stage.u_*.u_gate.u_icg}
set cts(gate_cell) ICGx4_ASAP7_75t_R
set cts(hang) {
    {u_txn_tracker.u_entries.u_wr_gate.u_icg/CLK 3}
    {u_txn_tracker.u_entries.u_rd_gate.u_icg/CLK 3}
    {u_thread_seq.u_queue.u_gate.u_icg/CLK 3}
    {u_store_stage.u_data.u_gate.u_icg/CLK 3}
    {u_store_stage.u_header.u_gate.u_icg/CLK 3}
}
set cts(muxes) {}
# Bound the skew of every tree. Left free, the builder spread the top's
# core_clk registers from 187 to 437 ps for setup at SS. Sign-off then found
# two network port registers 76 ps after their mean clock arrival, and the
# hold repair had paid for that with up to six buffers an input.
set cts(max_skew) 40.0
# Registers of the network inputs, whose hold budgets count from the mean
# arrival, moved to an earlier leaf net within 30 um when their clock comes
# over 8 ps after the mean (at most six more loads on a leaf)
set cts(balance) {u_noc_port.rsp_*/CLK u_noc_port.*credit*/CLK}
set cts(balance_clock) core_clk
set cts(balance_limit) 8.0
set cts(balance_radius) 30.0
set cts(balance_loads) 6

# Routing
set route(adjustment) 0.10
set route(layers) M2-M7
set route(least_slack) -20.0
set route(slew_margin) 10
# Mend slews, then hold at the network ports, on the extracted wires of the
# detailed routes, in stages of their own before finish
set route(eco) 1
# Hold cells of the routed ECO, fastest first, each with its delay in ps at
# FF from the kit's tables (mean of rise and fall at 10 ps input slew and
# 0.72 fF). scripts/hold_cell_delays.py writes the list: it keeps the
# cells that no other beats with as much delay at FF for less at SS, and
# leaves out HB4xp67_ASAP7_75t_R, whose delay two of the kept cells give for
# less at SS. With the four RVT cells alone, the steps of 8 ps left the
# network inputs 10 ps over the hold margin at FF (median), and an HB4xp67
# took 108 ps of noc_rsp_data[37]'s setup at SS for 46 ps of hold at FF
# (run r17, build 4).
set route(eco_hold_cells) {
    HB1xp67_ASAP7_75t_SL 11.1
    HB1xp67_ASAP7_75t_L 12.7
    HB2xp67_ASAP7_75t_SL 16.8
    HB2xp67_ASAP7_75t_L 19.1
    HB3xp67_ASAP7_75t_SL 23.0
    HB3xp67_ASAP7_75t_L 26.2
    HB4xp67_ASAP7_75t_SL 30.1
    HB4xp67_ASAP7_75t_L 34.3
}
# Aim 4 ps over hold at the network ports, timed at FF alone on the routes as
# sign-off extracts them. On the router's own extraction the ECO's figure
# lay up to 17 ps above sign-off's (8.5 ps on noc_rsp_data[229] in run
# r14), because it timed the long core_clk nets of the tree early.
set route(eco_hold_margin) 4.0
set route(eco_hold_passes) 8
# Setup slack that the routed ECO aims for at SS by sizes and thresholds
set route(eco_setup_margin) 5.0
set route(diode_cell) {}
set route(fill_cells) {DECAPx* FILLER_* FILLERxp5_*}
set route(extraction_rules) rcx_patterns.rules
