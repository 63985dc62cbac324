#!/usr/bin/env bash
# The whole sign-off of both revisions at both grades from the committed files: the layout to GDS,
# the sign-off command for each level (slc and slc_fast on revision A's layout, slc_eco and
# slc_fast_eco on revision B's), one at a time, and the project's own checks, the protocol models
# and the hand-off views beside the first.
set -u
cd "$(dirname "$0")/.."
log=build/release

# SIGNOFF_GRADES=100 leaves out the two 105 MHz levels.
grades=${SIGNOFF_GRADES:-all}
mkdir -p "$log"
rm -f "$log"/*.status "$log"/*.log

step() {
  local name=$1
  shift
  echo "=== $name started $(date -u +%H:%M:%S)"
  "$@" > "$log/$name.log" 2>&1
  local status=$?
  echo "$status" > "$log/$name.status"
  echo "=== $name ended $(date -u +%H:%M:%S), exit $status"
  return $status
}

# revision A's layout beside revision B's synthesis
step layout make finish &
layout=$!
( step eco_sources make eco-sources && step eco_synthesis make eco-synth ) &
synthesis=$!
wait $layout
wait $synthesis

# revision A's sign-off at 100 MHz beside revision B's ECO and the project's checks of both, then
# the other three levels one after another, the 100 MHz grade first
if [ "$(cat $log/layout.status)" = 0 ]; then
  step signoff_slc signoff run signoff/slc.toml --record -j 8 &
  signoff_slc=$!
  (
    step eco make eco
    for check in check-floorplan check-route check-reset-x check-scan check-idle-power check-clock-tree \
      equivalence handoff check-route-eco check-scan-eco check-reset-x-eco check-idle-power-eco equivalence-eco \
      eco-spares-cut model; do
      step "$check" make "$check"
    done
  ) &
  checks=$!
  wait $signoff_slc
  wait $checks
  if [ "$(cat $log/eco.status 2>/dev/null)" = 0 ]; then
    step signoff_slc_eco signoff run signoff/slc_eco.toml --record -j 8
  fi
  if [ "$grades" != 100 ]; then
    step signoff_slc_fast signoff run signoff/slc_fast.toml --record -j 8
    if [ "$(cat $log/eco.status 2>/dev/null)" = 0 ]; then
      step signoff_slc_fast_eco signoff run signoff/slc_fast_eco.toml --record -j 8
    fi
  fi
fi

echo
failed=0
for name in layout eco_sources eco_synthesis signoff_slc signoff_slc_eco eco check-floorplan check-route check-reset-x check-scan \
  check-idle-power check-clock-tree equivalence handoff check-route-eco check-scan-eco check-reset-x-eco \
  check-idle-power-eco equivalence-eco eco-spares-cut model \
  $([ "$grades" != 100 ] && echo signoff_slc_fast signoff_slc_fast_eco); do
  status=$(cat "$log/$name.status" 2>/dev/null || echo "not run")
  verdict=$(grep -h -E '^SIGNOFF ' "$log/$name.log" 2>/dev/null | tail -1)
  if [ "$status" = 0 ]; then
    echo "PASS $name ${verdict}"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status) ${verdict} $log/$name.log"
  fi
done
echo "signoff_all: $failed steps failed"
[ "$failed" -eq 0 ]
