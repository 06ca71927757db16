#!/usr/bin/env bash
# Grid stage repeat check
#
# Usage: scripts/pdn_repeat.sh OUT [SETTING...]
# Each SETTING is ENV:OLDPWD:THREADS:VIEWS[:FOLDER]. ENV is "full" (this process's
# environment) or "empty" (only the paths and the variables that make gives
# the stage). OLDPWD is a length in characters for that variable, which the
# shell keeps and nothing reads, or "-" to leave it as ENV has it. VIEWS is
# "views" (the slices' slow Liberty views read, as make reads them once the
# slices are built) or "none". FOLDER is the length of the stage's output
# folder's name, which the stage keeps as a string (build/paros_pmu, 15
# characters, by default). Every setting runs the grid script
# (PDN_REPEAT_SCRIPT, flow/top/pdn.tcl by default) on this build's top
# floorplan in a folder of its own, and its grid database must equal the
# build's own (build/paros_pmu/3_pdn.odb) byte for byte. The process's
# memory layout follows its environment, so a grid that differs here is
# one that the tool placed by an order of addresses.
set -euo pipefail

out=${1:?usage: scripts/pdn_repeat.sh OUT [ENV:OLDPWD:THREADS:VIEWS ...]}
shift
settings=("$@")
if [[ ${#settings[@]} -eq 0 ]]; then
  settings=(full:-:4:views empty:-:4:views empty:14:4:views empty:25:4:views
            empty:14:4:none empty:25:4:none full:14:1:none full:25:8:none
            empty:40:1:views empty:-:8:none full:14:8:views full:25:1:views
            full:-:4:views:12 empty:25:4:none:22)
fi
script=${PDN_REPEAT_SCRIPT:-flow/top/pdn.tcl}
repo=$(pwd)
top=build/paros_pmu
for file in $top/2_floorplan.odb $top/3_pdn.odb $top/reports/outline.txt $script \
            build/paros_slice_south/views/paros_slice_south_SS.lib \
            build/paros_slice_west/views/paros_slice_west_SS.lib; do
  if [[ ! -e $file ]]; then
    echo "pdn_repeat: cannot run: $file is missing"
    exit 2
  fi
done
reference=$(md5sum < $top/3_pdn.odb | cut -c1-32)
echo "pdn_repeat: ${#settings[@]} settings of $script against $top/3_pdn.odb ($reference)"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

run() {
  local setting=$1 environment pad threads views folder dir libs padding stage
  IFS=: read -r environment pad threads views folder <<< "$setting"
  dir=$out/$2
  mkdir -p $dir
  stage=build/paros_pmu
  if [[ -n $folder && $folder != 15 ]]; then
    if [[ ! $folder =~ ^[0-9]+$ || $folder -lt 8 ]]; then
      echo "cannot run: the folder length must be 8 or more" > $dir/result.txt; return 0
    fi
    stage=build/$(printf "%$((folder - 6))s" "" | tr " " x)
  fi
  mkdir -p $dir/$stage/reports $dir/$stage/logs
  ln -s "$repo/flow" $dir/flow
  ln -s "$repo/$script" $dir/grid.tcl
  cp $top/2_floorplan.odb $dir/$stage/
  cp $top/reports/outline.txt $dir/$stage/reports/
  for level in paros_slice_south paros_slice_west; do
    mkdir -p $dir/build/$level
    ln -s "$repo/build/$level/views" $dir/build/$level/views
  done
  case $views in
    views) libs="build/paros_slice_south/views/paros_slice_south_SS.lib build/paros_slice_west/views/paros_slice_west_SS.lib" ;;
    none) libs="" ;;
    *) echo "cannot run: views must be views or none" > $dir/result.txt; return 0 ;;
  esac
  case $environment in
    full) environment=(env) ;;
    empty) environment=(env -i PATH="$PATH" HOME="$HOME" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT") ;;
    *) echo "cannot run: the environment must be full or empty" > $dir/result.txt; return 0 ;;
  esac
  padding=()
  if [[ $pad != "-" ]]; then
    padding=(OLDPWD=/$(printf "%$((pad - 1))s" "" | tr " " x))
  fi
  ( cd $dir && "${environment[@]}" THREADS=$threads TOP_OUT=$stage \
      TOP_SLICE_LEFS="build/paros_slice_south/views/paros_slice_south.lef build/paros_slice_west/views/paros_slice_west.lef" \
      TOP_SLICE_LIBS="$libs" \
      TOP_SLICE_FAST_LIBS="build/paros_slice_south/views/paros_slice_south_FF.lib build/paros_slice_west/views/paros_slice_west_FF.lib" \
      QT_QPA_PLATFORM=offscreen "${padding[@]}" \
      openroad -no_init -no_splash -exit -log $stage/logs/3_pdn.log grid.tcl > run.log 2>&1 ) || true
  if [[ -e $dir/$stage/3_pdn.odb ]]; then
    echo "$(md5sum < $dir/$stage/3_pdn.odb | cut -c1-32)" > $dir/result.txt
  else
    echo "cannot run: no grid written (see $dir/run.log)" > $dir/result.txt
  fi
}

# Run the settings side by side, each in a folder whose path has the same
# length, so that only the setting differs
jobs=${PDN_REPEAT_JOBS:-4}
pids=()
index=0
for setting in "${settings[@]}"; do
  index=$((index + 1))
  run "$setting" $(printf "s%03d" $index) &
  pids+=($!)
  if [[ ${#pids[@]} -ge $jobs ]]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
done
wait

# Compare each grid with the build's
status=0
index=0
differ=0
for setting in "${settings[@]}"; do
  index=$((index + 1))
  result=$(cat $out/$(printf "s%03d" $index)/result.txt)
  if [[ $result == cannot* ]]; then
    echo "pdn_repeat: $setting $result"
    status=2
  elif [[ $result == "$reference" ]]; then
    echo "pdn_repeat: same     $setting"
  else
    echo "pdn_repeat: DIFFERS  $setting (grid $result)"
    differ=$((differ + 1))
  fi
done
if [[ $status -ne 0 ]]; then
  echo "pdn_repeat: FAIL a setting could not run"
  exit 2
fi
if [[ $differ -ne 0 ]]; then
  echo "pdn_repeat: FAIL $differ of ${#settings[@]} settings gave another grid than the build's"
  exit 1
fi
echo "pdn_repeat: PASS all ${#settings[@]} settings gave the build's grid"
