#!/usr/bin/env bash
# Build and run the latency testbench; the table goes to build/latency/latency_table.txt
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/latency
mkdir -p "$out"
cd "$out"

echo "latency: building with Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/tb" --top-module latency_tb -o latency_tb \
  "$root"/sim/*.v "$root"/rtl/*.sv "$root/tests/latency/latency_tb.sv" > build.log 2>&1 || {
  tail -40 build.log
  echo "latency: build failed"
  exit 1
}

echo "latency: running four frames"
./obj_dir/latency_tb | tee run.log
grep '^TABLE' run.log | sed 's/^TABLE //' > latency_table.txt
echo "latency: table written to build/latency/latency_table.txt"
if grep -q '^LATENCY FAIL\|^ERROR' run.log || ! grep -q '^LATENCY PASS' run.log; then
  echo "latency: FAIL"
  exit 1
fi
echo "latency: PASS"
