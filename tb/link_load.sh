#!/bin/sh
# words taken on each link against lclk cycles, with tiles waiting in the ring, in both functional modes
cd "$(dirname "$0")/.." || exit 1
out=build/tb/link_load
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 2 \
  --top-module fss_tb --Mdir $out/obj -o bench -Irtl -Irtl/lib -Irtl/head -Irtl/top \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/fss_kit_cells.sv $rtl $bench > $out/build.log 2>&1
if [ ! -x $out/obj/bench ]; then
  grep -m 10 Error $out/build.log
  echo "link load: FAIL, the bench did not build"
  exit 1
fi

cases=${*:-contention}
status=0
for mode in func_hi func_lo; do
  for test in $cases; do
    $out/obj/bench +test=$test +link_load=$mode +period_ns=7.142 > $out/$test.$mode.log 2>&1
    grep '^link load' $out/$test.$mode.log
    last=$(grep -v '^- ' $out/$test.$mode.log | grep -v '^$' | tail -n 1)
    echo "link load, $test, $mode: $last"
    [ "$last" = "BENCH PASS" ] || status=1
  done
done
exit $status
