#!/bin/sh
# the run delays head 1's select and watches its mux, which the sign-off bench may not do, so it is
# built here with FSS_RESTART_SWITCH; with "fault" it runs on a copy of fss_head whose link_restart is
# a one-cycle pulse, and must lose head 1's window
cd "$(dirname "$0")/.." || exit 1
out=build/tb/restart_switch
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build=$out
if [ "$1" = fault ]; then
  shift
  build=$out/restart_pulse
  mkdir -p $build
  python3 - rtl/head/fss_head.sv $build/fss_head.sv <<'PY' || exit 1
import sys
source, copy = sys.argv[1:]
text = open(source).read()
original = "    end else if (link_up && !link_up_q) begin\n      link_restart <= ~link_restart;"
changed = "    end else begin\n      link_restart <= link_up & ~link_up_q;"
if text.count(original) != 1:
    sys.exit("planted restart fault restart_pulse: FAIL, the original text is not in " + source)
open(copy, "w").write(text.replace(original, changed))
PY
  rtl=$(echo $rtl | sed "s#rtl/head/fss_head.sv#$build/fss_head.sv#")
fi

rm -f $build/obj/bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DFSS_RESTART_SWITCH -j 2 \
  --top-module fss_tb --Mdir $build/obj -o bench -Itb -Irtl -Irtl/lib -Irtl/head -Irtl/top \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/fss_kit_cells.sv $rtl $bench > $build/build.log 2>&1
if [ ! -x $build/obj/bench ]; then
  grep -m 10 Error $build/build.log
  echo "restart switch: FAIL, the bench did not build"
  exit 1
fi

$build/obj/bench +test=restart_switch +period_ns=7.142 "$@" > $build/restart_switch.log 2>&1
grep -E '^(restart_switch:|BENCH FAIL at)' $build/restart_switch.log | head -n 12
first=$(grep -m 1 'BENCH FAIL' $build/restart_switch.log)
last=$(grep -v '^- ' $build/restart_switch.log | grep -v '^$' | tail -n 1)

if [ $build != $out ]; then
  case "$first" in
    *"lnk1: the window was not sent whole"*) echo "planted restart fault restart_pulse: caught by restart_switch, $first" ;;
    *) echo "planted restart fault restart_pulse: FAIL, restart_switch gives ${first:-no failure}"; exit 1 ;;
  esac
  exit 0
fi

if [ "$last" = "BENCH PASS" ]; then
  echo "restart switch: PASS"
  exit 0
fi
echo "restart switch: FAIL, $last"
exit 1
