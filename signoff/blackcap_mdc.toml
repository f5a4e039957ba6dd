# Top level sign-off configuration
include = ["signoff/blackcap_mdc.limits.toml", "signoff/blackcap_mdc.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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

# Memories and the hardened partition
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "mdc_quadrant"
lef = "build/quad/views/mdc_quadrant.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/views/mdc_quadrant_SS.lib", typical = "build/quad/views/mdc_quadrant_TT.lib", fast = "build/quad/views/mdc_quadrant_FF.lib" }
report = "build/signoff/mdc_quadrant/report.json"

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
reason = "the fabric side holds the request fields while its request is high, and the core reads them only after the synchronized request"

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

[power]
workload = "test=workload"
