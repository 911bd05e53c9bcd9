#!/usr/bin/env bash
# Partition unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/banks/unit"
mkdir -p "$out"
cd "$root"

part_rtl=(rtl/sram_256x128.sv rtl/sram_128x64.sv rtl/strip_banks.sv rtl/history.sv
          rtl/sad_lane.sv rtl/min_search.sv rtl/part_ctl.sv rtl/pdaf_part.sv
          sim/fakeram_256x128.v sim/fakeram7_128x64.v sim/ICGx1_ASAP7_75t_R.v)
flags=(--binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
       --x-assign unique --x-initial unique --unroll-count 4)

status=0

# Run one bench and judge it by its last line
run() {
  local log="$1"
  shift
  echo "run_part: $* > $log"
  if "$@" > "$log" 2>&1 && tail -n 5 "$log" | grep -q '^BENCH PASS'; then
    echo "run_part: PASS $(basename "$log")"
  else
    grep -E 'ERROR|BENCH|Assertion|%Error' "$log" | head -n 20 || true
    echo "run_part: FAIL $(basename "$log")"
    status=1
  fi
}

echo "run_part: build history_tb"
verilator "${flags[@]}" --top-module history_tb -Mdir "$out/history" \
  tb/unit/history_tb.sv rtl/history.sv rtl/sram_128x64.sv sim/fakeram7_128x64.v sim/ICGx1_ASAP7_75t_R.v > "$out/history_build.log" 2>&1
run "$out/history.log" "$out/history/Vhistory_tb" +verilator+seed+1 +verilator+rand+reset+2

echo "run_part: build pdaf_part_tb"
verilator "${flags[@]}" --top-module pdaf_part_tb -Mdir "$out/part" \
  tb/unit/pdaf_part_tb.sv "${part_rtl[@]}" > "$out/part_build.log" 2>&1
# Rewrites at phase 1 meet the lanes' reads, at phase 3 they never do
for part in 0 1 2 3; do
  phase=$(( part == 2 ? 3 : 1 ))
  run "$out/part_p${part}.log" "$out/part/Vpdaf_part_tb" +part=$part +write_phase=$phase \
    +verilator+seed+$((part + 5)) +verilator+rand+reset+2
done

if [ "$status" -eq 0 ]; then
  echo "run_part: all benches passed"
else
  echo "run_part: some benches failed"
fi
exit "$status"
