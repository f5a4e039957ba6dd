# Quadrant partition sign-off configuration
include = ["signoff/mdc_quadrant.limits.toml", "signoff/mdc_quadrant.base.toml"]

# Power over the full-rate window of the workload run
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
