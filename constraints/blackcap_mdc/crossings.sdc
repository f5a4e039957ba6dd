# blackcap_mdc crossings

# Asynchronous inputs
# Bound core_rst_n and noc_rst_n by a core_clk period, the clock of their
# synchronizers. In test mode the resets pass their synchronizers, and the
# bound holds on those paths too.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n noc_rst_n}]
# Bound fab_rst_n by a fab_clk period, the clock of its synchronizer
set_max_delay -ignore_clock_latency $fab_period -from [get_ports fab_rst_n]
# Bound jtag_trst_n, which clears the TAP's flops directly, by a jtag_tck
# period
set_max_delay -ignore_clock_latency $jtag_period -from [get_ports jtag_trst_n]
# Leave hold out on the asynchronous inputs, whose synchronizers and
# asynchronous clears take any arrival
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n fab_rst_n jtag_trst_n}]

# Synchronizers
set first_stages [get_pins {u_mbist_core_sync.stage1*/D u_mbist_fab_sync.stage1*/D
    u_core_ready_sync.stage1*/D u_reg_port.u_core.u_request_sync.stage1*/D
    u_reg_port.u_fab.u_acknowledge_sync.stage1*/D u_tap_ctrl.u_done_sync.stage1*/D}]
# Bound every synchronizer's first stage by a core_clk period, the fastest
# clock at each of them: the MBIST flag into core_clk and fab_clk, the core's
# ready flag into fab_clk, both halves of the register port's handshake and
# the MBIST done flag into jtag_tck
set_max_delay -ignore_clock_latency $core_period -to $first_stages
# Leave hold out at the first stages, which take any arrival
set_false_path -hold -to $first_stages

# Register port handshake data
set request_data [get_cells {u_reg_port.u_fab.request_write* u_reg_port.u_fab.request_addr* u_reg_port.u_fab.request_desc*}]
set response_data [get_cells u_reg_port.u_core.response_data*]
# Bound the request fields by a core_clk period. The fabric side holds them
# while its request is high, and the core reads them only after the
# synchronized request.
set_max_delay -ignore_clock_latency $core_period -from $request_data -to [get_clocks core_clk]
# Bound the read data by a core_clk period. The core side holds it while its
# acknowledge is high, and the fabric side reads it only after the
# synchronized acknowledge.
set_max_delay -ignore_clock_latency $core_period -from $response_data -to [get_clocks fab_clk]
# Leave hold out on the request fields, which are steady when read
set_false_path -hold -from $request_data -to [get_clocks core_clk]
# Leave hold out on the read data, which is steady when read
set_false_path -hold -from $response_data -to [get_clocks fab_clk]

# MBIST results
set mbist_results [get_cells u_mbist_ctrl.mbist_fail*]
# Bound the MBIST results that the TAP captures by a core_clk period. They
# hold from the end of the test until the next start, and the TAP reads them
# only after the synchronized done flag.
set_max_delay -ignore_clock_latency $core_period -from $mbist_results -to [get_clocks jtag_tck]
# Leave hold out on the MBIST results, which are steady when the TAP reads
# them
set_false_path -hold -from $mbist_results -to [get_clocks jtag_tck]

# Partition inputs
set block_inputs [get_pins {u_quad*/core_rst_n u_quad*/fab_rst_n u_quad*/bist_rst_n u_quad*/bist_mode}]
# Bound the partitions' resets and MBIST flag by a core_clk period. Each
# partition synchronizes them again inside.
set_max_delay -ignore_clock_latency $core_period -to $block_inputs
# Leave hold out at the partitions' asynchronous inputs
set_false_path -hold -to $block_inputs

# Scan inputs
# Bound the scan inputs by a core_clk period outside shift, where they carry
# no function and the scan enable holds them off the flops
if {$sdc_mode ne "shift"} {
    set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
}

# Scan lockup latches
# Bound the path through each lockup latch by a core_clk period outside
# shift. The latches pass a chain from core_clk to fab_clk and back, and with
# scan_en held low the flop behind each takes its functional input, so the
# path carries no function and only needs a bound as a crossing. The latches
# exist once the chains are stitched.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {$sdc_mode ne "shift" && [llength $lockups]} {
    set_max_delay -ignore_clock_latency $core_period -through $lockups
    # Leave hold out on the same paths, whose clocks are asynchronous outside
    # shift
    set_false_path -hold -through $lockups
}
