#!/usr/bin/env bash
# Probe bench
#
# Usage: tb/run_probes.sh            build the top bench with tb/paros_probes.sv and run it
#        tb/run_probes.sh --selftest plant each fault the probes must catch, in copies of rtl/
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/bench_probes
threads=${THREADS:-4}
runs=(ring corners epoch)
mkdir -p "$out"

# List the design's sources under a root, models of the macros first
sources() {
  local root=$1
  echo "$root/rtl/macros/fakeram_256x64.sv $root/rtl/macros/fakeregfile_128x64.sv"
  python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('design.json'))['files']))"
}

# Build the bench with the probes bound into the top
build() {
  local root=$1 dir=$2
  mkdir -p "$dir"
  echo "probes: building $dir"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" --top-module paros_tb \
      $(sources "$root") tb/paros_tb.sv tb/paros_probes.sv -Mdir "$dir" -o bench > "$dir/build.log" 2>&1; then
    grep -E '%Error' "$dir/build.log" | head -20
    echo "probes: FAIL, the bench in $dir did not build"
    return 1
  fi
}

# Run one test into its log
run() {
  local dir=$1 test=$2
  echo "probes: running $test in $dir"
  "$dir/bench" +verilator+quiet "+test=$test" +period_ns=1.0 > "$dir/$test.log" 2>&1
  return 0
}

# Read a figure from a PROBE line
figure() {
  local log=$1 group=$2 name=$3
  awk -v group="$group" -v name="$name" '$1 == "PROBE" && $2 == group { for (i = 3; i < NF; i++) if ($i == name) print $(i + 1) }' "$log"
}

# Pass a run only on BENCH PASS, no error, and probes that saw their cases
judge() {
  local log=$1 test=$2
  local verdict=pass
  if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL\|ERROR' "$log"; then
    grep -E 'ERROR|BENCH' "$log" | head -10
    verdict=fail
  fi
  for item in "link owner_takes" "link other_takes" "feed takes" "sampler idle_edges"; do
    local value
    value=$(figure "$log" $item)
    if [[ -z "$value" || "$value" -eq 0 ]]; then
      echo "probes: $test saw no case for '$item' (value '${value}')"
      verdict=fail
    fi
  done
  local idle
  idle=$(awk '$1 == "PROBE" && $2 == "sampler" { print $4, $5, $6, $7 }' "$log")
  for value in $idle; do
    [[ "$value" -gt 0 ]] || { echo "probes: $test left a sampler without an idle cycle"; verdict=fail; }
  done
  if [[ "$test" == corners ]]; then
    local meetings
    meetings=$(figure "$log" banks ahb_writer_reader)
    if [[ -z "$meetings" || "$meetings" -eq 0 ]]; then
      echo "probes: corners had no cycle in which AHB, the writer and the reader wanted one bank"
      verdict=fail
    fi
  fi
  if [[ "$test" == epoch ]]; then
    local across
    across=$(figure "$log" feed across)
    if [[ -z "$across" || "$across" -eq 0 ]]; then
      echo "probes: epoch took no record of slice 0 across a capture"
      verdict=fail
    fi
  fi
  grep '^PROBE' "$log" | sed "s/^/probes: $test: /"
  [[ $verdict == pass ]]
}

# Plant one fault in a copy of rtl/ and expect its run to fail with its message
plant() {
  local name=$1 file=$2 edit=$3 test=$4 message=$5
  local root=$out/selftest/$name
  rm -rf "$root"
  mkdir -p "$root"
  cp -r rtl "$root/"
  sed -i "$edit" "$root/$file"
  if [[ ! -f "$file" ]]; then
    echo "probes-selftest: FAIL, cannot run: $file is missing"
    return 1
  fi
  if cmp -s "$file" "$root/$file"; then
    echo "probes-selftest: FAIL, the edit for $name changed nothing in $file"
    return 1
  fi
  build "$root" "$root/obj" || return 1
  run "$root/obj" "$test"
  if grep -q 'BENCH FAIL' "$root/obj/$test.log" && grep -q "$message" "$root/obj/$test.log"; then
    echo "probes-selftest: ok, $name failed $test with '$message'"
    return 0
  fi
  echo "probes-selftest: FAIL, $name passed $test or failed without '$message'"
  return 1
}

if [[ "${1:-}" == --selftest ]]; then
  status=0

  # Share the threads among the four builds that run at once
  threads=$(( threads >= 4 ? threads / 4 : 1 ))
  plant bank_busy rtl/top/paros_access.sv \
    '/assign bank_busy\[0\]/s/|| state == ACCESS_BANK ||/|| !(state == ACCESS_BANK) ||/' \
    corners 'quiet bank read' &
  first=$!
  plant merge_ready rtl/top/paros_merge.sv \
    '0,/if (|taken) begin/s//if (!(|taken)) begin/' \
    ring 'taken last, offered a record after an idle gap' &
  second=$!
  plant sampler_gate rtl/slice/paros_slice.sv \
    '/u_region_sampler/,/gated_clk/s/\.request   (.*)/.request   (1'"'"'b1)/' \
    ring 'sampler clock ran while the sampler was idle' &
  third=$!
  plant feed_stage rtl/slice/paros_slice_feed.sv \
    's/assign stage = !staged | load;/assign stage = (!staged | load) \& port_free;/' \
    epoch 'in the cycle after a take' &
  fourth=$!
  for job in $first $second $third $fourth; do
    wait "$job" || status=1
  done
  if [[ $status -eq 0 ]]; then
    echo "probes-selftest: every fault was caught"
  else
    echo "probes-selftest: FAIL"
  fi
  exit $status
fi

build . "$out/obj" || exit 1
status=0
for test in "${runs[@]}"; do
  run "$out/obj" "$test"
  if judge "$out/obj/$test.log" "$test"; then
    echo "probes: pass $test"
  else
    echo "probes: FAIL $test, see $out/obj/$test.log"
    status=1
  fi
done
[[ $status -eq 0 ]] && echo "probes: every run passed"
exit $status
