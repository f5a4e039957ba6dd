# mdc_quadrant port budgets

# Drive and load every port alike. Timing views are written without the
# driving cells, which a model would count into every arc.
if {![info exists sdc_drivers] || $sdc_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Spine ports. The top drives ld_* and st_cmd_* from spine flops and
# captures st_out_* in a spine flop, and the partition registers every input
# at its inner edge and drives every output from a flop. Of each 937 ps the
# top takes 375 ps (40%) for clock to output, the spine wire to the farthest
# copy and the OR of the four st_out_* buses. The partition keeps 534 ps
# after 28 ps of uncertainty, for a port buffer, the wire to its edge
# register and setup.
set spine_budget 375.0

# Fabric ports. fab_rd_* and fab_wr_* run straight to the top's fab_qN_*
# pins at the die edge 2 um away, so the partition takes the top's 1000 ps
# budget and 50 ps more for the top's port buffer and that wire.
set fabric_budget 1050.0

# Give the tester 3 ns on every port in shift
if {$sdc_mode eq "shift"} {
    set spine_budget 3000.0
    set fabric_budget 3000.0
}

# Scan ports. They serve only in shift, where the clocks are alike, so they
# go on core_clk. In the other modes they carry nothing and take the spine
# budget, which keeps their paths as short as the other ports'.
set_input_delay {*}$core -max $spine_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $spine_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

set spine_inputs [get_ports {ld_* st_cmd_* bist_start}]
set spine_outputs [get_ports {st_out_* bist_done bist_fail*}]
set_input_delay {*}$core -max $spine_budget $spine_inputs
# The top's spine flops change ld_*, st_cmd_* and bist_start no earlier than
# 32 ps after this mean clock arrival at FF (clock to output and spine wire,
# flat routed timing). Hold is therefore timed from 20 ps, which leaves 12 ps
# for a later top.
set_input_delay {*}$core -min 20.0 $spine_inputs
set_output_delay {*}$core -max $spine_budget $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs

set fabric_inputs [get_ports {fab_rd_en fab_rd_addr* fab_wr_en fab_wr_addr* fab_wr_data* fab_wr_mask*}]
set fabric_outputs [get_ports {fab_rd_ready fab_rd_valid fab_rd_data* fab_wr_ready}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
