#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

action=$1
dir=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

case $action in
  build)
    mkdir -p "$dir"
    # RTL_DIR points at a scratch copy of the rtl for the self-tests
    source_dir=${RTL_DIR:-rtl}
    rtl=("$source_dir/corr_pkg.sv")
    for file in "$source_dir"/*.sv; do
      [ "$file" = "$source_dir/corr_pkg.sv" ] || rtl+=("$file")
    done
    models=(
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    )
    # tracing_off on the testbench also drops the scope of the design that it instantiates,
    # so the instance's own line is traced again
    first=$(grep -n '^ *corr_top ' tb/corr_tb.sv | head -n 1 | cut -d: -f1)
    if [ -z "$first" ]; then
      echo "no corr_top instance found in tb/corr_tb.sv"
      exit 1
    fi
    cp checks/activity/trace.vlt "$dir/trace.vlt"
    echo "tracing_on -file \"tb/corr_tb.sv\" -lines $first" >> "$dir/trace.vlt"

    bench=("$dir/trace.vlt" tb/corr_tb_ahb_monitor.sv tb/corr_tb_bist.sv tb/corr_tb.sv checks/activity/activity_tb.sv)

    # same options as the sign-off bench, plus the saif trace
    if ! verilator --binary --timing --trace-saif -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module activity_tb +define+FUNCTIONAL \
        -Mdir "$dir/obj" -o ../activity_tb \
        "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$dir/build.log" 2>&1; then
      grep -m 20 '%Error' "$dir/build.log"
      echo "activity bench build failed, see $dir/build.log"
      exit 1
    fi
    ;;
  run)
    test=$3
    saif=$4
    shift 4
    log=${saif%.saif}.log
    mkdir -p "$(dirname "$saif")"
    rm -f "$saif"
    "$dir/activity_tb" +test="$test" +period_ns=7.5 +saif="$saif" "$@" > "$log" 2>&1
    if ! grep -q '^ACTIVITY START' "$log" || [ ! -s "$saif" ]; then
      echo "$test: no activity trace, see $log"
      exit 1
    fi
    ;;
  *)
    echo "unknown action $action"
    exit 1
    ;;
esac
