#!/usr/bin/env bash
# White-box register probe of pdaf_top in Verilator: the top-level bench's
# "lines" run, with checks on min_search's result registers, the lanes'
# window snapshots and the line writer's reset values.
#
# The sign-off's bench rules keep a bench from reaching inside dut, so this
# bench is the project's own test and does not count in sign-off's mutant
# check. It answers survivors 6 and 33 of the top's mutant draw (run
# signoff-top-4), which change no port.
#
#   run.sh             the RTL as it is: must print BENCH PASS
#   run.sh --bad       a scratch copy of the RTL with row_frame_q's reset
#                      value bit 1 inverted (survivor 33): must print
#                      BENCH FAIL
#   run.sh --bad-void  a scratch copy with survivor 104 of run signoff-top-6:
#                      the output of sums_void_q inverted in lane 1 of
#                      u_part_ne, its hold path fed from that output, as in
#                      sign-off's mutated netlist: must print BENCH FAIL
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-good}
out=$root/build/probe/$mode
rm -rf "$out"
mkdir -p "$out"
cd "$out"

rtl=$root/rtl
if [ "$mode" = "--bad" ]; then
  cp -r "$root/rtl" bad_rtl
  rtl=$out/bad_rtl
  if [ "$(grep -c "      row_frame_q <= '0;" "$rtl/line_writer.sv")" != 1 ]; then
    echo "probe: FAIL, the reset of row_frame_q was not found once in line_writer.sv, so no bad copy was made"
    exit 1
  fi
  sed -i "s/      row_frame_q <= '0;/      row_frame_q <= 2'b10;/" "$rtl/line_writer.sv"
fi
if [ "$mode" = "--bad-void" ]; then
  cp -r "$root/rtl" bad_rtl
  rtl=$out/bad_rtl
  if ! python3 - "$rtl/sad_lane.sv" <<'PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
old = """      sums_void_q <= pending_void_q;
    end
  end
"""
new = """    end
  end

  // scratch copy for the probe's bad case: survivor 104
  logic sums_void_state_q;
  assign sums_void_q = sums_void_state_q ^ ((LANE == 1) && (part_id == 2'd1));

  always_ff @(posedge clk) begin
    if (last_diff_q) begin
      sums_void_state_q <= pending_void_q;
    end else begin
      sums_void_state_q <= sums_void_q;
    end
  end
"""
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PATCH
  then
    echo "probe: FAIL, the load of sums_void_q was not found once in sad_lane.sv, so no bad copy was made"
    exit 1
  fi
fi

files=$(python3 -c "import json; print(' '.join(f.split('/', 1)[1] for f in json.load(open('$root/designs/pdaf_top.json'))['files']))")
sources=()
for f in $files; do sources+=("$rtl/$f"); done

echo "probe: compiling with Verilator"
if ! verilator --binary --timing -Wno-fatal -j 4 -I"$root/tb" --top-module pdaf_top_probe_tb -Mdir obj \
    "${sources[@]}" "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v" "$root/sim/ICGx1_ASAP7_75t_R.v" \
    "$root/tb/pdaf_tb.sv" "$root/tests/probe/pdaf_top_probe_tb.sv" > compile.log 2>&1; then
  grep -E '%Error' compile.log | head -20
  echo "probe: FAIL, Verilator could not build the bench, so nothing was checked"
  exit 1
fi

echo "probe: running +test=lines"
(cd "$root" && "$out/obj/Vpdaf_top_probe_tb" +test=lines +period_ns=1.0) > run.log 2>&1
status=$?
tail -n 12 run.log
verdict=$(grep -E '^BENCH (PASS|FAIL)' run.log | tail -n 1)
if [ "$mode" = "--bad-void" ]; then
  if [ "$verdict" = "BENCH FAIL" ] && grep -q 'u_part_ne.g_lane\[1\].u_lane snapshot changed' run.log; then
    echo "probe --bad-void: PASS, the bench failed on u_part_ne lane 1's snapshot as it must"
    exit 0
  fi
  echo "probe --bad-void: FAIL, the bench did not fail on the bad copy (last verdict: ${verdict:-none})"
  exit 1
fi
if [ "$mode" = "--bad" ]; then
  if [ "$verdict" = "BENCH FAIL" ] && grep -q 'row_frame_q' run.log; then
    echo "probe --bad: PASS, the bench failed on row_frame_q as it must"
    exit 0
  fi
  echo "probe --bad: FAIL, the bench did not fail on the bad copy (last verdict: ${verdict:-none})"
  exit 1
fi
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
  echo "probe: PASS"
  exit 0
fi
echo "probe: FAIL (exit $status, last verdict: ${verdict:-none})"
exit 1
