# Top level sign-off configuration
include = ["signoff/blackcap_mdc.limits.toml", "signoff/blackcap_mdc.bumps.toml", "signoff/blackcap_mdc.base.toml"]

[[macro]]
name = "mdc_quadrant"
lef = "build/quad/views/mdc_quadrant.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/views/mdc_quadrant_SS.lib", typical = "build/quad/views/mdc_quadrant_TT.lib", fast = "build/quad/views/mdc_quadrant_FF.lib" }
report = "build/signoff/mdc_quadrant/report.json"

# Power over the full-rate window of the workload run
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
