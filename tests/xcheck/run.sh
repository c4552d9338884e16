#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

out=build/bench/xcheck
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Icarus cannot parse the implication operator of a concurrent assertion, and it would skip the
# assertion anyway (the Verilator benches evaluate them), so its copy of the RTL has none
mkdir -p "$out/rtl"
rtl=()
for file in rtl/corr_pkg.sv $(ls rtl/*.sv | grep -v corr_pkg.sv); do
  copy=$out/rtl/$(basename "$file")
  perl -0pe 's/^[ \t]*\w+:\s*assert property \(.*?\n[ \t]*\);\n//gms' "$file" > "$copy"
  rtl+=("$copy")
done
if grep -l 'assert property' "${rtl[@]}"; then
  echo "XCHECK FAIL: an assertion is left in Icarus's copy of the RTL"
  exit 1
fi

# Icarus skips some timing forms of the kit's cell library, each with a warning that the log keeps
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s corr_xcheck_tb -o "$out/xcheck.vvp" \
    "${rtl[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    tests/xcheck/corr_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -n 20
  echo "XCHECK FAIL: Icarus could not compile the design, see $out/compile.log"
  exit 1
fi

run() {
  local name=$1
  shift
  vvp -n "$out/xcheck.vvp" "$@" > "$out/$name.log" 2>&1
  local code=$?
  local verdict
  verdict=$(grep -m 1 -e '^XCHECK ' "$out/$name.log")
  echo "${verdict:-no verdict, exit code $code (see $out/$name.log)}"
  grep -q '^XCHECK PASS' "$out/$name.log" && [ $code -eq 0 ]
}

# --bad runs only the run that leaves frst_n high, which must fail
if [ "${1:-}" = --bad ]; then
  printf 'run without frst_n:  '
  run bad +bad
  exit $?
fi

status=0
printf 'reset run:           '
run good || status=1

# the check must also be seen to catch a fabric that was never reset
printf 'run without frst_n:  '
if run bad +bad; then
  echo "the check missed the unknown outputs"
  status=1
else
  echo "failed as it should"
fi
exit $status
