-- ring writer, heads, reclaim, hash control and mode sequencer as messages

const
  NH : 2;
  RW : 4;
  RD : 3;
  LMAX : 2;
  CRED : 2;
  WALK : 2;
  NSER : 4;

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

type
  head_t : 0..NH-1;
  pptr_t : 0..2*RW-1;
  dptr_t : 0..2*RD-1;
  len_t : 0..LMAX;
  ser_t : 0..NSER-1;
  color_t : 0..1;
  hval_t : 0..2;
  mask_t : 0..3;
  kind_t : enum { K_TILE, K_CFG };

  word_t : record
    gen : pptr_t;
    ser : ser_t;
  end;

  dsc_t : record
    idx : dptr_t;
    kind : kind_t;
    len : len_t;
    owner : head_t;
    ser : ser_t;
  end;

  walk_t : record
    kind : kind_t;
    len : len_t;
    fetch : boolean;
    ser : ser_t;
    issued : len_t;
    returned : len_t;
  end;

  preq_t : record
    addr : pptr_t;
    served : boolean;
    gen : pptr_t;
    ser : ser_t;
  end;

  hstate_t : enum { H_OFF, H_RST, H_RUN };
  dreq_t : enum { D_NONE, D_REQ, D_SERVED };

  head_rec : record
    hs : hstate_t;
    q : boolean;
    cfg_ok : boolean;
    cv_dsc : dptr_t;
    cv_pay : pptr_t;
    base_dsc : dptr_t;
    base_pay : pptr_t;
    walk : array [0..WALK-1] of walk_t;
    nwalk : 0..WALK;
    dreq : dreq_t;
    ddata : dsc_t;
    preq : array [0..CRED-1] of preq_t;
    npreq : 0..CRED;
  end;

  tstate_t : enum { T_OFF, T_JOIN, T_ON };
  wstate_t : enum { W_IDLE, W_PAY };
  sstate_t : enum { S_RUN, S_RAISE, S_WAIT };

var
  head : array [head_t] of head_rec;

  ts : array [head_t] of tstate_t;
  tv_idle : array [head_t] of boolean;
  tv_pdsc : array [head_t] of dptr_t;
  tv_ppay : array [head_t] of pptr_t;
  q_s : boolean;
  q_fwd : boolean;
  tidle : boolean;

  commit_dsc : dptr_t;
  commit_pay : pptr_t;
  pay : array [0..RW-1] of word_t;
  dsc : array [0..RD-1] of dsc_t;

  wph : wstate_t;
  wlen : len_t;
  wdone : len_t;
  wser : ser_t;
  nser : ser_t;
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
  target : array [head_t] of boolean;

-- pointer arithmetic

function padd(a : pptr_t; n : 0..2*RW) : pptr_t;
begin
  return (a + n) % (2*RW);
end;

function pdist(a : pptr_t; b : pptr_t) : pptr_t;
begin
  return (a + 2*RW - b) % (2*RW);
end;

function dadd(a : dptr_t; n : 0..2*RD) : dptr_t;
begin
  return (a + n) % (2*RD);
end;

function ddist(a : dptr_t; b : dptr_t) : dptr_t;
begin
  return (a + 2*RD - b) % (2*RD);
end;

function bit(m : mask_t; h : head_t) : boolean;
begin
  if h = 0 then
    return m % 2 = 1;
  else
    return m / 2 = 1;
  end;
end;

-- head outputs

function head_idle(h : head_t) : boolean;
begin
  return head[h].hs = H_RUN & head[h].q & head[h].dreq = D_NONE & head[h].npreq = 0;
end;

function walk_start(h : head_t; k : 0..WALK) : pptr_t;
var p : pptr_t;
begin
  p := head[h].base_pay;
  for i : 0..WALK-1 do
    if i < k then
      p := padd(p, head[h].walk[i].len);
    end;
  end;
  return p;
end;

function walk_done(h : head_t; i : 0..WALK-1) : boolean;
begin
  return !head[h].walk[i].fetch
       | head[h].walk[i].returned = head[h].walk[i].len
       | (FAULT = F_PASS_ON_ISSUE & head[h].walk[i].issued = head[h].walk[i].len);
end;

-- passed pointers: end of the oldest run of finished entries
function passed_dsc(h : head_t) : dptr_t;
var n : 0..WALK;
    stop : boolean;
begin
  if head[h].hs != H_RUN then
    return 0;
  end;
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
  return dadd(head[h].base_dsc, n);
end;

function passed_pay(h : head_t) : pptr_t;
var n : 0..WALK;
    stop : boolean;
begin
  if head[h].hs != H_RUN then
    return 0;
  end;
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
  return walk_start(h, n);
end;

-- reclaim: oldest passed pointers of the heads that count
function counts(h : head_t) : boolean;
begin
  if FAULT = F_RECLAIM_PASSES & h = 1 then
    return false;
  end;
  return ts[h] = T_ON | (FAULT = F_JOIN_AT_ONCE & ts[h] = T_JOIN);
end;

function reclaim_pay() : pptr_t;
var d : pptr_t;
begin
  d := 0;
  for h : head_t do
    if counts(h) then
      if pdist(commit_pay, tv_ppay[h]) > d then
        d := pdist(commit_pay, tv_ppay[h]);
      end;
    end;
  end;
  return pdist(commit_pay, d);
end;

function reclaim_dsc() : dptr_t;
var d : dptr_t;
begin
  d := 0;
  for h : head_t do
    if counts(h) then
      if ddist(commit_dsc, tv_pdsc[h]) > d then
        d := ddist(commit_dsc, tv_pdsc[h]);
      end;
    end;
  end;
  return ddist(commit_dsc, d);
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
  return ddist(commit_dsc, reclaim_dsc()) < RD;
end;

function reads_in_flight() : boolean;
begin
  return exists h : head_t do
    head[h].hs = H_RUN & (head[h].dreq != D_NONE | head[h].npreq > 0)
  end;
end;

procedure clear_head(h : head_t);
begin
  undefine head[h];
  head[h].hs := H_OFF;
end;

startstate "reset"
begin
  -- heads on after rst_n are named by head_en, here both
  for h : head_t do
    undefine head[h];
    head[h].hs := H_RUN;
    head[h].q := true;
    head[h].cfg_ok := true;
    head[h].cv_dsc := 0;
    head[h].cv_pay := 0;
    head[h].base_dsc := 0;
    head[h].base_pay := 0;
    head[h].nwalk := 0;
    head[h].dreq := D_NONE;
    head[h].npreq := 0;
    ts[h] := T_ON;
    tv_idle[h] := false;
    tv_pdsc[h] := 0;
    tv_ppay[h] := 0;
    cfg_need[h] := false;
  end;
  q_s := false;
  q_fwd := false;
  tidle := false;
  commit_dsc := 0;
  commit_pay := 0;
  undefine pay;
  undefine dsc;
  wph := W_IDLE;
  undefine wlen;
  undefine wdone;
  undefine wser;
  nser := 0;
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
  undefine target;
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

rule "refresh request"
  !clr_req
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
    wser := nser;
    nser := (nser + 1) % NSER;
    cq := false;
  end;
end;

rule "writer word"
  wph = W_PAY & wdone < wlen
  & pdist(padd(commit_pay, wdone), reclaim_pay()) < RW
==>
var a : pptr_t;
begin
  a := padd(commit_pay, wdone);
  pay[a % RW].gen := a;
  pay[a % RW].ser := wser;
  wdone := wdone + 1;
end;

ruleset h : head_t do
  rule "writer configuration descriptor"
    cfg_need[h] & publishing() & dsc_space()
  ==>
  begin
    dsc[commit_dsc % RD].idx := commit_dsc;
    dsc[commit_dsc % RD].kind := K_CFG;
    dsc[commit_dsc % RD].len := 0;
    dsc[commit_dsc % RD].owner := h;
    undefine dsc[commit_dsc % RD].ser;
    commit_dsc := dadd(commit_dsc, 1);
    cfg_need[h] := false;
  end;
end;

rule "writer commit"
  wph = W_PAY & wdone = wlen & publishing() & dsc_space()
  & forall h : head_t do !cfg_need[h] end
==>
begin
  dsc[commit_dsc % RD].idx := commit_dsc;
  dsc[commit_dsc % RD].kind := K_TILE;
  dsc[commit_dsc % RD].len := wlen;
  undefine dsc[commit_dsc % RD].owner;
  dsc[commit_dsc % RD].ser := wser;
  commit_dsc := dadd(commit_dsc, 1);
  commit_pay := padd(commit_pay, wlen);
  wph := W_IDLE;
  undefine wlen;
  undefine wdone;
  undefine wser;
  hw_ready := true;
end;

-- top side of the ring ports

ruleset h : head_t do
  rule "top samples head outputs"
    ts[h] != T_OFF
    & (tv_idle[h] != head_idle(h) | tv_pdsc[h] != passed_dsc(h) | tv_ppay[h] != passed_pay(h))
  ==>
  begin
    tv_idle[h] := head_idle(h);
    tv_pdsc[h] := passed_dsc(h);
    tv_ppay[h] := passed_pay(h);
    if ts[h] = T_JOIN & tv_idle[h] then
      ts[h] := T_ON;
    end;
  end;

  rule "top serves descriptor read"
    head[h].hs = H_RUN & head[h].dreq = D_REQ
  ==>
  var i : dptr_t;
  begin
    i := dadd(head[h].base_dsc, head[h].nwalk);
    assert ddist(commit_dsc, i) >= 1 & ddist(commit_dsc, i) <= RD "descriptor read above commit";
    assert dsc[i % RD].idx = i "descriptor read after overwrite";
    head[h].ddata := dsc[i % RD];
    head[h].dreq := D_SERVED;
  end;

  rule "top serves payload read"
    head[h].hs = H_RUN & head[h].npreq > 0
    & exists k : 0..CRED-1 do k < head[h].npreq & !head[h].preq[k].served end
  ==>
  var k : 0..CRED;
      a : pptr_t;
  begin
    k := 0;
    while head[h].preq[k].served do
      k := k + 1;
    end;
    a := head[h].preq[k].addr;
    assert pdist(commit_pay, a) >= 1 & pdist(commit_pay, a) <= RW "payload read above commit";
    assert pay[a % RW].gen = a "payload read after overwrite";
    head[h].preq[k].served := true;
    head[h].preq[k].gen := pay[a % RW].gen;
    head[h].preq[k].ser := pay[a % RW].ser;
  end;
end;

-- quiesce and idle between the top and the heads (four-phase)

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
  q_s & !q_fwd & forall h : head_t do ts[h] = T_OFF | !tv_idle[h] end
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

  rule "head samples commit pointers"
    head[h].hs = H_RUN & (head[h].cv_dsc != commit_dsc | head[h].cv_pay != commit_pay)
  ==>
  begin
    head[h].cv_dsc := commit_dsc;
    head[h].cv_pay := commit_pay;
  end;

  rule "head leaves reset"
    head[h].hs = H_RST
  ==>
  begin
    head[h].hs := H_RUN;
    head[h].q := true;
    head[h].cfg_ok := false;
    head[h].cv_dsc := commit_dsc;
    head[h].cv_pay := commit_pay;
    head[h].base_dsc := commit_dsc;
    head[h].base_pay := commit_pay;
    head[h].nwalk := 0;
    head[h].dreq := D_NONE;
    head[h].npreq := 0;
  end;

  rule "head requests descriptor"
    head[h].hs = H_RUN & !head[h].q & head[h].dreq = D_NONE
    & head[h].nwalk < WALK
    & dadd(head[h].base_dsc, head[h].nwalk) != head[h].cv_dsc
  ==>
  begin
    head[h].dreq := D_REQ;
  end;

  ruleset win : boolean do
    rule "head takes descriptor"
      head[h].hs = H_RUN & head[h].dreq = D_SERVED
      & (head[h].ddata.kind = K_TILE | !win)
    ==>
    var n : 0..WALK-1;
    begin
      n := head[h].nwalk;
      assert head[h].ddata.idx = dadd(head[h].base_dsc, n) "descriptor out of order";
      if head[h].ddata.kind = K_TILE then
        assert head[h].cfg_ok "tile before configuration";
        head[h].walk[n].kind := K_TILE;
        head[h].walk[n].len := head[h].ddata.len;
        head[h].walk[n].fetch := win;
        head[h].walk[n].ser := head[h].ddata.ser;
      else
        if head[h].ddata.owner = h then
          head[h].cfg_ok := true;
        end;
        head[h].walk[n].kind := K_CFG;
        head[h].walk[n].len := 0;
        head[h].walk[n].fetch := false;
        undefine head[h].walk[n].ser;
      end;
      head[h].walk[n].issued := 0;
      head[h].walk[n].returned := 0;
      head[h].nwalk := n + 1;
      head[h].dreq := D_NONE;
      undefine head[h].ddata;
    end;
  end;

  rule "head requests payload word"
    head[h].hs = H_RUN & !head[h].q & head[h].npreq < CRED
    & exists i : 0..WALK-1 do
        i < head[h].nwalk & head[h].walk[i].fetch & head[h].walk[i].issued < head[h].walk[i].len
      end
  ==>
  var i : 0..WALK;
      n : 0..CRED-1;
  begin
    i := 0;
    while !(head[h].walk[i].fetch & head[h].walk[i].issued < head[h].walk[i].len) do
      i := i + 1;
    end;
    n := head[h].npreq;
    head[h].preq[n].addr := padd(walk_start(h, i), head[h].walk[i].issued);
    head[h].preq[n].served := false;
    undefine head[h].preq[n].gen;
    undefine head[h].preq[n].ser;
    head[h].walk[i].issued := head[h].walk[i].issued + 1;
    head[h].npreq := n + 1;
  end;

  rule "head takes payload word"
    head[h].hs = H_RUN & head[h].npreq > 0 & head[h].preq[0].served
  ==>
  var i : 0..WALK;
  begin
    i := 0;
    while !(head[h].walk[i].fetch & head[h].walk[i].returned < head[h].walk[i].issued) do
      i := i + 1;
    end;
    assert head[h].preq[0].gen = padd(walk_start(h, i), head[h].walk[i].returned) "word for another address";
    assert head[h].preq[0].ser = head[h].walk[i].ser "word of another tile";
    head[h].walk[i].returned := head[h].walk[i].returned + 1;
    for k : 0..CRED-2 do
      if k + 1 < head[h].npreq then
        head[h].preq[k] := head[h].preq[k + 1];
      end;
    end;
    head[h].npreq := head[h].npreq - 1;
    undefine head[h].preq[head[h].npreq];
  end;

  rule "head retires oldest descriptor"
    head[h].hs = H_RUN & head[h].nwalk > 0
    & (!head[h].walk[0].fetch | head[h].walk[0].returned = head[h].walk[0].len)
  ==>
  begin
    head[h].base_dsc := dadd(head[h].base_dsc, 1);
    head[h].base_pay := padd(head[h].base_pay, head[h].walk[0].len);
    for k : 0..WALK-2 do
      if k + 1 < head[h].nwalk then
        head[h].walk[k] := head[h].walk[k + 1];
      end;
    end;
    head[h].nwalk := head[h].nwalk - 1;
    undefine head[h].walk[head[h].nwalk];
  end;
end;

-- mode sequencer

ruleset m : mask_t do
  rule "sequencer starts change"
    sst = S_RUN & (!sidle | FAULT = F_STALE_IDLE)
  ==>
  begin
    sq := true;
    sst := S_RAISE;
    for h : head_t do
      target[h] := bit(m, h);
    end;
  end;
end;

rule "sequencer synchronises idle"
  sidle != tidle
==>
begin
  sidle := tidle;
end;

rule "sequencer switches clocks"
  sst = S_RAISE & sidle
==>
begin
  assert !reads_in_flight() "mode change with a read in flight";
  for h : head_t do
    if target[h] & ts[h] = T_OFF then
      ts[h] := T_JOIN;
      head[h].hs := H_RST;
      tv_idle[h] := false;
      tv_pdsc[h] := 0;
      tv_ppay[h] := 0;
      cfg_need[h] := true;
      clr_req := true;
    elsif !target[h] & ts[h] != T_OFF then
      ts[h] := T_OFF;
      clear_head(h);
      undefine tv_idle[h];
      undefine tv_pdsc[h];
      undefine tv_ppay[h];
      cfg_need[h] := false;
    end;
  end;
  undefine target;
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
