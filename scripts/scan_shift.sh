#!/bin/bash
# usage: scan_shift.sh NETLIST DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scan_shift.sh NETLIST DIR"
  exit 2
fi
netlist=$1
dir=$2
threads=${CHECK_THREADS:-4}
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$dir"

# chains traced in the netlist
python3 scripts/scan_chains.py "$netlist" "$dir/chains.txt" > "$dir/chains.log" || {
  cat "$dir/chains.log"
  echo "SCAN FAIL: the chains of $netlist cannot be traced"
  exit 1
}
tail -1 "$dir/chains.log"

# kit models of the combinational cells, renamed for the L and SL flavours
combinational="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
libraries=""
for file in $combinational; do
  libraries="$libraries -v $file"
done
for flavour in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $combinational > "$dir/cells_$flavour.v"
  libraries="$libraries -v $dir/cells_$flavour.v"
done

verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique \
  --top-module scan_shift_tb -Mdir "$dir/obj" -o scan_shift_tb \
  $libraries tests/scan/sequential_cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  "$netlist" tests/scan/scan_shift_tb.sv > "$dir/build.log" 2>&1 || {
  grep -E '%Error' "$dir/build.log" | head -20
  echo "SCAN FAIL: the bench does not build"
  exit 1
}

# flops start from random values
status=0
"$dir/obj/scan_shift_tb" +chains="$dir/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 > "$dir/shift.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$dir/shift.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS$' "$dir/shift.log"; then
  exit 1
fi
