#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/top/unit}
here=$root/tests/unit/top
rtl=$root/rtl
mkdir -p "$out"

# BUILD
verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -I"$here" \
  --top-module ring_core_tb -Mdir "$out/ring_core" \
  "$here/ring_core_tb.sv" "$rtl/reg_ring.v" "$rtl/core_ctrl.v" "$rtl/sync_2ff.v" "$rtl/reset_sync.v" \
  > "$out/ring_core_build.log" 2>&1 || {
  tail -30 "$out/ring_core_build.log"
  exit 1
}

verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -I"$here" \
  --top-module mbist_tb -Mdir "$out/mbist" \
  "$here/mbist_tb.sv" "$here/fault_memory.v" "$here/fakeram_256x128.v" "$here/fakeram_256x64.v" \
  "$here/fakeram7_256x32.v" "$here/fakeram7_64x21.v" \
  "$rtl/sram_256x128.v" "$rtl/sram_256x64.v" "$rtl/sram_256x32.v" "$rtl/sram_64x21.v" \
  "$rtl/mbist_ctrl.v" "$rtl/reg_ring.v" "$rtl/core_ctrl.v" "$rtl/sync_2ff.v" "$rtl/reset_sync.v" \
  > "$out/mbist_build.log" 2>&1 || {
  tail -30 "$out/mbist_build.log"
  exit 1
}

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I"$here" \
  --top-module slice_tb -Mdir "$out/slice" \
  "$here/slice_tb.sv" "$here/clock_gate_model.v" "$here/fault_memory.v" "$here/fakeram_256x128.v" \
  "$here/fakeram_256x64.v" "$here/fakeram7_256x32.v" "$here/fakeram7_64x21.v" "$rtl"/*.v \
  -v "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$out/slice_build.log" 2>&1 || {
  tail -30 "$out/slice_build.log"
  exit 1
}

# RUNS
status=0

expect() {
  name=$1
  want=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  grep -E "^(FAIL|MBIST_CYCLES|SEG_READY)" "$out/$name.log" | head -8
  if [ "$got" = "$want" ]; then
    echo "$name: $got as expected"
  else
    echo "$name: $got, expected $want"
    status=1
  fi
}

expect ring_core pass "$out/ring_core/Vring_core_tb"
expect mbist pass "$out/mbist/Vmbist_tb"
expect slice pass "$out/slice/Vslice_tb"

# Bad inputs that the benches must reject.
expect ring_core_broken_frame fail "$out/ring_core/Vring_core_tb" +drop_data_beat
expect mbist_misplaced_fault fail "$out/mbist/Vmbist_tb" +misplace_fault
expect slice_misplaced_fault fail "$out/slice/Vslice_tb" +misplace_fault

exit $status
