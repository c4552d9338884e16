#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=build/bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

rtl=(rtl/corr_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/corr_pkg.sv ] || rtl+=("$file")
done

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

bench=(tb/corr_tb_ahb_monitor.sv tb/corr_tb_bist.sv tb/corr_tb.sv)

echo "building the bench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module corr_tb +define+FUNCTIONAL \
    -Mdir "$out/obj" -o ../corr_tb \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=()
  for file in tests/cases/*.scn; do
    tests+=("$(basename "$file" .scn)")
  done
fi

failed=0
total=0
for name in "${tests[@]}"; do
  log=$out/run.$name.log
  start=$(date +%s.%N)
  # reset_both starts from a random state, as in designs/corr_top.json
  extra=()
  [ "$name" = reset_both ] && extra=(+verilator+rand+reset+2 +verilator+seed+7)
  "$out/corr_tb" +test="$name" "${extra[@]}" +period_ns=7.5 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # the verdict is the last line before the simulator's own closing report
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $code -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    failed=1
    first=$(grep -m 1 'BENCH FAIL' "$log")
    printf '%-16s %6.1f s  FAIL  %s\n' "$name" "$seconds" "${first:-$verdict}"
  else
    printf '%-16s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/                           /'
done
printf '%-16s %6.1f s\n' "all runs" "$total"
exit $failed
