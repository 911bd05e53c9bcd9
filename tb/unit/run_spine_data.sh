#!/usr/bin/env bash
# Stream writer, crossbar and top-level smoke benches
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/spine-data/unit"
mkdir -p "$out"
cd "$root"

flags=(--binary --timing --assert -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
       --x-assign unique --x-initial unique)

status=0

# Build one bench, and fail it if the build fails
build() {
  local name="$1"
  local top="$2"
  shift 2
  echo "run_spine_data: build $top"
  if ! verilator "${flags[@]}" --top-module "$top" -Mdir "$out/$name" "$@" > "$out/${name}_build.log" 2>&1; then
    grep -E '%Error' "$out/${name}_build.log" | head -n 20 || true
    echo "run_spine_data: FAIL $top does not build"
    status=1
    return 1
  fi
}

# Run one bench and judge it by its last line
run() {
  local log="$1"
  shift
  echo "run_spine_data: $* > $log"
  if "$@" > "$log" 2>&1 && tail -n 5 "$log" | grep -q '^BENCH PASS' && ! grep -qE '^ERROR|%Error|Assertion failed' "$log"; then
    grep -E 'latency|lane[0-9]|bank0|frame loop|lens target|row start|last step|held|closed|late lanes|reuse|returned' "$log" || true
    echo "run_spine_data: PASS $(basename "$log")"
  else
    grep -E 'ERROR|BENCH|Assertion|%Error' "$log" | head -n 20 || true
    echo "run_spine_data: FAIL $(basename "$log")"
    status=1
  fi
}

if build xbar read_xbar_tb rtl/read_xbar.sv tb/unit/read_xbar_tb.sv; then
  run "$out/read_xbar.log" "$out/xbar/Vread_xbar_tb" +verilator+seed+3 +verilator+rand+reset+2
fi

if build writer line_writer_tb rtl/line_writer.sv tb/unit/line_writer_tb.sv; then
  run "$out/line_writer.log" "$out/writer/Vline_writer_tb" +verilator+seed+4 +verilator+rand+reset+2
fi

if build top top_smoke_tb rtl/*.sv sim/*.v tb/unit/top_smoke_tb.sv; then
  # Zero start: with a random one the reset synchronizer's plain stages let the lanes'
  # assertions see random state for a few cycles before the reset arrives.
  run "$out/top_smoke.log" "$out/top/Vtop_smoke_tb" +verilator+seed+5
fi

if [ "$status" -eq 0 ]; then
  echo "run_spine_data: all benches passed"
else
  echo "run_spine_data: some benches failed"
fi
exit "$status"
