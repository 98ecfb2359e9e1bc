#!/bin/sh
# eqcheck of a level's placed netlist against its RTL.
# Usage: tools/equiv.sh LEVEL STAGE   (for example: tools/equiv.sh pb_slice place)
set -eu
level=$1
stage=$2
root=$(pwd)
out=build/$level/equiv
[ -f "build/$level/$stage.odb" ] || { echo "equiv: build/$level/$stage.odb is missing" >&2; exit 1; }
[ -d "build/$level/stages" ] || { echo "equiv: the synthesis stages of $level are missing" >&2; exit 1; }

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in"
work=$(cd "$out" && pwd -P)

# NETLIST
printf 'read_db %s\nwrite_verilog %s\n' "build/$level/$stage.odb" "$work/in/full.v" > "$work/write.tcl"
laypnr -no_splash -exit "$work/write.tcl" > "$work/write.log" 2>&1

# The scan outputs exist only in the netlist, so they leave both designs.
python3 - "$work/in/full.v" "$work/in/net.v" "$level" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r"\s*scan_out,?", "", head).rstrip().rstrip(",")
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out;", r"wire \1scan_out;", body, count=1)
if "wire" not in body.split("scan_out;")[0].splitlines()[-1]:
    sys.exit("equiv: no scan_out port in the netlist")
open(sys.argv[2], "w").write(head + sep + body)
PY

# LIBRARIES
libraries=$(FLOW_HOME=$FLOW_HOME tclsh <<'TCL'
source flow/common/libraries.tcl
puts [join [concat [cell_libraries slow] [clock_libraries slow] $macro_libs] " "]
TCL
)
for library in $libraries; do
  case "$library" in
    *.gz) gunzip -c "$library" > "$work/in/$(basename "$library" .gz)" ;;
    *) cp "$library" "$work/in/" ;;
  esac
done
liberty=$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)

# REFERENCE
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))")
boxes=""
for macro in fakeram_256x128 fakeram7_256x32; do
  boxes="$boxes --blackbox $macro"
done
[ "$level" = skate_pb ] && boxes="$boxes --blackbox pb_slice"
gatesyn ref --top "$level" $(for library in $(cd "$work" && ls in/*.lib); do printf -- '--lib %s ' "$work/$library"; done) \
  $boxes --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# JOB
clocks="['clk']"
[ "$level" = skate_pb ] && clocks="['clk', 'hclk']"
cp -r "build/$level/stages" "$work/in/stages"
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1500
threads: 4
YAML

# Only exit 0 is a proof. A 2 (no answer) fails like a difference.
cd "$work"
status=0
eqcheck --config job.yaml > console.log 2>&1 || status=$?
tail -5 console.log
[ "$status" -eq 0 ] || { echo "equiv: $level not proved equal (exit $status), see $out/console.log" >&2; exit 1; }
echo "equiv: $level $stage netlist proved equal to the RTL"
