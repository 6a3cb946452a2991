-- payload ring pipeline, one rule firing per core cycle
--
-- Requester 0 is the ring writer and requester h+1 is head h, as at the bank
-- arbiters.  Word a lies in bank a mod BANKS at address a div BANKS.  A read
-- moves through these registers, one edge each:
--   edge 0  req      request at the head's pins
--   edge 1  queue    top port register, then the head's in-order queue
--   edge 2  sram     address and enable at the bank, after arbitration
--   edge 3  bank     read data registered at the bank's pins
--   edge 4  ret      the head's return register
--   edge 5  hin      head input register
--   edge 6           data in the head's pipeline; the credit returns

const
  NH : 2;
  BANKS : 2;
  DEPTH : 3;
  RW : BANKS * DEPTH;
  CRED : 3;
  NR : NH + 1;
  IMAX : 3;  -- one issue bit a head

  -- latency from request to data in the pipeline: LAT_BASE + LAT_STEP * k,
  -- k being the reads of the head still queued ahead of this one
  LAT_BASE : 8;
  LAT_STEP : 3;
  LAT_MAX : LAT_BASE + LAT_STEP * (CRED - 1) + 1;

  -- planted faults for make model-faults, 0 in the checked model
  FAULT : 0;
  F_PASS_ON_ISSUE : 1;
  F_ANY_ENTRY_BIDS : 2;
  F_SHALLOW_QUEUE : 3;

type
  head_t : 0..NH-1;
  req_t : 0..NR-1;
  bank_t : 0..BANKS-1;
  ptr_t : 0..2*RW-1;
  age_t : 0..LAT_MAX;
  ahead_t : 0..CRED;

  read_t : record
    addr : ptr_t;
    age : age_t;
    k : ahead_t;
  end;

  -- a read past arbitration; data is the word's tag as read
  flow_t : record
    valid : boolean;
    head : head_t;
    rd : read_t;
    data : ptr_t;
  end;

  head_rec : record
    req_valid : boolean;
    req : read_t;
    queue : array [0..CRED-1] of read_t;
    nq : 0..CRED;
    ret : flow_t;
    hin : flow_t;
    next_rd : ptr_t;
    expect : ptr_t;
    inflight : 0..CRED;
    passed_out : ptr_t;
    commit_in : ptr_t;
  end;

var
  head : array [head_t] of head_rec;
  word : array [bank_t] of array [0..DEPTH-1] of ptr_t;
  sram : array [bank_t] of flow_t;
  bank : array [bank_t] of flow_t;
  last : array [bank_t] of 0..NR;

  wr : ptr_t;
  commit_out : ptr_t;
  commit_top : ptr_t;
  passed_top : array [head_t] of ptr_t;

function dist(a : ptr_t; b : ptr_t) : ptr_t;
begin
  return (a + 2*RW - b) % (2*RW);
end;

function inc(a : ptr_t) : ptr_t;
begin
  return (a + 1) % (2*RW);
end;

function bank_of(a : ptr_t) : bank_t;
begin
  return a % BANKS;
end;

-- oldest passed pointer seen beside the arbiters
function reclaim() : ptr_t;
var d : ptr_t;
begin
  d := 0;
  for h : head_t do
    if dist(commit_out, passed_top[h]) > d then
      d := dist(commit_out, passed_top[h]);
    end;
  end;
  return (commit_out + 2*RW - d) % (2*RW);
end;

-- the entry of head h that bids: the oldest, or under the planted fault any
function bidder(h : head_t; pick : 0..CRED-1) : boolean;
begin
  if FAULT = F_ANY_ENTRY_BIDS then
    return pick < head[h].nq;
  end;
  return pick = 0 & head[h].nq > 0;
end;

function issues(m : 0..IMAX; h : head_t) : boolean;
var v : 0..IMAX;
begin
  v := m;
  for i : head_t do
    if i < h then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

procedure clear_flow(var f : flow_t);
begin
  undefine f;
  f.valid := false;
end;

procedure age_flow(var f : flow_t);
begin
  if f.valid then
    assert f.rd.age < LAT_MAX "read starved";
    f.rd.age := f.rd.age + 1;
  end;
end;

startstate "reset"
begin
  for h : head_t do
    undefine head[h];
    head[h].req_valid := false;
    head[h].nq := 0;
    clear_flow(head[h].ret);
    clear_flow(head[h].hin);
    head[h].next_rd := 0;
    head[h].expect := 0;
    head[h].inflight := 0;
    head[h].passed_out := 0;
    head[h].commit_in := 0;
    passed_top[h] := 0;
  end;
  undefine word;
  for b : bank_t do
    clear_flow(sram[b]);
    clear_flow(bank[b]);
    last[b] := NR;
  end;
  wr := 0;
  commit_out := 0;
  commit_top := 0;
end;

-- one core cycle; the choices are whether each head issues a read and
-- whether the writer has a word to write, and under F_ANY_ENTRY_BIDS which
-- queue entry of each head bids
ruleset im : 0..IMAX; wvalid : boolean; pk : 0..CRED-1 do
rule "core cycle"
  (FAULT = F_ANY_ENTRY_BIDS | pk = 0)
  & forall h : head_t do
      !issues(im, h) | (head[h].inflight < CRED & head[h].next_rd != head[h].commit_in)
    end
==>
var
  grant : array [bank_t] of 0..NR;
  pick : array [head_t] of 0..CRED-1;
  issue : array [head_t] of boolean;
  wbid : boolean;
  bids : array [req_t] of boolean;
  got : boolean;
  old : ptr_t;
  w : ptr_t;
  n : 0..CRED;
begin
  for h : head_t do
    issue[h] := issues(im, h);
    if pk < head[h].nq then
      pick[h] := pk;
    else
      pick[h] := 0;
    end;
  end;

  -- the writer asks only below reclaim plus a ring
  wbid := wvalid & dist(wr, reclaim()) < RW;

  -- arbitration, round robin from the requester after the last granted
  for b : bank_t do
    for r : req_t do
      if r = 0 then
        bids[r] := wbid & bank_of(wr) = b;
      else
        bids[r] := bidder(r - 1, pick[r - 1])
                 & bank_of(head[r - 1].queue[pick[r - 1]].addr) = b;
      end;
    end;
    grant[b] := NR;
    if last[b] < NR then
      for r : req_t do
        if grant[b] = NR & r > last[b] & bids[r] then
          grant[b] := r;
        end;
      end;
    end;
    for r : req_t do
      if grant[b] = NR & bids[r] then
        grant[b] := r;
      end;
    end;
    if grant[b] != NR then
      last[b] := grant[b];
    end;
  end;

  -- every read in flight ages by this edge
  for h : head_t do
    for i : 0..CRED-1 do
      if i < head[h].nq then
        assert head[h].queue[i].age < LAT_MAX "read starved";
        head[h].queue[i].age := head[h].queue[i].age + 1;
      end;
    end;
    age_flow(head[h].ret);
    age_flow(head[h].hin);
  end;
  for b : bank_t do
    age_flow(sram[b]);
    age_flow(bank[b]);
  end;

  -- edge 6: data enters the head's pipeline and the credit returns
  for h : head_t do
    if head[h].hin.valid then
      assert head[h].hin.data = head[h].hin.rd.addr "data of another word";
      assert head[h].hin.rd.addr = head[h].expect "data out of request order";
      assert head[h].hin.rd.age <= LAT_BASE + LAT_STEP * head[h].hin.rd.k "latency bound exceeded";
      head[h].expect := inc(head[h].expect);
      head[h].inflight := head[h].inflight - 1;
    end;
  end;

  -- edge 5: head input registers
  for h : head_t do
    head[h].hin := head[h].ret;
  end;

  -- edge 4: return registers
  for h : head_t do
    got := false;
    for b : bank_t do
      if bank[b].valid & bank[b].head = h then
        assert !got "two reads into one return register";
        got := true;
        head[h].ret := bank[b];
      end;
    end;
    if !got then
      clear_flow(head[h].ret);
    end;
  end;

  -- edge 3: read data registered at the bank's pins
  for b : bank_t do
    bank[b] := sram[b];
  end;

  -- edge 2: the granted access at each bank
  for b : bank_t do
    clear_flow(sram[b]);
    if grant[b] = 0 then
      old := (wr + RW) % (2*RW);
      for h : head_t do
        assert !(head[h].req_valid & head[h].req.addr = old)
          "writer overwrote a requested word";
        for i : 0..CRED-1 do
          if i < head[h].nq then
            assert !(head[h].queue[i].addr = old & !(grant[bank_of(old)] = h + 1 & pick[h] = i))
              "writer overwrote a requested word";
          end;
        end;
      end;
      word[b][(wr / BANKS) % DEPTH] := wr;
    elsif grant[b] != NR then
      sram[b].valid := true;
      sram[b].head := grant[b] - 1;
      sram[b].rd := head[grant[b] - 1].queue[pick[grant[b] - 1]];
      sram[b].data := word[b][(sram[b].rd.addr / BANKS) % DEPTH];
    end;
  end;

  -- queues: the granted entry leaves, the port register's read joins
  for h : head_t do
    if exists b : bank_t do grant[b] = h + 1 end then
      for i : 0..CRED-2 do
        if i >= pick[h] & i + 1 < head[h].nq then
          head[h].queue[i] := head[h].queue[i + 1];
        end;
      end;
      head[h].nq := head[h].nq - 1;
      undefine head[h].queue[head[h].nq];
    end;
    if head[h].req_valid then
      n := head[h].nq;
      assert n < (FAULT = F_SHALLOW_QUEUE ? CRED - 1 : CRED) "queue overflow";
      head[h].queue[n] := head[h].req;
      head[h].queue[n].age := 1;
      head[h].queue[n].k := n;
      head[h].nq := n + 1;
    end;
  end;

  -- edge 0: new requests
  for h : head_t do
    if issue[h] then
      head[h].req_valid := true;
      head[h].req.addr := head[h].next_rd;
      head[h].req.age := 0;
      undefine head[h].req.k;
      head[h].next_rd := inc(head[h].next_rd);
      head[h].inflight := head[h].inflight + 1;
    else
      head[h].req_valid := false;
      undefine head[h].req;
    end;
  end;

  -- pointer registers between the writer, the arbiters and the heads
  for h : head_t do
    passed_top[h] := head[h].passed_out;
    head[h].commit_in := commit_top;
  end;
  commit_top := commit_out;
  if grant[bank_of(wr)] = 0 then
    w := inc(wr);
    wr := w;
    commit_out := w;
  end;
  for h : head_t do
    if FAULT = F_PASS_ON_ISSUE then
      head[h].passed_out := head[h].next_rd;
    else
      head[h].passed_out := head[h].expect;
    end;
  end;
end;
end;

invariant "credits account for every read"
  forall h : head_t do
    head[h].inflight = (head[h].req_valid ? 1 : 0) + head[h].nq
      + (head[h].ret.valid ? 1 : 0) + (head[h].hin.valid ? 1 : 0)
      + (sram[0].valid & sram[0].head = h ? 1 : 0) + (sram[1].valid & sram[1].head = h ? 1 : 0)
      + (bank[0].valid & bank[0].head = h ? 1 : 0) + (bank[1].valid & bank[1].head = h ? 1 : 0)
  end;


