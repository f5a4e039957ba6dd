# Top level: the sign-off settings that the functional configuration
# (blackcap_mdc.toml) and the test-mode power configurations share. Each of
# those adds the limits, the bumps, the partition and its own [power] table.
design = "design.json"
patience = 4

# The routed layout's folder, which a run of a metal-only ECO sets to the
# ECO's own (make eco-signoff)
[vars]
layout = "build/top"

[files]
synth = "build/top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/blackcap_mdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blackcap_mdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/blackcap_mdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/blackcap_mdc/mbist.sdc"]

# Memories; the hardened partition's entry stands in each configuration,
# since its power comes from the partition's run in the same mode
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]


# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Port budgets
# The scan outputs carry the last flop of each chain and no function
# outside shift, and the specification gives them no budget there. They take
# 100 ps outside the block, which keeps their paths bounded.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.1]

# Crossings
# In test mode each reset_sync passes its port straight to the flops, and
# the tester holds the resets still around every capture
[[crossing]]
scheme = "other"
from = ["core_rst_n", "noc_rst_n", "fab_rst_n"]
modes = ["capture"]
reason = "the resets bypass their synchronizers in test mode and change only between captures"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n", "fab_rst_n"]
to = ["u_core_rst_sync.u_sync.stage1", "u_link_rst_sync.u_sync.stage1", "u_fab_rst_sync.u_sync.stage1"]
reason = "each reset passes a reset_sync in the clock of the flops it resets"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "jtag_trst_n clears the TAP's state, instruction and mode flops without a clock, and the TAP follows jtag_tms only from the first jtag_tck edge after its release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_ctrl.u_mode.g_clear.u_cell"]
to = ["u_mbist_core_sync.stage1", "u_mbist_fab_sync.stage1"]
reason = "the MBIST mode bit passes a two-flop sync_cell into core_clk and into fab_clk"

[[crossing]]
scheme = "other"
from = ["u_tap_ctrl.u_mode.g_clear.u_cell"]
to = ["u_quad*.bist_mode"]
reason = "each partition passes bist_mode through a two-flop sync_cell into each of its clocks"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready_core"]
to = ["u_core_ready_sync.stage1"]
reason = "the core's ready flag passes a two-flop sync_cell into fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_fab.request"]
to = ["u_reg_port.u_core.u_request_sync.stage1"]
reason = "the register port's request passes a two-flop sync_cell into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_core.acknowledge"]
to = ["u_reg_port.u_fab.u_acknowledge_sync.stage1"]
reason = "the register port's acknowledge passes a two-flop sync_cell into fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.mbist_done"]
to = ["u_tap_ctrl.u_done_sync.stage1"]
reason = "the MBIST done flag passes a two-flop sync_cell into jtag_tck"

# MBIST mode holds the core in reset, and with it the thread sequencer's span
# state in SPAN_IDLE. There the span registers reload the descriptor on
# every cycle, and they are read only after a push, which follows the
# synchronized request.
[[crossing]]
scheme = "other"
from = ["u_reg_port.u_fab.request_desc"]
to = ["u_thread_seq.span_pitch", "u_thread_seq.span_row_last", "u_thread_seq.span_rows"]
modes = ["mbist"]
reason = "the span registers reload in SPAN_IDLE, where the core reset holds them in MBIST mode, and are read only after a synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_fab.request_desc", "u_reg_port.u_fab.request_write", "u_reg_port.u_fab.request_addr"]
reason = "the fabric side holds the request fields while its request is high, and the core reads them only after the synchronized request, for a push, the acknowledge and the LINK_STATUS clear"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_core.response_data"]
to = ["u_reg_port.u_fab.reg_rdata"]
reason = "the core side holds the read data while its acknowledge is high, and the fabric side reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.mbist_fail"]
to = ["u_tap_ctrl.dr_shift"]
reason = "the MBIST results hold from the end of the test until the next start, and the TAP reads them only after the synchronized done flag"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_quad*.scan_in"]
reason = "scan_in bits 0 to 35 go straight to the partitions' chains, which take them only in shift"

# A lockup latch holds the last bit of one clock's part of a chain through
# the low phase, where chains 62 and 63 pass from core_clk to fab_clk and
# back
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the core_clk and fab_clk parts of a chain"


# Own test scripts on their bad inputs
[[fault]]
name = "reset_fab_rd_valid"
patch = "tests/cases/reset_fab_rd_valid.patch"
command = "make reset-xcheck"
says = "fab_q0_rd_valid unknown"
release = true

[[fault]]
name = "reset_noc_rd_valid"
patch = "tests/cases/reset_noc_rd_valid.patch"
command = "make reset-xcheck"
says = "noc_rd_valid unknown"
release = true

[[fault]]
name = "mbist_netlist_stuck_mask"
build = "cp --remove-destination tests/cases/fakeregfile_128x64_mask_stuck.sv rtl/models/fakeregfile_128x64.sv"
command = "make mbist-netlist"
says = "MBIST FAIL macro 0 passes"
needs = ["build/top/final.v", "build/quad/final.v"]
release = true

[[fault]]
name = "scan_shift_top_bypass"
build = "python3 tests/cases/scan_bypass.py build/top/final.v flow/chains/blackcap_mdc.chains --chain 0 --position 1"
command = "make scan-shift-top"
says = "FAIL chain 36:"
needs = ["build/top/final.v", "build/quad/final.v"]
release = true

# The floorplan check reads its placement without remaking it
[[fault]]
name = "floorplan_top_chain_cut"
build = 'sed -i -E "s/^(chain 0 scan_in\[36\] scan_out\[36\]) [0-9]+ /\1 240 /" flow/chains/blackcap_mdc.chains'
command = "make -o build/top/detail_place.odb check-top"
says = "FAIL  chain_balance"
needs = ["build/top/detail_place.odb", "build/quad/views/mdc_quadrant.lef"]
release = true

[[fault]]
name = "flat_period_cut"
build = "sed -i 's/set core_period 937.0/set core_period 700.0/' constraints/blackcap_mdc/clocks.sdc"
command = "make flat-timing"
says = "setup default core_clk: wns -"
needs = ["build/top/final.v", "build/quad/final.v", "build/top/final_*.spef", "build/quad/final_*.spef"]
release = true

[[fault]]
name = "flat_spef_missing"
build = "rm build/quad/final_TT.spef"
command = "make flat-timing"
says = "error: missing inputs: build/quad/final_TT.spef"
needs = ["build/top/final.v", "build/quad/final.v", "build/top/final_*.spef", "build/quad/final_*.spef"]
release = true

# Drop 20 nets of the partition's SS parasitics, 80 drivers in the four
# copies. The extraction lists the partition's port nets first, and a port
# net is annotated in the flat netlist by the top's parasitics as well, so
# the nets dropped are internal ones (the 1,001st to the 1,020th).
[[fault]]
name = "flat_spef_unannotated"
build = "awk '/^[*]D_NET/ { nets++; skip = nets > 1000 && nets <= 1020 } skip && /^[*]END/ { skip = 0; next } !skip' build/quad/final_SS.spef > build/quad/final_SS.spef.cut && mv build/quad/final_SS.spef.cut build/quad/final_SS.spef"
command = "make flat-timing"
says = "80 unannotated"
needs = ["build/top/final.v", "build/quad/final.v", "build/top/final_*.spef", "build/quad/final_*.spef"]
release = true

# Define jtag_tck on a port that clocks nothing
[[fault]]
name = "clock_report_no_sinks"
build = "sed -i 's/-period $jtag_period \\[get_ports jtag_tck\\]/-period $jtag_period [get_ports jtag_tms]/' constraints/blackcap_mdc/clocks.sdc"
command = "make clock-report"
says = "clocks without sinks: jtag_tck"
needs = ["build/top/final.v", "build/quad/final.v", "build/top/final_*.spef", "build/quad/final_*.spef"]
release = true

# Top bench on quadrant SRAM models with a write-mask fault in word 0, for
# an MBIST that must report exactly those SRAMs, and a core reset that falls
# between the queueing and the acknowledge of a DESC3 write
[[extra_bench]]
top = "blackcap_mdc_tb"
files = [
  "rtl/common/mdc_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/march_engine.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_1p_256x128.sv",
  "rtl/common/sram_1p_64x256.sv",
  "rtl/common/sram_2p_128x64.sv",
  "rtl/common/sync_cell.sv",
  "rtl/quad/fab_rd_port.sv",
  "rtl/quad/fab_wr_port.sv",
  "rtl/quad/load_xbar.sv",
  "rtl/quad/mdc_quadrant.sv",
  "rtl/quad/quad_bist.sv",
  "rtl/quad/store_xbar.sv",
  "rtl/top/agu_load.sv",
  "rtl/top/agu_store.sv",
  "rtl/top/blackcap_mdc.sv",
  "rtl/top/chunk_walker.sv",
  "rtl/top/mbist_ctrl.sv",
  "rtl/top/noc_port.sv",
  "rtl/top/reg_port.sv",
  "rtl/top/reg_port_core.sv",
  "rtl/top/reg_port_fab.sv",
  "rtl/top/req_arb.sv",
  "rtl/top/rsp_steer.sv",
  "rtl/top/store_stage.sv",
  "rtl/top/tap_ctrl.sv",
  "rtl/top/tap_flop.sv",
  "rtl/top/thread_seq.sv",
  "rtl/top/txn_tracker.sv",
  "rtl/models/fakeram7_64x256.sv",
  "rtl/models/fakeram_256x128.sv",
  "tests/cases/fakeregfile_128x64_word0_mask_leak.sv",
  "model/mdc_ref_model.sv",
  "tb/mdc_scoreboard.sv",
  "tb/mdc_noc_stop.sv",
  "tb/mdc_reg_driver.sv",
  "tb/mdc_fab_agent.sv",
  "tb/mdc_tap_driver.sv",
  "tb/blackcap_mdc_tb.sv",
]
plusargs = ["+test=mbist_fault", "+test=desc3_reset"]
