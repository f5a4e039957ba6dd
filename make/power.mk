# Test-mode power of both levels

TESTPOWER := $(BUILD)/testpower
testpower.modes := mbist shift capture
testpower.quad := $(foreach mode,$(testpower.modes),test-power-quad-$(mode))
testpower.partition := $(foreach mode,$(testpower.modes),test-power-partition-$(mode))
testpower.top := $(foreach mode,$(testpower.modes),test-power-top-$(mode))

.PHONY: test-power $(testpower.quad) $(testpower.partition) $(testpower.top)

# Measure the partition in each mode
$(testpower.quad): test-power-quad-%:
	$(call signoff-run,mdc_quadrant.$*) --only power,ir --out $(TESTPOWER)/mdc_quadrant_$*_power

# Write the partition's power of each mode for the top's configuration
$(testpower.partition): test-power-partition-%: test-power-quad-%
	python3 scripts/partition_power.py --report $(TESTPOWER)/mdc_quadrant_$*_power/report.json \
	    --design mdc_quadrant --mode $* --out $(TESTPOWER)/blackcap_mdc_$*_partition.toml

# Measure the top in each mode
$(testpower.top): test-power-top-%: test-power-partition-%
	$(call signoff-run,blackcap_mdc.$*) --only power,ir --out $(TESTPOWER)/blackcap_mdc_$*_power

test-power: $(testpower.quad) $(testpower.partition) $(testpower.top)

# Power and drop of every mode against the release targets, from the sign-off
# runs and the test-mode runs of this build
.PHONY: power-targets
power-targets:
	python3 scripts/power_targets.py --signoff $(BUILD)/signoff --testpower $(TESTPOWER)
