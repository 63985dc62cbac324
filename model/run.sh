#!/bin/bash
# Check the Murphi models: model/run.sh [MODEL.m ...] or model/run.sh --cases
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

for tool in rumur cc patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (the models need the rumur package and a C compiler)"
    exit 1
  fi
done

# Build and run one model; the verifier's report goes to build/model/NAME.log.
check() {
  local model=$1
  local name
  name=$(basename "$model" .m)

  # The message model's replays leave the state unchanged, so a state with only replays left is
  # a deadlock there. The pipeline clock always moves, so its own watchdog stops the clock instead.
  local deadlock=stuck
  case $name in
    messages*) deadlock=stuttering ;;
  esac

  rumur --threads 2 --pack-state off --deadlock-detection $deadlock --output "$out/$name.c" "$model" || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -E 'states, .* rules fired' "$out/$name.log" | sed 's/^[[:space:]]*//')
  if [ $status -eq 124 ]; then
    echo "model $name: FAIL, no result after $limit s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "model $name: FAIL after $((SECONDS - start)) s, $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    return 1
  fi
  echo "model $name: PASS, $states"
}

# Each case under tests/cases/model is a patch that breaks one rule, with the message it must fail on.
cases() {
  local failures=0
  mkdir -p "$out/cases"
  for case in "$root"/tests/cases/model/*.patch; do
    local name model expected
    name=$(basename "$case" .patch)
    model=$(sed -n 's/^Model: //p' "$case")
    expected=$(sed -n 's/^Expected: //p' "$case")
    patch --quiet -o "$out/cases/$name.m" "$root/model/$model" < "$case" || { failures=$((failures + 1)); continue; }
    if check "$out/cases/$name.m" > /dev/null; then
      echo "case $name: FAIL, the broken model passed"
      failures=$((failures + 1))
    elif grep -qF "$expected" "$out/$name.log"; then
      echo "case $name: PASS, failed on \"$expected\""
    else
      echo "case $name: FAIL, failed on something other than \"$expected\""
      failures=$((failures + 1))
    fi
  done
  return $failures
}

if [ "${1:-}" = "--cases" ]; then
  cases
  exit $?
fi

status=0
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=("$root/model/messages.m" "$root/model/pipeline.m")
fi
for model in "${models[@]}"; do
  check "$model" || status=1
done
exit $status
