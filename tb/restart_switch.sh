#!/bin/sh
# the run delays head 1's select and watches its mux, which the sign-off bench may not do, so it is
# built here with FSS_RESTART_SWITCH
cd "$(dirname "$0")/.." || exit 1
out=build/tb/restart_switch
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -f $out/obj/bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DFSS_RESTART_SWITCH -j 2 \
  --top-module fss_tb --Mdir $out/obj -o bench -Itb -Irtl -Irtl/lib -Irtl/head -Irtl/top \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/fss_kit_cells.sv $rtl $bench > $out/build.log 2>&1
if [ ! -x $out/obj/bench ]; then
  grep -m 10 Error $out/build.log
  echo "restart switch: FAIL, the bench did not build"
  exit 1
fi

$out/obj/bench +test=restart_switch +period_ns=7.142 "$@" > $out/restart_switch.log 2>&1
grep -E '^(restart_switch:|BENCH FAIL at)' $out/restart_switch.log | head -n 12
last=$(grep -v '^- ' $out/restart_switch.log | grep -v '^$' | tail -n 1)
if [ "$last" = "BENCH PASS" ]; then
  echo "restart switch: PASS"
  exit 0
fi
echo "restart switch: FAIL, $last"
exit 1
