#!/usr/bin/env bash
# Simulator run
set -u

# Arguments: file list, top module, log, then defines and plusargs
if [ $# -lt 3 ]; then
  echo "usage: tools/simulate.sh FILE_LIST TOP LOG [DEFINES AND PLUSARGS]"
  exit 2
fi
list=$1
top=$2
log=$3
shift 3
threads=${SIM_THREADS:-2}

# Compile and run at once, in four states
exec timeout "${SIM_TIMEOUT:-900}" poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
