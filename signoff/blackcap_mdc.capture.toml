# Top level in scan capture mode: power and drop of that mode, a measurement
# run with --only power ir beside the sign-off configuration, whose limits and
# settings it shares. Each partition counts with its own run in capture mode.
name = "blackcap_mdc_capture_power"

# The last file holds the partition's power in this mode, which make
# test-power writes from the partition's report with scripts/partition_power.py.
# Named only by its report, from a run of power and ir alone, the partition
# counted at 0 mW.
include = ["signoff/blackcap_mdc.limits.toml", "signoff/blackcap_mdc.bumps.toml", "signoff/blackcap_mdc.base.toml",
    "build/testpower/blackcap_mdc_capture_partition.toml"]

[[macro]]
name = "mdc_quadrant"
lef = "build/quad/views/mdc_quadrant.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/views/mdc_quadrant_SS.lib", typical = "build/quad/views/mdc_quadrant_TT.lib", fast = "build/quad/views/mdc_quadrant_FF.lib" }
report = "build/testpower/mdc_quadrant_capture_power/report.json"

# The top bench has no capture test, since no run loads the chains and then
# pulses the clocks with scan_en low. This takes the full-rate window of the
# functional run instead and reads it with the capture constraints (test_mode
# held high, scan_en held low, every clock at its functional period).
# test_mode only takes the resets past their synchronizers, and the resets
# stay released in the window, so the activity is one that the logic can
# have in capture mode. It is not that of capture cycles after a shift (no
# scan pattern, no launch and capture pulses between 10 ns shifts, no average
# over a pattern). A capture from random scan data can switch more flops
# than the functional peak does, so this is no upper bound on capture power.
[power]
mode = "capture"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
