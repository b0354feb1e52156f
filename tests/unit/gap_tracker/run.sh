#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/tracker/unit}
here=$root/tests/unit/gap_tracker
mkdir -p "$out"

verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --top-module tb_gap_tracker -Mdir "$out/obj" \
  "$here/tb_gap_tracker.sv" "$here/engine_model.sv" "$here/memory_models.v" \
  "$root/rtl/seg_dispatcher.v" "$root/rtl/gap_tracker.v" "$root/rtl/event_merge.v" \
  "$root/rtl/round_robin_arbiter.v" "$root/rtl/node_free_list.v" \
  "$root/rtl/fifo_sync.v" "$root/rtl/sram_256x32.v" "$root/rtl/sram_256x64.v" \
  "$root/rtl/sram_256x128.v" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}

status=0
for seed in 1 2 3; do
  gaps=""
  if [ $seed -ne 1 ]; then gaps="+gaps"; fi
  "$out/obj/Vtb_gap_tracker" +verilator+seed+$seed +verilator+rand+reset+2 $gaps > "$out/seed$seed.log" 2>&1 || true
  grep -E "^(CHECKED|ERROR|RANDOM)" "$out/seed$seed.log" | head -20
  if grep -q "^UNIT PASS" "$out/seed$seed.log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    status=1
  fi
done

# Engines that ignore the start state must make the bench fail.
"$out/obj/Vtb_gap_tracker" +break > "$out/break.log" 2>&1 || true
if grep -q "^UNIT FAIL" "$out/break.log"; then
  echo "broken start states: detected"
else
  echo "broken start states: NOT detected"
  status=1
fi

exit $status
