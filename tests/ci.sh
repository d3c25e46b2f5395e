#!/usr/bin/env bash
# continuous integration of both levels: function, the slice flow through
# placement with its own checks, equivalence, and early sign-off
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# Four lanes run side by side, and their thread counts add up to 12 of the
# machine's 15 cores. The slice's steps stay in one lane, in order, because
# each make call rewrites the slice's stage stamps and two at once can race.
top_jobs=5
slice_jobs=4
flow_threads=2
bench_threads=1

steps=(function-top function-slice place-slice flow-faults-slice equiv-slice equiv-regfile equiv-regfile-tree floorplan-slice
  floorplan-fault-slice early-slice bench-four-state synth-top early-top)

# a step's verdict and tail are printed under a lock, so lanes never interleave
report() {
  local name=$1 verdict=$2 seconds=$3 detail=${4:-}
  echo "$verdict $seconds" > "$out/$name.status"
  {
    flock 9
    echo "$verdict $name ($seconds s)${detail:+, $detail}"
    if [ "$verdict" = FAIL ] && [ -f "$out/$name.log" ]; then
      tail -25 "$out/$name.log" | sed "s/^/  $name: /"
    fi
  } 9> "$out/print.lock"
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    report "$name" pass $((SECONDS - start))
  else
    report "$name" FAIL $((SECONDS - start)) "exit $?"
    return 1
  fi
}

# a step whose input failed cannot run, and fails
skip() {
  report "$1" FAIL 0 "not run because $2 failed"
}

function_lane() {
  step "function-${1#vrf_}" signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants \
    -j "$2" --out "$out/$1.function"
}

slice_lane() {
  local after=(flow-faults-slice equiv-slice equiv-regfile equiv-regfile-tree floorplan-slice floorplan-fault-slice early-slice)
  if ! step place-slice make THREADS=$flow_threads place-slice; then
    for name in "${after[@]}"; do
      skip "$name" place-slice
    done
    return 0
  fi

  step flow-faults-slice make THREADS=$flow_threads check-faults-slice
  step equiv-slice make THREADS=$flow_threads equiv-slice
  step equiv-regfile make THREADS=$flow_threads equiv-regfile equiv-regfile-fault
  step equiv-regfile-tree make THREADS=$flow_threads equiv-regfile-tree equiv-regfile-tree-fault
  step floorplan-slice make THREADS=$flow_threads check-floorplan-slice
  step floorplan-fault-slice make THREADS=$flow_threads check-floorplan-fault-slice
  step early-slice signoff run signoff/vrf_slice.toml --early build/vrf_slice/3_place.def \
    -j $flow_threads --out "$out/vrf_slice.early"
}

top_lane() {
  step bench-four-state make VERIFY_THREADS=$bench_threads bench-four-state check-bench-four-state-fault
  if step synth-top make THREADS=$bench_threads synth-top; then
    step early-top signoff run signoff/vrf_top.toml --early build/vrf_top/synth/vrf_top.v \
      -j $bench_threads --out "$out/vrf_top.early"
  else
    skip early-top synth-top
  fi
}

# lanes
start=$SECONDS
function_lane vrf_top $top_jobs &
lanes=($!)
function_lane vrf_slice $slice_jobs &
lanes+=($!)
slice_lane &
lanes+=($!)
top_lane &
lanes+=($!)

# The verdicts are read from the status files, so a lane that is cut short
# leaves its later steps without a result, and they fail.
for pid in "${lanes[@]}"; do
  wait "$pid" || true
done
total=$((SECONDS - start))

# summary in the fixed order of the steps
passed=0
failed=0
failures=()
echo
printf '%-24s %-6s %s\n' step result seconds
for name in "${steps[@]}"; do
  verdict=FAIL
  seconds="no result"
  if [ -f "$out/$name.status" ]; then
    read -r verdict seconds < "$out/$name.status"
  fi
  printf '%-24s %-6s %s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "total wall time $total s"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
