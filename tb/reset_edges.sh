#!/bin/sh
# the sign-off bench may not reach inside the design, so the reset edge checker is bound in this build;
# with "fault" each planted fault, built on a copy of one rtl file, must miss an edge on its own net
cd "$(dirname "$0")/.." || exit 1
out=build/tb/reset_edges
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build() {
  rm -f $1/obj/bench
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 2 \
    --top-module fss_tb --Mdir $1/obj -o bench -Irtl -Irtl/lib -Irtl/head -Irtl/top \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tb/fss_kit_cells.sv $2 $bench tb/fss_reset_edge_check.sv > $1/build.log 2>&1
  [ -x $1/obj/bench ]
}

# fault@file@original text@changed text@net that must fall between edges in reset_alone
if [ "$1" = fault ]; then
  faults="tin_read_from_pin@rtl/top/fss_top.sv@  assign tin_core_rst_n = core_rst_n & (~tin_clear_at_core | test_mode);@  assign tin_core_rst_n = core_rst_n & mrst_n;@tin_core_rst_n
link_fifo_from_head_on@rtl/head/fss_head.sv@  assign fifo_rst_n = fifo_on & lrst_at_core_n;@  assign fifo_rst_n = head_on & lrst_at_core_n;@link_fifo_rst_n
link_fifo_from_lrst@rtl/head/fss_head.sv@  assign fifo_rst_n = fifo_on & lrst_at_core_n;@  assign fifo_rst_n = fifo_on & lrst_n;@core_fifo_rst_n"
  rm -f $out/misses
  echo "$faults" | while IFS='@' read -r name file original changed net; do
    mkdir -p $out/$name
    copy=$out/$name/$(basename $file)
    python3 - "$file" "$copy" "$original" "$changed" <<'PY' || { echo "planted reset edge fault $name: FAIL, the original text is not in $file"; echo miss >> $out/misses; continue; }
import sys
source, copy, original, changed = sys.argv[1:]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(1)
open(copy, "w").write(text.replace(original, changed))
PY
    if ! build $out/$name "$(echo $rtl | sed "s#$file#$copy#")"; then
      echo "planted reset edge fault $name: FAIL, the bench did not build"
      echo miss >> $out/misses
      continue
    fi
    $out/$name/obj/bench +test=reset_alone +period_ns=7.142 > $out/$name/reset_alone.log 2>&1
    verdict=$(grep '^RESET EDGES ' $out/$name/reset_alone.log | tail -n 1)
    miss=$(grep -m 1 "^RESET EDGE MISS .*\.$net fell" $out/$name/reset_alone.log)
    case "$verdict" in
      "RESET EDGES FAIL"*)
        if [ -n "$miss" ]; then
          echo "planted reset edge fault $name: caught by reset_alone, $miss; $verdict"
          continue
        fi ;;
    esac
    echo "planted reset edge fault $name: FAIL, no miss on $net in reset_alone (${verdict:-no verdict from the checker})"
    echo miss >> $out/misses
  done
  if [ -f $out/misses ]; then
    rm -f $out/misses
    exit 1
  fi
  exit 0
fi

if ! build $out "$rtl"; then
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
