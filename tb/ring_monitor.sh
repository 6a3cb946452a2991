#!/bin/sh
# the sign-off bench may not reach inside the design, so the ring monitors are bound in this build;
# every run of the sign-off bench must pass with them, and with "fault" each planted fault must fail
cd "$(dirname "$0")/.." || exit 1
out=build/tb/ring_monitor
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 2 \
  --top-module fss_tb --Mdir $out/obj -o bench -Irtl -Irtl/lib -Irtl/head -Irtl/top \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/fss_kit_cells.sv $rtl $bench tb/fss_ring_monitor.sv > $out/build.log 2>&1
if [ ! -x $out/obj/bench ]; then
  grep -m 10 Error $out/build.log
  echo "ring monitor: FAIL, the bench did not build"
  exit 1
fi

# fault, run and the start of the message it must give
if [ "$1" = fault ]; then
  faults="extra_read:queue_full:payload: read of address
extra_descriptor_read:workload:descriptor: read of address
late_return:workload:payload: read of word
stray_return:workload:payload: read data returned with no read outstanding
commit_behind:workload:payload: read of word
passed_back:workload:payload: passed pointer moved from
passed_ahead:workload:payload: passed pointer"
  status=0
  echo "$faults" | while IFS=: read -r fault test message; do
    $out/obj/bench +test=$test +ring_monitor +ring_fault=$fault +period_ns=7.142 > $out/fault_$fault.log 2>&1
    first=$(grep -m 1 'BENCH FAIL' $out/fault_$fault.log)
    case "$first" in
      *"$message"*) echo "planted ring fault $fault: caught by $test, $first" ;;
      *) echo "planted ring fault $fault: FAIL, $test gives ${first:-no failure}"; echo miss >> $out/misses ;;
    esac
  done

  # the top's mutant 94 on every head: pay_fetch issues past its credits
  mkdir -p $out/no_credit
  python3 - rtl/head/pay_fetch.sv $out/no_credit/pay_fetch.sv <<'PY' || echo miss >> $out/misses
import sys
source, copy = sys.argv[1:]
original = "assign issue = fetching & ~quiesce & (in_flight < 3'(PAY_CREDITS)) & "
text = open(source).read()
if text.count(original) != 1:
    sys.exit("planted ring fault no_credit: FAIL, the original text is not in " + source)
open(copy, "w").write(text.replace(original, "assign issue = fetching & ~quiesce & "))
PY
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 2 \
    --top-module fss_tb --Mdir $out/no_credit/obj -o bench -Irtl -Irtl/lib -Irtl/head -Irtl/top \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tb/fss_kit_cells.sv $(echo $rtl | sed "s#rtl/head/pay_fetch.sv#$out/no_credit/pay_fetch.sv#") $bench \
    tb/fss_ring_monitor.sv > $out/no_credit/build.log 2>&1
  $out/no_credit/obj/bench +test=queue_full +ring_monitor +period_ns=7.142 > $out/no_credit/queue_full.log 2>&1
  first=$(grep -m 1 'BENCH FAIL' $out/no_credit/queue_full.log)
  case "$first" in
    *"beyond its 4 credits"*) echo "planted ring fault no_credit: caught by queue_full, $first" ;;
    *) echo "planted ring fault no_credit: FAIL, queue_full gives ${first:-no failure}"; echo miss >> $out/misses ;;
  esac

  if [ -f $out/misses ]; then
    rm -f $out/misses
    status=1
  fi
  exit $status
fi

runs=$(python3 -c "
import json, tomllib
runs = json.load(open('design.json'))['bench']['plusargs']
runs += [run for extra in tomllib.load(open('signoff/fss_top.toml', 'rb')).get('extra_bench', []) for run in extra['plusargs']]
print('\n'.join(run.replace(' ', ',') for run in runs))") || exit 1

status=0
for run in $runs; do
  args=$(echo $run | tr ',' ' ')
  log=$out/$(echo $run | tr -d '+' | tr ',=' '__').log
  $out/obj/bench $args +ring_monitor +period_ns=7.142 > $log 2>&1
  last=$(grep -v '^- ' $log | grep -v '^$' | tail -n 1)
  echo "ring monitor, $args: $last"
  [ "$last" = "BENCH PASS" ] || { grep -m 4 'BENCH FAIL' $log; status=1; }
done
exit $status
