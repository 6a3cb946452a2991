#!/bin/sh
# the bench built with a SAIF dump around it, on the workload case
set -e
out=$1
threads=${2:-1}
mkdir -p $out
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
beats=$(sed -n 's/^beats=//p' tests/cases/workload/info.txt)
period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk_hi'][0])")
if [ -z "$beats" ]; then
  echo "workload_saif: no beats= in tests/cases/workload/info.txt"
  exit 1
fi

verilator --binary --timing --trace-saif --trace-max-array 4096 --trace-max-width 4096 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $threads \
  --top-module workload_saif --Mdir $out/obj -o bench -Irtl -Irtl/lib -Irtl/head -Irtl/top \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/fss_kit_cells.sv $rtl $bench flow/handoff/workload_saif.sv > $out/build.log 2>&1 \
  || { grep -m 10 -i error $out/build.log; exit 1; }

rm -f $out/workload.saif
$out/obj/bench +verilator+seed+1 +test=workload +period_ns=$period +beats=$beats +saif=$out/workload.saif > $out/run.log 2>&1 || true
last=$(grep -v '^- ' $out/run.log | grep -v '^$' | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  tail -5 $out/run.log
  echo "workload_saif: the workload run did not pass"
  exit 1
fi
grep -q "SAIF last beat" $out/run.log || { echo "workload_saif: the last beat was not seen"; exit 1; }
test -s $out/workload.saif || { echo "workload_saif: no SAIF written"; exit 1; }
grep "SAIF \|FIGURE" $out/run.log
