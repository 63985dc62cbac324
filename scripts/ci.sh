#!/usr/bin/env bash
# Every check of a landing. The function checks run beside the flow; a step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

start() {
  local name=$1
  shift
  echo "=== $name started $(date -u +%H:%M:%S)"
  ("$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status") &
}

finish() {
  local name=$1
  wait
  local status
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo 1)
  echo "=== $name ended $(date -u +%H:%M:%S)"
  tail -n 30 "build/ci/$name.log"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (build/ci/$name.log)"
  fi
}

rm -f build/ci/*.status

# sign-off of the locked limits, the design description, the testbench, its coverage and its mutants
start function signoff run signoff/slc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

# four-state check that no control output is unknown after reset
make check-reset-x > build/ci/reset_x.log 2>&1
echo $? > build/ci/reset_x.status

# the flow at full size: placement, the floorplan check, the early sign-off of both modes, routing
# and the routed design's checks
make flow-ci > build/ci/flow.log 2>&1
echo $? > build/ci/flow.status

# the flow's last netlist against the RTL
make equivalence > build/ci/equivalence.log 2>&1
echo $? > build/ci/equivalence.status

wait
for name in function reset_x flow equivalence; do
  finish "$name"
done

echo
echo "ci: ${failures[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
