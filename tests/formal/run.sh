#!/usr/bin/env bash
# usage: tests/formal/run.sh reclaim|tile_buf|fifo_reset|queue|drop_reset|next_valid|tin_clear [fault]
set -u
cd "$(dirname "$0")/../.."

check=${1:-}
fault=${2:-}
here=tests/formal
command -v sby >/dev/null || { echo "formal: sby is missing"; exit 1; }
if [ -n "$fault" ] && [ "$fault" != fault ]; then
  echo "usage: run.sh reclaim|tile_buf|fifo_reset|queue|drop_reset|next_valid|tin_clear [fault]"
  exit 1
fi

# copy SOURCE to WORK/COPY, with ORIGINAL replaced by CHANGED and the module renamed to MODULE
changed_copy() {
  python3 - "$@" <<'PY'
import sys
source, copy, original, changed, module = sys.argv[1:]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(f"formal: the changed line is not in {source} exactly once")
name = source.rsplit("/", 1)[-1][:-3]
text = text.replace(original, changed).replace(f"module {name}", f"module {module}", 1)
open(copy, "w").write(text)
PY
}

# the verdict of one sby task, from the last DONE line of its log
verdict() {
  grep -o "DONE ([A-Z]*" "$1" | tail -1 | cut -d'(' -f2
}

fresh() {
  rm -rf "$1"
  mkdir -p "$1"
}

case "$check" in
  reclaim)
    # top survivor 24: the descriptor ring's "two places" flag stuck low in ring_reclaim
    work=build/formal/reclaim${fault:+_fault}
    fresh "$work"
    original="dsc_two[head] = ~counted[head] | (~dsc_ahead[8] & (dsc_ahead[7:0] != 8'hFF));"
    changed="dsc_two[head] = ~counted[head] | (1'b0 & (dsc_ahead[7:0] != 8'hFF));"
    if [ -n "$fault" ]; then
      original="dsc_one[head] = ~counted[head] | ~dsc_ahead[8];"
      changed="dsc_one[head] = 1'b1;"
    fi
    cp rtl/top/ring_reclaim.sv $here/reclaim_miter.sv $here/reclaim.sby "$work/"
    changed_copy rtl/top/ring_reclaim.sv "$work/ring_reclaim_mutant.sv" "$original" "$changed" ring_reclaim_mutant || exit 1
    (cd "$work" && timeout 600 sby -f reclaim.sby prove > prove.log 2>&1)
    proof=$(verdict "$work/prove.log")
    (cd "$work" && timeout 600 sby -f reclaim.sby cover > cover.log 2>&1)
    cover=$(verdict "$work/cover.log")
    echo "formal reclaim${fault:+ fault}: proof ${proof:-no verdict}, cover ${cover:-no verdict} (logs in $work)"
    if [ -n "$fault" ]; then
      [ "$proof" = FAIL ]
    else
      [ "$proof" = PASS ] && [ "$cover" = PASS ]
    fi
    ;;

  tile_buf)
    # top survivor 14: bank 2 of the tile buffer written while wr_en is low
    work=build/formal/tile_buf${fault:+_fault}
    fresh "$work"
    original="assign write_hit = wr_en && wr_half == 1'(n / 2) && wr_beat[0] == 1'(n % 2);"
    changed="assign write_hit = (wr_en || n == 2) && wr_half == 1'(n / 2) && wr_beat[0] == 1'(n % 2);"
    cp rtl/fss_pkg.sv rtl/top/tile_writer.sv rtl/top/tile_buf.sv rtl/lib/sram_256x48.sv \
      $here/sram_watch.sv $here/tile_buf_miter.sv $here/tile_buf.sby "$work/"
    changed_copy rtl/top/tile_buf.sv "$work/tile_buf_mutant.sv" "$original" "$changed" tile_buf_mutant || exit 1
    (cd "$work" && timeout 2400 sby -f tile_buf.sby "${fault:-prove}" > prove.log 2>&1)
    proof=$(verdict "$work/prove.log")
    cover=skipped
    if [ -z "$fault" ]; then
      (cd "$work" && timeout 600 sby -f tile_buf.sby cover > cover.log 2>&1)
      cover=$(verdict "$work/cover.log")
    fi
    echo "formal tile_buf${fault:+ fault}: proof ${proof:-no verdict}, cover ${cover:-no verdict} (logs in $work)"
    if [ -n "$fault" ]; then
      [ "$proof" = FAIL ]
    else
      [ "$proof" = PASS ] && [ "$cover" = PASS ]
    fi
    ;;

  fifo_reset)
    # top survivor 28: head 2's link FIFO core-side reset synchroniser with meta not reset
    work=build/formal/fifo_reset${fault:+_fault}
    fresh "$work"
    original="      meta     <= 1'b0;
      released <= 1'b0;"
    changed="      released <= 1'b0;"
    cp rtl/fss_pkg.sv rtl/lib/rst_sync.sv rtl/lib/rst_edge_sync.sv rtl/lib/sync_2ff.sv rtl/head/pkt_build.sv rtl/head/link_fifo.sv \
      $here/fifo_reset_miter.sv $here/fifo_reset.sby "$work/"
    changed_copy rtl/lib/rst_sync.sv "$work/rst_sync_mutant.sv" "$original" "$changed" rst_sync_mutant || exit 1
    (cd "$work" && timeout 2400 sby -f fifo_reset.sby "${fault:-prove}" > prove.log 2>&1)
    proof=$(verdict "$work/prove.log")
    cover=skipped
    if [ -z "$fault" ]; then
      (cd "$work" && timeout 1200 sby -f fifo_reset.sby cover > cover.log 2>&1)
      cover=$(verdict "$work/cover.log")
    fi
    echo "formal fifo_reset${fault:+ fault}: proof ${proof:-no verdict}, cover ${cover:-no verdict} (logs in $work)"
    if [ -n "$fault" ]; then
      [ "$proof" = FAIL ]
    else
      [ "$proof" = PASS ] && [ "$cover" = PASS ]
    fi
    ;;

  queue)
    # top survivors 5 and 94: four reads held in head 2's payload queue, and a fifth
    # arriving while four are held once head 2's credit check is gone
    credit="assign issue = fetching & ~quiesce & (in_flight < 3'(PAY_CREDITS)) & (slot_used < 4'(SLOTS))"
    no_credit="assign issue = fetching & ~quiesce & 1'b1 & (slot_used < 4'(SLOTS))"
    if [ -n "$fault" ]; then
      runs="real:fifth"
    else
      runs="real:four_held mutant:fifth"
    fi
    status=0
    for run in $runs; do
      copy=${run%%:*}
      task=${run##*:}
      work=build/formal/queue${fault:+_fault}_$task
      fresh "$work"
      cp rtl/fss_pkg.sv rtl/head/pay_fetch.sv rtl/top/ring_queue.sv rtl/top/ring_bank_arb.sv \
        rtl/lib/sram_256x64.sv rtl/lib/sram_256x32.sv rtl/top/ring_arb.sv \
        $here/sram_free.sv $here/queue_reach.sv $here/queue_reach.sby "$work/"
      if [ "$copy" = mutant ]; then
        changed_copy rtl/head/pay_fetch.sv "$work/pay_fetch_head2.sv" "$credit" "$no_credit" pay_fetch_head2 || exit 1
      else
        changed_copy rtl/head/pay_fetch.sv "$work/pay_fetch_head2.sv" "$credit" "$credit" pay_fetch_head2 || exit 1
      fi
      (cd "$work" && timeout 1200 sby -f queue_reach.sby "$task" > cover.log 2>&1)
      cover=$(verdict "$work/cover.log")
      echo "formal queue${fault:+ fault}, $copy pay_fetch, $task: cover ${cover:-no verdict} (logs in $work)"
      if [ -n "$fault" ]; then
        [ "$cover" = FAIL ] || status=1
      else
        [ "$cover" = PASS ] || status=1
      fi
    done
    exit $status
    ;;

  drop_reset)
    # head survivor 104: pkt_build's drop left out of the core reset
    work=build/formal/drop_reset${fault:+_fault}
    fresh "$work"
    original="    if (!rst_n) begin
      drop     <= 1'b0;
      in_tile  <= 1'b0;"
    changed="    if (!rst_n) begin
      in_tile  <= 1'b0;"
    cp rtl/fss_pkg.sv rtl/head/pkt_build.sv $here/drop_reset_miter.sv $here/drop_reset.sby "$work/"
    changed_copy rtl/head/pkt_build.sv "$work/pkt_build_mutant.sv" "$original" "$changed" pkt_build_mutant || exit 1
    (cd "$work" && timeout 600 sby -f drop_reset.sby "${fault:-prove}" > prove.log 2>&1)
    proof=$(verdict "$work/prove.log")
    cover=skipped
    if [ -z "$fault" ]; then
      (cd "$work" && timeout 600 sby -f drop_reset.sby cover > cover.log 2>&1)
      cover=$(verdict "$work/cover.log")
    fi
    echo "formal drop_reset${fault:+ fault}: proof ${proof:-no verdict}, cover ${cover:-no verdict} (logs in $work)"
    if [ -n "$fault" ]; then
      [ "$proof" = FAIL ]
    else
      [ "$proof" = PASS ] && [ "$cover" = PASS ]
    fi
    ;;

  tin_clear)
    # the tile input FIFO's clear handshake, bounded in depth; the fault answers the
    # request on mclk without the core
    work=build/formal/tin_clear${fault:+_fault}
    fresh "$work"
    cp rtl/lib/rst_sync.sv rtl/lib/sync_2ff.sv rtl/top/tin_fifo.sv $here/tin_clear_miter.sv $here/tin_clear.sby "$work/"
    (cd "$work" && timeout 3600 sby -f tin_clear.sby "${fault:-bmc}" > prove.log 2>&1)
    proof=$(verdict "$work/prove.log")
    cover=skipped
    if [ -z "$fault" ]; then
      (cd "$work" && timeout 1800 sby -f tin_clear.sby cover > cover.log 2>&1)
      cover=$(verdict "$work/cover.log")
    fi
    echo "formal tin_clear${fault:+ fault}: bounded check ${proof:-no verdict}, cover ${cover:-no verdict} (logs in $work)"
    if [ -n "$fault" ]; then
      [ "$proof" = FAIL ]
    else
      [ "$proof" = PASS ] && [ "$cover" = PASS ]
    fi
    ;;

  next_valid)
    # head survivor 100: link_tx's next_valid set where it would hold
    work=build/formal/next_valid${fault:+_fault}
    fresh "$work"
    original="      end else if (load_cur) begin
        next_valid <= 1'b0;
      end
"
    changed="      end else if (load_cur) begin
        next_valid <= 1'b0;
      end else begin
        next_valid <= 1'b1;
      end
"
    if [ -n "$fault" ]; then
      changed="      end else if (load_cur) begin
        next_valid <= 1'b1;
      end else begin
        next_valid <= 1'b1;
      end
"
    fi
    cp rtl/fss_pkg.sv rtl/lib/sram_256x64.sv rtl/head/link_tx.sv $here/sram_shared.sv $here/next_valid_miter.sv \
      $here/next_valid.sby "$work/"
    changed_copy rtl/head/link_tx.sv "$work/link_tx_mutant.sv" "$original" "$changed" link_tx_mutant || exit 1
    (cd "$work" && timeout 2400 sby -f next_valid.sby "${fault:-prove}" > prove.log 2>&1)
    proof=$(verdict "$work/prove.log")
    cover=skipped
    if [ -z "$fault" ]; then
      (cd "$work" && timeout 600 sby -f next_valid.sby cover > cover.log 2>&1)
      cover=$(verdict "$work/cover.log")
    fi
    echo "formal next_valid${fault:+ fault}: proof ${proof:-no verdict}, cover ${cover:-no verdict} (logs in $work)"
    if [ -n "$fault" ]; then
      [ "$proof" = FAIL ]
    else
      [ "$proof" = PASS ] && [ "$cover" = PASS ]
    fi
    ;;

  *)
    echo "usage: run.sh reclaim|tile_buf|fifo_reset|queue|drop_reset|next_valid|tin_clear [fault]"
    exit 1
    ;;
esac
