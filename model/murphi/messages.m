-- Cluster message protocol: fabric, host, scheduler, column bus and tiles

-- Two clusters with two tiles each. In sub-sweep q, tile t updates link (q, t)
-- of its cluster and reads the chunks of its list: tile 0 a halo chunk, a bank
-- chunk and its own link, tile 1 a bank chunk and then a halo chunk. Both halo
-- chunks come from the neighbour's link (1 - q, 0). With two receive slots,
-- tile 0 reuses slot 0, and its bank chunk can arrive before the halo chunk
-- that it follows. A word carries the run and version of its link (version v
-- was written in sub-sweep v - 1, 0 is as loaded) and a poison flag.
--
-- One fault is injected per path: an abort, a core reset, a LOAD during a
-- sweep, or an uncorrectable word on a tile read or on a LINK row read. The
-- host then restarts both clusters with a second, one-sub-sweep run.
--
-- Epochs are model bookkeeping only. A cluster's epoch moves on at a reset and
-- when an abort completes. Every request, READY and DONE carries the epoch it
-- was made in, and a beat that the cluster drops must be stale by it, unless
-- it is a GO that meets an abort. A beat that the cluster takes must be current.

const
  SUBS: 2;
  RUNS: 2;
  SLOTS: 2;
  CHUNKS: 3;
  FILL_DEPTH: 2;
  DRAIN_DEPTH: 2;
  FABRIC_DEPTH: 1;
  OPEN_DEPTH: 2;
  SEQS: 5;
  EPOCHS: 3;

  -- True lets the host restart with the run number it used before. The RUN
  -- register is cleared by a core reset, so this is what a host gets if it
  -- does not write RUN again.
  RUN_REUSE: false;

type
  cluster_index: scalarset(2);
  tile_index: 0..1;
  parity: 0..1;
  sub_sweep: 0..SUBS-1;
  run_number: 0..RUNS-1;
  attempt_number: 0..RUNS-1;
  version_number: 0..SUBS;
  sequence_number: 0..SEQS-1;
  epoch_number: 0..EPOCHS-1;
  chunk_index: 0..CHUNKS-1;
  cursor_value: 0..CHUNKS;
  slot_index: 0..SLOTS-1;
  credit_count: 0..SLOTS;

  word: record
    run: run_number;
    version: version_number;
    bad: boolean;
  end;

  chunk_kind: enum { HALO_CHUNK, BANK_CHUNK, OWN_CHUNK };

  fill_kind: enum { LOAD, HALO, GO };
  fill_beat: record
    kind: fill_kind;
    run: run_number;
    sub: sub_sweep;
    seq: sequence_number;
    epoch: epoch_number;
    injected: boolean;
    data: word;
  end;

  drain_kind: enum { LINK, HALO_REQ, DONE, READY };
  drain_beat: record
    kind: drain_kind;
    run: run_number;
    sub: sub_sweep;
    seq: sequence_number;
    epoch: epoch_number;
    link_parity: parity;
    data: word;
    link_tile: tile_index;
  end;

  open_request: record
    run: run_number;
    seq: sequence_number;
    epoch: epoch_number;
    tile: tile_index;
    chunk: chunk_index;
  end;

  fabric_request: record
    run: run_number;
    seq: sequence_number;
    epoch: epoch_number;
    link_parity: parity;
  end;

  column_word: record
    valid: boolean;
    tile: tile_index;
    chunk: chunk_index;
    data: word;
  end;

  slot_entry: record
    full: boolean;
    chunk: chunk_index;
    data: word;
  end;

  tile_phase: enum { TILE_IDLE, TILE_RECEIVE, TILE_WRITE };
  tile_state: record
    phase: tile_phase;
    run: run_number;
    sub: sub_sweep;
    next: cursor_value;
    bad: boolean;
    slot: array [slot_index] of slot_entry;
  end;

  tile_record: record
    given: boolean;
    active: boolean;
    cursor: cursor_value;
    credits: credit_count;
    poisoned: boolean;
  end;

  cluster_phase: enum { IDLE, WAIT_GO, SWEEP, IN_RESET };
  cluster_state: record
    phase: cluster_phase;
    aborting: boolean;
    finished: boolean;
    uncorrectable: boolean;
    row_poison: boolean;
    epoch: epoch_number;
    run: run_number;
    sub: sub_sweep;
    seq: sequence_number;
    bank: array [parity] of array [tile_index] of word;
    bank_run: run_number;
    tile: array [tile_index] of tile_state;
    sched: array [tile_index] of tile_record;
    open: array [0..OPEN_DEPTH-1] of open_request;
    open_count: 0..OPEN_DEPTH;
    staging: column_word;
    drain: array [0..DRAIN_DEPTH-1] of drain_beat;
    drain_count: 0..DRAIN_DEPTH;
  end;

  mark: record
    valid: boolean;
    run: run_number;
    sub: sub_sweep;
    epoch: epoch_number;
  end;

  fabric_state: record
    memory: array [cluster_index] of array [parity] of array [tile_index] of word;
    fill: array [cluster_index] of array [0..FILL_DEPTH-1] of fill_beat;
    fill_count: array [cluster_index] of 0..FILL_DEPTH;
    request: array [cluster_index] of array [0..FABRIC_DEPTH-1] of fabric_request;
    request_count: array [cluster_index] of 0..FABRIC_DEPTH;
    ready: array [cluster_index] of mark;
    done: array [cluster_index] of mark;
    granted: array [cluster_index] of mark;
  end;

  host_state: record
    attempt: attempt_number;
    run: run_number;
    restarting: boolean;
    faulted: boolean;
    started: array [cluster_index] of boolean;
    loaded: array [cluster_index] of boolean;
    load_pending: array [cluster_index] of boolean;
  end;

var
  cluster: array [cluster_index] of cluster_state;
  fabric: fabric_state;
  host: host_state;

-- Chunk lists

-- The second run, after a fault, is one sub-sweep long
function sweep_length(a: attempt_number): 1..SUBS;
begin
  return (a = 0 ? SUBS : 1);
end;

function length(t: tile_index): cursor_value;
begin
  return (t = 0 ? 3 : 2);
end;

function kind_of(t: tile_index; i: chunk_index): chunk_kind;
begin
  if i = 2 then
    return OWN_CHUNK;
  end;
  if (t = 0 & i = 0) | (t = 1 & i = 1) then
    return HALO_CHUNK;
  end;
  return BANK_CHUNK;
end;

function expected_version(k: chunk_kind; q: sub_sweep): version_number;
begin
  if k = OWN_CHUNK then
    return 0;
  end;
  return q;
end;

function other(c: cluster_index): cluster_index;
begin
  for d: cluster_index do
    if d != c then
      return d;
    end;
  end;
  error "one cluster";
end;

-- Queues

procedure push_drain(c: cluster_index; b: drain_beat);
begin
  assert cluster[c].drain_count < DRAIN_DEPTH "drain queue overflow";
  cluster[c].drain[cluster[c].drain_count] := b;
  cluster[c].drain_count := cluster[c].drain_count + 1;
end;

procedure pop_drain(c: cluster_index);
begin
  for i := 0 to DRAIN_DEPTH - 2 do
    cluster[c].drain[i] := cluster[c].drain[i + 1];
  end;
  undefine cluster[c].drain[DRAIN_DEPTH - 1];
  cluster[c].drain_count := cluster[c].drain_count - 1;
end;

procedure push_fill(c: cluster_index; b: fill_beat);
begin
  assert fabric.fill_count[c] < FILL_DEPTH "fill queue overflow";
  fabric.fill[c][fabric.fill_count[c]] := b;
  fabric.fill_count[c] := fabric.fill_count[c] + 1;
end;

procedure pop_fill(c: cluster_index);
begin
  for i := 0 to FILL_DEPTH - 2 do
    fabric.fill[c][i] := fabric.fill[c][i + 1];
  end;
  undefine fabric.fill[c][FILL_DEPTH - 1];
  fabric.fill_count[c] := fabric.fill_count[c] - 1;
end;

procedure pop_open(c: cluster_index);
begin
  for i := 0 to OPEN_DEPTH - 2 do
    cluster[c].open[i] := cluster[c].open[i + 1];
  end;
  undefine cluster[c].open[OPEN_DEPTH - 1];
  cluster[c].open_count := cluster[c].open_count - 1;
end;

procedure pop_request(c: cluster_index);
begin
  for i := 0 to FABRIC_DEPTH - 1 do
    if i < FABRIC_DEPTH - 1 then
      fabric.request[c][i] := fabric.request[c][i + 1];
    end;
  end;
  undefine fabric.request[c][FABRIC_DEPTH - 1];
  fabric.request_count[c] := fabric.request_count[c] - 1;
end;

function drain_holds_link(c: cluster_index): boolean;
begin
  for i := 0 to DRAIN_DEPTH - 1 do
    if i < cluster[c].drain_count then
      if cluster[c].drain[i].kind = LINK then
        return true;
      end;
    end;
  end;
  return false;
end;

function busy(c: cluster_index): boolean;
begin
  return cluster[c].phase = WAIT_GO | cluster[c].phase = SWEEP | cluster[c].aborting;
end;

function poison_any(c: cluster_index): boolean;
begin
  return cluster[c].row_poison | exists t: tile_index do cluster[c].sched[t].poisoned end;
end;

-- Cluster state changes

-- The column bus has a fixed latency and no back-pressure, so a word is
-- modelled as reaching its slot in the step that sends it
procedure deliver(c: cluster_index; t: tile_index; i: chunk_index; d: word);
var s: slot_index;
begin
  s := i % SLOTS;
  assert cluster[c].tile[t].phase = TILE_RECEIVE "chunk for a tile that holds no link";
  assert !cluster[c].tile[t].slot[s].full "receive slot overwritten";
  cluster[c].tile[t].slot[s].full := true;
  cluster[c].tile[t].slot[s].chunk := i;
  cluster[c].tile[t].slot[s].data := d;
end;

procedure clear_tile(c: cluster_index; t: tile_index);
begin
  undefine cluster[c].tile[t];
  cluster[c].tile[t].phase := TILE_IDLE;
  for s := 0 to SLOTS - 1 do
    cluster[c].tile[t].slot[s].full := false;
  end;
end;

procedure clear_record(c: cluster_index; t: tile_index);
begin
  undefine cluster[c].sched[t];
  cluster[c].sched[t].given := false;
  cluster[c].sched[t].active := false;
  cluster[c].sched[t].credits := SLOTS;
  cluster[c].sched[t].poisoned := false;
end;

procedure clear_cluster(c: cluster_index);
begin
  cluster[c].aborting := false;
  cluster[c].finished := false;
  cluster[c].uncorrectable := false;
  cluster[c].row_poison := false;
  undefine cluster[c].run;
  undefine cluster[c].sub;
  undefine cluster[c].seq;
  for t := 0 to 1 do
    clear_tile(c, t);
    clear_record(c, t);
  end;
  undefine cluster[c].open;
  cluster[c].open_count := 0;
  undefine cluster[c].staging;
  cluster[c].staging.valid := false;
  undefine cluster[c].drain;
  cluster[c].drain_count := 0;
end;

procedure fill_banks(c: cluster_index; r: run_number);
begin
  for p := 0 to 1 do
    for t := 0 to 1 do
      cluster[c].bank[p][t].run := r;
      cluster[c].bank[p][t].version := 0;
      cluster[c].bank[p][t].bad := false;
    end;
  end;
  cluster[c].bank_run := r;
end;

procedure initialize();
begin
  for c: cluster_index do
    cluster[c].phase := IDLE;
    cluster[c].epoch := 0;
    clear_cluster(c);
    fill_banks(c, 0);
    for p := 0 to 1 do
      for t := 0 to 1 do
        fabric.memory[c][p][t] := cluster[c].bank[p][t];
      end;
    end;
    undefine fabric.fill[c];
    fabric.fill_count[c] := 0;
    undefine fabric.request[c];
    fabric.request_count[c] := 0;
    undefine fabric.ready[c];
    fabric.ready[c].valid := false;
    undefine fabric.done[c];
    fabric.done[c].valid := false;
    undefine fabric.granted[c];
    fabric.granted[c].valid := false;
    host.started[c] := false;
    host.loaded[c] := true;
    host.load_pending[c] := false;
  end;
  host.attempt := 0;
  host.run := 0;
  host.restarting := false;
  host.faulted := false;
end;

procedure next_epoch(c: cluster_index);
begin
  assert cluster[c].epoch < EPOCHS - 1 "epoch range";
  cluster[c].epoch := cluster[c].epoch + 1;
end;

startstate "loaded"
  initialize();
end;

-- Host

ruleset c: cluster_index do

  rule "host writes start"
    !host.restarting & !host.started[c] & host.loaded[c] & !host.load_pending[c]
    & cluster[c].phase = IDLE & !cluster[c].aborting & cluster[c].drain_count < DRAIN_DEPTH
  ==>
  var b: drain_beat;
  begin
    cluster[c].run := host.run;
    cluster[c].sub := 0;
    cluster[c].seq := 0;
    cluster[c].phase := WAIT_GO;
    cluster[c].finished := false;
    cluster[c].uncorrectable := false;
    cluster[c].row_poison := false;
    for t := 0 to 1 do
      cluster[c].sched[t].poisoned := false;
    end;
    undefine b;
    b.kind := READY;
    b.run := host.run;
    b.sub := 0;
    b.epoch := cluster[c].epoch;
    push_drain(c, b);
    host.started[c] := true;
  end;

  rule "fault: host writes abort"
    !host.faulted & busy(c) & !cluster[c].aborting
  ==>
  begin
    cluster[c].aborting := true;
    host.faulted := true;
    host.restarting := true;
  end;

  rule "fault: core reset asserted"
    !host.faulted & cluster[c].phase != IN_RESET
  ==>
  begin
    cluster[c].phase := IN_RESET;
    clear_cluster(c);
    next_epoch(c);
    host.faulted := true;
    host.restarting := true;
  end;

  rule "core reset released"
    cluster[c].phase = IN_RESET
  ==>
  begin
    cluster[c].phase := IDLE;
  end;

  rule "fault: fabric sends LOAD during a sweep"
    !host.faulted & busy(c) & fabric.fill_count[c] < FILL_DEPTH
  ==>
  var b: fill_beat;
  begin
    undefine b;
    b.kind := LOAD;
    b.run := host.run;
    b.injected := true;
    push_fill(c, b);
    host.faulted := true;
  end;

  rule "host takes the uncorrectable interrupt"
    !host.restarting & cluster[c].uncorrectable
  ==>
  begin
    cluster[c].uncorrectable := false;
    host.restarting := true;
  end;

  rule "host aborts for a restart"
    host.restarting & busy(c) & !cluster[c].aborting & cluster[c].phase != IN_RESET
  ==>
  begin
    cluster[c].aborting := true;
  end;

  -- The host waits for busy to fall, since a LOAD is refused meanwhile
  rule "host reloads the configuration"
    !host.restarting & !host.loaded[c] & !busy(c) & cluster[c].phase = IDLE
    & fabric.fill_count[c] < FILL_DEPTH
  ==>
  var b: fill_beat;
  begin
    for p := 0 to 1 do
      for t := 0 to 1 do
        fabric.memory[c][p][t].run := host.run;
        fabric.memory[c][p][t].version := 0;
        fabric.memory[c][p][t].bad := false;
      end;
    end;
    undefine b;
    b.kind := LOAD;
    b.run := host.run;
    b.injected := false;
    push_fill(c, b);
    host.loaded[c] := true;
    host.load_pending[c] := true;
  end;

endruleset;

ruleset reuse: boolean do
  rule "host begins a new run"
    host.restarting & host.attempt < RUNS - 1 & (!reuse | RUN_REUSE)
    & forall c: cluster_index do cluster[c].phase = IDLE & !cluster[c].aborting end
  ==>
  begin
    host.attempt := host.attempt + 1;
    if !reuse then
      host.run := host.run + 1;
    end;
    host.restarting := false;
    for c: cluster_index do
      host.started[c] := false;
      host.loaded[c] := false;
    end;
  end;
endruleset;

-- Fabric

ruleset c: cluster_index do

  rule "fabric accepts a drain beat"
    cluster[c].drain_count > 0
    & (cluster[c].drain[0].kind != HALO_REQ | fabric.request_count[c] < FABRIC_DEPTH)
  ==>
  var b: drain_beat;
      r: fabric_request;
  begin
    b := cluster[c].drain[0];
    pop_drain(c);
    switch b.kind
    case LINK:
      assert fabric.memory[c][b.link_parity][b.link_tile].run = b.run
        "a LINK beat of an old run overwrote the new configuration";
      assert fabric.memory[c][b.link_parity][b.link_tile].version < b.data.version
        "LINK beats out of order";
      fabric.memory[c][b.link_parity][b.link_tile] := b.data;
    case HALO_REQ:
      undefine r;
      r.run := b.run;
      r.seq := b.seq;
      r.epoch := b.epoch;
      r.link_parity := b.link_parity;
      fabric.request[c][fabric.request_count[c]] := r;
      fabric.request_count[c] := fabric.request_count[c] + 1;
    case DONE:
      if fabric.done[c].valid & fabric.done[c].run = b.run & fabric.done[c].epoch = b.epoch then
        assert fabric.done[c].sub + 1 = b.sub "DONE out of order";
      else
        assert b.sub = 0 "DONE of a later sub-sweep first";
      end;
      for t := 0 to 1 do
        assert !fabric.memory[c][b.sub % 2][t].bad "DONE after a corrupted LINK beat";
      end;
      fabric.done[c].valid := true;
      fabric.done[c].run := b.run;
      fabric.done[c].sub := b.sub;
      fabric.done[c].epoch := b.epoch;
    case READY:
      fabric.ready[c].valid := true;
      fabric.ready[c].run := b.run;
      fabric.ready[c].epoch := b.epoch;
      undefine fabric.ready[c].sub;
    end;
  end;

  rule "fabric answers the oldest request"
    fabric.request_count[c] > 0 & fabric.fill_count[c] < FILL_DEPTH
  ==>
  var b: fill_beat;
      r: fabric_request;
      o: cluster_index;
  begin
    r := fabric.request[c][0];
    o := other(c);
    pop_request(c);
    assert !(cluster[o].tile[0].phase != TILE_IDLE & cluster[o].tile[0].run = r.run
             & cluster[o].tile[0].sub % 2 = r.link_parity & cluster[c].epoch = r.epoch)
      "halo link read while its owner updates it";
    undefine b;
    b.kind := HALO;
    b.run := r.run;
    b.seq := r.seq;
    b.epoch := r.epoch;
    b.data := fabric.memory[o][r.link_parity][0];
    push_fill(c, b);
  end;

  -- GO for the first sub-sweep waits for READY of this run from both
  -- clusters, a later one for this cluster's DONE of the sub-sweep before and
  -- the neighbour's DONE of that sub-sweep or a later one.
  rule "fabric grants the first sub-sweep"
    fabric.ready[c].valid & fabric.ready[other(c)].valid
    & fabric.ready[c].run = fabric.ready[other(c)].run
    & !(fabric.granted[c].valid & fabric.granted[c].run = fabric.ready[c].run
        & fabric.granted[c].epoch = fabric.ready[c].epoch)
    & fabric.fill_count[c] < FILL_DEPTH
  ==>
  var b: fill_beat;
  begin
    undefine b;
    b.kind := GO;
    b.run := fabric.ready[c].run;
    b.sub := 0;
    b.epoch := fabric.ready[c].epoch;
    push_fill(c, b);
    fabric.granted[c].valid := true;
    fabric.granted[c].run := b.run;
    fabric.granted[c].sub := 0;
    fabric.granted[c].epoch := b.epoch;
  end;

  rule "fabric grants the next sub-sweep"
    fabric.granted[c].valid & fabric.granted[c].sub < sweep_length(host.attempt) - 1
    & fabric.done[c].valid & fabric.done[c].run = fabric.granted[c].run
    & fabric.done[c].epoch = fabric.granted[c].epoch
    & fabric.done[c].sub = fabric.granted[c].sub
    & fabric.done[other(c)].valid & fabric.done[other(c)].run = fabric.granted[c].run
    & fabric.done[other(c)].sub >= fabric.granted[c].sub
    & fabric.fill_count[c] < FILL_DEPTH
  ==>
  var b: fill_beat;
  begin
    undefine b;
    b.kind := GO;
    b.run := fabric.granted[c].run;
    b.sub := fabric.granted[c].sub + 1;
    b.epoch := fabric.granted[c].epoch;
    push_fill(c, b);
    fabric.granted[c].sub := b.sub;
  end;

endruleset;

-- Cluster: fill port

ruleset c: cluster_index do

  -- A HALO answer for the oldest request waits in the fill register while its
  -- column's staging register is busy. Every other beat is taken at once.
  rule "fill beat accepted"
    cluster[c].phase != IN_RESET & fabric.fill_count[c] > 0
    & !(fabric.fill[c][0].kind = HALO & cluster[c].staging.valid
        & cluster[c].open_count > 0
        & cluster[c].open[0].run = fabric.fill[c][0].run
        & cluster[c].open[0].seq = fabric.fill[c][0].seq)
  ==>
  var b: fill_beat;
      t: tile_index;
  begin
    b := fabric.fill[c][0];
    pop_fill(c);
    switch b.kind
    case LOAD:
      if !busy(c) then
        fill_banks(c, b.run);
        host.load_pending[c] := false;
      else
        assert b.injected "the host's LOAD was refused";
      end;
    case GO:
      if cluster[c].phase = WAIT_GO & !cluster[c].aborting
         & b.run = cluster[c].run & b.sub = cluster[c].sub then
        assert b.epoch = cluster[c].epoch "a stale GO started a sub-sweep";
        cluster[c].phase := SWEEP;
        for i := 0 to 1 do
          cluster[c].sched[i].given := false;
        end;
      else
        assert b.epoch != cluster[c].epoch | cluster[c].aborting "a GO of the current run was dropped";
      end;
    case HALO:
      if cluster[c].open_count > 0 & cluster[c].open[0].run = b.run
         & cluster[c].open[0].seq = b.seq then
        assert b.epoch = cluster[c].open[0].epoch & b.epoch = cluster[c].epoch
          "a stale HALO answer was taken";
        t := cluster[c].open[0].tile;
        assert cluster[c].sched[t].active "answer for a tile that holds no link";
        cluster[c].staging.valid := true;
        cluster[c].staging.tile := t;
        cluster[c].staging.chunk := cluster[c].open[0].chunk;
        cluster[c].staging.data := b.data;
        pop_open(c);
      else
        assert b.epoch != cluster[c].epoch "a live HALO answer was dropped";
      end;
    end;
  end;

  rule "staged halo chunk sent down the column"
    cluster[c].staging.valid
  ==>
  begin
    deliver(c, cluster[c].staging.tile, cluster[c].staging.chunk, cluster[c].staging.data);
    undefine cluster[c].staging;
    cluster[c].staging.valid := false;
  end;

  rule "sub-sweep ends"
    cluster[c].phase = SWEEP & !cluster[c].aborting & !poison_any(c)
    & cluster[c].drain_count < DRAIN_DEPTH & !drain_holds_link(c)
    & forall t: tile_index do cluster[c].sched[t].given & !cluster[c].sched[t].active end
  ==>
  var b: drain_beat;
  begin
    undefine b;
    b.kind := DONE;
    b.run := cluster[c].run;
    b.sub := cluster[c].sub;
    b.epoch := cluster[c].epoch;
    push_drain(c, b);
    if cluster[c].sub = sweep_length(host.attempt) - 1 then
      cluster[c].phase := IDLE;
      cluster[c].finished := true;
      undefine cluster[c].sub;
      undefine cluster[c].seq;
    else
      cluster[c].sub := cluster[c].sub + 1;
      cluster[c].phase := WAIT_GO;
    end;
  end;

  -- Links in flight finish, so abort waits for every tile, open request and
  -- LINK beat
  rule "abort completes"
    cluster[c].aborting & cluster[c].open_count = 0 & !drain_holds_link(c)
    & forall t: tile_index do !cluster[c].sched[t].active end
  ==>
  begin
    assert !cluster[c].staging.valid "abort left a chunk in the staging register";
    cluster[c].phase := IDLE;
    cluster[c].aborting := false;
    next_epoch(c);
    undefine cluster[c].sub;
    undefine cluster[c].seq;
    for t := 0 to 1 do
      assert cluster[c].tile[t].phase = TILE_IDLE "abort left a tile running";
      clear_record(c, t);
    end;
  end;

endruleset;

-- Cluster: scheduler and tiles

ruleset c: cluster_index; t: tile_index do

  rule "link handed to an idle tile"
    cluster[c].phase = SWEEP & !cluster[c].aborting & !poison_any(c) & !cluster[c].sched[t].given
  ==>
  begin
    assert cluster[c].tile[t].phase = TILE_IDLE "link handed to a busy tile";
    assert !cluster[c].sched[t].active & cluster[c].sched[t].credits = SLOTS
      "tile record not clean at hand-off";
    cluster[c].sched[t].given := true;
    cluster[c].sched[t].active := true;
    cluster[c].sched[t].cursor := 0;
    cluster[c].tile[t].phase := TILE_RECEIVE;
    cluster[c].tile[t].run := cluster[c].run;
    cluster[c].tile[t].sub := cluster[c].sub;
    cluster[c].tile[t].next := 0;
    cluster[c].tile[t].bad := false;
  end;

  rule "halo request sent"
    cluster[c].sched[t].active & cluster[c].sched[t].cursor < length(t)
    & cluster[c].sched[t].credits > 0
    & kind_of(t, cluster[c].sched[t].cursor) = HALO_CHUNK
    & cluster[c].open_count < OPEN_DEPTH & cluster[c].drain_count < DRAIN_DEPTH
  ==>
  var b: drain_beat;
      o: open_request;
  begin
    o.run := cluster[c].run;
    o.seq := cluster[c].seq;
    o.epoch := cluster[c].epoch;
    o.tile := t;
    o.chunk := cluster[c].sched[t].cursor;
    cluster[c].open[cluster[c].open_count] := o;
    cluster[c].open_count := cluster[c].open_count + 1;
    undefine b;
    b.kind := HALO_REQ;
    b.run := cluster[c].run;
    b.sub := cluster[c].sub;
    b.seq := cluster[c].seq;
    b.epoch := cluster[c].epoch;
    b.link_parity := 1 - cluster[c].tile[t].sub % 2;
    push_drain(c, b);
    cluster[c].seq := cluster[c].seq + 1;
    cluster[c].sched[t].cursor := cluster[c].sched[t].cursor + 1;
    cluster[c].sched[t].credits := cluster[c].sched[t].credits - 1;
  end;

  ruleset fault: boolean do
    rule "bank chunk read into its slot"
      cluster[c].sched[t].active & cluster[c].sched[t].cursor < length(t)
      & cluster[c].sched[t].credits > 0
      & kind_of(t, cluster[c].sched[t].cursor) != HALO_CHUNK
      & (!fault | !host.faulted)
    ==>
    var i: chunk_index;
        p: parity;
        d: word;
    begin
      i := cluster[c].sched[t].cursor;
      p := cluster[c].tile[t].sub % 2;
      if kind_of(t, i) = OWN_CHUNK then
        d := cluster[c].bank[p][t];
      else
        assert !cluster[c].sched[1 - t].active | cluster[c].tile[1 - t].sub % 2 != 1 - p
          "bank link read while its owner updates it";
        d := cluster[c].bank[1 - p][1 - t];
      end;
      if fault then
        d.bad := true;
        cluster[c].sched[t].poisoned := true;
        cluster[c].uncorrectable := true;
        host.faulted := true;
      end;
      deliver(c, t, i, d);
      cluster[c].sched[t].cursor := i + 1;
      cluster[c].sched[t].credits := cluster[c].sched[t].credits - 1;
    end;

  endruleset;

  rule "tile consumes its next slot"
    cluster[c].tile[t].phase = TILE_RECEIVE
    & cluster[c].tile[t].slot[cluster[c].tile[t].next % SLOTS].full
  ==>
  var s: slot_index;
      i: chunk_index;
      d: word;
  begin
    s := cluster[c].tile[t].next % SLOTS;
    i := cluster[c].tile[t].next;
    d := cluster[c].tile[t].slot[s].data;
    assert cluster[c].tile[t].slot[s].chunk = i "chunk consumed out of list order";
    if d.bad then
      assert cluster[c].sched[t].poisoned "a corrupted word reached an unpoisoned tile";
    else
      assert d.run = cluster[c].tile[t].run "chunk from another run";
      assert d.version = expected_version(kind_of(t, i), cluster[c].tile[t].sub)
        "chunk from the wrong sub-sweep";
    end;
    cluster[c].tile[t].bad := cluster[c].tile[t].bad | d.bad;
    undefine cluster[c].tile[t].slot[s];
    cluster[c].tile[t].slot[s].full := false;
    assert cluster[c].sched[t].credits < SLOTS "credit returned twice";
    cluster[c].sched[t].credits := cluster[c].sched[t].credits + 1;
    if i = length(t) - 1 then
      cluster[c].tile[t].phase := TILE_WRITE;
      undefine cluster[c].tile[t].next;
    else
      cluster[c].tile[t].next := i + 1;
    end;
  end;

  -- Freed slots leave the tile ahead of its write-back, so every credit is
  -- back before DONE. The LINK row read follows the write into the banks. A
  -- double error on it stops dispatch and withholds DONE, but the beat still
  -- leaves with the corrupted word.
  ruleset fault: boolean do
    rule "write-back reaches the banks"
      cluster[c].tile[t].phase = TILE_WRITE & cluster[c].drain_count < DRAIN_DEPTH
      & (!fault | (!host.faulted & !cluster[c].sched[t].poisoned))
    ==>
    var d: word;
        p: parity;
        b: drain_beat;
    begin
      assert cluster[c].sched[t].active "write-back from a tile that holds no link";
      assert cluster[c].sched[t].credits = SLOTS "DONE ahead of a freed slot";
      d.run := cluster[c].tile[t].run;
      d.version := cluster[c].tile[t].sub + 1;
      d.bad := cluster[c].tile[t].bad;
      if !cluster[c].sched[t].poisoned then
        p := cluster[c].tile[t].sub % 2;
        assert !d.bad "poisoned link written to a bank";
        assert d.run = cluster[c].bank_run "write-back over a newer LOAD";
        assert cluster[c].tile[t].sub = cluster[c].sub "write-back of another sub-sweep";
        cluster[c].bank[p][t] := d;
        undefine b;
        b.kind := LINK;
        b.run := cluster[c].run;
        b.sub := cluster[c].sub;
        b.epoch := cluster[c].epoch;
        b.link_parity := p;
        b.link_tile := t;
        b.data := cluster[c].bank[p][t];
        if fault then
          b.data.bad := true;
          cluster[c].row_poison := true;
          cluster[c].uncorrectable := true;
          host.faulted := true;
        end;
        push_drain(c, b);
      end;
      cluster[c].sched[t].active := false;
      undefine cluster[c].sched[t].cursor;
      clear_tile(c, t);
    end;
  endruleset;

endruleset;

-- End of the run

function quiet(): boolean;
begin
  return !host.restarting
    & forall c: cluster_index do
        host.started[c] & cluster[c].phase = IDLE & !cluster[c].aborting & cluster[c].finished
        & cluster[c].drain_count = 0 & fabric.fill_count[c] = 0 & fabric.request_count[c] = 0
      end;
end;

-- The model starts over once a run is complete, so only a real deadlock
-- leaves a state without a successor
rule "run complete"
  quiet()
==>
begin
  for c: cluster_index do
    for p := 0 to 1 do
      for t := 0 to 1 do
        assert fabric.memory[c][p][t].run = host.run "final link of another run";
        assert !fabric.memory[c][p][t].bad "final link corrupted";
        assert fabric.memory[c][p][t].version = (p = 0 ? 1 : (host.attempt = 0 ? 2 : 0))
          "final link missing an update";
      end;
    end;
  end;
  initialize();
end;

-- Ownership

invariant "one owner per link"
  forall c: cluster_index do
    forall t: tile_index do
      cluster[c].tile[t].phase != TILE_IDLE
        -> (cluster[c].sched[t].active & cluster[c].tile[t].run = cluster[c].run
            & cluster[c].tile[t].sub = cluster[c].sub)
    end
  end;

-- Order

invariant "no sub-sweep without its GO"
  forall c: cluster_index do
    (cluster[c].phase = SWEEP & !cluster[c].aborting)
      -> (fabric.granted[c].valid & fabric.granted[c].run = cluster[c].run
          & fabric.granted[c].sub = cluster[c].sub & fabric.granted[c].epoch = cluster[c].epoch)
  end;

-- A reserved slot is in exactly one place: an open request, the staging
-- register or the slot itself.
function reserved(c: cluster_index; t: tile_index): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to OPEN_DEPTH - 1 do
    if i < cluster[c].open_count then
      if cluster[c].open[i].tile = t then
        n := n + 1;
      end;
    end;
  end;
  if cluster[c].staging.valid then
    if cluster[c].staging.tile = t then
      n := n + 1;
    end;
  end;
  for s := 0 to SLOTS - 1 do
    if cluster[c].tile[t].slot[s].full then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every credit is accounted for"
  forall c: cluster_index do
    forall t: tile_index do
      cluster[c].phase = IN_RESET | cluster[c].sched[t].credits + reserved(c, t) = SLOTS
    end
  end;

-- Reachability of the special cases

cover "a run completes after a restart"
  quiet() & host.attempt = 1;

cover "a bank chunk waits for the halo chunk before it"
  exists c: cluster_index do
    cluster[c].tile[0].phase = TILE_RECEIVE & cluster[c].tile[0].next = 0
    & !cluster[c].tile[0].slot[0].full & cluster[c].tile[0].slot[1].full
  end;

cover "a HALO answer waits for the staging register"
  exists c: cluster_index do
    fabric.fill_count[c] > 0 & fabric.fill[c][0].kind = HALO & cluster[c].staging.valid
    & cluster[c].open_count > 0 & cluster[c].open[0].seq = fabric.fill[c][0].seq
  end;

cover "a stale HALO answer reaches a restarted cluster"
  exists c: cluster_index do
    fabric.fill_count[c] > 0 & fabric.fill[c][0].kind = HALO
    & fabric.fill[c][0].epoch != cluster[c].epoch & cluster[c].phase = WAIT_GO
  end;

cover "a GO reaches an aborting cluster"
  exists c: cluster_index do
    fabric.fill_count[c] > 0 & fabric.fill[c][0].kind = GO & cluster[c].aborting
  end;

cover "a LOAD reaches a busy cluster"
  exists c: cluster_index do
    fabric.fill_count[c] > 0 & fabric.fill[c][0].kind = LOAD & busy(c)
  end;

cover "a poisoned tile holds the barrier"
  exists c: cluster_index do
    cluster[c].phase = SWEEP & cluster[c].sched[0].poisoned & !cluster[c].sched[0].active
  end;

cover "a corrupted LINK reaches the fabric"
  exists c: cluster_index do
    exists p: parity do
      exists t: tile_index do fabric.memory[c][p][t].bad end
    end
  end;

cover "a cluster updates while its neighbour waits for the same GO"
  exists c: cluster_index do
    cluster[c].phase = SWEEP & cluster[c].sub = 1
    & cluster[other(c)].phase = WAIT_GO & cluster[other(c)].sub = 1
  end;
