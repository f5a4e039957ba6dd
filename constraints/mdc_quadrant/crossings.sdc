# mdc_quadrant crossings

# Bound core_rst_n, bist_rst_n and bist_mode by a core_clk period, the
# fastest clock of their synchronizers. In test mode the resets pass their
# synchronizers, and the bound holds on those paths too.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n bist_rst_n bist_mode}]
# Bound fab_rst_n by a fab_clk period, the clock of its synchronizer
set_max_delay -ignore_clock_latency $fab_period -from [get_ports fab_rst_n]
# Leave hold out on the asynchronous inputs, whose synchronizers take any
# arrival
set_false_path -hold -from [get_ports {core_rst_n bist_rst_n bist_mode fab_rst_n}]

# MBIST switch synchronizers
set first_stages [get_pins {u_bist_drained_sync.stage1*/D u_sram_bist_sync.stage1*/D}]
# Bound the drained flag into core_clk and the SRAM select back into fab_clk
# by a core_clk period, the fastest clock at either first stage
set_max_delay -ignore_clock_latency $core_period -to $first_stages
# Leave hold out at the first stages, which take any arrival
set_false_path -hold -to $first_stages

# Keep the MBIST gates on the load SRAM read data as cells of their own, so
# that the held flags cut the paths at them. Synthesis would otherwise fold
# each gate into the comparators or the read mux, where the timer no longer
# sees the held input.
set_dont_touch [get_nets {load_bist_data* u_fab_rd_port.gated*}]
# Keep the BIST and functional terms of each SRAM port enable apart for the
# same reason. The enable drives the port's clock gate, which the clock mux
# clocks by fab_clk or core_clk.
set_dont_touch [get_nets {g_sram*.u_*.*_bist_term g_sram*.u_*.*_func_term}]

# Bound the scan path through each lockup latch by a core_clk period outside
# shift. The latches pass a chain from core_clk to fab_clk and back, and with
# scan_en held low the flop behind each takes its functional input, so the
# path only needs a bound as a crossing. In shift the clocks run alike and
# the path is timed by its clocks.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {$sdc_mode ne "shift" && [llength $lockups]} {
    set_max_delay -ignore_clock_latency $core_period -through $lockups
    set_false_path -hold -through $lockups
}
