#!/usr/bin/env bash
# The top-level bench (tb/pdaf_tb.sv) from random power-up states, in
# Verilator: every test with all flip-flops and memories at one, and with
# three random seeds. Each run must print BENCH PASS with no %Error, and the
# checks of tests/powerup/axil_reset_check.sv, bound into pdaf_top, must
# pass: they assert the claims behind the top's functional setup exception
# from the register file's reset to the AXI4-Lite handshake outputs.
#
#   --bad        the same runs on a copy of the RTL whose handshake outputs
#                are not held low in reset (the fault that commit 89e64ba
#                mended); passes only if seed 2 of the workload test fails
#   --bad-owed   a copy whose register-file reset leaves out the reset owed
#                from a core reset; passes only if the release check fails
#   --bad-edge   a copy whose bvalid also follows the core-side phase
#                register; passes only if the off-edge check fails
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=good
[ "${1:-}" = --bad ] && mode=bad
[ "${1:-}" = --bad-owed ] && mode=bad_owed
[ "${1:-}" = --bad-edge ] && mode=bad_edge
out=$root/build/powerup/$mode
rm -rf "$out"
mkdir -p "$out"
cd "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/pdaf_top.json'))['files']))")
sources=()
for f in $files; do sources+=("$root/$f"); done

if [ $mode != good ]; then
  mkdir -p rtl
  if [ $mode = bad ]; then
    # Undo the hold of the handshake outputs in a copy of the register file
    sed -E 's/^(  assign s_axil_(awready|wready|bvalid|arready|rvalid) *= *[a-z_]+_q) && !axil_reset;/\1;/' \
      "$root/rtl/axil_regs.sv" > rtl/axil_regs.sv
    want=5
  elif [ $mode = bad_edge ]; then
    # Let bvalid change on core_clk edges between axil_clk edges
    sed -E 's/^(  assign s_axil_bvalid *= *)bvalid_q && !axil_reset;/\1(bvalid_q || !phase_q) \&\& !axil_reset;/' \
      "$root/rtl/axil_regs.sv" > rtl/axil_regs.sv
    want=1
  else
    # Leave the owed reset out of the register file's reset
    sed -E 's/^(  assign axil_reset = !axil_rst_n) \|\| reset_owed_q;/\1;/' "$root/rtl/axil_regs.sv" > rtl/axil_regs.sv
    want=1
  fi
  changed=$(diff "$root/rtl/axil_regs.sv" rtl/axil_regs.sv | grep -c '^>')
  if [ "$changed" != "$want" ]; then
    echo "powerup ($mode): FAIL, the bad copy changed $changed lines, not $want"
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
    "$root/tb/pdaf_tb.sv" "$root/tests/powerup/axil_reset_check.sv" > compile.log 2>&1; then
  grep -E '%Error' compile.log | head -20
  echo "powerup ($mode): FAIL, Verilator could not build the bench, so nothing was checked"
  exit 1
fi

tests=(workload resets history gaps lines lens_hold settings abandon settings_short settings_short_1500 abandon_burst)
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
    if grep -q '^BENCH PASS' "$log" && grep -q '^AXIL_RESET_CHECK PASS' "$log" && ! grep -q '%Error' "$log"; then
      verdict=PASS
    fi
    if [ $verdict = FAIL ]; then
      failed=$((failed + 1))
      failed_names+=("$test.$state")
    fi
    echo "powerup ($mode): $test, power-up $state: $verdict; $(grep -m1 '^AXIL_RESET_CHECK [0-9]' "$log" || echo 'no check summary') $(grep -m1 'ERROR' "$log" || true)"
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
if [ $mode = bad ]; then
  if printf '%s\n' "${failed_names[@]}" | grep -qx 'workload.seed2'; then
    echo "powerup --bad: PASS, the bad copy failed $failed runs, workload from seed 2 among them"
    exit 0
  fi
  echo "powerup --bad: FAIL, the bad copy failed $failed runs, and not workload from seed 2"
  exit 1
fi
if [ $mode = bad_edge ]; then
  if grep -q 'AXIL_RESET_CHECK ERROR .*off an axil_clk edge' ./*.log; then
    echo "powerup --bad-edge: PASS, the off-edge check failed on the bad copy ($failed runs failed)"
    exit 0
  fi
  echo "powerup --bad-edge: FAIL, the off-edge check did not fail on the bad copy"
  exit 1
fi
if grep -q 'AXIL_RESET_CHECK ERROR .*axil_reset fell' ./*.log; then
  echo "powerup --bad-owed: PASS, the release check failed on the bad copy ($failed runs failed)"
  exit 0
fi
echo "powerup --bad-owed: FAIL, the release check did not fail on the bad copy"
exit 1
