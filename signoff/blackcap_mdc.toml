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

# Bumps on a 50 um pitch, 5 x 5 centred on the die and alternating VDD and
# VSS from VDD at the corners. Each bump feeds its rail at the four crossings
# of its own M8 and M9 straps under its 16 um pad.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 40.160, 40.160],
    ["M9", 40.160, 30.160],
    ["M9", 30.160, 40.160],
    ["M9", 30.160, 30.160],
    ["M9", 40.160, 140.160],
    ["M9", 40.160, 130.160],
    ["M9", 30.160, 140.160],
    ["M9", 30.160, 130.160],
    ["M9", 40.160, 240.160],
    ["M9", 40.160, 230.160],
    ["M9", 30.160, 240.160],
    ["M9", 30.160, 230.160],
    ["M9", 90.160, 90.160],
    ["M9", 90.160, 80.160],
    ["M9", 80.160, 90.160],
    ["M9", 80.160, 80.160],
    ["M9", 90.160, 190.160],
    ["M9", 90.160, 180.160],
    ["M9", 80.160, 190.160],
    ["M9", 80.160, 180.160],
    ["M9", 140.160, 40.160],
    ["M9", 140.160, 30.160],
    ["M9", 130.160, 40.160],
    ["M9", 130.160, 30.160],
    ["M9", 140.160, 140.160],
    ["M9", 140.160, 130.160],
    ["M9", 130.160, 140.160],
    ["M9", 130.160, 130.160],
    ["M9", 140.160, 240.160],
    ["M9", 140.160, 230.160],
    ["M9", 130.160, 240.160],
    ["M9", 130.160, 230.160],
    ["M9", 190.160, 90.160],
    ["M9", 190.160, 80.160],
    ["M9", 180.160, 90.160],
    ["M9", 180.160, 80.160],
    ["M9", 190.160, 190.160],
    ["M9", 190.160, 180.160],
    ["M9", 180.160, 190.160],
    ["M9", 180.160, 180.160],
    ["M9", 240.160, 40.160],
    ["M9", 240.160, 30.160],
    ["M9", 230.160, 40.160],
    ["M9", 230.160, 30.160],
    ["M9", 240.160, 140.160],
    ["M9", 240.160, 130.160],
    ["M9", 230.160, 140.160],
    ["M9", 230.160, 130.160],
    ["M9", 240.160, 240.160],
    ["M9", 240.160, 230.160],
    ["M9", 230.160, 240.160],
    ["M9", 230.160, 230.160],
]
sources.VSS = [
    ["M9", 35.160, 85.160],
    ["M9", 35.160, 75.160],
    ["M9", 25.160, 85.160],
    ["M9", 25.160, 75.160],
    ["M9", 35.160, 185.160],
    ["M9", 35.160, 175.160],
    ["M9", 25.160, 185.160],
    ["M9", 25.160, 175.160],
    ["M9", 85.160, 35.160],
    ["M9", 85.160, 25.160],
    ["M9", 75.160, 35.160],
    ["M9", 75.160, 25.160],
    ["M9", 85.160, 135.160],
    ["M9", 85.160, 125.160],
    ["M9", 75.160, 135.160],
    ["M9", 75.160, 125.160],
    ["M9", 85.160, 235.160],
    ["M9", 85.160, 225.160],
    ["M9", 75.160, 235.160],
    ["M9", 75.160, 225.160],
    ["M9", 135.160, 85.160],
    ["M9", 135.160, 75.160],
    ["M9", 125.160, 85.160],
    ["M9", 125.160, 75.160],
    ["M9", 135.160, 185.160],
    ["M9", 135.160, 175.160],
    ["M9", 125.160, 185.160],
    ["M9", 125.160, 175.160],
    ["M9", 185.160, 35.160],
    ["M9", 185.160, 25.160],
    ["M9", 175.160, 35.160],
    ["M9", 175.160, 25.160],
    ["M9", 185.160, 135.160],
    ["M9", 185.160, 125.160],
    ["M9", 175.160, 135.160],
    ["M9", 175.160, 125.160],
    ["M9", 185.160, 235.160],
    ["M9", 185.160, 225.160],
    ["M9", 175.160, 235.160],
    ["M9", 175.160, 225.160],
    ["M9", 235.160, 85.160],
    ["M9", 235.160, 75.160],
    ["M9", 225.160, 85.160],
    ["M9", 225.160, 75.160],
    ["M9", 235.160, 185.160],
    ["M9", 235.160, 175.160],
    ["M9", 225.160, 185.160],
    ["M9", 225.160, 175.160],
]

