#!/usr/bin/env bash
# Four-state reset run of pdaf_top in Icarus Verilog
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fourstate
mkdir -p "$out"
cd "$out"

# Icarus cannot evaluate concurrent assertions, so it skips them here; the
# Verilator runs of the testbench check them.
echo "fourstate: compiling with iverilog -g2012"
if ! iverilog -g2012 -gsupported-assertions -o fourstate.vvp -s fourstate_tb \
    "$root"/sim/*.v "$root"/rtl/*.sv "$root/tests/fourstate/fourstate_tb.sv" > compile.log 2>&1; then
  cat compile.log
  echo "fourstate: FAIL, Icarus could not compile the design (errors above), so nothing was checked"
  exit 1
fi

echo "fourstate: running"
vvp -n fourstate.vvp | tee run.log
if grep -q '^FOURSTATE PASS' run.log && ! grep -q '^ERROR' run.log; then
  echo "fourstate: PASS"
  exit 0
fi
echo "fourstate: FAIL"
exit 1
