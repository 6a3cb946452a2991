#!/bin/sh
# each directed case must fail on a copy of the rtl with the fault it was written for
cd "$(dirname "$0")/.." || exit 1
out=build/tb/planted_faults
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# name@file@original text@changed text@run@start of the failure message, when one is required
faults="no_interlock@rtl/top/hash_ctl.sv@assign lookup_free = ~full_pending & ~full_active & ~rect_blocking & ~lookup_blocked & ~(&slot_valid);@assign lookup_free = ~full_pending & ~full_active & ~rect_blocking & ~(&slot_valid);@order
tile_before_join@rtl/top/ring_writer.sv@assign join_waiting  = (join_pending != '0);@assign join_waiting  = (join_pending != '0) & ~tile_ready;@head_switch
no_tile_discard@rtl/head/pkt_build.sv@        drop <= in_tile;@        drop <= 1'b0;@retransmit
stale_idle_taken@rtl/top/ring_arb.sv@idle_fresh <= ~idle_seen | (idle_fresh & {HEADS{quiesce}});@idle_fresh <= {HEADS{1'b1}};@mode_switch
tin_ready_no_mrst@rtl/top/fss_top.sv@    .arst_n   (rst_n & mrst_n),@    .arst_n   (rst_n),@reset_alone
config_beat_first@rtl/top/tile_writer.sv@  assign pixel_first = beat_valid & ~beat_cfg & beat_first;@  assign pixel_first = beat_first;@config_first@lnk3: word 175 of link3.hex (word 1 of packet seq 3) is 040a, expected 001a
start_while_busy@rtl/head/link_tx.sv@  assign start_send = snd_state == S_IDLE && send_next != seq_next && out_take;@  assign start_send = snd_state == S_IDLE && send_next != seq_next;@nak_last_word@lnk0: packet seq 7 follows seq 6
tin_read_kept@rtl/top/fss_top.sv@assign tin_core_rst_n = core_rst_n & (~tin_clear_at_core | test_mode);@assign tin_core_rst_n = core_rst_n & (~tin_clear_at_core | ~test_mode);@mrst_config_kept@lnk0: word 1 of link0.hex (word 1 of packet seq 0) is 000c, expected 0008"

status=0
echo "$faults" | while IFS='@' read -r name file original changed test message; do
  mkdir -p $out/$name
  copy=$out/$name/$(basename $file)
  python3 - "$file" "$copy" "$original" "$changed" <<'PY' || { echo "planted fault $name: FAIL, the original text is not in $file"; echo miss >> $out/misses; continue; }
import sys
source, copy, original, changed = sys.argv[1:]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(1)
open(copy, "w").write(text.replace(original, changed))
PY
  files=$(echo $rtl | sed "s#$file#$copy#")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 2 \
    --top-module fss_tb --Mdir $out/$name/obj -o bench -Irtl -Irtl/lib -Irtl/head -Irtl/top \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tb/fss_kit_cells.sv $files $bench > $out/$name/build.log 2>&1
  if [ ! -x $out/$name/obj/bench ]; then
    echo "planted fault $name: FAIL, the bench did not build"
    echo miss >> $out/misses
    continue
  fi
  $out/$name/obj/bench +test=$test +period_ns=7.142 > $out/$name/$test.log 2>&1
  first=$(grep -m 1 'BENCH FAIL' $out/$name/$test.log)
  last=$(grep -v '^- ' $out/$name/$test.log | grep -v '^$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] || [ -z "$first" ]; then
    echo "planted fault $name: FAIL, $test does not catch it ($last)"
    echo miss >> $out/misses
    continue
  fi
  case "$first" in
    *"ns: $message"*) echo "planted fault $name: caught by $test, $first" ;;
    *) echo "planted fault $name: FAIL, $test fails with another message, $first"; echo miss >> $out/misses ;;
  esac
done
if [ -f $out/misses ]; then
  rm -f $out/misses
  status=1
fi
exit $status
