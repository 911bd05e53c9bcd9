#!/usr/bin/env bash
# Lane and minimum search unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/lanes"
mkdir -p "$out"
failures=0

# build one bench with Verilator
build() {
  local top=$1
  shift
  echo "build $top"
  if ! verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-WIDTHEXPAND -j 3 \
      --top-module "$top" -Mdir "$out/$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL build $top (see $out/$top.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# run a bench that must end in BENCH PASS
pass_run() {
  local top=$1
  shift
  local log="$out/$top.$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  "$out/$top/V$top" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^  " "$log" | grep -vE "^  (row|window) [0-9]+" | sed 's/^/    /'
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error" "$log"; then
    echo "PASS $top $*"
  else
    echo "FAIL $top $* (see $log)"
    grep -m 5 -E "BENCH FAIL|%Error" "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# run a bench that must stop on the named assertion
assert_run() {
  local top=$1
  local message=$2
  shift 2
  local log="$out/$top.$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  "$out/$top/V$top" "$@" > "$log" 2>&1
  if grep -q "Assertion failed.*$message" "$log"; then
    echo "PASS $top $* stops on '$message'"
  else
    echo "FAIL $top $* did not stop on '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

build sad_lane_tb "$root/tb/unit/sad_lane_tb.sv" "$root/rtl/sad_lane.sv" && {
  echo "run sad_lane_tb"
  pass_run sad_lane_tb +rows=6
  pass_run sad_lane_tb +rows=5 +latency=15 +credit_delay=7 +seed=2
  pass_run sad_lane_tb +rows=5 +gap=6 +seed=3
  pass_run sad_lane_tb +rows=4 +reset_row=1 +reset_step=300 +seed=4
  pass_run sad_lane_tb +rows=3 +reset_row=1 +reset_step=0 +seed=5 +take_max=20
  assert_run sad_lane_tb "step without a request credit" +rows=1 +spacing=2 +credit_delay=30
  assert_run sad_lane_tb "step without an input queue slot" +rows=1 +spacing=3
  assert_run sad_lane_tb "response with no reserved slot" +rows=1 +spurious=20
  assert_run sad_lane_tb "window sums overwritten before they were taken" +rows=2 +take_max=100000
}

build min_search_tb "$root/tb/unit/min_search_tb.sv" "$root/rtl/min_search.sv" && {
  echo "run min_search_tb"
  pass_run min_search_tb +seed=1
  pass_run min_search_tb +seed=2 +windows=200
  pass_run min_search_tb +seed=3
  pass_run min_search_tb +seed=4 +windows=40 +reset_window=5
}

if [ $failures -eq 0 ]; then
  echo "lane unit tests: all passed"
else
  echo "lane unit tests: $failures failed"
  exit 1
fi
