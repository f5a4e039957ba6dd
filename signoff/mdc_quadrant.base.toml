# Quadrant partition: the sign-off settings that the functional
# configuration (mdc_quadrant.toml) and the test-mode power configurations
# share. Each of those adds the limits and its own [power] table.
design = "designs/mdc_quadrant.json"

[files]
synth = "build/quad/synth.v"
def = "build/quad/final.def"
gds = "build/quad/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdc_quadrant/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_quadrant/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdc_quadrant/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mdc_quadrant/mbist.sdc"]

# Port budgets from the top's registered hand-offs
# The spine flops at the top and the partition's edge registers split one
# core_clk period. The top takes 40% (375 ps) for its clock-to-output and the
# wire along the spine, and the partition keeps the rest.
[[timing.port]]
name = ["ld_*", "st_cmd_*", "bist_start"]
modes = ["func", "capture", "mbist"]
input_ns = [0.02, 0.375]

[[timing.port]]
name = ["st_out_*", "bist_done", "bist_fail*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.375]

# The fabric ports run straight to the die edge 2 um away, so the partition
# takes the top's fabric budget less 50 ps of wire and buffer at the top.
[[timing.port]]
name = "fab_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.05]
output_ns = [0.0, 1.05]

# The scan ports carry nothing outside shift and take the spine budget there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# The spine flops drive ld_*, st_cmd_* and bist_start in shift too, so their
# data changes no earlier there
[[timing.port]]
name = ["ld_*", "st_cmd_*", "bist_start"]
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
to = ["u_bist_core_sync.stage1", "u_bist_fab_sync.stage1"]
reason = "the MBIST flag passes a two-flop sync_cell into each clock"

[[crossing]]
scheme = "synchroniser"
from = ["bist_drained"]
to = ["u_bist_drained_sync.stage1"]
reason = "the flag that the fabric ports have stopped and drained passes a two-flop sync_cell into core_clk"

# The SRAM select also passes a sync_cell (u_sram_bist_sync) back into
# fab_clk, but every mode holds the select by case analysis, so that path
# forms no crossing

# In test mode each reset_sync passes its port straight to the flops, and
# the tester holds the resets still around every capture
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n", "bist_rst_n"]
modes = ["capture"]
reason = "the resets bypass their synchronizers in test mode and change only between captures"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "bist_rst_n"]
to = ["u_core_rst_sync.u_sync.stage1", "u_fab_rst_sync.u_sync.stage1", "u_bist_rst_sync.u_sync.stage1"]
reason = "each reset passes a reset_sync in the clock of the flops it resets"

# A lockup latch holds the last bit of one clock's flops through that
# clock's low phase, where chain 8 passes between core_clk and fab_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the core_clk and fab_clk parts of chain 8"


# Partition bench on SRAM models with a write-mask fault in word 0, which
# every SRAM must report at the end of the MBIST
[[extra_bench]]
top = "mdc_quadrant_tb"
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
  "tests/cases/fakeregfile_128x64_word0_mask_leak.sv",
  "tb/mdc_quadrant_tb.sv",
]
plusargs = ["+test=mbist_fault"]

# Own test scripts on their bad inputs
[[fault]]
name = "mbist_mask_stuck_model"
build = "cp --remove-destination tests/cases/fakeregfile_128x64_mask_stuck.sv rtl/models/fakeregfile_128x64.sv"
command = "make mbist-mask"
says = "case good macros: FAIL"
release = true

[[fault]]
name = "mbist_no_mask_test"
patch = "tests/cases/mbist_no_mask_test.patch"
command = "make mbist-mask"
says = "case mask bit 12 stuck enabled: FAIL"
release = true

[[fault]]
name = "scan_shift_quad_bypass"
build = "python3 tests/cases/scan_bypass.py build/quad/final.v flow/chains/mdc_quadrant.chains --chain 0 --position 1"
command = "make scan-shift-quad"
says = "FAIL chain 0:"
needs = ["build/quad/final.v"]
release = true

[[fault]]
name = "vt_share_over"
build = "cp --remove-destination tests/cases/vt_share_over.v build/quad/final.v"
command = "make vt-share"
says = "SLVT 3 (75.0%)"
needs = ["build/quad/final.v", "build/top/final.v"]
release = true

# The floorplan check reads its placement without remaking it
[[fault]]
name = "floorplan_chain_cut"
build = 'sed -i -E "s/^(chain 0 scan_in\[0\] scan_out\[0\]) [0-9]+ /\1 240 /" flow/chains/mdc_quadrant.chains'
command = "make -o build/quad/detail_place.odb check-quad"
says = "FAIL  chain_balance"
needs = ["build/quad/detail_place.odb"]
release = true
