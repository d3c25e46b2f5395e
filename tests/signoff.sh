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

# The slice's sign-off runs beside the top's layout, and the project's own
# checks that need no sign-off result beside the top's sign-off. Each level's
# hand-off views are built before its sign-off, whose rebuilt check reads
# them. Only one whole sign-off run is ever active, because the top's needs
# most of the memory. The drop solves read the sign-off runs, so they come
# last, with the two cases of each level side by side.
step build-slice make THREADS=8 gds-slice views-slice views-slice-handoff
launch signoff-slice signoff run signoff/vrf_slice.toml --release -j 6
step build-top make THREADS=8 gds-top views-top-handoff
finish signoff-slice

launch signoff-top signoff run signoff/vrf_top.toml --release -j 8
step floorplan-final make THREADS=2 check-final-layout
step flat-timing make THREADS=4 flat-top
step views make THREADS=4 views check-views check-views-fault views-compare views-compare-fault
step handoff make THREADS=2 check-bump-assignment check-bump-assignment-faults
step scan-and-reset make THREADS=4 verify
finish signoff-top

# The power breakdown reads both sign-off runs on one thread each, and runs
# beside the drop solves.
launch power-breakdown make -j 2 power-breakdown write-path-timing
step power-gates-open make -j 2 THREADS=4 power-gates-open
step power-faults make THREADS=4 check-power-faults
finish power-breakdown
step power-breakdown-faults make check-power-breakdown-faults

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed, $(( ($(date +%s) - start) / 60 )) minutes"
[ "$failed" -eq 0 ]
