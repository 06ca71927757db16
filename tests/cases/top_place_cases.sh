#!/usr/bin/env bash
# Top placement against faulty constraints and macros
#
# Usage: tests/cases/top_place_cases.sh PDN_DB SCRATCH
# The stage's own settings (THREADS, TOP_SLICE_LIBS, TOP_DENSITY) come from
# the environment, as make gives them to the stage.
set -uo pipefail

pdn_db=$1
scratch=$2
mkdir -p "$scratch"
failed=0

# Expect the stage to stop on its check, with its own message, before it
# places a cell
expect_stop() {
  local name=$1 db=$2 sdc=$3 line=$4
  local out=$scratch/$name
  rm -rf "$out"
  mkdir -p "$out/reports"
  ln -s "$(realpath "$db")" "$out/3_pdn.odb"
  echo "top_place_cases: $name"
  if env TOP_OUT="$out" TOP_SDC="$sdc" \
      openroad -no_init -no_splash -exit -log "$out/place.log" flow/top/place.tcl > /dev/null 2>&1; then
    echo "top_place_cases: $name passed the placement"
    failed=1
  elif grep -q "GPL-" "$out/place.log"; then
    echo "top_place_cases: $name reached global placement before it failed, see $out/place.log"
    failed=1
  elif grep -q "$line" "$out/place.log"; then
    echo "top_place_cases: $name stops as it must:"
    grep -m 1 "$line" "$out/place.log"
  else
    echo "top_place_cases: $name stops, but not on '$line', see $out/place.log"
    failed=1
  fi
}

expect_stop unmatched_name "$pdn_db" tests/cases/top_unmatched_name.sdc "FLW-0002"
expect_stop unconstrained_input "$pdn_db" tests/cases/top_unconstrained_input.sdc "FLW-0003.*trace_ready"
expect_stop clocks_only "$pdn_db" tests/cases/top_clocks_only.sdc "FLW-0003.*ahb_rdata"

# Write a grid database with two banks on top of each other
openroad -python -no_splash -exit tests/cases/top_macro_overlap.py "$pdn_db" "$scratch/3_pdn_overlap.odb" \
  > "$scratch/overlap.log" 2>&1
expect_stop macro_overlap "$scratch/3_pdn_overlap.odb" constraints/pmu_func.sdc "FLW-0032.*overlaps"

if [[ $failed -eq 0 ]]; then
  echo "top_place_cases: the placement stopped on every bad input"
fi
exit $failed
