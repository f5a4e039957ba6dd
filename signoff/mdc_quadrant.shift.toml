# Quadrant partition in shift mode: power and drop of that mode, a measurement
# run with --only power ir beside the sign-off configuration, whose limits
# and settings it shares
name = "mdc_quadrant_shift_power"
include = ["signoff/mdc_quadrant.limits.toml", "signoff/mdc_quadrant.base.toml"]

[power]
mode = "shift"
workload = "+test=shift +period_ns=10 +fab_period_ns=10"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
