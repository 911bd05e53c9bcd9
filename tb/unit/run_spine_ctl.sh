#!/usr/bin/env bash
# Spine control unit benches and cell counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/spine_ctl"
mkdir -p "$out"
cd "$root"

flags=(--binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style)
status=0

# Run one bench and judge it by its last lines
run() {
  local log="$1"
  shift
  echo "run_spine_ctl: $* > $log"
  if "$@" > "$log" 2>&1 && tail -n 5 "$log" | grep -q '^BENCH PASS'; then
    echo "run_spine_ctl: PASS $(basename "$log")"
  else
    grep -E 'ERROR|BENCH|Assertion|%Error' "$log" | head -n 20 || true
    echo "run_spine_ctl: FAIL $(basename "$log")"
    status=1
  fi
}

# Build with Verilator, stop the script if the build fails
build() {
  local name="$1"
  local top="$2"
  shift 2
  echo "run_spine_ctl: build $top"
  if ! verilator "${flags[@]}" --top-module "$top" -Mdir "$out/$name" "$@" > "$out/${name}_build.log" 2>&1; then
    grep -E '%Error' "$out/${name}_build.log" | head -n 20
    echo "run_spine_ctl: FAIL build $top"
    exit 1
  fi
}

clock_files=(rtl/clk_div.sv rtl/clock_gate.sv rtl/reset_sync.sv sim/ICGx1_ASAP7_75t_R.v)
axil_files=(tb/unit/axil_regs_tb.sv rtl/axil_regs.sv "${clock_files[@]}")

# Write vectors from the reference model
echo "run_spine_ctl: vectors from model/"
python3 tb/unit/kalman_vectors.py "$out/kalman_vectors_1.txt" --seed 1
python3 tb/unit/kalman_vectors.py "$out/kalman_vectors_2.txt" --seed 2 --runs 100
python3 tb/unit/zone_accum_vectors.py "$out/zone_accum_vectors_1.txt" --seed 1
python3 tb/unit/zone_accum_vectors.py "$out/zone_accum_vectors_2.txt" --seed 2 --frames 100

# Run the two-state benches
build clk_div clk_div_tb tb/unit/clk_div_tb.sv "${clock_files[@]}"
run "$out/clk_div.log" "$out/clk_div/Vclk_div_tb"

build kalman kalman_tb tb/unit/kalman_tb.sv rtl/kalman.sv
for seed in 1 2; do
  run "$out/kalman_$seed.log" "$out/kalman/Vkalman_tb" +vectors="$out/kalman_vectors_$seed.txt"
done

build zone zone_accum_tb tb/unit/zone_accum_tb.sv rtl/zone_accum.sv
for seed in 1 2; do
  run "$out/zone_accum_$seed.log" "$out/zone/Vzone_accum_tb" +vectors="$out/zone_accum_vectors_$seed.txt" +verilator+seed+$seed
done

build axil axil_regs_tb "${axil_files[@]}"
for seed in 1 2 3; do
  run "$out/axil_regs_$seed.log" "$out/axil/Vaxil_regs_tb" +verilator+seed+$seed
done

# Run the four-state benches, which start every register unknown
echo "run_spine_ctl: build four-state benches"
iverilog -g2012 -o "$out/clk_div_tb.vvp" -s clk_div_tb tb/unit/clk_div_tb.sv "${clock_files[@]}"
iverilog -g2012 -o "$out/axil_regs_tb.vvp" -s axil_regs_tb "${axil_files[@]}" 2> "$out/axil_regs_iverilog.log"
iverilog -g2012 -o "$out/kalman_tb.vvp" -s kalman_tb tb/unit/kalman_tb.sv rtl/kalman.sv 2> "$out/kalman_iverilog.log"
iverilog -g2012 -o "$out/zone_accum_tb.vvp" -s zone_accum_tb tb/unit/zone_accum_tb.sv rtl/zone_accum.sv 2> "$out/zone_accum_iverilog.log"
run "$out/clk_div_4state.log" vvp -n "$out/clk_div_tb.vvp"
run "$out/axil_regs_4state.log" vvp -n "$out/axil_regs_tb.vvp"
run "$out/kalman_4state.log" vvp -n "$out/kalman_tb.vvp" +vectors="$out/kalman_vectors_1.txt"
run "$out/zone_accum_4state.log" vvp -n "$out/zone_accum_tb.vvp" +vectors="$out/zone_accum_vectors_1.txt"

# Elaborate and count cells on ASAP7, plain and with the flow's clock gates
lib="$out/lib"
mkdir -p "$lib"
for kind in AO OA SIMPLE INVBUF; do
  zcat "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_RVT_SS_nldm_2*.lib.gz > "$lib/$kind.lib"
done
cp "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/SEQ.lib"
libs="-liberty $lib/SIMPLE.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/INVBUF.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

for module in reset_sync clock_gate clk_div axil_regs zone_accum kalman; do
  files="rtl/$module.sv"
  if [ "$module" = clk_div ]; then
    files="rtl/clk_div.sv rtl/clock_gate.sv"
  fi
  for variant in plain gated; do
    gate=""
    if [ "$variant" = gated ]; then
      gate="clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8"
    fi
    cat > "$out/count_${module}_$variant.ys" <<EOF
read_liberty -lib $lib/SEQ.lib
read_slang $files --top $module
hierarchy -check -top $module
synth -top $module -flatten
chformal -remove
$gate
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFSR_PNN_ 01
dfflibmap -liberty $lib/SEQ.lib $dont_use -dont_use DFFHQx4*
abc -D 1000 $libs $dont_use
opt_clean
tee -o $out/count_${module}_$variant.stat stat -liberty $lib/SEQ.lib $libs
EOF
    echo "run_spine_ctl: yosys $module ($variant)"
    if ! TMPDIR=/tmp yosys -q -l "$out/count_${module}_$variant.log" "$out/count_${module}_$variant.ys" > /dev/null 2>&1; then
      echo "run_spine_ctl: FAIL yosys $module ($variant)"
      status=1
      continue
    fi
  done
  plain=$(awk '/ cells$/ {print $1; exit}' "$out/count_${module}_plain.stat")
  gated=$(awk '/ cells$/ {print $1; exit}' "$out/count_${module}_gated.stat")
  flops=$(awk '/DFF.*_ASAP7_75t_R/ {n += $1} END {print n + 0}' "$out/count_${module}_plain.stat")
  echo "run_spine_ctl: cells $module $plain plain, $gated with clock gates, $flops flip-flops"
done

if [ "$status" -eq 0 ]; then
  echo "run_spine_ctl: all benches passed"
else
  echo "run_spine_ctl: some benches failed"
fi
exit "$status"
