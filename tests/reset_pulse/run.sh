#!/usr/bin/env bash
# Core reset pulses in mid-traffic (tests/reset_pulse/reset_pulse_tb.sv), in
# Verilator, four cases; each must print BENCH PASS with no %Error.
#
#   glitch      a pulse between two rising edges, at four timings
#   one_edge    a pulse over one rising edge, at four timings
#   two_edges   a pulse over two rising edges, at four timings
#   first_beat  a 20-edge pulse with the next frame start accepted in the
#               first cycle after the reset
#
# run.sh --bad-kept builds a scratch copy of the RTL in which LENS_LAST and
# ZONE_LAST load in every cycle but the filter's last (kalman.sv, "if
# (finish)" inverted), plays the one_edge case on it, and passes only if the
# reads after each reset see a kept ZONE_LAST.
set -uo pipefail

mode=good
[ "${1:-}" = --bad-kept ] && mode=bad_kept

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/reset_pulse
[ $mode = bad_kept ] && out=$root/build/reset_pulse_bad_kept
rm -rf "$out"
mkdir -p "$out"
cd "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/pdaf_top.json'))['files']))")
sources=()
for f in $files; do sources+=("$root/$f"); done

if [ $mode = bad_kept ]; then
  cp -r "$root/rtl" bad_rtl
  line='      if (finish) begin'
  if [ "$(grep -cxF "$line" bad_rtl/kalman.sv)" != 1 ]; then
    echo "reset_pulse --bad-kept: FAIL, the load of lens_last_q was not found once in kalman.sv, so no bad copy was made"
    exit 1
  fi
  sed -i 's/^      if (finish) begin$/      if (!(finish)) begin/' bad_rtl/kalman.sv
  sources=()
  for f in $files; do sources+=("$out/bad_rtl/${f#rtl/}"); done
fi

echo "reset_pulse: compiling with Verilator"
if ! verilator --binary --timing -Wno-fatal -j 2 --build-jobs 2 -I"$root/tb" --top-module reset_pulse_tb -Mdir obj \
    "${sources[@]}" "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v" "$root/sim/ICGx1_ASAP7_75t_R.v" \
    "$root/tests/reset_pulse/reset_pulse_tb.sv" > compile.log 2>&1; then
  grep -E '%Error' compile.log | head -20
  echo "reset_pulse: FAIL, Verilator could not build the bench, so nothing was checked"
  exit 1
fi

cases=(
  "glitch|+hold=0 +first=0 +last=3"
  "one_edge|+hold=1 +first=0 +last=3"
  "two_edges|+hold=2 +first=0 +last=3"
  "first_beat|+hold=20 +gap=0 +first=0 +last=0"
)
[ $mode = bad_kept ] && cases=("one_edge|+hold=1 +first=0 +last=3")
failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  args=${entry#*|}
  # Let the lanes' own assertions print and go on, so that the ports are still compared
  (cd "$root" && "$out/obj/Vreset_pulse_tb" $args +verilator+error+limit+1000000) > "$name.log" 2>&1
  asserts=$(grep -c 'Assertion failed' "$name.log")
  verdict=FAIL
  if grep -q '^BENCH PASS' "$name.log" && ! grep -q '%Error' "$name.log"; then
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || failed=1
  echo "reset_pulse: case $name ($args): $verdict; $(grep -E 'reset timings' "$name.log" || echo 'no summary line'); $asserts assertion messages"
done
if [ $mode = bad_kept ]; then
  kept=$(sed -n 's/.* \([0-9][0-9]*\) kept LENS_LAST or ZONE_LAST$/\1/p' one_edge.log)
  if [ $failed = 1 ] && [ -n "$kept" ] && [ "$kept" -gt 0 ] && grep -q '^BENCH FAIL' one_edge.log; then
    echo "reset_pulse --bad-kept: PASS, the reads after the reset saw a kept ZONE_LAST on the bad copy ($kept of 4 resets)"
    exit 0
  fi
  echo "reset_pulse --bad-kept: FAIL, the bad copy was not caught by the reads after the reset (kept: ${kept:-no summary line})"
  exit 1
fi
if [ $failed = 0 ]; then
  echo "reset_pulse: PASS"
  exit 0
fi
echo "reset_pulse: FAIL"
exit 1
