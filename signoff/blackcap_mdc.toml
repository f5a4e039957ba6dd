# Top level sign-off configuration
include = ["signoff/blackcap_mdc.limits.toml", "signoff/blackcap_mdc.bumps.toml", "signoff/blackcap_mdc.base.toml"]

[[macro]]
name = "mdc_quadrant"
lef = "build/quad/views/mdc_quadrant.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/views/mdc_quadrant_SS.lib", typical = "build/quad/views/mdc_quadrant_TT.lib", fast = "build/quad/views/mdc_quadrant_FF.lib" }
report = "build/signoff/mdc_quadrant/report.json"

# The top is the release 1.3 top with the change list of revision 5
# applied to its routes (make/release.mk), so only metal and vias may change
# against that top as rebuilt from its own commit
[vars]
base = "build/base/src/build/top"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision 5 is a metal-only change of the release 1.3 top that reconnects spare cells and a revision tie pair"

# Power over the full-rate window of the workload run
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
