#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
depth=$2
delay=$3
rtl=$root/rtl
bench=tb/dpi_slice_tb.sv
mkdir -p "$out"

# OTHER EVENT QUEUE DEPTH
if [ -n "$depth" ]; then
  rm -rf "$out/rtl"
  cp -r "$root/rtl" "$out/rtl"
  sed -i "s/parameter EVENT_DEPTH = [0-9]*/parameter EVENT_DEPTH = $depth/" "$out/rtl/scan_engine.v"
  grep -q "parameter EVENT_DEPTH = $depth " "$out/rtl/scan_engine.v"
  rtl=$out/rtl
fi

# OTHER IN-ORDER WINDOW START
if [ -n "$delay" ]; then
  mkdir -p "$out/tb"
  sed "s/localparam int INORDER_DELAY = [0-9_]*;/localparam int INORDER_DELAY = $delay;/" "$root/$bench" > "$out/tb/dpi_slice_tb.sv"
  grep -q "localparam int INORDER_DELAY = $delay;" "$out/tb/dpi_slice_tb.sv"
  bench=$out/tb/dpi_slice_tb.sv
fi

# BUILD
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open(sys.argv[2]))['files']))" "$rtl" "$root/design.json")
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cd "$root"
verilator --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module dpi_slice_tb -Mdir "$out/obj" \
  tb/models/*.v tests/unit/top/clock_gate_model.v $files "$bench" tb/rate_probe.sv \
  -v "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}

# WORKLOAD RUN
"$out/obj/Vdpi_slice_tb" +verilator+seed+1 +test=workload +period_ns=0.709 > "$out/workload.log" 2>&1 || true
grep -E "^(RATE|FIGURE|BENCH)| bytes per cycle$" "$out/workload.log"
grep -q "^BENCH PASS" "$out/workload.log" && ! grep -q "^BENCH FAIL" "$out/workload.log"
