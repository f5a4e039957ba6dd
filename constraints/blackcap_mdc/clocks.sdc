# blackcap_mdc clocks

# Run every clock at 100 MHz in scan shift
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
    set fab_period 10000.0
    set jtag_period 10000.0
} else {
    set core_period 937.0
    set fab_period 2500.0
    set jtag_period 20000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Keep 3% of each period for jitter and skew at setup, 8 ps at hold
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $jtag_period}] [get_clocks jtag_tck]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Derate cells and nets by 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, as they come with a typical view alone
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold both MBIST flag synchronizers at the flag of the mode. They select
# the BIST side of the spine SRAMs' multiplexers and hold the core and
# fabric logic in reset. A mapped flop shows the flag inverted at QN, where
# synthesis names the register's own output.
proc hold_mbist_flags {flag} {
    foreach register {u_mbist_core_sync.stage2 u_mbist_fab_sync.stage2} {
        if {[get_property [lindex [get_cells $register*] 0] ref_name] eq "register"} {
            # Hold the register at the flag
            set_case_analysis $flag [get_pins $register*/Q]
        } else {
            # Hold the flop's inverted output at the complement of the flag
            set_case_analysis [expr {!$flag}] [get_pins $register*/QN]
        }
    }
}
