# Quadrant partition in scan capture mode: power and drop of that mode, a
# measurement run with --only power ir beside the sign-off configuration,
# whose limits and settings it shares
name = "mdc_quadrant_capture_power"
include = ["signoff/mdc_quadrant.limits.toml", "signoff/mdc_quadrant.base.toml"]

# The partition bench has no capture test, since no run loads the chains and
# then pulses the clocks with scan_en low. This takes the full-rate window of
# the functional run instead and reads it with the capture constraints
# (test_mode held high, scan_en held low, both clocks at their functional
# periods). test_mode only takes the resets past their synchronizers, and the
# resets stay released in the window, so the activity is one that the logic
# can have in capture mode. It is not that of capture cycles after a shift
# (no scan pattern, no launch and capture pulses between 10 ns shifts, no
# average over a pattern). A capture from random scan data can switch more
# flops than the functional peak does, so this is no upper bound on capture
# power.
[power]
mode = "capture"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
