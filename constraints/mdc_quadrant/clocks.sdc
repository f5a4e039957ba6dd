# mdc_quadrant clocks

# Run every clock at 100 MHz in scan shift
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
    set fab_period 10000.0
} else {
    set core_period 937.0
    set fab_period 2500.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Keep 3% of each period for jitter and skew at setup, 8 ps at hold
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Derate cells and nets by 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, as they come with a typical view alone
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold the SRAM select and its fab_clk copy at the flag of the mode.
# sram_bist selects the fabric-side SRAM clocks and opens the comparators'
# gate, and its copy shuts the fabric read port's gate, so in every mode one
# reader of each SRAM is held off. The states between, where the two differ,
# last only while the fabric ports are stopped and drained and the BIST
# engine is idle, and no mode times them. A mapped flop shows the flag
# inverted at QN, where synthesis names the register's own output.
proc hold_mbist_flags {flag} {
    foreach register {sram_bist u_sram_bist_sync.stage2} {
        if {[get_property [lindex [get_cells $register*] 0] ref_name] eq "register"} {
            # Hold the register at the flag
            set_case_analysis $flag [get_pins $register*/Q]
        } else {
            # Hold the flop's inverted output at the complement of the flag
            set_case_analysis [expr {!$flag}] [get_pins $register*/QN]
        }
    }
    set sram_gates [get_pins {g_sram*.u_load.u_rd_gate.u_icg/CLK g_sram*.u_store.u_wr_gate.u_icg/CLK}]
    set left_out [expr {$flag ? "fab_clk" : "core_clk"}]
    # Stop the clock that the SRAM clock muxes leave out, at the SRAM clock
    # gates. Synthesis builds each mux as a hazard-free gate, through which
    # the timer passes both clocks whatever the select.
    set_sense -type clock -stop_propagation -clocks [get_clocks $left_out] $sram_gates
}
