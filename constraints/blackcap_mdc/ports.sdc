# blackcap_mdc port budgets

# Drive and load every port alike
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]
set jtag [at_mean_arrival jtag_tck]

# Network port
set network_budget 609.0

# Register port and the quadrants' fabric ports
set fabric_budget 1000.0

# Test access port. TDO changes after the falling edge, half a period before
# the tester samples it at the rising one.
set jtag_budget 8000.0

# Give the tester 3 ns on every port in shift. The scan ports serve only
# there, where the clocks are alike, so they go on core_clk.
if {$sdc_mode eq "shift"} {
    set network_budget 3000.0
    set fabric_budget 3000.0
    set jtag_budget 3000.0
    set_input_delay {*}$core -max 3000.0 [get_ports scan_in*]
    set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$core -max 3000.0 [get_ports scan_out*]
    set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
}

# Time the scan outputs outside shift against core_clk with 100 ps outside.
# There they carry the last flop of each chain and no function, and the
# specification gives them no budget.
if {$sdc_mode ne "shift"} {
    set_output_delay {*}$core -max 100.0 [get_ports scan_out*]
    set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
}

set network_inputs [get_ports {noc_rd_credit noc_wr_credit noc_rsp_valid noc_rsp_tag* noc_rsp_data*}]
set network_outputs [get_ports {noc_rd_valid noc_rd_addr* noc_rd_tag* noc_wr_valid noc_wr_addr* noc_wr_mask* noc_wr_data* noc_rsp_credit}]
set_input_delay {*}$core -max $network_budget $network_inputs
set_input_delay {*}$core -min 0.0 $network_inputs
set_output_delay {*}$core -max $network_budget $network_outputs
set_output_delay {*}$core -min 0.0 $network_outputs

set fabric_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* fab_q*_rd_en fab_q*_rd_addr* fab_q*_wr_en fab_q*_wr_addr* fab_q*_wr_data* fab_q*_wr_mask*}]
set fabric_outputs [get_ports {reg_ack reg_rdata* fab_q*_rd_ready fab_q*_rd_valid fab_q*_rd_data* fab_q*_wr_ready}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$jtag -max $jtag_budget $jtag_inputs
set_input_delay {*}$jtag -min 0.0 $jtag_inputs
set_output_delay {*}$jtag -max $jtag_budget [get_ports jtag_tdo]
set_output_delay {*}$jtag -min 0.0 [get_ports jtag_tdo]
