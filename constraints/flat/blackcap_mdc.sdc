# blackcap_mdc flat additions

# Read this file after one of the top's mode SDCs, whose sdc_mode and
# periods it takes. It applies, in every partition copy of a flat netlist,
# the constraints that only the partition's own SDC holds.

set mbist_flag [expr {$sdc_mode eq "mbist"}]

foreach partition {u_quad0 u_quad1 u_quad2 u_quad3} {
    # Hold the SRAM select and its fab_clk copy at the flag of the mode. The
    # routed flops show the flag inverted at QN.
    foreach register {sram_bist u_sram_bist_sync.stage2} {
        set_case_analysis [expr {!$mbist_flag}] [get_pins $partition/$register*/QN]
    }

    # Stop the clock that the fabric-side SRAM clock muxes leave out, at the
    # SRAM clock gates. The timer passes both clocks through each mux gate
    # whatever its select.
    set sram_gates [get_pins [list $partition/g_sram*.u_load.u_rd_gate.u_icg/CLK $partition/g_sram*.u_store.u_wr_gate.u_icg/CLK]]
    set left_out [expr {$mbist_flag ? "fab_clk" : "core_clk"}]
    set_sense -type clock -stop_propagation -clocks [get_clocks $left_out] $sram_gates

    # Bound the MBIST switch's drained flag into core_clk and the SRAM select
    # back into fab_clk by a core_clk period, and leave hold out at their
    # first stages, as the partition does
    set first_stages [get_pins [list $partition/u_bist_drained_sync.stage1*/D $partition/u_sram_bist_sync.stage1*/D]]
    set_max_delay -ignore_clock_latency $core_period -to $first_stages
    set_false_path -hold -to $first_stages

    # Bound the resets and the MBIST flag through the partition's pins by the
    # sum of the two levels' bounds. The top holds its part to one period up
    # to the pin and the partition its own part to one period from it. Here
    # the top's bounds to these pins end no path, and its bound from the
    # reset ports would hold both parts together to one period, which in
    # test mode, where both levels' synchronizers are passed, neither level
    # budgets for.
    set core_inputs [get_pins [list $partition/core_rst_n $partition/bist_rst_n $partition/bist_mode]]
    set fabric_inputs [get_pins $partition/fab_rst_n]
    set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -through $core_inputs
    set_max_delay -ignore_clock_latency [expr {2 * $fab_period}] -through $fabric_inputs
    set reset_ports [get_ports {core_rst_n noc_rst_n}]
    set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $reset_ports -through $core_inputs
    set_max_delay -ignore_clock_latency [expr {2 * $fab_period}] -from [get_ports fab_rst_n] -through $fabric_inputs
    set_false_path -hold -through [concat $core_inputs $fabric_inputs]

    # Bound the paths through the lockup latches outside shift
    set lockups [get_pins -quiet $partition/scan_lockup_*/Q]
    if {$sdc_mode ne "shift" && [llength $lockups]} {
        set_max_delay -ignore_clock_latency $core_period -through $lockups
        set_false_path -hold -through $lockups
    }
}
