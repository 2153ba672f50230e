#!/bin/sh
set -e
netlist=$(realpath "$1")
mkdir -p "$2"
folder=$(realpath "$2")

# the checker refuses links and inputs in its working folder
rm -rf "$folder/in"
mkdir -p "$folder/in"
cd "$(dirname "$0")/.."

# reference from the RTL
remove=""
constants=""
if [ "$SCAN" = 1 ]; then
    remove="--remove-port scan_out"
    constants="constants: {scan_en: 0}"
fi
libs=""
for lib in $LIBS; do libs="$libs --lib $lib"; done
options=""
for folder_inc in $RTL_INCLUDE; do options="$options -I $folder_inc"; done
for define in $RTL_DEFINES; do options="$options -D $define"; done
$SYNTH ref --top "$TOP" $libs -G NUM_CLIENTS="$NUM_CLIENTS" $options $remove \
    -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" $RTL_FILES > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }

# scan outputs come off a copy of the netlist too
if [ "$SCAN" = 1 ]; then
    $PYTHON - "$netlist" "$folder/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
else
    cp "$netlist" "$folder/in/net.v"
fi

# x in the reference is listed; golden_x stays free, so the netlist must agree for every value it holds
grep -E '^(x|undriven|full_case|parallel_case|z) ' "$folder/in/ref.findings" | sed 's/^/reference finding: /' || true

# a reset named for the comparison, held for RESET_CYCLES ticks (four: the core reset passes two
# synchronizer flops): both designs start from the state that it sets
reset=""
if [ -n "$RESET" ]; then
    reset="reset: {$(echo $RESET | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')}
reset_cycles: ${RESET_CYCLES:-4}"
fi

hints=""
if [ -d "$STAGES" ]; then
    cp -r "$STAGES" "$folder/in/stages"
    hints="hints: ['in/stages']"
fi

quoted=$(for lib in $LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
$constants
$reset
$hints
threads: $THREADS
budget_wall_s: $WALL_S
report_json: equiv.json
EOF

cd "$folder"
status=0
$EQUIV --config job.yaml > equiv.log 2>&1 || status=$?
grep -E 'Verdict|not equivalent|NOT' equiv.log | tail -5
exit $status
