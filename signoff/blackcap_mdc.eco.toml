# Top level after a metal-only ECO, judged against its routed base. The run
# sets layout to the ECO's folder and base to the base's (make eco-signoff).
name = "blackcap_mdc_eco"
include = ["signoff/blackcap_mdc.limits.toml", "signoff/blackcap_mdc.bumps.toml", "signoff/blackcap_mdc.base.toml"]

[vars]
base = "build/top"

[[macro]]
name = "mdc_quadrant"
lef = "build/quad/views/mdc_quadrant.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/views/mdc_quadrant_SS.lib", typical = "build/quad/views/mdc_quadrant_TT.lib", fast = "build/quad/views/mdc_quadrant_FF.lib" }
report = "build/signoff/mdc_quadrant/report.json"

# Only metal and vias may change: every cell, fill included, stays where the
# base has it, and so do the pins and the outline
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change reconnects spare cells and revision ties on the base layers of the routed top"

# Power over the full-rate window of the workload run
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
