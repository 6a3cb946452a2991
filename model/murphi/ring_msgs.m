-- ring writer, heads, reclaim, hash control and mode sequencer as messages
--
-- Ring pointers are held as distances behind the commit pointers, so that
-- states that differ only by where the ring starts are one state.  A
-- committed descriptor at distance d is the d-th newest, and a payload word
-- at distance e is the e-th newest committed word.

const
  NH : 2;
  RW : 4;
  RD : 2;
  LMAX : 2;
  CRED : 2;
  WALK : 2;

  -- planted faults for make model-faults, 0 in the checked model
  FAULT : 0;
  F_SKIP_ORDER : 1;
  F_PASS_ON_ISSUE : 2;
  F_NO_INTERLOCK : 3;
  F_CLEAR_EARLY : 4;
  F_STALE_IDLE : 5;
  F_RECLAIM_PASSES : 6;
  F_JOIN_AT_ONCE : 7;
  F_COMMIT_IN_SWITCH : 8;
  F_TWO_PHASE : 9;
  F_CFG_NOT_FIRST : 10;

type
  head_t : scalarset(NH);
  pdist_t : 0..2*RW;
  ddist_t : 0..2*RD;
  len_t : 0..LMAX;
  color_t : 0..1;
  hval_t : 0..2;
  kind_t : enum { K_TILE, K_CFG };

  dsc_t : record
    kind : kind_t;
    len : len_t;
    owner : head_t;
  end;

  -- a walked descriptor; configuration and skipped tiles have fetch false
  walk_t : record
    len : len_t;
    fetch : boolean;
    issued : len_t;
    returned : len_t;
  end;

  hstate_t : enum { H_OFF, H_RST, H_RUN };

  head_rec : record
    hs : hstate_t;
    q : boolean;
    cfg_ok : boolean;
    bd : ddist_t;
    bp : pdist_t;
    walk : array [0..WALK-1] of walk_t;
    nwalk : 0..WALK;
    dreq : boolean;
  end;

  tstate_t : enum { T_OFF, T_JOIN, T_ON };
  wstate_t : enum { W_IDLE, W_PAY };
  sstate_t : enum { S_RUN, S_RAISE, S_WAIT };

var
  head : array [head_t] of head_rec;

  ts : array [head_t] of tstate_t;
  tv_idle : array [head_t] of boolean;
  stale : array [head_t] of pdist_t;
  q_s : boolean;
  q_fwd : boolean;
  tidle : boolean;

  dwin : array [0..RD-1] of dsc_t;
  ndv : 0..RD;
  npc : 0..RW;

  wph : wstate_t;
  wlen : len_t;
  wdone : len_t;
  cfg_need : array [head_t] of boolean;

  cq : boolean;
  hv : hval_t;
  hw_pend : boolean;
  hw_ready : boolean;
  hw_val : color_t;
  clr_req : boolean;
  owed : boolean;
  last_coded : color_t;

  sst : sstate_t;
  sq : boolean;
  sidle : boolean;

-- head state

function lens_before(h : head_t; k : 0..WALK) : 0..WALK*LMAX;
var n : 0..WALK*LMAX;
begin
  n := 0;
  for i : 0..WALK-1 do
    if i < k then
      n := n + head[h].walk[i].len;
    end;
  end;
  return n;
end;

function outstanding(h : head_t) : 0..WALK*LMAX;
var n : 0..WALK*LMAX;
begin
  n := 0;
  for i : 0..WALK-1 do
    if i < head[h].nwalk then
      n := n + head[h].walk[i].issued - head[h].walk[i].returned;
    end;
  end;
  return n;
end;

function head_idle(h : head_t) : boolean;
begin
  return head[h].hs = H_RUN & head[h].q & !head[h].dreq & outstanding(h) = 0;
end;

function walk_done(h : head_t; i : 0..WALK-1) : boolean;
begin
  return !head[h].walk[i].fetch
       | head[h].walk[i].returned = head[h].walk[i].len
       | (FAULT = F_PASS_ON_ISSUE & head[h].walk[i].issued = head[h].walk[i].len);
end;

-- number of walked entries that the passed pointers cover
function passed_n(h : head_t) : 0..WALK;
var n : 0..WALK;
    stop : boolean;
begin
  n := 0;
  stop := false;
  for i : 0..WALK-1 do
    if i < head[h].nwalk & !stop then
      if walk_done(h, i) then
        n := i + 1;
      else
        stop := true;
      end;
    end;
    if FAULT = F_SKIP_ORDER & i < head[h].nwalk then
      if !head[h].walk[i].fetch & i + 1 > n then
        n := i + 1;
      end;
    end;
  end;
  return n;
end;

-- reclaim: the oldest passed pointers of the heads that count

-- the planted fault counts a joining head from the drop of quiesce, before
-- it may have left reset
function counts(h : head_t) : boolean;
begin
  return ts[h] = T_ON | (FAULT = F_JOIN_AT_ONCE & ts[h] = T_JOIN & !sq);
end;

function passed_pay(h : head_t) : pdist_t;
begin
  if head[h].hs = H_RST then
    return stale[h];
  end;
  return head[h].bp - lens_before(h, passed_n(h));
end;

function passed_dsc(h : head_t) : ddist_t;
begin
  if head[h].hs = H_RST then
    return 0;
  end;
  return head[h].bd - passed_n(h);
end;

function better(d : 0..2*RW; e : 0..2*RW; first : boolean) : boolean;
begin
  if first then
    return true;
  elsif FAULT = F_RECLAIM_PASSES then
    return e < d;
  else
    return e > d;
  end;
end;

function reclaim_pay() : pdist_t;
var d : pdist_t;
    first : boolean;
begin
  d := 0;
  first := true;
  for h : head_t do
    if counts(h) then
      if better(d, passed_pay(h), first) then
        d := passed_pay(h);
      end;
      first := false;
    end;
  end;
  return d;
end;

function reclaim_dsc() : ddist_t;
var d : ddist_t;
    first : boolean;
begin
  d := 0;
  first := true;
  for h : head_t do
    if counts(h) then
      if better(d, passed_dsc(h), first) then
        d := passed_dsc(h);
      end;
      first := false;
    end;
  end;
  return d;
end;

-- payload words written ahead of the commit pointer
function ahead() : len_t;
begin
  if wph = W_IDLE then
    return 0;
  end;
  return wdone;
end;

function publishing() : boolean;
begin
  if FAULT = F_COMMIT_IN_SWITCH then
    return true;
  end;
  return !tidle & forall h : head_t do ts[h] != T_JOIN end;
end;

function dsc_space() : boolean;
begin
  return reclaim_dsc() < RD;
end;

function reads_in_flight() : boolean;
begin
  return exists h : head_t do
    head[h].hs = H_RUN & (head[h].dreq | outstanding(h) > 0)
  end;
end;

-- finished entries at the front of the walk leave at once
procedure retire(h : head_t);
begin
  while head[h].nwalk > 0
      & (!head[h].walk[0].fetch | head[h].walk[0].returned = head[h].walk[0].len) do
    head[h].bd := head[h].bd - 1;
    head[h].bp := head[h].bp - head[h].walk[0].len;
    for k : 0..WALK-2 do
      if k + 1 < head[h].nwalk then
        head[h].walk[k] := head[h].walk[k + 1];
      end;
    end;
    head[h].nwalk := head[h].nwalk - 1;
    undefine head[h].walk[head[h].nwalk];
  end;
end;

-- commit of one descriptor and its payload
procedure commit(k : kind_t; l : len_t; o : head_t);
begin
  for i : 0..RD-1 do
    if RD - 1 - i > 0 then
      dwin[RD - 1 - i] := dwin[RD - 2 - i];
    end;
  end;
  dwin[0].kind := k;
  dwin[0].len := l;
  if k = K_CFG then
    dwin[0].owner := o;
  else
    undefine dwin[0].owner;
  end;
  if ndv < RD then
    ndv := ndv + 1;
  end;
  if npc + l > RW then
    npc := RW;
  else
    npc := npc + l;
  end;
  for h : head_t do
    if head[h].hs = H_RUN then
      if head[h].bd + 1 > 2*RD | head[h].bp + l > 2*RW then
        error "head fell a whole ring behind";
      end;
      head[h].bd := head[h].bd + 1;
      head[h].bp := head[h].bp + l;
    end;
  end;
end;

startstate "reset"
begin
  -- both heads are named by head_en at rst_n
  for h : head_t do
    undefine head[h];
    head[h].hs := H_RUN;
    head[h].q := true;
    head[h].cfg_ok := true;
    head[h].bd := 0;
    head[h].bp := 0;
    head[h].nwalk := 0;
    head[h].dreq := false;
    ts[h] := T_ON;
    tv_idle[h] := false;
    cfg_need[h] := false;
  end;
  undefine stale;
  q_s := false;
  q_fwd := false;
  tidle := false;
  undefine dwin;
  ndv := 0;
  npc := 0;
  wph := W_IDLE;
  undefine wlen;
  undefine wdone;
  cq := false;
  hv := 0;
  hw_pend := false;
  hw_ready := false;
  undefine hw_val;
  clr_req := false;
  owed := false;
  undefine last_coded;
  sst := S_RUN;
  sq := false;
  sidle := false;
end;

-- tile input and hash control

ruleset c : color_t do
  rule "lookup"
    !cq & (!hw_pend | FAULT = F_NO_INTERLOCK)
  ==>
  begin
    if hv = c + 1 then
      assert c = last_coded "unchanged verdict on a changed tile";
      assert !owed "refresh lost";
    elsif !hw_pend then
      cq := true;
      hw_pend := true;
      hw_val := c;
      last_coded := c;
      owed := false;
    end;
  end;
end;

-- a request that meets no pending write is cleared before the next lookup
-- in every order, so only requests that meet one are modelled
rule "refresh request"
  !clr_req & hw_pend
==>
begin
  clr_req := true;
end;

rule "refresh clear"
  clr_req & (!hw_pend | FAULT = F_CLEAR_EARLY)
==>
begin
  hv := 0;
  clr_req := false;
  owed := true;
end;

rule "hash write"
  hw_pend & hw_ready
==>
begin
  hv := hw_val + 1;
  hw_pend := false;
  hw_ready := false;
  undefine hw_val;
end;

-- ring writer

ruleset l : 1..LMAX do
  rule "writer start"
    wph = W_IDLE & cq
  ==>
  begin
    wph := W_PAY;
    wlen := l;
    wdone := 0;
    cq := false;
  end;
end;

-- the writer compares with the wrap bit, as the RTL does
rule "writer word"
  wph = W_PAY & wdone < wlen
  & (wdone + reclaim_pay()) % (2*RW) < RW
==>
begin
  wdone := wdone + 1;
end;

ruleset h : head_t do
  rule "writer configuration descriptor"
    cfg_need[h] & publishing() & dsc_space()
  ==>
  begin
    commit(K_CFG, 0, h);
    cfg_need[h] := false;
  end;
end;

rule "writer commit"
  wph = W_PAY & wdone = wlen & publishing() & dsc_space()
  & (FAULT = F_CFG_NOT_FIRST | forall h : head_t do !cfg_need[h] end)
==>
var o : head_t;
begin
  undefine o;
  commit(K_TILE, wlen, o);
  wph := W_IDLE;
  undefine wlen;
  undefine wdone;
  hw_ready := true;
end;

-- ring ports; a read is served and returned in one step here, and the
-- pipeline between is in the cycle model

ruleset h : head_t do
  rule "top samples head idle"
    ts[h] != T_OFF & tv_idle[h] != head_idle(h)
  ==>
  begin
    tv_idle[h] := head_idle(h);
    if ts[h] = T_JOIN & tv_idle[h] then
      ts[h] := T_ON;
      undefine stale[h];
    end;
  end;

  ruleset win : boolean do
    rule "descriptor read returns"
      head[h].hs = H_RUN & head[h].dreq
    ==>
    var n : 0..WALK-1;
        d : ddist_t;
        s : 0..RD*LMAX;
    begin
      n := head[h].nwalk;
      d := head[h].bd - n;
      assert d >= 1 "descriptor read above commit";
      assert d <= ndv & d <= RD "descriptor read after overwrite";
      s := 0;
      for j : 0..RD-1 do
        if j < d then
          s := s + dwin[j].len;
        end;
      end;
      assert s = head[h].bp - lens_before(h, n) "implied payload start is wrong";
      if dwin[d - 1].kind = K_TILE then
        assert head[h].cfg_ok "tile before configuration";
        head[h].walk[n].len := dwin[d - 1].len;
        head[h].walk[n].fetch := win;
      else
        if dwin[d - 1].owner = h then
          head[h].cfg_ok := true;
        end;
        head[h].walk[n].len := 0;
        head[h].walk[n].fetch := false;
      end;
      head[h].walk[n].issued := 0;
      head[h].walk[n].returned := 0;
      head[h].nwalk := n + 1;
      head[h].dreq := false;
      retire(h);
    end;
  end;

  rule "payload read returns"
    head[h].hs = H_RUN & outstanding(h) > 0
  ==>
  var i : 0..WALK;
      e : 0..2*RW;
  begin
    i := 0;
    while !(head[h].walk[i].fetch & head[h].walk[i].returned < head[h].walk[i].issued) do
      i := i + 1;
    end;
    e := head[h].bp - lens_before(h, i) - head[h].walk[i].returned;
    assert e >= 1 "payload read above commit";
    assert e <= npc & e <= RW - ahead() "payload read after overwrite";
    head[h].walk[i].returned := head[h].walk[i].returned + 1;
    retire(h);
  end;
end;

-- quiesce and idle between the top and the heads, a four-phase handshake

-- the top's idle register is cleared in the cycle that its synchronised quiesce falls
rule "top synchronises quiesce"
  q_s != sq
==>
begin
  q_s := sq;
  if !q_s then
    q_fwd := false;
    tidle := false;
  end;
end;

rule "top raises quiesce to heads"
  q_s & !q_fwd
  & (FAULT = F_TWO_PHASE | forall h : head_t do ts[h] = T_OFF | !tv_idle[h] end)
==>
begin
  q_fwd := true;
end;

rule "top reports idle"
  q_s & q_fwd & !tidle
  & forall h : head_t do ts[h] = T_OFF | (ts[h] = T_ON & tv_idle[h]) end
  & !reads_in_flight()
==>
begin
  tidle := true;
end;

-- heads

ruleset h : head_t do
  rule "head samples quiesce"
    head[h].hs = H_RUN & head[h].q != q_fwd
  ==>
  begin
    head[h].q := q_fwd;
  end;

  rule "head leaves reset"
    head[h].hs = H_RST
  ==>
  begin
    head[h].hs := H_RUN;
    head[h].q := true;
    head[h].cfg_ok := false;
    head[h].bd := 0;
    head[h].bp := 0;
    head[h].nwalk := 0;
    head[h].dreq := false;
  end;

  rule "head requests descriptor"
    head[h].hs = H_RUN & !head[h].q & !head[h].dreq
    & head[h].nwalk < WALK & head[h].bd > head[h].nwalk
  ==>
  begin
    head[h].dreq := true;
  end;

  rule "head requests payload word"
    head[h].hs = H_RUN & !head[h].q & outstanding(h) < CRED
    & exists i : 0..WALK-1 do
        i < head[h].nwalk & head[h].walk[i].fetch & head[h].walk[i].issued < head[h].walk[i].len
      end
  ==>
  var i : 0..WALK;
  begin
    i := 0;
    while !(head[h].walk[i].fetch & head[h].walk[i].issued < head[h].walk[i].len) do
      i := i + 1;
    end;
    head[h].walk[i].issued := head[h].walk[i].issued + 1;
  end;
end;

-- mode sequencer

rule "sequencer starts change"
  sst = S_RUN & (!sidle | FAULT = F_STALE_IDLE)
==>
begin
  sq := true;
  sst := S_RAISE;
end;

rule "sequencer synchronises idle"
  sidle != tidle
==>
begin
  sidle := tidle;
end;

procedure toggle(h : head_t; sv : pdist_t);
begin
  if ts[h] = T_OFF then
    ts[h] := T_JOIN;
    head[h].hs := H_RST;
    tv_idle[h] := false;
    cfg_need[h] := true;
    clr_req := true;
    if FAULT = F_JOIN_AT_ONCE then
      stale[h] := sv;
    end;
  else
    ts[h] := T_OFF;
    undefine head[h];
    head[h].hs := H_OFF;
    undefine tv_idle[h];
    cfg_need[h] := false;
  end;
end;

-- the head_en pins are sampled at the switch; a and b equal toggles one head,
-- and a joining head's passed outputs are its reset value, any distance
-- behind the commit pointers (used only by the planted fault)
ruleset a : head_t; b : head_t; sv : pdist_t do
  rule "sequencer switches clocks"
    sst = S_RAISE & sidle & (FAULT = F_JOIN_AT_ONCE | sv = 0)
  ==>
  begin
    assert !reads_in_flight() "mode change with a read in flight";
    toggle(a, sv);
    if b != a then
      toggle(b, sv);
    end;
    sst := S_WAIT;
  end;
end;

rule "sequencer switches rate only"
  sst = S_RAISE & sidle
==>
begin
  assert !reads_in_flight() "mode change with a read in flight";
  sst := S_WAIT;
end;

rule "sequencer drops quiesce"
  sst = S_WAIT
==>
begin
  sq := false;
  sst := S_RUN;
end;

invariant "top idle only under quiesce"
  tidle -> (q_s & q_fwd);

invariant "head idle only under quiesce"
  forall h : head_t do head_idle(h) -> head[h].q end;

invariant "hash write only after commit"
  hw_ready -> (hw_pend & wph = W_IDLE);

liveness "writer drains"
  wph = W_IDLE & !cq;

liveness "mode change completes"
  sst = S_RUN & !sq;
