#!/bin/bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
names=()

# Run one check and count it by its exit status
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "check $name: running"
  if "$@" > "$log" 2>&1; then
    echo "check $name: PASS ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "check $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    names+=("$name")
  fi
}

check bench-quad make bench-quad
check bench-top make bench-top
check mutants-quad make mutants-quad
check mutants-top make mutants-top
check place-quad make place-quad
check floorplan-quad make check-quad
check equiv-quad make equiv-quad
check early-quad make early-quad
check early-top make early-top

echo "failed checks: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
