# Top level sign-off configuration
include = "signoff/blackcap_mdc.limits.toml"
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

[power]
workload = "test=workload"
