# Quadrant partition in mbist mode: power and drop of that mode, a measurement
# run with --only power ir beside the sign-off configuration, whose limits
# and settings it shares
name = "mdc_quadrant_mbist_power"
include = ["signoff/mdc_quadrant.limits.toml", "signoff/mdc_quadrant.base.toml"]

[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"
