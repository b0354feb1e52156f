#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/engine/unit}
here=$root/tests/unit/scan_engine
mkdir -p "$out"

# Icarus in Verilog-2005 mode refuses what the RTL rules forbid, such as a use before a declaration.
iverilog -g2005 -o "$out/strict.vvp" -s scan_engine \
  "$root/rtl/scan_engine.v" "$root/rtl/fifo_sync.v" "$root/rtl/clock_gate.v" \
  "$root/rtl/sram_256x128.v" "$root/rtl/sram_64x21.v" "$here/macro_models.v"

verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_scan_engine -Mdir "$out/obj" \
  "$here/tb_scan_engine.sv" "$here/macro_models.v" \
  "$root/rtl/scan_engine.v" "$root/rtl/fifo_sync.v" "$root/rtl/clock_gate.v" \
  "$root/rtl/sram_256x128.v" "$root/rtl/sram_64x21.v" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}

# Seed 4 runs with two job credits a slot instead of three.
status=0
for seed in 1 2 3 4; do
  credits=3
  [ $seed = 4 ] && credits=2
  "$out/obj/Vtb_scan_engine" +seed=$seed +job_credits=$credits > "$out/seed$seed.log" 2>&1 || true
  grep -E "^(RATE|CHECKED|ERROR)" "$out/seed$seed.log" | head -12
  if grep -q "^UNIT PASS" "$out/seed$seed.log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    status=1
  fi
done

# The same bench with one table entry flipped must report a failure.
"$out/obj/Vtb_scan_engine" +seed=1 +corrupt_table > "$out/corrupt.log" 2>&1 || true
if grep -q "^UNIT FAIL" "$out/corrupt.log"; then
  echo "corrupted table: detected"
else
  echo "corrupted table: NOT detected"
  status=1
fi

exit $status
