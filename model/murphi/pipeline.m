-- Scheduler pipeline, one rule firing per clock cycle

-- Two tiles share column 0, tile 0 in row 0 beside the crossbar and tile 1 in
-- row 1, whose station feeds the up chain of tile 0's station. Tile 0 takes
-- one link and tile 1 two. A link has three chunks against two receive slots:
-- tile 0 reads two halo chunks and then a bank chunk, tile 1 a bank chunk, a
-- halo chunk and a bank chunk. The three banks stand for one row of the bank
-- array, so every bank chunk and every row read needs all three of them, in an
-- order set by its rotation. A link is written back as three words, word e to
-- the bank of element e, and read back by the row reader as three rows over
-- the same three banks.
--
-- Every cycle the environment chooses whether the fabric sends the answer to
-- the oldest halo request it has seen, whether each tile's program takes its current slot or pushes its next up word, and
-- the rotation of a bank chunk in stage C.
--
-- The link queue has one entry here instead of four, so that a DONE word can
-- find it full with three links. The pools, halo queue, skids and up queue
-- have their RTL sizes. The down path from the column register to a tile's
-- receive buffer is a fixed delay, so it is one register. Drain takes a beat
-- whenever its register is empty, because letting it stall (DRAIN_STALLS)
-- takes the check past five minutes.

const
  TILES: 2;
  LINKS: 3;
  BANKS: 3;
  SLOTS: 2;
  CHUNKS: 3;
  ELEMENTS: 3;
  ROWS: 3;
  WORDS: 3;
  BANK_POOL: 4;
  HALO_POOL: 2;
  HALO_DEPTH: 2;
  OPEN_DEPTH: 16;
  OPEN_HELD: 4;
  LINK_DEPTH: 1;
  QUEUE_DEPTH: 4;
  SKID_DEPTH: 2;
  ROW_SPACING: 3;
  DRAIN_STALLS: false;

type
  tile_index: 0..TILES-1;
  link_index: 0..LINKS-1;
  bank_index: 0..BANKS-1;
  slot_index: 0..SLOTS-1;
  chunk_index: 0..CHUNKS-1;
  chunk_tag: 0..CHUNKS;
  cursor_value: 0..CHUNKS;
  element_index: 0..ELEMENTS-1;
  row_index: 0..ROWS-1;
  rotation_value: 0..2;
  credit_count: 0..SLOTS;
  age: 0..6;
  pool_index: 0..BANK_POOL-1;
  halo_pool_index: 0..HALO_POOL-1;
  read_entry_index: 0..1;

  -- An issued read, by cycles since it was issued
  read_entry: record
    valid: boolean;
    row: boolean;
    tile: tile_index;
    slot: slot_index;
    chunk: chunk_index;
    link: link_index;
    line: row_index;
    rotation: rotation_value;
  end;

  pool_entry: record
    valid: boolean;
    tile: tile_index;
    slot: slot_index;
    chunk: chunk_index;
    rotation: rotation_value;
  end;

  halo_entry: record
    valid: boolean;
    tile: tile_index;
    slot: slot_index;
    chunk: chunk_index;
  end;

  open_entry: record
    tile: tile_index;
    slot: slot_index;
    chunk: chunk_index;
  end;

  stage_entry: record
    valid: boolean;
    tile: tile_index;
    slot: slot_index;
    chunk: chunk_index;
    next: element_index;
  end;

  column_word: record
    valid: boolean;
    start: boolean;
    tile: tile_index;
    slot: slot_index;
    chunk: chunk_index;
    element: element_index;
  end;

  up_kind: enum { FREE_WORD, WB_WORD, DONE_WORD };

  station_state: record
    skid: array [0..SKID_DEPTH-1] of up_kind;
    skid_count: 0..SKID_DEPTH;
    ready: boolean;
    ready_past: boolean;
    out_valid: boolean;
    out_kind: up_kind;
    out_tile: tile_index;
  end;

  tile_state: record
    running: boolean;
    arrived: array [slot_index] of array [element_index] of chunk_tag;
    take_slot: slot_index;
    taken: cursor_value;
    free_count: 0..SLOTS;
    pushed: 0..WORDS + 1;
    queue_count: 0..QUEUE_DEPTH;
    ready_q: boolean;
    up_valid: boolean;
    up_kind: up_kind;
  end;

  tile_record: record
    links_left: 0..2;
    link: link_index;
    active: boolean;
    queued: boolean;
    cursor: cursor_value;
    credit: credit_count;
    wb_count: 0..WORDS;
  end;

  row_read: record
    busy: boolean;
    full: boolean;
    last: boolean;
    link: link_index;
    line: row_index;
    got: 0..ELEMENTS;
  end;

  drain_kind: enum { ROW_BEAT, HALO_BEAT };
  run_phase: enum { RUN, FINISHED };

  machine: record
    phase: run_phase;

    -- Scheduler, per tile
    sched: array [tile_index] of tile_record;

    -- Stages A and B, and the pools
    pick_last: tile_index;
    a_valid: boolean;
    a_tile: tile_index;
    b_valid: boolean;
    b_tile: tile_index;
    b_cursor: chunk_index;
    bank_pool: array [pool_index] of pool_entry;
    halo_pool: array [halo_pool_index] of halo_entry;
    bank_last: pool_index;
    halo_last: halo_pool_index;

    -- Reads: entries 0 to 3 in the scheduler, ages 4 to 6 in the crossbar
    read: array [age] of read_entry;
    column_count: 0..2;
    cfg_valid: boolean;
    cfg_tile: tile_index;

    -- Write register 0
    write_valid: boolean;
    write_bank: bank_index;
    write_link: link_index;
    write_element: element_index;

    -- Halo requests
    request_valid: boolean;
    request: open_entry;
    halo_count: 0..HALO_DEPTH;
    open: array [0..OPEN_HELD-1] of open_entry;
    open_count: 0..OPEN_HELD;

    -- Up register of the scheduler
    up_held: boolean;
    up_tile: tile_index;
    up_kind: up_kind;
    links_done: 0..LINKS;

    -- Crossbar
    stage: array [0..1] of stage_entry;
    column: column_word;
    row_elem_valid: boolean;
    row_elem: element_index;
    row_elem_link: link_index;
    row_elem_line: row_index;
    free_valid: boolean;
    free_tile: tile_index;
    fifo_count: 0..1;
    fifo_tile: tile_index;
    fifo_kind: up_kind;
    col_stop: boolean;

    -- Stations and tiles
    station: array [tile_index] of station_state;
    tile: array [tile_index] of tile_state;

    -- Fabric unit
    fill_held: boolean;
    fill_ready: boolean;
    fabric_pending: 0..OPEN_HELD;
    link_fifo: array [0..LINK_DEPTH-1] of link_index;
    link_count: 0..LINK_DEPTH;
    link_row: row_index;
    row_req_held: boolean;
    row_req_link: link_index;
    row_req_line: row_index;
    spacing: 0..ROW_SPACING-1;
    reads: array [read_entry_index] of row_read;
    issue_entry: read_entry_index;
    fill_entry: read_entry_index;
    send_entry: read_entry_index;
    drain_valid: boolean;
    drain_kind: drain_kind;
    drain_link_last: boolean;
    drain_link: link_index;
    drain_line: row_index;
    drain_last: 0..2;
    link_done: boolean;

    -- Model bookkeeping: write-back words in the banks, LINK beats taken
    landed: array [link_index] of array [element_index] of boolean;
    rows_sent: array [link_index] of 0..ROWS;
  end;

var
  s: machine;

-- Chunk lists and bank maps

function halo_chunk(t: tile_index; i: chunk_index): boolean;
begin
  return (t = 0 & i != 2) | (t = 1 & i = 1);
end;

function bank_of(e: element_index; r: rotation_value): bank_index;
begin
  return (e + r) % BANKS;
end;

function link_rotation(l: link_index): rotation_value;
begin
  return l % 3;
end;

function first_link(t: tile_index): link_index;
begin
  return (t = 0 ? 0 : 1);
end;

-- Reset

procedure initialize();
begin
  undefine s;
  s.phase := RUN;
  for t: tile_index do
    s.sched[t].links_left := (t = 0 ? 1 : 2);
    s.sched[t].active := false;
    s.sched[t].queued := false;
    s.sched[t].credit := SLOTS;
    s.station[t].skid_count := 0;
    s.station[t].ready := false;
    s.station[t].ready_past := false;
    s.station[t].out_valid := false;
    s.tile[t].running := false;
    s.tile[t].free_count := 0;
    s.tile[t].pushed := 0;
    s.tile[t].queue_count := 0;
    s.tile[t].ready_q := false;
    s.tile[t].up_valid := false;
  end;
  s.pick_last := TILES - 1;
  s.a_valid := false;
  s.b_valid := false;
  for p: pool_index do
    s.bank_pool[p].valid := false;
  end;
  for p: halo_pool_index do
    s.halo_pool[p].valid := false;
  end;
  s.bank_last := 0;
  s.halo_last := 0;
  for k: age do
    s.read[k].valid := false;
  end;
  s.column_count := 0;
  s.cfg_valid := false;
  s.write_valid := false;
  s.request_valid := false;
  s.halo_count := 0;
  s.open_count := 0;
  s.up_held := false;
  s.links_done := 0;
  for k := 0 to 1 do
    s.stage[k].valid := false;
  end;
  s.column.valid := false;
  s.row_elem_valid := false;
  s.free_valid := false;
  s.fifo_count := 0;
  s.col_stop := false;
  s.fill_held := false;
  s.fill_ready := true;
  s.fabric_pending := 0;
  s.link_count := 0;
  s.link_row := 0;
  s.row_req_held := false;
  s.spacing := 0;
  for k: read_entry_index do
    s.reads[k].busy := false;
    s.reads[k].full := false;
  end;
  s.issue_entry := 0;
  s.fill_entry := 0;
  s.send_entry := 0;
  s.drain_valid := false;
  s.drain_last := 0;
  s.link_done := false;
  for l: link_index do
    for e: element_index do
      s.landed[l][e] := false;
    end;
    s.rows_sent[l] := 0;
  end;
end;

startstate "GO taken"
  initialize();
end;

-- Bank use of the last four issued reads, as the scheduler works it out

function used(k: 0..3; e: element_index; b: bank_index): boolean;
begin
  return s.read[k].valid & bank_of(e, s.read[k].rotation) = b;
end;

function use_now(b: bank_index): boolean;
begin
  return used(0, 0, b) | used(1, 0, b) | used(1, 1, b) | used(2, 1, b) | used(2, 2, b) | used(3, 2, b);
end;

function use_next(b: bank_index): boolean;
begin
  return used(0, 0, b) | used(0, 1, b) | used(1, 1, b) | used(1, 2, b) | used(2, 2, b);
end;

function use_second(b: bank_index): boolean;
begin
  return used(0, 1, b) | used(0, 2, b) | used(1, 2, b);
end;

function use_third(b: bank_index): boolean;
begin
  return used(0, 2, b);
end;

function write_mask(b: bank_index): boolean;
begin
  return s.write_valid & s.write_bank = b;
end;

function read_block(e: element_index; b: bank_index): boolean;
begin
  switch e
  case 0: return use_next(b) | use_second(b) | write_mask(b);
  case 1: return use_second(b) | use_third(b) | write_mask(b);
  else return use_third(b) | write_mask(b);
  end;
end;

function banks_free(r: rotation_value): boolean;
begin
  return forall e: element_index do !read_block(e, bank_of(e, r)) end;
end;

function write_go(): boolean;
begin
  return s.write_valid & !use_now(s.write_bank);
end;

-- Environment guards

function slot_complete(t: tile_index): boolean;
begin
  return forall e: element_index do s.tile[t].arrived[s.tile[t].take_slot][e] = s.tile[t].taken end;
end;

function tile_can_act(t: tile_index): boolean;
begin
  if !s.tile[t].running then
    return false;
  end;
  if s.tile[t].taken < CHUNKS then
    return slot_complete(t);
  end;
  return s.tile[t].queue_count < QUEUE_DEPTH;
end;

function bank_chunk_in_c(): boolean;
begin
  return s.b_valid & !halo_chunk(s.b_tile, s.b_cursor);
end;

-- One clock cycle

ruleset answer: boolean; act0: boolean; act1: boolean; rotation: rotation_value; drain_ready: boolean do
  rule "clock"
    s.phase = RUN
    & (rotation = 0 | bank_chunk_in_c())
    & (!answer | (s.fabric_pending > 0 & s.fill_ready))
    & (!act0 | tile_can_act(0)) & (!act1 | tile_can_act(1))
    & (!drain_ready | s.drain_valid) & (DRAIN_STALLS | drain_ready = s.drain_valid)
  ==>
  var
    n: machine;
    act: array [tile_index] of boolean;
    accesses: 0..8;
    pick_found: boolean;
    pick_tile: tile_index;
    eligible: array [tile_index] of boolean;
    freed: array [tile_index] of boolean;
    c_halo: boolean;
    bank_place: boolean;
    bank_place_at: pool_index;
    halo_place: boolean;
    halo_place_at: halo_pool_index;
    go_write: boolean;
    write_free: boolean;
    halo_busy: boolean;
    column_block: boolean;
    row_req_valid: boolean;
    row_win: boolean;
    bank_win: boolean;
    bank_entry: pool_index;
    halo_win: boolean;
    halo_entry: halo_pool_index;
    bank_hit: boolean;
    hit: read_entry;
    hit_element: element_index;
    row_hit: boolean;
    row_hit_element: element_index;
    row_hit_read: read_entry;
    cfg_taken: boolean;
    send_from: 0..2;
    place_at: 0..2;
    halo_taken: boolean;
    link_job_ready: boolean;
    fifo_kind: up_kind;
    up_eligible: boolean;
    up_take: boolean;
    up_load: boolean;
    up_wb_write: boolean;
    up_done: boolean;
    fifo_push: boolean;
    count_next: 0..2;
    chain_valid: boolean;
    chain_kind: up_kind;
    chain_tile: tile_index;
    chain_free: boolean;
    direct: boolean;
    skid_push: boolean;
    skid_pop: boolean;
    skid_next: 0..3;
    send_free: boolean;
    send_queue: boolean;
    dispatch: boolean;
    dispatch_tile: tile_index;
    row_load: boolean;
    source_found: boolean;
    source_pick: 0..2;
    row_beat_take: boolean;
    halo_pop: boolean;
    c: 0..8;
    q: 0..8;
    expected: chunk_index;
    l: link_index;
  begin
    n := s;
    act[0] := act0;
    act[1] := act1;

    -- Bank accesses of this cycle, counted without the scheduler's own terms
    go_write := write_go();
    for b: bank_index do
      accesses := 0;
      for k := 0 to 3 do
        for e: element_index do
          if s.read[k].valid & bank_of(e, s.read[k].rotation) = b & (k = e | k = e + 1) then
            accesses := accesses + 1;
            if s.read[k].row then
              assert s.landed[s.read[k].link][e] "row read ahead of its write-back";
            end;
          end;
        end;
      end;
      if go_write & s.write_bank = b then
        accesses := accesses + 1;
      end;
      assert accesses <= 1 "two accesses on one bank in one cycle";
    end;
    if go_write then
      n.landed[s.write_link][s.write_element] := true;
    end;
    write_free := !s.write_valid | go_write;

    -- Stage A: a tile with a free slot, counting a FREE word of this cycle
    for t: tile_index do
      freed[t] := s.free_valid & s.free_tile = t;
      eligible[t] := s.sched[t].active & !s.sched[t].queued & s.sched[t].cursor != CHUNKS
                     & (s.sched[t].credit != 0 | freed[t]);
    end;
    pick_found := false;
    undefine pick_tile;
    for k := 1 to TILES do
      if !pick_found & eligible[(s.pick_last + k) % TILES] then
        pick_found := true;
        pick_tile := (s.pick_last + k) % TILES;
      end;
    end;

    -- Stage C: the first free entry of the chunk's pool
    c_halo := s.b_valid & halo_chunk(s.b_tile, s.b_cursor);
    bank_place := false;
    undefine bank_place_at;
    halo_place := false;
    undefine halo_place_at;
    if s.b_valid & !c_halo then
      for p := BANK_POOL - 1 to 0 by -1 do
        if !s.bank_pool[p].valid then
          bank_place := true;
          bank_place_at := p;
        end;
      end;
    end;
    if c_halo then
      for p := HALO_POOL - 1 to 0 by -1 do
        if !s.halo_pool[p].valid then
          halo_place := true;
          halo_place_at := p;
        end;
      end;
    end;

    -- Issue: a row read first, then one bank chunk and one halo request
    halo_busy := s.stage[0].valid | s.stage[1].valid;
    column_block := s.column_count != 0 | halo_busy | s.cfg_valid;
    row_req_valid := s.row_req_held & s.spacing = 0;
    row_win := row_req_valid & banks_free(link_rotation(s.row_req_link));
    bank_win := false;
    undefine bank_entry;
    for k := 1 to BANK_POOL do
      if !bank_win & s.bank_pool[(s.bank_last + k) % BANK_POOL].valid & !column_block
         & banks_free(s.bank_pool[(s.bank_last + k) % BANK_POOL].rotation) then
        bank_win := true;
        bank_entry := (s.bank_last + k) % BANK_POOL;
      end;
    end;
    halo_win := false;
    undefine halo_entry;
    for k := 1 to HALO_POOL do
      if !halo_win & s.halo_pool[(s.halo_last + k) % HALO_POOL].valid & !s.cfg_valid
         & s.halo_count + (s.request_valid ? 1 : 0) < HALO_DEPTH
         & s.open_count + (s.request_valid ? 1 : 0) < OPEN_DEPTH then
        halo_win := true;
        halo_entry := (s.halo_last + k) % HALO_POOL;
      end;
    end;
    if row_win then
      bank_win := false;
    end;

    -- Crossbar: element e of a read is complete at age 4 + e
    bank_hit := false;
    undefine hit;
    undefine hit_element;
    row_hit := false;
    undefine row_hit_element;
    undefine row_hit_read;
    for k := 4 to 6 do
      if s.read[k].valid then
        if s.read[k].row then
          assert !row_hit "two row elements in one cycle";
          row_hit := true;
          row_hit_element := k - 4;
          row_hit_read := s.read[k];
        else
          assert !bank_hit "two elements on one column in one cycle";
          bank_hit := true;
          hit := s.read[k];
          hit_element := k - 4;
        end;
      end;
    end;
    cfg_taken := s.cfg_valid & !bank_hit;
    send_from := 2;
    for k := 1 to 0 by -1 do
      if s.stage[k].valid then
        send_from := k;
      end;
    end;
    place_at := 2;
    if s.fill_held then
      for k := 1 to 0 by -1 do
        if !s.stage[k].valid then
          place_at := k;
        end;
      end;
    end;
    halo_taken := place_at != 2;

    -- Column register
    undefine n.column;
    n.column.valid := bank_hit | s.cfg_valid | halo_busy;
    if bank_hit then
      n.column.start := false;
      n.column.tile := hit.tile;
      n.column.slot := hit.slot;
      n.column.chunk := hit.chunk;
      n.column.element := hit_element;
    elsif s.cfg_valid then
      n.column.start := true;
      n.column.tile := s.cfg_tile;
    elsif halo_busy then
      n.column.start := false;
      n.column.tile := s.stage[send_from].tile;
      n.column.slot := s.stage[send_from].slot;
      n.column.chunk := s.stage[send_from].chunk;
      n.column.element := s.stage[send_from].next;
    end;

    -- Staging registers
    if halo_busy & !bank_hit & !s.cfg_valid then
      if s.stage[send_from].next = ELEMENTS - 1 then
        undefine n.stage[send_from];
        n.stage[send_from].valid := false;
      else
        n.stage[send_from].next := s.stage[send_from].next + 1;
      end;
    end;
    if halo_taken then
      assert s.open_count > 0 "HALO answer with no open request";
      n.stage[place_at].valid := true;
      n.stage[place_at].tile := s.open[0].tile;
      n.stage[place_at].slot := s.open[0].slot;
      n.stage[place_at].chunk := s.open[0].chunk;
      n.stage[place_at].next := 0;
    end;

    -- Row buffer
    n.row_elem_valid := row_hit;
    if row_hit then
      n.row_elem := row_hit_element;
      n.row_elem_link := row_hit_read.link;
      n.row_elem_line := row_hit_read.line;
    else
      undefine n.row_elem;
      undefine n.row_elem_link;
      undefine n.row_elem_line;
    end;

    -- Up register: one word from the column's up queue
    link_job_ready := s.link_count != LINK_DEPTH;
    undefine fifo_kind;
    if s.fifo_count != 0 then
      fifo_kind := s.fifo_kind;
    end;
    up_eligible := s.fifo_count != 0 & (fifo_kind != DONE_WORD | link_job_ready);
    up_take := false;
    if s.up_held then
      switch s.up_kind
      case WB_WORD: up_take := write_free;
      case DONE_WORD: up_take := link_job_ready;
      else up_take := true;
      end;
    end;
    up_load := up_eligible & (!s.up_held | up_take);
    up_wb_write := up_take & s.up_kind = WB_WORD;
    up_done := up_take & s.up_kind = DONE_WORD;
    if up_load then
      n.up_held := true;
      n.up_tile := s.fifo_tile;
      n.up_kind := fifo_kind;
    elsif up_take then
      n.up_held := false;
      undefine n.up_tile;
      undefine n.up_kind;
    end;

    -- Up queue of the crossbar, fed by station 0's chain register
    chain_valid := s.station[0].out_valid;
    fifo_push := chain_valid & !s.col_stop & s.station[0].out_kind != FREE_WORD;
    n.free_valid := chain_valid & !s.col_stop & s.station[0].out_kind = FREE_WORD;
    if n.free_valid then
      n.free_tile := s.station[0].out_tile;
    else
      undefine n.free_tile;
    end;
    count_next := s.fifo_count + (fifo_push ? 1 : 0) - (up_load ? 1 : 0);
    assert count_next <= 1 "up queue overflow";
    n.fifo_count := count_next;
    if fifo_push then
      n.fifo_tile := s.station[0].out_tile;
      n.fifo_kind := s.station[0].out_kind;
    elsif count_next = 0 then
      undefine n.fifo_tile;
      undefine n.fifo_kind;
    end;
    n.col_stop := count_next = 1;

    -- Stations: northern words first, then the skid, then the tile itself
    for t: tile_index do
      undefine chain_kind;
      undefine chain_tile;
      chain_valid := t = 0 & s.station[1].out_valid;
      if chain_valid then
        chain_kind := s.station[1].out_kind;
        chain_tile := s.station[1].out_tile;
      end;
      chain_free := !chain_valid & !s.col_stop;
      direct := s.tile[t].up_valid & chain_free & s.station[t].skid_count = 0;
      skid_push := s.tile[t].up_valid & !direct;
      skid_pop := s.station[t].skid_count != 0 & chain_free;
      skid_next := s.station[t].skid_count + (skid_push ? 1 : 0) - (skid_pop ? 1 : 0);
      assert skid_next <= SKID_DEPTH "station skid overflow";
      if skid_pop then
        if s.station[t].skid_count = 2 then
          n.station[t].skid[0] := s.station[t].skid[1];
        else
          undefine n.station[t].skid[0];
        end;
        undefine n.station[t].skid[1];
      end;
      if skid_push then
        n.station[t].skid[skid_next - 1] := s.tile[t].up_kind;
      end;
      n.station[t].skid_count := skid_next;
      n.station[t].ready_past := s.station[t].ready;
      n.station[t].ready := (skid_next = 0 & !(s.station[t].ready & s.station[t].ready_past))
                            | (skid_next = 1 & !s.station[t].ready & !s.station[t].ready_past);
      if !s.col_stop then
        n.station[t].out_valid := chain_valid | skid_pop | direct;
        if chain_valid then
          n.station[t].out_kind := chain_kind;
          n.station[t].out_tile := chain_tile;
        elsif skid_pop then
          n.station[t].out_kind := s.station[t].skid[0];
          n.station[t].out_tile := t;
        elsif direct then
          n.station[t].out_kind := s.tile[t].up_kind;
          n.station[t].out_tile := t;
        else
          undefine n.station[t].out_kind;
          undefine n.station[t].out_tile;
        end;
      end;
    end;

    -- Tiles: up output, program and receive buffer
    for t: tile_index do
      n.tile[t].ready_q := s.station[t].ready;
      send_free := s.tile[t].ready_q & s.tile[t].free_count != 0;
      send_queue := s.tile[t].ready_q & !send_free & s.tile[t].queue_count != 0;
      n.tile[t].up_valid := send_free | send_queue;
      if send_free then
        n.tile[t].up_kind := FREE_WORD;
        n.tile[t].free_count := s.tile[t].free_count - 1;
      elsif send_queue then
        n.tile[t].up_kind := (s.tile[t].pushed - s.tile[t].queue_count = WORDS ? DONE_WORD : WB_WORD);
        n.tile[t].queue_count := s.tile[t].queue_count - 1;
      else
        undefine n.tile[t].up_kind;
      end;

      if act[t] then
        if s.tile[t].taken < CHUNKS then
          for e: element_index do
            n.tile[t].arrived[s.tile[t].take_slot][e] := CHUNKS;
          end;
          n.tile[t].take_slot := (s.tile[t].take_slot + 1) % SLOTS;
          n.tile[t].taken := s.tile[t].taken + 1;
          n.tile[t].free_count := n.tile[t].free_count + 1;
        else
          n.tile[t].queue_count := n.tile[t].queue_count + 1;
          n.tile[t].pushed := s.tile[t].pushed + 1;
          if s.tile[t].pushed = WORDS then
            n.tile[t].running := false;
            undefine n.tile[t].arrived;
            undefine n.tile[t].take_slot;
            undefine n.tile[t].taken;
          end;
        end;
      end;
    end;

    if s.column.valid then
      if s.column.start then
        assert !s.tile[s.column.tile].running "START to a busy tile";
        assert s.tile[s.column.tile].queue_count = 0 & s.tile[s.column.tile].free_count = 0
               & !s.tile[s.column.tile].up_valid
          "START ahead of the last up word";
        n.tile[s.column.tile].running := true;
        for x: slot_index do
          for e: element_index do
            n.tile[s.column.tile].arrived[x][e] := CHUNKS;
          end;
        end;
        n.tile[s.column.tile].take_slot := 0;
        n.tile[s.column.tile].taken := 0;
        n.tile[s.column.tile].free_count := 0;
        n.tile[s.column.tile].pushed := 0;
      else
        assert s.tile[s.column.tile].running "chunk ahead of START";
        c := s.tile[s.column.tile].taken;
        while c % SLOTS != s.column.slot do
          c := c + 1;
        end;
        assert c = s.column.chunk "chunk in a slot that its tile still holds";
        assert s.tile[s.column.tile].arrived[s.column.slot][s.column.element] = CHUNKS
          "receive slot overwritten";
        n.tile[s.column.tile].arrived[s.column.slot][s.column.element] := s.column.chunk;
      end;
    end;

    -- Dispatch, lowest tile first
    dispatch := false;
    undefine dispatch_tile;
    for t := TILES - 1 to 0 by -1 do
      if !s.sched[t].active & s.sched[t].links_left > 0 & !s.cfg_valid then
        dispatch := true;
        dispatch_tile := t;
      end;
    end;
    if cfg_taken then
      n.cfg_valid := false;
      undefine n.cfg_tile;
    end;
    if dispatch then
      n.cfg_valid := true;
      n.cfg_tile := dispatch_tile;
    end;

    -- Scheduler, per tile
    for t: tile_index do
      if dispatch & dispatch_tile = t then
        assert s.sched[t].credit = SLOTS "link handed over with a slot still held";
        n.sched[t].active := true;
        n.sched[t].cursor := 0;
        n.sched[t].wb_count := 0;
        n.sched[t].links_left := s.sched[t].links_left - 1;
        n.sched[t].link := (t = 0 ? 0 : 3 - s.sched[t].links_left);
      end;
      if up_done & s.up_tile = t then
        assert s.sched[t].wb_count = WORDS "DONE ahead of a write-back word";
        n.sched[t].active := false;
        undefine n.sched[t].cursor;
        undefine n.sched[t].wb_count;
      end;
      if up_wb_write & s.up_tile = t then
        n.sched[t].wb_count := s.sched[t].wb_count + 1;
      end;
      q := s.sched[t].credit + (freed[t] ? 1 : 0);
      if (bank_win & s.bank_pool[bank_entry].tile = t) | (halo_win & s.halo_pool[halo_entry].tile = t) then
        assert q > 0 "credit underflow";
        q := q - 1;
        n.sched[t].queued := false;
        n.sched[t].cursor := s.sched[t].cursor + 1;
      end;
      assert q <= SLOTS "credit overflow";
      n.sched[t].credit := q;
      if pick_found & pick_tile = t then
        n.sched[t].queued := true;
      end;
    end;
    if s.b_valid & !bank_place & !halo_place then
      n.sched[s.b_tile].queued := false;
    end;

    -- Pools and round-robin pointers
    if bank_win then
      n.bank_last := bank_entry;
      undefine n.bank_pool[bank_entry];
      n.bank_pool[bank_entry].valid := false;
    end;
    if halo_win then
      n.halo_last := halo_entry;
      undefine n.halo_pool[halo_entry];
      n.halo_pool[halo_entry].valid := false;
    end;
    if bank_place then
      n.bank_pool[bank_place_at].valid := true;
      n.bank_pool[bank_place_at].tile := s.b_tile;
      n.bank_pool[bank_place_at].slot := s.b_cursor % SLOTS;
      n.bank_pool[bank_place_at].chunk := s.b_cursor;
      n.bank_pool[bank_place_at].rotation := rotation;
    end;
    if halo_place then
      n.halo_pool[halo_place_at].valid := true;
      n.halo_pool[halo_place_at].tile := s.b_tile;
      n.halo_pool[halo_place_at].slot := s.b_cursor % SLOTS;
      n.halo_pool[halo_place_at].chunk := s.b_cursor;
    end;

    -- Issued reads age by one
    for k := 6 to 1 by -1 do
      n.read[k] := s.read[k - 1];
    end;
    undefine n.read[0];
    n.read[0].valid := row_win | bank_win;
    if row_win then
      n.read[0].row := true;
      n.read[0].link := s.row_req_link;
      n.read[0].line := s.row_req_line;
      n.read[0].rotation := link_rotation(s.row_req_link);
    elsif bank_win then
      n.read[0].row := false;
      n.read[0].tile := s.bank_pool[bank_entry].tile;
      n.read[0].slot := s.bank_pool[bank_entry].slot;
      n.read[0].chunk := s.bank_pool[bank_entry].chunk;
      n.read[0].rotation := s.bank_pool[bank_entry].rotation;
    end;
    if bank_win then
      n.column_count := 2;
    elsif s.column_count != 0 then
      n.column_count := s.column_count - 1;
    end;

    -- Halo request register, halo queue and open requests
    n.request_valid := halo_win;
    if halo_win then
      n.request.tile := s.halo_pool[halo_entry].tile;
      n.request.slot := s.halo_pool[halo_entry].slot;
      n.request.chunk := s.halo_pool[halo_entry].chunk;
    else
      undefine n.request;
    end;
    q := s.open_count;
    if halo_taken then
      for k := 0 to OPEN_HELD - 2 do
        if k + 1 < s.open_count then
          n.open[k] := s.open[k + 1];
        else
          undefine n.open[k];
        end;
      end;
      undefine n.open[OPEN_HELD - 1];
      q := q - 1;
    end;
    if s.request_valid then
      assert q < OPEN_HELD "more open requests than slots";
      n.open[q] := s.request;
      q := q + 1;
    end;
    n.open_count := q;

    -- Stages A and B
    n.a_valid := pick_found;
    if pick_found then
      n.pick_last := pick_tile;
      n.a_tile := pick_tile;
    else
      undefine n.a_tile;
    end;
    n.b_valid := s.a_valid;
    if s.a_valid then
      n.b_tile := s.a_tile;
      n.b_cursor := s.sched[s.a_tile].cursor;
    else
      undefine n.b_tile;
      undefine n.b_cursor;
    end;

    -- Write register 0, write-back words only during a sweep
    if go_write then
      n.write_valid := false;
      undefine n.write_bank;
      undefine n.write_link;
      undefine n.write_element;
    end;
    if up_wb_write then
      l := s.sched[s.up_tile].link;
      n.write_valid := true;
      n.write_link := l;
      n.write_element := s.sched[s.up_tile].wb_count;
      n.write_bank := bank_of(s.sched[s.up_tile].wb_count, link_rotation(l));
    end;

    -- Fabric unit: fill register
    if answer then
      assert !s.fill_held "HALO answer taken over a held one";
      n.fill_held := true;
      n.fabric_pending := s.fabric_pending - 1;
    elsif halo_taken then
      n.fill_held := false;
    end;
    n.fill_ready := !answer & (!s.fill_held | halo_taken);

    -- Link queue and row reader
    row_load := (!s.row_req_held | row_win) & !s.reads[s.issue_entry].busy & s.link_count != 0;
    q := s.link_count;
    if row_load & s.link_row = 2 then
      for k := 0 to LINK_DEPTH - 1 do
        if k + 1 < s.link_count then
          n.link_fifo[k] := s.link_fifo[k + 1];
        else
          undefine n.link_fifo[k];
        end;
      end;
      q := q - 1;
    end;
    if up_done then
      n.link_fifo[q] := s.sched[s.up_tile].link;
      q := q + 1;
    end;
    n.link_count := q;
    if row_load then
      n.row_req_held := true;
      n.row_req_link := s.link_fifo[0];
      n.row_req_line := s.link_row;
    elsif row_win then
      n.row_req_held := false;
      undefine n.row_req_link;
      undefine n.row_req_line;
    end;
    if s.spacing != 0 then
      n.spacing := s.spacing - 1;
    end;
    if row_win then
      n.spacing := ROW_SPACING - 1;
    end;
    if row_load then
      n.issue_entry := 1 - s.issue_entry;
      n.reads[s.issue_entry].busy := true;
      n.reads[s.issue_entry].last := s.link_row = 2;
      n.reads[s.issue_entry].link := s.link_fifo[0];
      n.reads[s.issue_entry].line := s.link_row;
      n.reads[s.issue_entry].got := 0;
      n.link_row := (s.link_row + 1) % ROWS;
    end;
    if s.row_elem_valid then
      assert s.reads[s.fill_entry].busy & !s.reads[s.fill_entry].full
             & s.reads[s.fill_entry].got = s.row_elem
             & s.reads[s.fill_entry].link = s.row_elem_link
             & s.reads[s.fill_entry].line = s.row_elem_line
        "row element in the wrong read entry";
      n.reads[s.fill_entry].got := s.row_elem + 1;
      if s.row_elem = 2 then
        n.reads[s.fill_entry].full := true;
        n.fill_entry := 1 - s.fill_entry;
      end;
    end;

    -- Drain: row beats, halo requests and READY or DONE in turn
    source_found := false;
    undefine source_pick;
    if !s.drain_valid then
      for k := 1 to 3 do
        if !source_found
           & ((((s.drain_last + k) % 3 = 0) & s.reads[s.send_entry].full)
              | (((s.drain_last + k) % 3 = 1) & s.halo_count != 0)) then
          source_found := true;
          source_pick := (s.drain_last + k) % 3;
        end;
      end;
    end;
    row_beat_take := source_found & source_pick = 0;
    halo_pop := source_found & source_pick = 1;
    if row_beat_take then
      undefine n.reads[s.send_entry];
      n.reads[s.send_entry].busy := false;
      n.reads[s.send_entry].full := false;
      n.send_entry := 1 - s.send_entry;
    end;
    n.halo_count := s.halo_count + (s.request_valid ? 1 : 0) - (halo_pop ? 1 : 0);

    n.link_done := s.drain_valid & drain_ready & s.drain_link_last;
    if s.drain_valid & drain_ready then
      if s.drain_kind = ROW_BEAT then
        assert s.rows_sent[s.drain_link] = s.drain_line "LINK rows out of order";
        n.rows_sent[s.drain_link] := s.drain_line + 1;
      else
        n.fabric_pending := n.fabric_pending + 1;
      end;
      n.drain_valid := false;
      undefine n.drain_kind;
      undefine n.drain_link;
      undefine n.drain_line;
      n.drain_link_last := false;
    end;
    if !s.drain_valid then
      n.drain_valid := source_found;
      if source_found then
        n.drain_last := source_pick;
        n.drain_kind := (row_beat_take ? ROW_BEAT : HALO_BEAT);
        n.drain_link_last := row_beat_take & s.reads[s.send_entry].last;
        if row_beat_take then
          n.drain_link := s.reads[s.send_entry].link;
          n.drain_line := s.reads[s.send_entry].line;
        end;
      else
        n.drain_link_last := false;
      end;
    end;

    -- DONE beat of the sub-sweep
    if s.link_done then
      n.links_done := s.links_done + 1;
    end;
    if s.links_done = LINKS then
      for t: tile_index do
        assert !s.sched[t].active & s.sched[t].links_left = 0 & s.sched[t].credit = SLOTS
          "DONE with a tile still busy";
      end;
      for k: link_index do
        assert s.rows_sent[k] = ROWS "DONE ahead of a LINK beat";
        for e: element_index do
          assert s.landed[k][e] "DONE ahead of a write-back";
        end;
      end;
      assert !s.write_valid & s.open_count = 0 & !halo_busy "DONE with traffic in flight";
      n.phase := FINISHED;
    end;

    s := n;
  end;
endruleset;

-- The model starts over after DONE, so only a real deadlock leaves a state
-- without a successor
rule "next sub-sweep"
  s.phase = FINISHED
==>
begin
  initialize();
end;

function empty_slots(t: tile_index): 0..SLOTS;
var m: 0..SLOTS;
begin
  m := 0;
  for x: slot_index do
    if forall e: element_index do s.tile[t].arrived[x][e] = CHUNKS end then
      m := m + 1;
    end;
  end;
  return m;
end;

invariant "credits never exceed empty slots"
  forall t: tile_index do
    (s.sched[t].active & s.tile[t].running) -> s.sched[t].credit <= empty_slots(t)
  end;

-- Reachability of the special cases

cover "a sub-sweep completes"
  s.phase = FINISHED;

cover "a halo answer waits for both staging registers"
  s.fill_held & s.stage[0].valid & s.stage[1].valid;

cover "a bank chunk overtakes a halo chunk"
  s.tile[1].running & s.tile[1].taken = 1
  & s.tile[1].arrived[1][0] = CHUNKS & s.tile[1].arrived[0][2] = 2;

cover "a write waits for a bank in use"
  s.write_valid & use_now(s.write_bank);

cover "a row read waits for a bank"
  s.row_req_held & s.spacing = 0 & !banks_free(link_rotation(s.row_req_link));

cover "START waits behind bank data"
  s.cfg_valid & s.column.valid & !s.column.start;

cover "a tile runs out of credit"
  exists t: tile_index do s.sched[t].active & s.sched[t].credit = 0 end;

cover "a station skid holds two words"
  exists t: tile_index do s.station[t].skid_count = SKID_DEPTH end;

cover "a DONE word waits for the link queue"
  s.fifo_count = 1 & s.fifo_kind = DONE_WORD & s.link_count = LINK_DEPTH;

cover "two row reads open"
  s.reads[0].busy & s.reads[1].busy;
