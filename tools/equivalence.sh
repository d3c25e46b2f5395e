#!/bin/sh
# equivalence.sh TOP FOLDER NETLIST STAGES "LIBERTY" "RTL" "CLOCKS" "IGNORED"
# Proves a placed or routed netlist against the RTL with eqcheck. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input copied one folder below.
set -e
top=$1
mkdir -p "$2"
folder=$(cd "$2" && pwd -P)
netlist=$3
stages=$4
liberty=$5
rtl=$6
clocks=$7
ignored=$8
tools=$(cd "$(dirname "$0")" && pwd -P)

rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in/lib"

# reference without the scan outputs, which the chains drive only in the netlist
gatesyn ref --top "$top" --remove-port scan_out --findings "$folder/in/reference.findings" \
  -o "$folder/in/reference.v" $rtl > "$folder/reference.log" 2>&1

# the netlist without its scan outputs, whose nets stay as wires
awk '
  /^module / { in_header = 1 }
  in_header { gsub(/,[ \t\n]*scan_out/, ""); gsub(/scan_out[ \t\n]*,/, "") }
  in_header && /\);/ { in_header = 0 }
  /^[ \t]*output .*scan_out;/ { sub(/output/, "wire") }
  { print }
' "$netlist" > "$folder/in/netlist.v"

cp -r "$stages" "$folder/in/stages"
libs=""
for lib in $liberty; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gzip -dc "$lib" > "$folder/in/lib/$name" ;;
    *) cp "$lib" "$folder/in/lib/$name" ;;
  esac
  libs="$libs${libs:+, }'in/lib/$name'"
done

quote() {
  out=""
  for word in $1; do
    out="$out${out:+, }'$word'"
  done
  printf '%s' "$out"
}

sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$(quote "$clocks")|" \
  -e "s|@IGNORED@|$(quote "$ignored")|" -e "s|@THREADS@|${THREADS:-8}|" -e "s|@WALL@|${EQCHECK_WALL:-3600}|" \
  "$tools/eqcheck.yaml" > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck ended with $status: not proved"
  exit 1
fi
