#!/usr/bin/env bash
# the whole build of both levels to GDS, the sign-off command on each, the
# hand-off views, and the project's own checks of what it does not measure
set -u
cd "$(dirname "$0")/.."

out=build/signoff-summary
mkdir -p "$out"
rm -f "$out"/*.status
passed=0
failed=0
failures=()
declare -A running
start=$(date +%s)

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s)"
    tail -25 "$out/$name.log"
  fi
}

# one step in the foreground
step() {
  local name=$1
  shift
  echo "=== $name"
  local begin
  begin=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  report "$name" $? $(( $(date +%s) - begin ))
}

# one step in the background, collected by finish
launch() {
  local name=$1
  shift
  echo "=== $name (in the background)"
  (
    begin=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - begin ))" > "$out/$name.status"
  ) &
  running[$name]=$!
}

finish() {
  local name status seconds
  for name in "$@"; do
    wait "${running[$name]}"
    if ! read -r status seconds < "$out/$name.status"; then
      status=1
      seconds=0
    fi
    report "$name" "$status" "$seconds"
  done
}

# Speed grades to sign off. The layouts are built once, to the constraints
# of grade 1300, and each grade is signed off on them. SIGNOFF_GRADES=1200
# (or 1300) makes a run of one grade, which rebuilds the same layouts.
grades=${SIGNOFF_GRADES:-1300 1200}
config() {
  if [ "$2" = 1200 ]; then echo "signoff/$1.toml"; else echo "signoff/$1_$2.toml"; fi
}

# The slices' sign-off runs go beside the top's layout, and the project's own
# checks that need no sign-off result beside the first top sign-off. Each
# level's hand-off views are built before its sign-off, whose rebuilt check
# reads them. Only one top sign-off is ever active, because it needs most of
# the memory.
step build-slice make THREADS=8 gds-slice views-slice views-slice-handoff
for grade in $grades; do
  launch "signoff-slice-$grade" signoff run "$(config vrf_slice "$grade")" --release -j 4
done
step slice-tree make THREADS=4 slice-tree-cores slice-tree-cores-fault
step build-top make THREADS=6 gds-top views-top-handoff
for grade in $grades; do
  finish "signoff-slice-$grade"
done

# The drop solves and the power breakdown read the sign-off runs of grade
# 1300, so they run beside the next grade's top sign-off, or after the last.
power_steps() {
  launch power-breakdown make -j 2 power-breakdown write-path-timing
  step power-gates-open make -j 2 THREADS=4 power-gates-open
  step power-faults make THREADS=4 check-power-faults
  finish power-breakdown
  step power-breakdown-faults make check-power-breakdown-faults
}

first=1
power_pending=0
for grade in $grades; do
  launch "signoff-top-$grade" signoff run "$(config vrf_top "$grade")" --release -j 8
  if [ $first = 1 ]; then
    step floorplan-final make THREADS=2 check-final-layout
    step flat-timing make THREADS=4 flat-top flat-top-fault
    step views make THREADS=4 views check-views check-views-fault views-compare views-compare-fault views-compare-1200
    step handoff make THREADS=2 check-bump-assignment check-bump-assignment-faults
    step scan-and-reset make THREADS=4 verify
    first=0
  elif [ $power_pending = 1 ]; then
    power_steps
    power_pending=0
  fi
  finish "signoff-top-$grade"
  if [ "$grade" = 1300 ]; then
    power_pending=1
  fi
done
if [ $power_pending = 1 ]; then
  power_steps
fi
if [[ " $grades " != *" 1300 "* ]]; then
  echo "not run: the drop at 1.3 GHz and the power breakdown, which read the sign-off runs of grade 1300"
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed, $(( ($(date +%s) - start) / 60 )) minutes"
[ "$failed" -eq 0 ]
