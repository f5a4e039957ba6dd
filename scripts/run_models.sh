#!/bin/bash
# Protocol model runs
set -u
out=${MODEL_BUILD:-build/models}
mkdir -p "$out"
passed=0
failed=0

# Build, run and judge one configuration
# An empty expect wants no error, and any other text names the counterexample.
run_model() {
  local name=$1 source=$2 expect=$3
  echo "model $name: building"
  if ! rumur --threads 4 -o "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "model $name: FAIL (build, see $out/$name.*.log)"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  if [ -z "$expect" ] && [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: PASS ($(grep -m1 -E '^\s*[0-9]+ states, ' "$out/$name.log" | sed 's/^\s*//'))"
    passed=$((passed + 1))
  elif [ -n "$expect" ] && [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "$expect" "$out/$name.log"; then
    echo "model $name: PASS (counterexample: $expect)"
    passed=$((passed + 1))
  else
    echo "model $name: FAIL (exit $status, see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# Derive the rule-breaking and reduced configurations
sed 's/^  THREADS: 2;/  THREADS: 1;/; s/^  SLOTS: 1;/  SLOTS: 2;/' model/murphi/link_messages.m > "$out/link_order.m"
sed 's/^  NOC_RESET_RULE: true;/  NOC_RESET_RULE: false;/' model/murphi/link_messages.m > "$out/link_norule.m"
sed 's/^  VARIANT: 0;/  VARIANT: 1;/' model/murphi/response_pipeline.m > "$out/pipeline_v1.m"
sed 's/^  VARIANT: 0;/  VARIANT: 2;/' model/murphi/response_pipeline.m > "$out/pipeline_v2.m"

# Run every configuration
run_model link_messages model/murphi/link_messages.m ""
run_model link_order "$out/link_order.m" ""
run_model link_norule "$out/link_norule.m" "stale response steered by the entry of a reused tag"
run_model response_pipeline model/murphi/response_pipeline.m ""
run_model pipeline_v1 "$out/pipeline_v1.m" "tracker entry read and written at one edge"
run_model pipeline_v2 "$out/pipeline_v2.m" "beat of a read from before the core reset steered"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
