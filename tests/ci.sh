#!/usr/bin/env bash
# continuous integration of both levels: function, the slice flow through
# placement with its own checks, equivalence, and early sign-off
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
    tail -25 "$out/$name.log"
  fi
}

step function-top signoff run signoff/vrf_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/vrf_top.function"
step bench-four-state make bench-four-state check-bench-four-state-fault
step function-slice signoff run signoff/vrf_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/vrf_slice.function"
step place-slice make place-slice
step flow-faults-slice make check-faults-slice
step equiv-slice make equiv-slice
step floorplan-slice make check-floorplan-slice
step floorplan-fault-slice make check-floorplan-fault-slice
step early-slice signoff run signoff/vrf_slice.toml --early build/vrf_slice/3_place.def -j 8 --out "$out/vrf_slice.early"
step synth-top make synth-top
step early-top signoff run signoff/vrf_top.toml --early build/vrf_top/synth/vrf_top.v -j 8 --out "$out/vrf_top.early"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
