-- link_tx go-back-N, the link FIFO, the resets and a receiver
--
-- A packet travels through the link FIFO as two entries, its start word
-- (with the packet's fields) and its end mark; the payload words between
-- them are left out.  The replay buffer is a ring of SLOTS packet places.
-- Every sequence number is held as its distance from the window's oldest
-- packet (base), modulo NSEQ, so that states that differ only by the
-- absolute numbers are one state; place[i] holds packet base + i.

const
  SLOTS : 3;
  NSEQ : 8;
  FQ : 2;
  AQ : 3;
  TP : 2;
  NT : 2;

  -- planted faults for make model-faults, 0 in the checked model
  FAULT : 0;
  F_NO_ROOM : 1;
  F_FREE_ON_PINS : 2;
  F_STALE_ANSWERS : 3;
  F_SEND_PARTIAL : 4;
  F_NO_TILE_DISCARD : 5;
  F_LATE_DROP : 6;

type
  seq_t : 0..NSEQ-1;
  num_t : 0..SLOTS;
  tile_t : 0..NT-1;
  idx_t : 0..TP-1;
  count_t : 1..TP;

  pkt_t : record
    tile : tile_t;
    idx : idx_t;
    last : boolean;
  end;

  piece_kind_t : enum { P_START, P_END };

  piece_t : record
    kind : piece_kind_t;
    pkt : pkt_t;
    cut : boolean;
  end;

  place_t : record
    whole : boolean;
    pkt : pkt_t;
  end;

  answer_t : record
    nak : boolean;
    seq : seq_t;
  end;

  asm_t : enum { A_IDLE, A_BODY };

var
  -- core side: pkt_build writing the link FIFO
  c_tile : tile_t;
  c_count : count_t;
  c_idx : 0..TP;
  c_open : boolean;
  c_late : boolean;
  c_cut : boolean;

  fifo : array [0..FQ-1] of piece_t;
  nfifo : 0..FQ;

  -- link side: link_tx, numbers relative to base
  a_state : asm_t;
  a_pkt : pkt_t;
  place : array [0..SLOTS-1] of place_t;
  numbered : num_t;
  send_next : num_t;
  sent_hi : num_t;
  on_pins : boolean;
  cur : seq_t;
  cur_pkt : pkt_t;

  answers : array [0..AQ-1] of answer_t;
  nans : 0..AQ;

  -- receiver: the link partner and the console behind it
  r_exp : seq_t;
  r_last : answer_t;
  r_busy : boolean;
  r_tile : tile_t;
  r_idx : idx_t;

  -- cleared once, for the liveness check: then no reset comes again
  resets : boolean;

function sub(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + NSEQ - b) % NSEQ;
end;

-- the packet on the pins lies behind base once it has been answered
function pins_behind() : boolean;
begin
  return on_pins & cur >= numbered;
end;

-- distance from the oldest packet still needed to the next one numbered
function kept() : seq_t;
begin
  if FAULT = F_NO_ROOM then
    return numbered - send_next;
  end;
  if pins_behind() & FAULT != F_FREE_ON_PINS then
    return sub(numbered, cur);
  end;
  return numbered;
end;

procedure push_answer(n : boolean; s : seq_t);
begin
  answers[nans].nak := n;
  answers[nans].seq := s;
  nans := nans + 1;
end;

procedure pop_answer();
begin
  for i : 0..AQ-1 do
    if i + 1 < nans then
      answers[i] := answers[i + 1];
    end;
  end;
  nans := nans - 1;
  undefine answers[nans];
end;

procedure answer(n : boolean; s : seq_t);
begin
  push_answer(n, s);
  r_last.nak := n;
  r_last.seq := s;
end;

procedure next_tile(n : count_t);
begin
  c_tile := (c_tile + 1) % NT;
  c_count := n;
  c_idx := 0;
  c_open := false;
  c_cut := false;
end;

procedure pop_fifo();
begin
  for i : 0..FQ-1 do
    if i + 1 < nfifo then
      fifo[i] := fifo[i + 1];
    end;
  end;
  nfifo := nfifo - 1;
  undefine fifo[nfifo];
end;

procedure clear_fifo();
begin
  undefine fifo;
  nfifo := 0;
end;

-- base moves forward by d
procedure advance(d : num_t);
begin
  assert d <= r_exp "packet acknowledged but never received";
  for i : 0..SLOTS-1 do
    if i + d < numbered then
      place[i] := place[i + d];
    else
      undefine place[i];
    end;
  end;
  numbered := numbered - d;
  send_next := send_next - d;
  sent_hi := sent_hi - d;
  if on_pins then
    cur := sub(cur, d);
  end;
  r_exp := sub(r_exp, d);
  if !isundefined(r_last.seq) then
    r_last.seq := sub(r_last.seq, d);
  end;
  for i : 0..AQ-1 do
    if i < nans then
      answers[i].seq := sub(answers[i].seq, d);
    end;
  end;
end;

procedure link_reset();
begin
  a_state := A_IDLE;
  undefine a_pkt;
  undefine place;
  numbered := 0;
  send_next := 0;
  sent_hi := 0;
  on_pins := false;
  undefine cur;
  undefine cur_pkt;
  if FAULT != F_STALE_ANSWERS then
    undefine answers;
    nans := 0;
  end;
  -- the link partner is reset with the link
  r_exp := 0;
  undefine r_last;
end;

startstate "reset"
begin
  c_tile := 0;
  c_count := 1;
  c_idx := 0;
  c_open := false;
  c_late := false;
  c_cut := false;
  clear_fifo();
  undefine r_tile;
  undefine r_idx;
  r_busy := false;
  undefine answers;
  nans := 0;
  resets := true;
  link_reset();
end;

rule "no more resets"
  resets
==>
begin
  resets := false;
end;

-- core side

rule "core writes start word"
  !c_open & c_idx < c_count & nfifo < FQ
==>
begin
  fifo[nfifo].kind := P_START;
  fifo[nfifo].pkt.tile := c_tile;
  fifo[nfifo].pkt.idx := c_idx;
  fifo[nfifo].pkt.last := c_idx + 1 = c_count;
  fifo[nfifo].cut := false;
  nfifo := nfifo + 1;
  c_open := true;
end;

ruleset n : count_t do
  rule "core writes end mark"
    c_open & nfifo < FQ
  ==>
  begin
    fifo[nfifo].kind := P_END;
    undefine fifo[nfifo].pkt;
    fifo[nfifo].cut := c_cut;
    nfifo := nfifo + 1;
    c_open := false;
    c_cut := false;
    c_idx := c_idx + 1;
    if c_idx = c_count then
      next_tile(n);
    end;
  end;

  -- under F_LATE_DROP the core side sees the link down only after the FIFO
  -- has taken writes again
  rule "core sees link down"
    c_late
  ==>
  begin
    c_late := false;
    next_tile(n);
  end;

  -- rst_n alone, or the head switched off in mid-packet: the FIFO is emptied
  -- on both sides at once and the link side drops the packet it had begun
  rule "core reset"
    resets
  ==>
  begin
    clear_fifo();
    if a_state = A_BODY then
      a_state := A_IDLE;
      undefine a_pkt;
    end;
    next_tile(n);
    c_late := false;
  end;

  -- pkt_build sees the link down before the FIFO's core side leaves reset,
  -- so it drops the rest of the tile before it can write again
  rule "lrst_n"
    resets
  ==>
  begin
    clear_fifo();
    link_reset();
    if FAULT = F_LATE_DROP then
      c_late := true;
      c_cut := c_open;
    elsif FAULT = F_NO_TILE_DISCARD then
      if c_open then
        c_idx := c_idx + 1;
        c_open := false;
        if c_idx = c_count then
          next_tile(n);
        end;
      end;
    else
      next_tile(n);
    end;
  end;

  rule "rst_n and lrst_n together"
    resets
  ==>
  begin
    clear_fifo();
    link_reset();
    next_tile(n);
    c_late := false;
  end;
end;

-- link side: assembly in the replay buffer

rule "link takes start word"
  nfifo > 0 & fifo[0].kind = P_START & (a_state = A_BODY | kept() < SLOTS)
==>
begin
  assert a_state = A_IDLE "start word in mid-packet";
  assert numbered < SLOTS "replay place reused before its packet was acknowledged";
  assert !(pins_behind() & sub(numbered, cur) = SLOTS) "replay place reused while its packet is on the pins";
  a_state := A_BODY;
  a_pkt := fifo[0].pkt;
  if FAULT = F_SEND_PARTIAL then
    -- the planted fault numbers the packet at its start word, so that it can
    -- start on the pins before it is whole
    place[numbered].whole := false;
    place[numbered].pkt := a_pkt;
    numbered := numbered + 1;
  end;
  pop_fifo();
end;

rule "link takes end mark"
  nfifo > 0 & fifo[0].kind = P_END
==>
begin
  if a_state = A_IDLE then
    -- only the rest of a packet cut by lrst_n comes without its start word
    assert fifo[0].cut "end mark without a start word";
  else
    if FAULT = F_SEND_PARTIAL then
      place[numbered - 1].whole := true;
    else
      place[numbered].whole := true;
      place[numbered].pkt := a_pkt;
      numbered := numbered + 1;
    end;
    a_state := A_IDLE;
    undefine a_pkt;
  end;
  pop_fifo();
end;

-- link side: sending

rule "packet starts on the pins"
  !on_pins & send_next < numbered
==>
begin
  assert place[send_next].whole "packet started on the pins before it was whole";
  on_pins := true;
  cur := send_next;
  cur_pkt := place[send_next].pkt;
  send_next := send_next + 1;
end;

-- the receiver answers every packet, so a packet ends only with answer room
ruleset bad : boolean; gap_nak : boolean do
  rule "packet ends on the pins"
    on_pins & nans < AQ & (!bad | !gap_nak)
  ==>
  begin
    if cur = sent_hi then
      sent_hi := sent_hi + 1;
    end;
    on_pins := false;

    -- receiver
    if bad then
      answer(true, r_exp);
    elsif cur != r_exp then
      if gap_nak then
        answer(true, r_exp);
      else
        answer(false, sub(r_exp, 1));
      end;
    else
      answer(false, cur);
      r_exp := (r_exp + 1) % NSEQ;
      if cur_pkt.idx = 0 then
        r_busy := !cur_pkt.last;
        r_tile := cur_pkt.tile;
        r_idx := cur_pkt.idx;
      else
        assert r_busy "tile continued after it was dropped";
        assert r_tile = cur_pkt.tile "tile assembled from two tiles";
        assert cur_pkt.idx = r_idx + 1 "tile assembled with a missing packet";
        r_idx := cur_pkt.idx;
        r_busy := !cur_pkt.last;
      end;
      if !r_busy then
        undefine r_tile;
        undefine r_idx;
      end;
    end;
    undefine cur;
    undefine cur_pkt;
  end;
end;

-- late copies of the receiver's answers, and answers for packets up to a
-- window behind: the nearest and the farthest
rule "receiver repeats its last answer"
  !isundefined(r_last.seq) & nans < AQ
==>
begin
  push_answer(r_last.nak, r_last.seq);
end;

ruleset back : 1..SLOTS; n : boolean do
  rule "stray answer"
    (back = 1 | back = SLOTS) & nans = 0
  ==>
  begin
    push_answer(n, NSEQ - back);
  end;
end;

rule "link takes answer"
  nans > 0
==>
var s : seq_t;
    n : boolean;
begin
  s := answers[0].seq;
  n := answers[0].nak;
  pop_answer();
  if s < sent_hi then
    if n then
      send_next := s;
      advance(s);
    else
      if send_next <= s then
        send_next := s + 1;
      end;
      advance(s + 1);
    end;
  end;
end;

invariant "window within the buffer"
  numbered <= SLOTS & sent_hi <= numbered & send_next <= numbered;

-- also without resets every packet numbered is acknowledged in the end
liveness "window drains"
  !resets & numbered = 0 & !on_pins & nans = 0;
