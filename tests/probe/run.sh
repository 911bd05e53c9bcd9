#!/usr/bin/env bash
# White-box register probe of pdaf_top in Verilator: the top-level bench's
# "lines" run, with checks on min_search's result registers, the lanes'
# window snapshots, the strip banks' read enables and write holds, and the
# line writer's reset values.
#
# The sign-off's bench rules keep a bench from reaching inside dut, so this
# bench is the project's own test and does not count in sign-off's mutant
# check. It answers survivors 6 and 33 of the top's mutant draw (run
# signoff-top-4), 104 (run signoff-top-6) and 34 (run signoff-top-16), which
# change no port.
#
#   run.sh             the RTL as it is: must print BENCH PASS
#   run.sh --bad       a scratch copy of the RTL with row_frame_q's reset
#                      value bit 1 inverted (survivor 33): must print
#                      BENCH FAIL
#   run.sh --bad-void  a scratch copy with survivor 104 of run signoff-top-6:
#                      the output of sums_void_q inverted in lane 1 of
#                      u_part_ne, its hold path fed from that output, as in
#                      sign-off's mutated netlist: must print BENCH FAIL
#   run.sh --bad-hit   a scratch copy with survivor 34 of run signoff-top-16:
#                      in u_part_se only, read port 0's compare against
#                      local bank 1 stuck at 1: must print BENCH FAIL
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

if [ "$mode" = "--bad-hit" ]; then
  cp -r "$root/rtl" bad_rtl
  rtl=$out/bad_rtl
  if ! python3 - "$rtl/strip_banks.sv" "$rtl/pdaf_part.sv" <<'PATCH'
import sys

# give the banks their copy's part id
banks_path, part_path = sys.argv[1:]
banks = open(banks_path).read()
part = open(part_path).read()
edits = [
    (banks, "  input  logic         rst_n,\n",
     "  input  logic         rst_n,\n  input  logic [1:0]   part_id,\n"),
    (banks, "        if (rp_valid[k] && rp_bank[2*k +: 2] == 2'(j)) begin\n",
     "        if (rp_valid[k] && (rp_bank[2*k +: 2] == 2'(j) || (k == 0 && j == 1 && part_id == 2'd3))) begin\n"),
    (part, "    .rst_n    (rst_n_q),\n    .wr_valid (wr_valid_q),\n",
     "    .rst_n    (rst_n_q),\n    .part_id  (cfg_part_id_q),\n    .wr_valid (wr_valid_q),\n"),
]
for text, old, new in edits:
    if text.count(old) != 1:
        sys.exit(1)
banks = banks.replace(edits[0][1], edits[0][2]).replace(edits[1][1], edits[1][2])
part = part.replace(edits[2][1], edits[2][2])
open(banks_path, "w").write(banks)
open(part_path, "w").write(part)
PATCH
  then
    echo "probe: FAIL, the bank compare or the strip_banks instance was not found once, so no bad copy was made"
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
if [ "$mode" = "--bad-hit" ]; then
  if [ "$verdict" = "BENCH FAIL" ] && grep -q 'u_part_se.u_strip_banks.bank_re_q\[1\]' run.log \
      && grep -qE 'u_part_se.u_strip_banks .* [1-9][0-9]* write hold errors' run.log; then
    echo "probe --bad-hit: PASS, the bench failed on u_part_se's bank 1 read enable and write hold as it must"
    exit 0
  fi
  echo "probe --bad-hit: FAIL, the bench did not fail on the bad copy (last verdict: ${verdict:-none})"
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
