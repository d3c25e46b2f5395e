#!/bin/sh
# simulate.sh NAME LOG TOP [--gates] [--define MACRO] [--args FILE] FILE... [+PLUSARG...]
# The run passes only when poppy exits 0 and the testbench's own last verdict
# line says PASS, so a compile error, a crash or a time-out fails.
name=$1
log=$2
top=$3
shift 3

options=""
sources=""
while [ $# -gt 0 ]; do
  case "$1" in
    --gates) options="$options -nospecify"
      for model in $CELL_MODELS; do
        [ -f "$model" ] || { echo "FAIL $name: cell model $model missing"; exit 1; }
        options="$options -v $model"
      done ;;
    --define) options="$options -D$2"; shift ;;
    --args) [ -f "$2" ] || { echo "FAIL $name: $2 missing"; exit 1; }
      options="$options -f $2"; shift ;;
    +*) options="$options $1" ;;
    *) [ -f "$1" ] || { echo "FAIL $name: $1 missing"; exit 1; }
      sources="$sources $1" ;;
  esac
  shift
done

threads=${SIM_THREADS:-4}
start=$(date +%s)
timeout "${SIM_WALL_S:-600}" poppy sim --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
  $options $sources > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A verdict line is "PASS detail" or "FAIL detail", or the testbench's own
# "BENCH PASS" or "BENCH FAIL", which poppy ends with exit 0 either way.
verdict=$(grep -E '^(PASS|FAIL) |^BENCH (PASS|FAIL)$' "$log" | tail -1)
case "$verdict" in
  "BENCH PASS") verdict="PASS testbench verdict" ;;
  "BENCH FAIL") verdict="FAIL testbench verdict, $(grep -c '^MISMATCH' "$log") mismatch lines" ;;
esac
if [ $status -eq 0 ] && [ "${verdict#PASS}" != "$verdict" ]; then
  echo "PASS $name: ${verdict#PASS }, ${seconds} s"
  exit 0
fi
grep -E '^(chain|edge|error|Error|ERROR|MISMATCH)|: error' "$log" | head -20
if [ $status -eq 124 ]; then
  echo "FAIL $name: time-out after ${seconds} s"
elif [ -n "$verdict" ]; then
  echo "FAIL $name: ${verdict#* }, simulator exit $status, ${seconds} s"
else
  echo "FAIL $name: no verdict from the testbench, simulator exit $status, see $log"
fi
exit 1
