# Top level in mbist mode: power and drop of that mode, a measurement run with
# --only power ir beside the sign-off configuration, whose limits and
# settings it shares. Each partition counts with its own run in mbist mode.
name = "blackcap_mdc_mbist_power"

# The last file holds the partition's power in this mode, which make
# test-power writes from the partition's report with scripts/partition_power.py.
# Named only by its report, from a run of power and ir alone, the partition
# counted at 0 mW.
include = ["signoff/blackcap_mdc.limits.toml", "signoff/blackcap_mdc.bumps.toml", "signoff/blackcap_mdc.base.toml",
    "build/testpower/blackcap_mdc_mbist_partition.toml"]

[[macro]]
name = "mdc_quadrant"
lef = "build/quad/views/mdc_quadrant.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/views/mdc_quadrant_SS.lib", typical = "build/quad/views/mdc_quadrant_TT.lib", fast = "build/quad/views/mdc_quadrant_FF.lib" }
report = "build/testpower/mdc_quadrant_mbist_power/report.json"

[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"
