#!/bin/bash
# Proves a placed netlist equal to its RTL: reference by gatesyn, proof by eqcheck.
# usage: equivalence.sh WORK TOP NETLIST STAGES REMOVED_PORTS HELD_INPUTS -- RTL...
# Libraries come from CELL_LIBS and MACRO_LIBS, threads from THREADS.
set -euo pipefail

work=$1 top=$2 netlist=$3 stages=$4 removed=$5 held=$6
shift 6
[ "$1" = "--" ] && shift

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

libs=""
for lib in $CELL_LIBS $MACRO_LIBS; do libs="$libs --lib $lib"; done
remove_flags=""
for port in $removed; do remove_flags="$remove_flags --remove-port $port"; done

gatesyn ref --top "$top" $libs $remove_flags --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# The scan outputs leave the netlist's ports too; their nets stay as wires.
python3 - "$netlist" "$work/in/net.v" $removed <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"port {port} not in {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# Where the reference holds x (reads past an array's end, say), any value may stand for it.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then golden_x=dont_care; fi

lib_list=$(for lib in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
constants=$(for input in $held; do printf "%s: 0, " "$input"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {${constants%, }}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 300
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "EQUIVALENT: $netlist" ;;
    1) echo "NOT EQUIVALENT: $netlist" ;;
    2) echo "NO ANSWER: $netlist" ;;
    *) echo "EQUIVALENCE CHECK FAILED TO RUN ($status): $netlist" ;;
esac
exit $status
