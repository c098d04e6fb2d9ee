-- The engine in host role against a peer that behaves as the engine in device
-- role, except that the peer also writes an exclusive copy without telling the
-- host (E to M), as any device may. The engine's directory has no M. It keeps
-- E for a clean or a modified copy and learns of a write only from the data of
-- RspIFwdM or DirtyEvict. Every message carries a ghost epoch of the tag that it
-- answers, so that an answer taken for a later use of its tag is caught.
--
-- Left out: flits, credits and slot packing (a channel is a queue per line, which
-- is all the ordering the engine promises), the peer limit of 48 (two lines stay
-- far below it), the verdict log, the engine's own requests in device role (the
-- peer's requests stand for them), and cycle timing (each check is one atomic
-- step, and a snoop is recorded in the directory in the same step that opens
-- its tag). MemWr and the device's own writes are limited to two per line.
-- After the single timeout of a run, ownership and data are no longer checked
-- on that line, because a timeout leaves the entry as it was while the device
-- may already have acted on the snoop.

const
  LINES: 2;
  TAGS: 2;
  DEPTH: 2;
  VALUES: 3;

  -- Each of these set to false gives the behaviour as first specified, and
  -- the verifier then finds a counterexample.
  -- an evict checked while a snoop is open has its GO_I held as well
  HOLD_EVICTS: true;
  -- a held grant writes its device state when released, after the snoop answer
  GRANT_ON_RELEASE: true;
  -- even lines carry CXL.cache traffic only, odd lines CXL.mem only
  SPLIT_FLOWS: true;
  -- a timed-out tag stays allocated until its late answer has been checked
  RETIRE_LATE_TAGS: true;

  TIMEOUT: false;

type
  line_t: 0..LINES-1;
  tag_t: 0..TAGS-1;
  sig_t: 0..VALUES-1;
  epoch_t: 0..1;
  depth_t: 0..DEPTH;

  dev_t: enum { DEV_I, DEV_S, DEV_E, DEV_M };
  host_t: enum { HOST_I, HOST_S, HOST_A };
  chan_t: enum { D2H, H2D, M2S, S2M };

  op_t: enum {
    RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT,
    RSP_I_HIT_I, RSP_I_HIT_SE, RSP_S_HIT_SE, RSP_I_FWD_M,
    SNP_INV, SNP_DATA, GO_S, GO_E, GO_I,
    MEM_RD_S, MEM_RD_A, MEM_WR, MEM_INV,
    CMP, MEM_DATA
  };

  message_t: record
    op: op_t;
    tag: tag_t;
    epoch: epoch_t;
    data: sig_t;
  end;

  queue_t: record
    count: depth_t;
    entry: array [0..DEPTH-1] of message_t;
  end;

  entry_t: record
    dev: dev_t;
    host: host_t;
    snoop_open: boolean;
    snoop_op: op_t;
    snoop_tag: tag_t;
    held: boolean;
    held_op: op_t;
    sig: sig_t;
  end;

  txn_t: record
    open: boolean;
    late: boolean;
    line: line_t;
    op: op_t;
    sig: sig_t;
    epoch: epoch_t;
  end;

  peer_t: record
    dev: dev_t;
    host: host_t;
    sig: sig_t;
    pending: boolean;
    pending_op: op_t;
  end;

var
  link: array [chan_t] of array [line_t] of queue_t;
  dir: array [line_t] of entry_t;
  table: array [tag_t] of txn_t;
  peer: array [line_t] of peer_t;

  -- ghost state
  written: array [line_t] of sig_t;
  epoch: array [tag_t] of epoch_t;
  timed_out: array [line_t] of boolean;

-- helpers

function cache_line(l: line_t): boolean;
begin
  return !SPLIT_FLOWS | l % 2 = 0;
end;

function memory_line(l: line_t): boolean;
begin
  return !SPLIT_FLOWS | l % 2 = 1;
end;

function tag_busy(t: tag_t): boolean;
begin
  return table[t].open | table[t].late;
end;

function engine_open(l: line_t): boolean;
begin
  return exists t: tag_t do table[t].open & table[t].line = l end;
end;

function is_snoop(op: op_t): boolean;
begin
  return op = SNP_INV | op = SNP_DATA;
end;

function is_evict(op: op_t): boolean;
begin
  return op = CLEAN_EVICT | op = DIRTY_EVICT;
end;

function quiescent(l: line_t): boolean;
begin
  return (forall c: chan_t do link[c][l].count = 0 end)
       & !peer[l].pending & !engine_open(l)
       & !dir[l].snoop_open & !dir[l].held
       & !(exists t: tag_t do table[t].late & table[t].line = l end);
end;

-- queues

procedure send(c: chan_t; l: line_t; m: message_t);
begin
  assert link[c][l].count < DEPTH "channel deeper than modelled";
  link[c][l].entry[link[c][l].count] := m;
  link[c][l].count := link[c][l].count + 1;
end;

procedure drop_head(c: chan_t; l: line_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < link[c][l].count then
      link[c][l].entry[i] := link[c][l].entry[i + 1];
    end;
  end;
  link[c][l].count := link[c][l].count - 1;
  undefine link[c][l].entry[link[c][l].count];
end;

-- verdicts
-- A legal peer never causes a violation, so each one is an error unless the
-- line has timed out, after which violations on that line are expected.

-- engine, host role

procedure close_tag(t: tag_t);
begin
  table[t].open := false;
  table[t].late := false;
  undefine table[t].line;
  undefine table[t].op;
  undefine table[t].sig;
  undefine table[t].epoch;
end;

procedure release_grant(l: line_t);
var m: message_t;
begin
  if dir[l].held then
    if GRANT_ON_RELEASE then
      switch dir[l].held_op
      case GO_S: dir[l].dev := DEV_S;
      case GO_E: dir[l].dev := DEV_E;
      case GO_I: dir[l].dev := DEV_I;
      end;
    end;
    undefine m;
    m.op := dir[l].held_op;
    if m.op != GO_I then
      m.data := dir[l].sig;
    end;
    send(H2D, l, m);
    dir[l].held := false;
    undefine dir[l].held_op;
  end;
end;

procedure close_snoop(l: line_t);
begin
  dir[l].snoop_open := false;
  undefine dir[l].snoop_op;
  undefine dir[l].snoop_tag;
  release_grant(l);
end;

procedure open_tag(t: tag_t; l: line_t; op: op_t);
begin
  epoch[t] := 1 - epoch[t];
  table[t].open := true;
  table[t].late := false;
  table[t].line := l;
  table[t].op := op;
  table[t].epoch := epoch[t];
end;

procedure host_peer_request(l: line_t; m: message_t);
var legal: boolean;
var next: dev_t;
var grant: message_t;
begin
  switch m.op
  case RD_SHARED:
    legal := dir[l].dev = DEV_I;
    next := DEV_S;
  case RD_OWN:
    legal := dir[l].dev = DEV_I | dir[l].dev = DEV_S;
    next := DEV_E;
  case CLEAN_EVICT:
    legal := dir[l].dev = DEV_S | dir[l].dev = DEV_E;
    next := DEV_I;
  case DIRTY_EVICT:
    legal := dir[l].dev = DEV_E | dir[l].dev = DEV_M;
    next := DEV_I;
  end;
  if dir[l].held then
    legal := false;
  end;
  if !legal then
    if !timed_out[l] then error "illegal peer request at the engine"; end;
  end;

  if m.op = DIRTY_EVICT then
    dir[l].sig := m.data;
  end;

  undefine grant;
  switch m.op
  case RD_SHARED: grant.op := GO_S;
  case RD_OWN: grant.op := GO_E;
  else grant.op := GO_I;
  end;

  if dir[l].snoop_open & (!is_evict(m.op) | HOLD_EVICTS) then
    dir[l].held := true;
    dir[l].held_op := grant.op;
    if !GRANT_ON_RELEASE then
      dir[l].dev := next;
    end;
  else
    dir[l].dev := next;
    if grant.op != GO_I then
      grant.data := dir[l].sig;
    end;
    send(H2D, l, grant);
  end;
end;

procedure host_snoop_response(l: line_t; m: message_t);
var legal: boolean;
begin
  if !table[m.tag].open then
    if table[m.tag].late then
      if !timed_out[l] then error "late snoop response"; end;
      close_tag(m.tag);
    else
      if !timed_out[l] then error "snoop response without an open snoop"; end;
    end;
    return;
  end;
  assert table[m.tag].epoch = m.epoch "answer taken for a later use of its tag";
  assert table[m.tag].line = l "answer taken for another line";

  if !is_snoop(table[m.tag].op) | !dir[l].snoop_open then
    if !timed_out[l] then error "snoop response for a tag that is not a snoop"; end;
    close_tag(m.tag);
    return;
  end;

  switch m.op
  case RSP_I_HIT_I:
    legal := dir[l].dev != DEV_M;
    dir[l].dev := DEV_I;
  case RSP_I_HIT_SE:
    legal := dir[l].dev = DEV_S | dir[l].dev = DEV_E;
    dir[l].dev := DEV_I;
  case RSP_S_HIT_SE:
    legal := dir[l].snoop_op = SNP_DATA & (dir[l].dev = DEV_S | dir[l].dev = DEV_E);
    dir[l].dev := DEV_S;
  case RSP_I_FWD_M:
    legal := dir[l].dev = DEV_E | dir[l].dev = DEV_M;
    dir[l].dev := DEV_I;
    dir[l].sig := m.data;
  end;
  if !legal then
    if !timed_out[l] then error "illegal snoop response at the engine"; end;
  end;

  close_tag(m.tag);
  close_snoop(l);
end;

procedure host_completion(l: line_t; m: message_t);
var op: op_t;
begin
  if !table[m.tag].open then
    if table[m.tag].late then
      if !timed_out[l] then error "late completion"; end;
      close_tag(m.tag);
    else
      if !timed_out[l] then error "completion for a tag that is not open"; end;
    end;
    return;
  end;
  assert table[m.tag].epoch = m.epoch "completion taken for a later use of its tag";
  assert table[m.tag].line = l "completion taken for another line";

  op := table[m.tag].op;
  switch m.op
  case CMP:
    if !(op = MEM_WR | op = MEM_INV) | dir[l].host = HOST_I then
      if !timed_out[l] then error "illegal Cmp at the engine"; end;
    end;
    dir[l].host := HOST_I;
    if op = MEM_WR then
      dir[l].sig := table[m.tag].sig;
    end;
  case MEM_DATA:
    if op = MEM_RD_S then
      dir[l].host := HOST_S;
    elsif op = MEM_RD_A then
      dir[l].host := HOST_A;
    else
      if !timed_out[l] then error "illegal MemData at the engine"; end;
    end;
    if m.data != dir[l].sig then
      if !timed_out[l] then error "stale MemData at the engine"; end;
    end;
  end;
  close_tag(m.tag);
end;

-- peer, engine in device role

procedure peer_snoop(l: line_t; m: message_t);
var answer: message_t;
begin
  undefine answer;
  answer.tag := m.tag;
  answer.epoch := m.epoch;
  switch peer[l].dev
  case DEV_I:
    answer.op := RSP_I_HIT_I;
  case DEV_S, DEV_E:
    if m.op = SNP_INV then
      answer.op := RSP_I_HIT_SE;
      peer[l].dev := DEV_I;
    else
      answer.op := RSP_S_HIT_SE;
      peer[l].dev := DEV_S;
    end;
  case DEV_M:
    answer.op := RSP_I_FWD_M;
    answer.data := peer[l].sig;
    peer[l].dev := DEV_I;
  end;
  send(D2H, l, answer);
end;

procedure peer_grant(l: line_t; m: message_t);
var legal: boolean;
begin
  legal := peer[l].pending;
  if legal then
    switch m.op
    case GO_S: legal := peer[l].pending_op = RD_SHARED;
    case GO_E: legal := peer[l].pending_op = RD_SHARED | peer[l].pending_op = RD_OWN;
    case GO_I: legal := is_evict(peer[l].pending_op);
    end;
  end;
  if !legal then
    error "grant that the device does not expect";
  end;

  switch m.op
  case GO_S: peer[l].dev := DEV_S;
  case GO_E: peer[l].dev := DEV_E;
  case GO_I: peer[l].dev := DEV_I;
  end;
  if m.op != GO_I & m.data != peer[l].sig then
    if !timed_out[l] then error "stale grant data at the device"; end;
  end;
  peer[l].pending := false;
  undefine peer[l].pending_op;
end;

procedure peer_memory(l: line_t; m: message_t);
var legal: boolean;
var answer: message_t;
begin
  undefine answer;
  answer.tag := m.tag;
  answer.epoch := m.epoch;
  switch m.op
  case MEM_RD_S, MEM_RD_A:
    legal := peer[l].host = HOST_I | peer[l].host = HOST_S;
    if m.op = MEM_RD_S then
      peer[l].host := HOST_S;
    else
      peer[l].host := HOST_A;
    end;
    answer.op := MEM_DATA;
    answer.data := peer[l].sig;
  case MEM_WR, MEM_INV:
    legal := peer[l].host = HOST_S | peer[l].host = HOST_A;
    peer[l].host := HOST_I;
    if m.op = MEM_WR then
      peer[l].sig := m.data;
    end;
    answer.op := CMP;
  end;
  if !legal then
    if !timed_out[l] then error "memory request that the device does not expect"; end;
  end;
  send(S2M, l, answer);
end;

startstate
begin
  for c: chan_t do
    for l: line_t do
      link[c][l].count := 0;
      undefine link[c][l].entry;
    end;
  end;
  for l: line_t do
    dir[l].dev := DEV_I;
    dir[l].host := HOST_I;
    dir[l].snoop_open := false;
    undefine dir[l].snoop_op;
    undefine dir[l].snoop_tag;
    dir[l].held := false;
    undefine dir[l].held_op;
    dir[l].sig := 0;
    peer[l].dev := DEV_I;
    peer[l].host := HOST_I;
    peer[l].sig := 0;
    peer[l].pending := false;
    undefine peer[l].pending_op;
    written[l] := 0;
    timed_out[l] := false;
  end;
  for t: tag_t do
    table[t].open := false;
    table[t].late := false;
    undefine table[t].line;
    undefine table[t].op;
    undefine table[t].sig;
    undefine table[t].epoch;
    epoch[t] := 0;
  end;
end;

-- engine requests

ruleset l: line_t; t: tag_t; op: op_t do
  rule "engine sends a snoop"
    cache_line(l) & is_snoop(op) & !engine_open(l) & !tag_busy(t)
  ==>
  var m: message_t;
  begin
    open_tag(t, l, op);
    dir[l].snoop_open := true;
    dir[l].snoop_op := op;
    dir[l].snoop_tag := t;
    undefine m;
    m.op := op;
    m.tag := t;
    m.epoch := epoch[t];
    send(H2D, l, m);
  end;

  rule "engine sends a memory request"
    memory_line(l) & !engine_open(l) & !tag_busy(t)
    & ((dir[l].host = HOST_I & (op = MEM_RD_S | op = MEM_RD_A))
     | (dir[l].host = HOST_S & (op = MEM_RD_A | op = MEM_INV))
     | (dir[l].host = HOST_A & (op = MEM_INV | (op = MEM_WR & written[l] < VALUES - 1))))
  ==>
  var m: message_t;
  begin
    open_tag(t, l, op);
    undefine m;
    m.op := op;
    m.tag := t;
    m.epoch := epoch[t];
    if op = MEM_WR then
      written[l] := written[l] + 1;
      m.data := written[l];
      table[t].sig := written[l];
    end;
    send(M2S, l, m);
  end;
end;

-- timeout

-- One timeout a run is enough to reach every late answer, and later ones only
-- repeat it on a line whose checks are already off.
ruleset t: tag_t do
  rule "engine times out a request"
    TIMEOUT & table[t].open & !(exists l: line_t do timed_out[l] end)
  ==>
  var l: line_t;
  begin
    l := table[t].line;
    timed_out[l] := true;
    table[t].open := false;
    if RETIRE_LATE_TAGS then
      table[t].late := true;
    else
      close_tag(t);
    end;
    if dir[l].snoop_open & dir[l].snoop_tag = t then
      close_snoop(l);
    end;
  end;
end;

-- engine receives

ruleset l: line_t do
  rule "engine checks D2H"
    link[D2H][l].count > 0
  ==>
  var m: message_t;
  begin
    m := link[D2H][l].entry[0];
    drop_head(D2H, l);
    switch m.op
    case RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT:
      host_peer_request(l, m);
    else
      host_snoop_response(l, m);
    end;
  end;

  rule "engine checks S2M"
    link[S2M][l].count > 0
  ==>
  var m: message_t;
  begin
    m := link[S2M][l].entry[0];
    drop_head(S2M, l);
    host_completion(l, m);
  end;
end;

-- peer requests

ruleset l: line_t; op: op_t do
  rule "device sends a request"
    cache_line(l) & !peer[l].pending
    & ((peer[l].dev = DEV_I & (op = RD_SHARED | op = RD_OWN))
     | (peer[l].dev = DEV_S & (op = RD_OWN | op = CLEAN_EVICT))
     | (peer[l].dev = DEV_E & is_evict(op))
     | (peer[l].dev = DEV_M & op = DIRTY_EVICT))
  ==>
  var m: message_t;
  begin
    undefine m;
    m.op := op;
    if op = DIRTY_EVICT then
      m.data := peer[l].sig;
    end;
    peer[l].pending := true;
    peer[l].pending_op := op;
    send(D2H, l, m);
  end;
end;

-- device writes
ruleset l: line_t do
  rule "device writes its exclusive copy"
    cache_line(l) & (peer[l].dev = DEV_E | peer[l].dev = DEV_M) & !peer[l].pending
    & written[l] < VALUES - 1
  ==>
  begin
    written[l] := written[l] + 1;
    peer[l].sig := written[l];
    peer[l].dev := DEV_M;
  end;
end;

-- peer receives

ruleset l: line_t do
  rule "device checks H2D"
    link[H2D][l].count > 0
  ==>
  var m: message_t;
  begin
    m := link[H2D][l].entry[0];
    drop_head(H2D, l);
    if is_snoop(m.op) then
      peer_snoop(l, m);
    else
      peer_grant(l, m);
    end;
  end;

  rule "device checks M2S"
    link[M2S][l].count > 0
  ==>
  var m: message_t;
  begin
    m := link[M2S][l].entry[0];
    drop_head(M2S, l);
    peer_memory(l, m);
  end;
end;

-- properties

invariant "ownership: directory matches the device once a line is quiet"
  forall l: line_t do
    (quiescent(l) & !timed_out[l]) ->
      ((dir[l].dev = peer[l].dev | (dir[l].dev = DEV_E & peer[l].dev = DEV_M))
       & dir[l].host = peer[l].host)
  end;

-- a modified copy is newer than the directory until its data comes back
invariant "data: both signatures agree once a line is quiet"
  forall l: line_t do
    (quiescent(l) & !timed_out[l] & peer[l].dev != DEV_M) -> dir[l].sig = peer[l].sig
  end;

invariant "exclusive: the directory never records M"
  forall l: line_t do
    dir[l].dev != DEV_M
  end;

invariant "single owner: the directory records every exclusive copy until its evict"
  forall l: line_t do
    ((peer[l].dev = DEV_E | peer[l].dev = DEV_M) & !timed_out[l]) ->
      (dir[l].dev = DEV_E | (peer[l].pending & is_evict(peer[l].pending_op)))
  end;

liveness "progress: every open request is answered"
  forall l: line_t do quiescent(l) end;
