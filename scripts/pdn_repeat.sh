#!/usr/bin/env bash
# Repeat the top's power grid stage under several settings
#
# Usage: scripts/pdn_repeat.sh OUT [SETTING...]
# Each SETTING is THREADS:VIEWS[:PAD]. VIEWS is "views" (the slices' slow
# Liberty views read, as make reads them once the slices are built) or
# "none" (TOP_SLICE_LIBS empty); PAD, if given, sets OLDPWD, a variable that
# the shell keeps and nothing in the flow reads, to that many characters
# (else it is left out). Each run starts from an empty environment with
# PATH, HOME, FLOW_HOME and PDK_ROOT, and the variables that make gives the
# stage (flow/top.mk, TOP_ENV), so that the settings are the only change.
# The default list is every thread count of 1, 2, 4, 6 and 8 with and
# without the views. Each setting runs flow/top/pdn.tcl, unchanged, in a
# folder of its own under OUT on this build's top floorplan
# (build/paros_pmu/2_floorplan.odb) and prints the MD5 of the grid database
# it wrote. The stage takes no shape from the slices' Liberty views or from
# OLDPWD, so a grid that changes with them is the tool's doing, not
# the design's. This is a record of the tool's behaviour, not a check: it
# judges nothing, and exits 1 only when a setting could not run.
set -euo pipefail

out=${1:?usage: scripts/pdn_repeat.sh OUT [THREADS:VIEWS ...]}
shift
settings=("$@")
if [[ ${#settings[@]} -eq 0 ]]; then
  for threads in 1 2 4 6 8; do
    settings+=("$threads:views" "$threads:none")
  done
fi
repo=$(pwd)
top=build/paros_pmu
for file in $top/2_floorplan.odb $top/reports/outline.txt \
            build/paros_slice_south/views/paros_slice_south_SS.lib \
            build/paros_slice_west/views/paros_slice_west_SS.lib; do
  if [[ ! -e $file ]]; then
    echo "pdn_repeat: missing $file" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

run() {
  local setting=$1 threads views pad dir libs
  IFS=: read -r threads views pad <<< "$setting"
  dir=$out/$2
  mkdir -p $dir/build/paros_pmu/reports $dir/build/paros_pmu/logs
  ln -s "$repo/flow" $dir/flow
  cp $top/2_floorplan.odb $dir/build/paros_pmu/
  cp $top/reports/outline.txt $dir/build/paros_pmu/reports/
  for level in paros_slice_south paros_slice_west; do
    mkdir -p $dir/build/$level
    ln -s "$repo/build/$level/views" $dir/build/$level/views
  done
  case $views in
    views) libs="build/paros_slice_south/views/paros_slice_south_SS.lib build/paros_slice_west/views/paros_slice_west_SS.lib" ;;
    none) libs="" ;;
    *) echo "pdn_repeat: $setting did not run (unknown views setting $views)" > $dir/result.txt; return 0 ;;
  esac
  ( cd $dir && env -i PATH="$PATH" HOME="$HOME" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" THREADS=$threads TOP_OUT=build/paros_pmu \
      TOP_SLICE_LEFS="build/paros_slice_south/views/paros_slice_south.lef build/paros_slice_west/views/paros_slice_west.lef" \
      TOP_SLICE_LIBS="$libs" \
      TOP_SLICE_FAST_LIBS="build/paros_slice_south/views/paros_slice_south_FF.lib build/paros_slice_west/views/paros_slice_west_FF.lib" \
      QT_QPA_PLATFORM=offscreen ${pad:+OLDPWD=/$(printf "%$((pad - 1))s" "" | tr " " x)} \
      openroad -no_init -no_splash -exit -log build/paros_pmu/logs/3_pdn.log flow/top/pdn.tcl > run.log 2>&1 ) || true
  if [[ -e $dir/build/paros_pmu/3_pdn.odb ]]; then
    echo "pdn_repeat: $setting $(md5sum < $dir/build/paros_pmu/3_pdn.odb | cut -c1-8)" > $dir/result.txt
  else
    echo "pdn_repeat: $setting did not run (see $dir/run.log)" > $dir/result.txt
  fi
}

# Settings side by side (PDN_REPEAT_JOBS, 4 by default), each in a folder
# whose path has the same length, so that the working directory is the same
# size in every run
pids=()
index=0
for setting in "${settings[@]}"; do
  index=$((index + 1))
  run "$setting" $(printf "s%03d" $index) &
  pids+=($!)
  if [[ ${#pids[@]} -ge ${PDN_REPEAT_JOBS:-4} ]]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
done
wait

status=0
index=0
for setting in "${settings[@]}"; do
  index=$((index + 1))
  result=$out/$(printf "s%03d" $index)/result.txt
  cat "$result"
  grep -q "did not run" "$result" && status=1
done
exit $status
