#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

out=build/h_regress
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/corr_top.json"))["files"]))')

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

bench=(tb/corr_tb_ahb_monitor.sv tests/regress/corr_regress_tb.sv)
tests=(done_stream xfer_reset)

echo "building the regression bench"
if ! verilator --binary --timing --assert -j 4 --threads 1 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module corr_regress_tb +define+FUNCTIONAL \
    -Mdir "$out/obj" -o ../corr_regress_tb \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

failed=0
for name in "${tests[@]}"; do
  log=$out/run.$name.log
  start=$(date +%s.%N)
  "$out/corr_regress_tb" +test="$name" +period_ns=7.5 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the verdict is the last line before the simulator's own closing report
  verdict=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $code -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" \
      || [ "$verdict" != "BENCH PASS" ]; then
    failed=1
    first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log")
    printf '%-12s %5.1f s  FAIL  %s\n' "$name" "$seconds" "${first:-$verdict}"
  else
    printf '%-12s %5.1f s  %s\n' "$name" "$seconds" "$verdict"
  fi
done
exit $failed
