#!/usr/bin/env bash
# The top-level bench (tb/pdaf_tb.sv) from random power-up states, in
# Verilator: every test with all flip-flops and memories at one, and with
# three random seeds. Each run must print BENCH PASS with no %Error.
#
#   --bad   the same runs on a copy of the RTL whose AXI4-Lite handshake
#           outputs are not held low in reset (the fault that commit 89e64ba
#           mended); passes only if seed 2 of the workload test fails there
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=good
[ "${1:-}" = --bad ] && mode=bad
out=$root/build/powerup/$mode
rm -rf "$out"
mkdir -p "$out"
cd "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/pdaf_top.json'))['files']))")
sources=()
for f in $files; do sources+=("$root/$f"); done

if [ $mode = bad ]; then
  # Undo the hold of the handshake outputs in a copy of the register file
  mkdir -p rtl
  sed -E 's/^(  assign s_axil_(awready|wready|bvalid|arready|rvalid) *= *[a-z_]+_q) && !axil_reset;/\1;/' \
    "$root/rtl/axil_regs.sv" > rtl/axil_regs.sv
  changed=$(diff "$root/rtl/axil_regs.sv" rtl/axil_regs.sv | grep -c '^>')
  if [ "$changed" != 5 ]; then
    echo "powerup: FAIL, the bad copy changed $changed lines, not the 5 handshake outputs"
    exit 1
  fi
  for i in "${!sources[@]}"; do
    [ "${sources[$i]}" = "$root/rtl/axil_regs.sv" ] && sources[$i]=$out/rtl/axil_regs.sv
  done
fi

echo "powerup ($mode): compiling with Verilator"
if ! verilator --binary --timing -Wno-fatal -j 2 --build-jobs 2 --x-initial unique --x-assign unique \
    -I"$root/tb" --top-module pdaf_tb -Mdir obj \
    "${sources[@]}" "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v" "$root/sim/ICGx1_ASAP7_75t_R.v" \
    "$root/tb/pdaf_tb.sv" > compile.log 2>&1; then
  grep -E '%Error' compile.log | head -20
  echo "powerup ($mode): FAIL, Verilator could not build the bench, so nothing was checked"
  exit 1
fi

tests=(workload resets history gaps lines lens_hold settings abandon)
states=("ones|+verilator+rand+reset+1" "seed1|+verilator+rand+reset+2 +verilator+seed+1"
        "seed2|+verilator+rand+reset+2 +verilator+seed+2" "seed3|+verilator+rand+reset+2 +verilator+seed+3")
failed=0
failed_names=()
for test in "${tests[@]}"; do
  for entry in "${states[@]}"; do
    state=${entry%%|*}
    args=${entry#*|}
    log=$test.$state.log
    (cd "$root" && "$out/obj/Vpdaf_tb" +test=$test +period_ns=1 $args) > "$log" 2>&1
    verdict=FAIL
    if grep -q '^BENCH PASS' "$log" && ! grep -q '%Error' "$log"; then
      verdict=PASS
    fi
    if [ $verdict = FAIL ]; then
      failed=$((failed + 1))
      failed_names+=("$test.$state")
    fi
    echo "powerup ($mode): $test, power-up $state: $verdict $(grep -m1 '^ERROR' "$log" || true)"
  done
done

if [ $mode = good ]; then
  if [ $failed = 0 ]; then
    echo "powerup: PASS, ${#tests[@]} tests from 4 power-up states"
    exit 0
  fi
  echo "powerup: FAIL, $failed runs failed: ${failed_names[*]}"
  exit 1
fi
if printf '%s\n' "${failed_names[@]}" | grep -qx 'workload.seed2'; then
  echo "powerup --bad: PASS, the bad copy failed $failed runs, workload from seed 2 among them"
  exit 0
fi
echo "powerup --bad: FAIL, the bad copy failed $failed runs, and not workload from seed 2"
exit 1
