#!/usr/bin/env bash
# Simulator run that writes switching activity
set -u

# Arguments: file list, top module, log, scope, start time in ns and output, both empty for no activity, then
# defines and plusargs
if [ $# -lt 6 ]; then
  echo "usage: tools/activity.sh FILE_LIST TOP LOG SCOPE FROM_NS|'' OUTPUT|'' [DEFINES AND PLUSARGS]"
  exit 2
fi
list=$1
top=$2
log=$3
scope=$4
from_ns=$5
output=$6
shift 6
threads=${SIM_THREADS:-2}

activity=()
if [ -n "$from_ns" ]; then
  activity=(--activity "$output" --activity-scope "$scope" --activity-from "$from_ns")
fi
exec timeout "${SIM_TIMEOUT:-3600}" poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "$threads" \
  --build-threads "$threads" "${activity[@]}" "$@" > "$log" 2>&1
