#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

# Run one check, keep its log, count the outcome
check() {
  local name=$1
  shift
  echo "ci: start $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: pass $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name ($((SECONDS - start)) s); last lines of $out/$name.log:"
    tail -n 40 "$out/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Start the source sign-off of every level in the background. Each run
# exits non-zero only on SIGNOFF FAIL or ERROR; open items stand in
# signoff/pending.
for level in paros_slice_south paros_slice_west paros_pmu; do
  echo "ci: start signoff-$level in the background"
  ( signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 3 --out "build/signoff_ci/$level" \
      > "$out/sources-$level.log" 2>&1
    echo $? > "$out/sources-$level.status" ) &
done

# Reference model and its vectors
check model python3 -m pytest -q -p no:cacheprovider tests/model
check vectors python3 model/gen_cases.py --check

# Slice bench for the snapshot latency, and its bad input
check bench-slice make bench-slice
check bench-slice-selftest make bench-slice-selftest

# Slice bench with a late synchronizer first stage, and the feed without its mend
check bench-slice-late make bench-slice-late
check bench-slice-late-selftest make bench-slice-late-selftest

# Slice flow through global placement, floorplan and scan checks
check place make ci-place
check floorplan make ci-floorplan-check

# Early sign-off of the slices
check early-south signoff run signoff/paros_slice_south.toml --early build/paros_slice_south/4_2_stitched.odb \
  --out build/signoff_ci/early_south
check synth-west make paros_slice_west-synth
check early-west signoff run signoff/paros_slice_west.toml --early build/paros_slice_west/1_synth.v \
  --out build/signoff_ci/early_west

# Top through placement, the placement's own checks and the floorplan check
# with their bad inputs, and early sign-off on the placed top
check top-place make top-ci

# Top grid structure, with its bad inputs
check top-grid make pdn-check pdn-check-faults

# Own checks and their bad inputs
check xprop make xprop
check checks-selftest make checks-selftest
check probes make bench-probes
check probes-selftest make bench-probes-selftest

# Collect the sign-off verdicts
echo "ci: waiting for the source sign-off runs"
wait
for level in paros_slice_south paros_slice_west paros_pmu; do
  status=$(cat "$out/sources-$level.status" 2>/dev/null || echo 1)
  check "signoff-$level" bash -c "cat $out/sources-$level.log; exit $status"
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A)|SIGNOFF|fail " "$out/sources-$level.log" | sed "s/^/ci: $level: /"
done

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
