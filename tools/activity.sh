#!/bin/sh
# Gate-level testbench run for the power check, with Poppy.
# Arguments: option file, test name, log file, then top modules (bench first) and plusargs.
set -eu
options=$1
test=$2
log=$3
shift 3

words=""
for word in "$@"; do
  case $word in
    +*) words="$words $word" ;;
    *) words="$words --top $word" ;;
  esac
done

# Timing checks are off, so a dump holds zero-delay switching without glitches.
exec poppy sim -f "$options" $words --seed 1 --threads "${SIM_THREADS:-4}" -nospecify \
  +test="$test" +period_ns=10 >"$log" 2>&1
