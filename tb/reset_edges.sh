#!/bin/sh
# the sign-off bench may not reach inside the design, so the reset edge checker is bound in this build
cd "$(dirname "$0")/.." || exit 1
out=build/tb/reset_edges
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -f $out/obj/bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 2 \
  --top-module fss_tb --Mdir $out/obj -o bench -Irtl -Irtl/lib -Irtl/head -Irtl/top \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/fss_kit_cells.sv $rtl $bench tb/fss_reset_edge_check.sv > $out/build.log 2>&1
if [ ! -x $out/obj/bench ]; then
  grep -m 10 Error $out/build.log
  echo "reset edges: FAIL, the bench did not build"
  exit 1
fi

# the runs that assert one reset pin alone, or switch a head off
status=0
for test in reset_alone reset_sweep head_switch; do
  $out/obj/bench +test=$test +period_ns=7.142 > $out/$test.log 2>&1
  last=$(grep -v '^- ' $out/$test.log | grep -v '^$' | tail -n 1)
  verdict=$(grep '^RESET EDGES ' $out/$test.log | tail -n 1)
  grep '^RESET EDGE MISS' $out/$test.log | head -n 6
  echo "reset edges, $test: ${verdict:-RESET EDGES FAIL: no verdict from the checker}; $last"
  case "$verdict" in
    "RESET EDGES PASS"*) ;;
    *) status=1 ;;
  esac
  [ "$last" = "BENCH PASS" ] || status=1
done

if [ $status -eq 0 ]; then
  echo "reset edges: PASS"
else
  echo "reset edges: FAIL"
fi
exit $status
