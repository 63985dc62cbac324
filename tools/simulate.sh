#!/bin/sh
# Four-state simulation hook for the project's own checks, with Poppy.
# Arguments: option file, top module, log file, and "netlist" for a gate-level run.
set -eu
options=$1
top=$2
log=$3
kind=${4:-rtl}

# Gate-level runs take the kit's functional cell models without their timing checks.
extra=""
if [ "$kind" = netlist ]; then
  extra="-nospecify"
fi

exec poppy sim -f "$options" --top "$top" --seed 1 --threads "${SIM_THREADS:-2}" $extra >"$log" 2>&1
