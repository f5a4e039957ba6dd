#!/bin/bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# Pin the thread counts, so that three lanes share the machine and repeat
export THREADS=4
export SIGNOFF_JOBS=4

# Run one check, print its outcome and keep it in NAME.status
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "check $name: running"
  if "$@" > "$log" 2>&1; then
    echo "check $name: PASS ($((SECONDS - start)) s)"
    echo pass > "build/ci/$name.status"
  else
    echo "check $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
    echo fail > "build/ci/$name.status"
  fi
}

# Run the lanes side by side. The benches and mutants of each level need no
# layout. The layout lane builds the partition in order: placement, its
# checks, equivalence, then the early runs, the top's on the routed
# partition's views.
start=$SECONDS
(check bench-quad make bench-quad; check mutants-quad make mutants-quad) &
(check bench-top make bench-top; check mutants-top make mutants-top) &
(check place-quad make place-quad
 check floorplan-quad make check-quad
 check equiv-quad make equiv-quad
 check early-quad make early-quad
 check early-top make early-top) &
wait

# Count every check. One without a status did not run, and fails.
names=(bench-quad mutants-quad bench-top mutants-top place-quad floorplan-quad equiv-quad early-quad early-top)
passed=0
failed=()
for name in "${names[@]}"; do
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed+=("$name")
  fi
done
echo "failed checks: ${failed[*]:-none}"
echo "${passed} passed, ${#failed[@]} failed, $((SECONDS - start)) s"
[ ${#failed[@]} -eq 0 ]
