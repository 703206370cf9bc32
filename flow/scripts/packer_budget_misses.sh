#!/bin/bash
# Bank port budget misses of the routed base, for the top's budget ECO
#
# Runs scripts/budget_check.tcl on the flat design (both levels' routed
# netlists and the flow's own parasitics) in func and shift mode at SS and
# FF, side by side, each writing its misses to WORK/MODE-CORNER.misses. The
# check fails where a budget is missed, which is what the ECO is for, so its
# verdict is not this script's. A run that did not finish (no closing count
# in its log) or wrote no miss list fails the script.
#
# Usage: packer_budget_misses.sh WORK TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF
set -u
if [ $# -ne 5 ]; then
  echo "usage: $0 WORK TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF" >&2
  exit 2
fi
work=$1
for file in "$2" "$3" "$4" "$5"; do
  if [ ! -r "$file" ]; then
    echo "packer budget misses: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$work"
runs="func-SS shift-SS func-FF shift-FF"
pids=""
for run in $runs; do
  rm -f "$work/$run.misses" "$work/$run.log"
  FLAT_MODE=${run%-*} FLAT_CORNER=${run#*-} FLAT_WORK=$work/$run \
    FLAT_PACKER_NETLIST=$2 FLAT_PACKER_SPEF=$3 FLAT_BANK_NETLIST=$4 FLAT_BANK_SPEF=$5 \
    BUDGET_MISSES=$work/$run.misses \
    sta -no_splash -threads 2 -exit scripts/budget_check.tcl > "$work/$run.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid"
done
status=0
for run in $runs; do
  if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$' "$work/$run.log"; then
    echo "packer budget misses: the $run check did not finish, see $work/$run.log" >&2
    status=1
  elif ! head -1 "$work/$run.misses" 2>/dev/null | grep -Eq '^# budget misses, '; then
    echo "packer budget misses: the $run check wrote no miss list" >&2
    status=1
  else
    echo "packer budget misses: $run: $(tail -1 "$work/$run.log"), $(head -1 "$work/$run.misses" | sed 's/.*: //') under budget"
  fi
done
exit $status
