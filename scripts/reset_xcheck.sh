#!/bin/bash
# usage: reset_xcheck.sh NETLIST DIR SIMULATOR_COMMAND
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: reset_xcheck.sh NETLIST DIR SIMULATOR_COMMAND"
  exit 2
fi
netlist=$1
dir=$2
simulator=$3
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$dir"
if [ ! -s "$netlist" ]; then
  echo "RESET-X FAIL: no netlist $netlist"
  exit 1
fi

# the kit's cell models with their four-state tables, renamed for the L and SL flavours
models=$(ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v)
: > "$dir/files.f"
for file in $models; do
  echo "-v $file" >> "$dir/files.f"
done
for flavour in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $models > "$dir/cells_$flavour.v"
  echo "-v $dir/cells_$flavour.v" >> "$dir/files.f"
done
printf '%s\n' tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv "$netlist" tests/xcheck/reset_xcheck_tb.sv \
  >> "$dir/files.f"

status=0
$simulator > "$dir/xcheck.log" 2>&1 || status=$?
grep -E '^(reset|RESET-X|[0-9.]+ ns:)' "$dir/xcheck.log" || tail -20 "$dir/xcheck.log"
if [ $status -ne 0 ] || ! grep -q '^RESET-X PASS$' "$dir/xcheck.log"; then
  exit 1
fi
