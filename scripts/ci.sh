#!/usr/bin/env bash
# Every check of a landing, for both revisions. Independent steps run side by side; a step that
# cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.log
names=()

start() {
  local name=$1
  shift
  names+=("$name")
  echo "=== $name started $(date -u +%H:%M:%S)"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status"; echo "=== $name ended $(date -u +%H:%M:%S)" ) &
}

run() {
  local name=$1
  shift
  names+=("$name")
  echo "=== $name started $(date -u +%H:%M:%S)"
  "$@" > "build/ci/$name.log" 2>&1
  echo $? > "build/ci/$name.status"
  echo "=== $name ended $(date -u +%H:%M:%S)"
}

# revision B's patched sources, which its function checks and its synthesis both read
run eco_sources make eco-sources

# the 105 MHz configurations against the 100 MHz ones that they are written from, and the
# team's tools named only in tools/
run grade_configs python3 scripts/grade_configs.py --check
run tool_names bash tools/check_names.sh

# sign-off of the locked limits, the design description, the testbench, its coverage and its
# mutants, for each revision at 100 MHz; the locked limits, the design and the testbench at
# 105 MHz, whose RTL and testbench are the same
start function signoff run signoff/slc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4
start function_fast signoff run signoff/slc_fast.toml --only lock,design,bench --out build/signoff/ci_function_fast -j 2
if [ "$(cat build/ci/eco_sources.status)" = 0 ]; then
  start function_eco signoff run signoff/slc_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_eco -j 4
  start function_fast_eco signoff run signoff/slc_fast_eco.toml --only lock,design,bench --out build/signoff/ci_function_fast_eco -j 2
  start eco_synthesis make eco-synth
fi

# the port rate test at queue depths 2 to 5, each its own build of the testbench
run port_rate_depths make -f tools/sim.mk sim-depth

# four-state check that no control output is unknown after reset, for each revision's RTL
run reset_x make check-reset-x
run reset_x_eco make check-reset-x-eco

# revision A at full size: placement, the floorplan check, the early sign-off of both modes,
# routing and the routed design's checks
run flow make flow-ci

# revision A's last netlist against the RTL, beside revision B's ECO on the routed database, its
# router checks, its netlist against the patched RTL and its early sign-off
start equivalence make equivalence
if [ "$(cat build/ci/flow.status)" = 0 ]; then
  start eco bash -c 'wait_for() { while [ ! -f "build/ci/$1.status" ]; do sleep 10; done; [ "$(cat build/ci/$1.status)" = 0 ]; }
    wait_for eco_synthesis && make eco && make check-route-eco && make equivalence-eco &&
    signoff run signoff/slc_fast_eco.toml --early build/slc_eco/final.def --out build/signoff/ci_early_fast_eco &&
    signoff run signoff/slc_eco.toml --early build/slc_eco/final.def --out build/signoff/ci_early_eco'
fi
wait

passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo 1)
  echo
  echo "--- $name"
  tail -n 25 "build/ci/$name.log"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (build/ci/$name.log)"
  fi
done
# steps that never started count as failed
for name in function_eco function_fast_eco eco_synthesis eco; do
  case " ${names[*]} " in
    *" $name "*) ;;
    *) failed=$((failed + 1)); failures+=("$name"); echo "FAIL $name (not started: a step before it failed)" ;;
  esac
done

echo
echo "ci: ${failures[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
