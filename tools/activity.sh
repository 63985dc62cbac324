#!/bin/sh
# Gate-level testbench run that dumps every net of the design to a VCD, with Poppy.
# Arguments: option file, test name, VCD file, log file, and the top modules, bench first.
set -eu
options=$1
test=$2
vcd=$3
log=$4
shift 4

tops=""
for top in "$@"; do
  tops="$tops --top $top"
done

# Timing checks are off, so the dump holds zero-delay switching without glitches.
exec poppy sim -f "$options" $tops --seed 1 --threads "${SIM_THREADS:-4}" -nospecify \
  +test="$test" +period_ns=10 -vcd "$vcd" >"$log" 2>&1
