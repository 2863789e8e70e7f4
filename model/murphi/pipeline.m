-- Scheduler pipeline, one rule firing per clock cycle

-- Two tiles share one column bus. Tile 0 takes one link and tile 1 two, so
-- that a START can meet chunks of the other tile on the column. A link has three
-- chunks against two receive slots: tile 0 reads a halo chunk and then two
-- bank chunks, tile 1 a bank chunk, a halo chunk and a bank chunk. The three
-- banks are one row of the bank array, so every bank chunk needs all three of
-- them in an order set by the rotation of its link. Each element is read as a
-- real word and then an imaginary word, staggered by one cycle against the
-- element before. A link is written back as three words, one per bank, and
-- read back as one row for its LINK beat.
--
-- Every cycle the environment chooses whether the fabric answers the oldest
-- halo request, whether each tile's program takes its current slot or emits
-- its next write-back word, and the rotation of a new descriptor.
--
-- Bank data return, the column stations and the tile's input registers are
-- fixed delays, so each is modelled as a single register. Drain is always
-- ready.

const
  TILES: 2;
  LINKS: 3;
  BANKS: 3;
  SLOTS: 2;
  CHUNKS: 3;
  ELEMENTS: 3;
  HALO_DEPTH: 4;
  OPEN_DEPTH: 4;
  UP_DEPTH: 2;
  LINK_DEPTH: 2;

type
  tile_index: 0..TILES-1;
  link_index: 0..LINKS-1;
  bank_index: 0..BANKS-1;
  slot_index: 0..SLOTS-1;
  chunk_index: 0..CHUNKS-1;
  cursor_value: 0..CHUNKS;
  element_index: 0..ELEMENTS-1;
  rotation_value: 0..2;
  credit_count: 0..SLOTS;
  ahead: 1..3;

  -- One bank access, as reserved or as presented to the bank
  access: record
    valid: boolean;
    write: boolean;
    row: boolean;
    tile: tile_index;
    link: link_index;
    slot: slot_index;
    element: element_index;
    imaginary: boolean;
  end;

  tile_record: record
    links_left: 0..2;
    link: link_index;
    active: boolean;
    cursor: cursor_value;
    slot: slot_index;
    credit: credit_count;
    written: 0..ELEMENTS;
    descriptor_valid: boolean;
    descriptor_busy: boolean;
    descriptor_halo: boolean;
    descriptor_rotation: rotation_value;
  end;

  open_request: record
    tile: tile_index;
    slot: slot_index;
  end;

  column_kind: enum { CHUNK_WORD, START_WORD };
  column_word: record
    valid: boolean;
    kind: column_kind;
    tile: tile_index;
    slot: slot_index;
    element: element_index;
  end;

  up_kind: enum { UP_WB, UP_DONE };
  up_word: record
    tile: tile_index;
    kind: up_kind;
  end;

  tile_state: record
    started: boolean;
    take_slot: slot_index;
    taken: cursor_value;
    arrived: array [slot_index] of array [element_index] of boolean;
    free_count: 0..SLOTS;
    emitted: 0..ELEMENTS + 1;
  end;

  run_phase: enum { RUN, FINISHED };

var
  phase: run_phase;

  -- Scheduler, per tile
  record_of: array [tile_index] of tile_record;

  -- Descriptor stages A and B
  a_valid: boolean;
  a_tile: tile_index;
  a_cursor: chunk_index;
  b_valid: boolean;
  b_tile: tile_index;
  b_cursor: chunk_index;
  pick_last: tile_index;

  -- Issue decisions
  bank_last: tile_index;
  halo_last: tile_index;
  issue_valid: boolean;
  issue_row: boolean;
  issue_tile: tile_index;
  issue_link: link_index;
  issue_slot: slot_index;
  issue_rotation: rotation_value;
  request_valid: boolean;
  request_tile: tile_index;
  request_slot: slot_index;

  -- Reservation table, bank request registers and column bus
  pend: array [ahead] of array [bank_index] of access;
  bank_request: array [bank_index] of access;
  column_count: 0..2;
  column: column_word;
  cfg_valid: boolean;
  cfg_tile: tile_index;

  -- Halo requests, open requests, fabric and staging
  halo_count: 0..HALO_DEPTH;
  open: array [0..OPEN_DEPTH-1] of open_request;
  open_count: 0..OPEN_DEPTH;
  fabric_pending: 0..OPEN_DEPTH;
  fill_ready: boolean;
  fill_held: boolean;
  staging_valid: boolean;
  staging_tile: tile_index;
  staging_slot: slot_index;
  staging_next: element_index;

  -- Tiles and the up path
  tile: array [tile_index] of tile_state;
  free_valid: boolean;
  free_tile: tile_index;
  up_fifo: array [0..UP_DEPTH-1] of up_word;
  up_count: 0..UP_DEPTH;
  up_valid: boolean;
  up: up_word;

  -- Write register
  write_valid: boolean;
  write_bank: bank_index;
  write_link: link_index;

  -- Row reader and drain
  link_fifo: array [0..LINK_DEPTH-1] of link_index;
  link_count: 0..LINK_DEPTH;
  read_pending: boolean;
  read_link: link_index;
  read_arrived: array [element_index] of boolean;
  row_beat_valid: boolean;
  drain_valid: boolean;
  drain_link_last: boolean;
  drain_last_row: boolean;
  links_done: 0..LINKS;

  -- Model bookkeeping: write-backs that reached each bank
  landed: array [link_index] of array [bank_index] of boolean;

-- Chunk lists and bank maps

function halo_chunk(t: tile_index; i: chunk_index): boolean;
begin
  return (t = 0 & i = 0) | (t = 1 & i = 1);
end;

function bank_of(e: element_index; r: rotation_value): bank_index;
begin
  return (e + r) % BANKS;
end;

function link_rotation(l: link_index): rotation_value;
begin
  return l % 3;
end;

function element_in(b: bank_index; r: rotation_value): element_index;
begin
  return (b + BANKS - r) % BANKS;
end;

-- Reset

procedure initialize();
begin
  phase := RUN;
  for t: tile_index do
    undefine record_of[t];
    record_of[t].links_left := (t = 0 ? 1 : 2);
    record_of[t].active := false;
    record_of[t].credit := SLOTS;
    record_of[t].descriptor_valid := false;
    record_of[t].descriptor_busy := false;
    undefine tile[t];
    tile[t].started := false;
  end;
  for l: link_index do
    for b: bank_index do
      landed[l][b] := false;
    end;
  end;
  a_valid := false;
  undefine a_tile;
  undefine a_cursor;
  b_valid := false;
  undefine b_tile;
  undefine b_cursor;
  pick_last := TILES - 1;
  bank_last := TILES - 1;
  halo_last := TILES - 1;
  issue_valid := false;
  undefine issue_row;
  undefine issue_tile;
  undefine issue_link;
  undefine issue_slot;
  undefine issue_rotation;
  request_valid := false;
  undefine request_tile;
  undefine request_slot;
  for k: ahead do
    for b: bank_index do
      undefine pend[k][b];
      pend[k][b].valid := false;
    end;
  end;
  for b: bank_index do
    undefine bank_request[b];
    bank_request[b].valid := false;
  end;
  column_count := 0;
  undefine column;
  column.valid := false;
  cfg_valid := false;
  undefine cfg_tile;
  halo_count := 0;
  undefine open;
  open_count := 0;
  fabric_pending := 0;
  fill_ready := true;
  fill_held := false;
  staging_valid := false;
  undefine staging_tile;
  undefine staging_slot;
  undefine staging_next;
  free_valid := false;
  undefine free_tile;
  undefine up_fifo;
  up_count := 0;
  up_valid := false;
  undefine up;
  write_valid := false;
  undefine write_bank;
  undefine write_link;
  undefine link_fifo;
  link_count := 0;
  read_pending := false;
  undefine read_link;
  for e: element_index do
    read_arrived[e] := false;
  end;
  row_beat_valid := false;
  drain_valid := false;
  drain_link_last := false;
  drain_last_row := false;
  links_done := 0;
end;

startstate "GO taken"
  initialize();
end;

-- Bank use of a read decided in the cycle before, by cycles from now
function issue_uses(b: bank_index; k: 1..4): boolean;
var e0: boolean;
    e1: boolean;
    e2: boolean;
begin
  if !issue_valid then
    return false;
  end;
  e0 := bank_of(0, issue_rotation) = b;
  e1 := bank_of(1, issue_rotation) = b;
  e2 := bank_of(2, issue_rotation) = b;
  switch k
  case 1: return e0;
  case 2: return e0 | e1;
  case 3: return e1 | e2;
  else return e2;
  end;
end;

function write_mask(b: bank_index): boolean;
begin
  return write_valid & write_bank = b;
end;

-- Read blocks of the issue stage for element e of a read decided now
function blocked(b: bank_index; e: element_index): boolean;
begin
  switch e
  case 0:
    return pend[2][b].valid | pend[3][b].valid | issue_uses(b, 2) | issue_uses(b, 3) | write_mask(b);
  case 1:
    return pend[3][b].valid | issue_uses(b, 3) | issue_uses(b, 4) | write_mask(b);
  else
    return issue_uses(b, 4) | write_mask(b);
  end;
end;

function banks_free(r: rotation_value): boolean;
begin
  return forall e: element_index do !blocked(bank_of(e, r), e) end;
end;

function write_go(): boolean;
begin
  return write_valid & !pend[1][write_bank].valid & !issue_uses(write_bank, 1);
end;

function column_block(): boolean;
begin
  return column_count != 0 | staging_valid | cfg_valid;
end;

function bank_ready(t: tile_index): boolean;
begin
  return record_of[t].active & record_of[t].descriptor_valid & !record_of[t].descriptor_halo
         & record_of[t].credit != 0 & !(issue_valid & !issue_row & issue_tile = t)
         & !column_block() & banks_free(record_of[t].descriptor_rotation);
end;

function halo_ready(t: tile_index): boolean;
begin
  return record_of[t].active & record_of[t].descriptor_valid & record_of[t].descriptor_halo
         & record_of[t].credit != 0 & !(request_valid & request_tile = t)
         & !cfg_valid & halo_count + (request_valid ? 1 : 0) < HALO_DEPTH;
end;

function need_descriptor(t: tile_index): boolean;
begin
  return record_of[t].active & !record_of[t].descriptor_valid & !record_of[t].descriptor_busy
         & record_of[t].cursor != CHUNKS;
end;

function other(t: tile_index): tile_index;
begin
  return 1 - t;
end;

function tile_has_slot(t: tile_index): boolean;
begin
  return tile[t].started & tile[t].taken < CHUNKS
         & forall e: element_index do tile[t].arrived[tile[t].take_slot][e] end;
end;

-- One clock cycle

ruleset answer: boolean; act0: boolean; act1: boolean; rotation: rotation_value do
  rule "clock"
    phase = RUN
    & (rotation = 0 | (b_valid & !halo_chunk(b_tile, b_cursor)))
    & (!answer | (fabric_pending > 0 & fill_ready & !fill_held))
  ==>
  var
    -- combinational values of this cycle
    pick_found: boolean;
    pick_tile: tile_index;
    row_request: boolean;
    row_win: boolean;
    bank_win: boolean;
    bank_tile: tile_index;
    halo_win: boolean;
    halo_tile: tile_index;
    go_write: boolean;
    bank_hit: boolean;
    hit_tile: tile_index;
    hit_slot: slot_index;
    hit_element: element_index;
    cfg_taken: boolean;
    stage_send: boolean;
    fill_release: boolean;
    halo_push: boolean;
    up_ready: boolean;
    up_take: boolean;
    up_write: boolean;
    up_done: boolean;
    dispatch: boolean;
    dispatch_tile: tile_index;
    halo_pop: boolean;
    row_take: boolean;
    act: array [tile_index] of boolean;
    take: array [tile_index] of boolean;
    send_free: array [tile_index] of boolean;
    push_up: array [tile_index] of boolean;
    new_pend: array [ahead] of array [bank_index] of access;
    new_request: array [bank_index] of access;
    new_column: column_word;
    saved: array [tile_index] of tile_record;
    taken: up_word;
    e: element_index;
    n: 0..8;
  begin
    act[0] := act0;
    act[1] := act1;

    -- Bank accesses of this cycle
    for b: bank_index do
      if bank_request[b].valid then
        if bank_request[b].write then
          landed[bank_request[b].link][b] := true;
        elsif bank_request[b].row then
          assert landed[bank_request[b].link][b] "row read ahead of its write-back";
        end;
      end;
    end;

    -- Stage A pick
    pick_found := false;
    undefine pick_tile;
    for k := 1 to TILES do
      if !pick_found & need_descriptor((pick_last + k) % TILES) then
        pick_found := true;
        pick_tile := (pick_last + k) % TILES;
      end;
    end;

    -- Issue arbiter, row reads of the fabric unit first
    row_request := !read_pending & !row_beat_valid & link_count > 0;
    row_win := row_request & banks_free(link_rotation(link_fifo[0]));
    bank_win := false;
    undefine bank_tile;
    halo_win := false;
    undefine halo_tile;
    for k := 1 to TILES do
      if !bank_win & bank_ready((bank_last + k) % TILES) then
        bank_win := true;
        bank_tile := (bank_last + k) % TILES;
      end;
      if !halo_win & halo_ready((halo_last + k) % TILES) then
        halo_win := true;
        halo_tile := (halo_last + k) % TILES;
      end;
    end;
    if row_win then
      bank_win := false;
    end;
    go_write := write_go();

    -- Column bus: bank data, then configuration, then the staged halo chunk
    bank_hit := false;
    undefine hit_tile;
    undefine hit_slot;
    undefine hit_element;
    for b: bank_index do
      if bank_request[b].valid & !bank_request[b].write & bank_request[b].imaginary then
        if bank_request[b].row then
          assert read_pending & !read_arrived[bank_request[b].element] "row element without a read";
          read_arrived[bank_request[b].element] := true;
        else
          assert !bank_hit "two elements on one column in one cycle";
          bank_hit := true;
          hit_tile := bank_request[b].tile;
          hit_slot := bank_request[b].slot;
          hit_element := bank_request[b].element;
        end;
      end;
    end;
    cfg_taken := cfg_valid & !bank_hit;
    stage_send := staging_valid & !bank_hit & !cfg_valid;
    undefine new_column;
    new_column.valid := bank_hit | cfg_valid | staging_valid;
    if bank_hit then
      new_column.kind := CHUNK_WORD;
      new_column.tile := hit_tile;
      new_column.slot := hit_slot;
      new_column.element := hit_element;
    elsif cfg_valid then
      new_column.kind := START_WORD;
      new_column.tile := cfg_tile;
    elsif staging_valid then
      new_column.kind := CHUNK_WORD;
      new_column.tile := staging_tile;
      new_column.slot := staging_slot;
      new_column.element := staging_next;
    end;

    -- Fill register: a HALO answer for the oldest open request
    fill_release := false;
    halo_push := false;
    if fill_held then
      assert open_count > 0 "HALO answer with no open request";
      if !staging_valid then
        halo_push := true;
        fill_release := true;
      end;
    end;

    -- Up words from the tiles
    up_ready := true;
    if up_valid & up.kind = UP_WB then
      up_ready := !write_valid | go_write;
    elsif up_valid & up.kind = UP_DONE then
      up_ready := link_count < LINK_DEPTH;
    end;
    up_take := up_valid & up_ready;
    up_write := up_take & up.kind = UP_WB;
    up_done := up_take & up.kind = UP_DONE;
    undefine taken;
    if up_take then
      taken := up;
    end;

    -- Dispatch, one tile a cycle
    dispatch := false;
    undefine dispatch_tile;
    for t: tile_index do
      if !dispatch & !record_of[t].active & record_of[t].links_left > 0 & !cfg_valid then
        dispatch := true;
        dispatch_tile := t;
      end;
    end;

    -- Drain: row beats and halo requests in turn
    halo_pop := false;
    row_take := false;
    if row_beat_valid & (halo_count = 0 | !drain_last_row) then
      row_take := true;
    elsif halo_count > 0 then
      halo_pop := true;
    end;

    -- Tiles
    for t: tile_index do
      take[t] := act[t] & tile_has_slot(t);
      send_free[t] := tile[t].started & tile[t].free_count > 0;
      push_up[t] := act[t] & !take[t] & tile[t].started & tile[t].taken = CHUNKS
                    & tile[t].free_count = 0 & tile[t].emitted <= ELEMENTS & up_count < UP_DEPTH;
    end;
    if push_up[0] & push_up[1] then
      push_up[1] := false;
    end;
    if send_free[0] & send_free[1] then
      send_free[1] := false;
    end;

    -- Register updates

    -- Bank request registers: the write first, then the table, then a new read
    for b: bank_index do
      undefine new_request[b];
      new_request[b].valid := false;
      if go_write & write_bank = b then
        assert !pend[1][b].valid & !issue_uses(b, 1) "a write displaced a read";
        new_request[b].valid := true;
        new_request[b].write := true;
        new_request[b].row := false;
        new_request[b].link := write_link;
      elsif pend[1][b].valid then
        assert !issue_uses(b, 1) "two reads presented to one bank";
        new_request[b] := pend[1][b];
      elsif issue_uses(b, 1) then
        new_request[b].valid := true;
        new_request[b].write := false;
        new_request[b].row := issue_row;
        if issue_row then
          new_request[b].link := issue_link;
        else
          new_request[b].tile := issue_tile;
          new_request[b].slot := issue_slot;
        end;
        new_request[b].element := 0;
        new_request[b].imaginary := false;
      end;
    end;

    -- Reservation table shift and new reservations
    for k: ahead do
      for b: bank_index do
        undefine new_pend[k][b];
        new_pend[k][b].valid := false;
        if k < 3 then
          new_pend[k][b] := pend[k + 1][b];
        end;
        if issue_valid then
          e := element_in(b, issue_rotation);
          if k + 1 = 1 + e | k + 1 = 2 + e then
            assert !new_pend[k][b].valid "reservation overwritten";
            new_pend[k][b].valid := true;
            new_pend[k][b].write := false;
            new_pend[k][b].row := issue_row;
            if issue_row then
              new_pend[k][b].link := issue_link;
            else
              new_pend[k][b].tile := issue_tile;
              new_pend[k][b].slot := issue_slot;
            end;
            new_pend[k][b].element := e;
            new_pend[k][b].imaginary := (k + 1 = 2 + e);
          end;
        end;
      end;
    end;

    -- Per-tile scheduler state
    for t: tile_index do
      saved[t] := record_of[t];
    end;
    for t: tile_index do
      if dispatch & dispatch_tile = t then
        record_of[t].links_left := saved[t].links_left - 1;
        record_of[t].link := (t = 0 ? 0 : 3 - saved[t].links_left);
        record_of[t].active := true;
        record_of[t].cursor := 0;
        record_of[t].slot := 0;
        record_of[t].written := 0;
      end;
      if up_done & up.tile = t then
        record_of[t].active := false;
      end;
      if up_write & up.tile = t then
        record_of[t].written := saved[t].written + 1;
      end;
      n := saved[t].credit;
      if free_valid & free_tile = t then
        n := n + 1;
      end;
      if (issue_valid & !issue_row & issue_tile = t) | (request_valid & request_tile = t) then
        assert n > 0 "credit underflow";
        n := n - 1;
      end;
      assert n <= SLOTS "credit overflow";
      record_of[t].credit := n;
      if pick_found & pick_tile = t then
        record_of[t].descriptor_busy := true;
      end;
      if b_valid & b_tile = t then
        record_of[t].descriptor_busy := false;
        record_of[t].descriptor_valid := true;
        record_of[t].descriptor_halo := halo_chunk(t, b_cursor);
        record_of[t].descriptor_rotation := rotation;
      end;
      if (issue_valid & !issue_row & issue_tile = t) | (request_valid & request_tile = t) then
        record_of[t].descriptor_valid := false;
        undefine record_of[t].descriptor_halo;
        undefine record_of[t].descriptor_rotation;
        record_of[t].cursor := saved[t].cursor + 1;
        record_of[t].slot := (saved[t].slot + 1) % SLOTS;
      end;
      if !record_of[t].active & !(dispatch & dispatch_tile = t) then
        undefine record_of[t].cursor;
        undefine record_of[t].slot;
        undefine record_of[t].written;
        undefine record_of[t].link;
      end;
    end;

    -- Halo FIFO and open requests
    if request_valid then
      assert open_count < OPEN_DEPTH "open request overflow";
      open[open_count].tile := request_tile;
      open[open_count].slot := request_slot;
      open_count := open_count + 1;
    end;
    halo_count := halo_count + (request_valid ? 1 : 0) - (halo_pop ? 1 : 0);
    if halo_pop then
      fabric_pending := fabric_pending + 1;
    end;

    -- Fabric answer, fill register and staging
    if answer then
      fabric_pending := fabric_pending - 1;
    end;
    fill_ready := !answer & (!fill_held | fill_release);
    if stage_send then
      if staging_next = ELEMENTS - 1 then
        staging_valid := false;
        undefine staging_tile;
        undefine staging_slot;
        undefine staging_next;
      else
        staging_next := staging_next + 1;
      end;
    end;
    if halo_push then
      staging_valid := true;
      staging_tile := open[0].tile;
      staging_slot := open[0].slot;
      staging_next := 0;
      for i := 0 to OPEN_DEPTH - 2 do
        open[i] := open[i + 1];
      end;
      undefine open[OPEN_DEPTH - 1];
      open_count := open_count - 1;
    end;
    if answer then
      fill_held := true;
    elsif fill_release then
      fill_held := false;
    end;

    -- Decision registers and round-robin pointers
    if row_win | bank_win then
      issue_valid := true;
      issue_row := row_win;
      if row_win then
        undefine issue_tile;
        issue_link := link_fifo[0];
        issue_rotation := link_rotation(link_fifo[0]);
        undefine issue_slot;
      else
        issue_tile := bank_tile;
        undefine issue_link;
        issue_slot := saved[bank_tile].slot;
        issue_rotation := saved[bank_tile].descriptor_rotation;
      end;
    else
      issue_valid := false;
      undefine issue_row;
      undefine issue_tile;
      undefine issue_link;
      undefine issue_slot;
      undefine issue_rotation;
    end;
    if bank_win then
      bank_last := bank_tile;
    end;
    request_valid := halo_win;
    if halo_win then
      request_tile := halo_tile;
      request_slot := saved[halo_tile].slot;
      halo_last := halo_tile;
    else
      undefine request_tile;
      undefine request_slot;
    end;
    if bank_win then
      column_count := 2;
    elsif column_count != 0 then
      column_count := column_count - 1;
    end;

    -- Descriptor stages
    b_valid := a_valid;
    if a_valid then
      b_tile := a_tile;
      b_cursor := a_cursor;
    else
      undefine b_tile;
      undefine b_cursor;
    end;
    a_valid := pick_found;
    if pick_found then
      pick_last := pick_tile;
      a_tile := pick_tile;
      a_cursor := saved[pick_tile].cursor;
    else
      undefine a_tile;
      undefine a_cursor;
    end;

    -- Configuration word
    if cfg_taken then
      cfg_valid := false;
      undefine cfg_tile;
    end;
    if dispatch then
      cfg_valid := true;
      cfg_tile := dispatch_tile;
    end;

    -- Tile inputs: the column word of the last cycle
    if column.valid then
      if column.kind = START_WORD then
        assert !tile[column.tile].started "START to a busy tile";
        undefine tile[column.tile];
        tile[column.tile].started := true;
        tile[column.tile].take_slot := 0;
        tile[column.tile].taken := 0;
        tile[column.tile].free_count := 0;
        tile[column.tile].emitted := 0;
        for s: slot_index do
          for x: element_index do
            tile[column.tile].arrived[s][x] := false;
          end;
        end;
      else
        assert tile[column.tile].started "chunk ahead of START";
        assert !tile[column.tile].arrived[column.slot][column.element] "receive slot overwritten";
        tile[column.tile].arrived[column.slot][column.element] := true;
      end;
    end;
    column := new_column;

    -- Tile programs and up words
    free_valid := false;
    undefine free_tile;
    for t: tile_index do
      if send_free[t] then
        free_valid := true;
        free_tile := t;
        tile[t].free_count := tile[t].free_count - 1;
      end;
      if take[t] then
        for x: element_index do
          tile[t].arrived[tile[t].take_slot][x] := false;
        end;
        tile[t].take_slot := (tile[t].take_slot + 1) % SLOTS;
        tile[t].taken := tile[t].taken + 1;
        tile[t].free_count := tile[t].free_count + 1;
      end;
    end;

    if up_take then
      if up_count > 0 then
        up := up_fifo[0];
        for i := 0 to UP_DEPTH - 2 do
          up_fifo[i] := up_fifo[i + 1];
        end;
        undefine up_fifo[UP_DEPTH - 1];
        up_count := up_count - 1;
      else
        up_valid := false;
        undefine up;
      end;
    elsif !up_valid & up_count > 0 then
      up_valid := true;
      up := up_fifo[0];
      for i := 0 to UP_DEPTH - 2 do
        up_fifo[i] := up_fifo[i + 1];
      end;
      undefine up_fifo[UP_DEPTH - 1];
      up_count := up_count - 1;
    end;
    for t: tile_index do
      if push_up[t] then
        up_fifo[up_count].tile := t;
        up_fifo[up_count].kind := (tile[t].emitted = ELEMENTS ? UP_DONE : UP_WB);
        up_count := up_count + 1;
        if tile[t].emitted = ELEMENTS then
          tile[t].started := false;
          undefine tile[t].take_slot;
          undefine tile[t].taken;
          undefine tile[t].arrived;
          undefine tile[t].free_count;
          undefine tile[t].emitted;
        else
          tile[t].emitted := tile[t].emitted + 1;
        end;
      end;
    end;

    -- Write register
    if go_write then
      write_valid := false;
      undefine write_bank;
      undefine write_link;
    end;
    if up_write then
      write_valid := true;
      write_bank := bank_of(saved[taken.tile].written, link_rotation(saved[taken.tile].link));
      write_link := saved[taken.tile].link;
    end;

    -- Link FIFO and row reader
    if row_win then
      read_pending := true;
      read_link := link_fifo[0];
      for i := 0 to LINK_DEPTH - 2 do
        if i + 1 < link_count then
          link_fifo[i] := link_fifo[i + 1];
        else
          undefine link_fifo[i];
        end;
      end;
      undefine link_fifo[LINK_DEPTH - 1];
      link_count := link_count - 1;
    end;
    if up_done then
      assert saved[taken.tile].written = ELEMENTS "DONE ahead of a write-back word";
      link_fifo[link_count] := saved[taken.tile].link;
      link_count := link_count + 1;
    end;
    if read_pending & forall x: element_index do read_arrived[x] end then
      read_pending := false;
      undefine read_link;
      for x: element_index do
        read_arrived[x] := false;
      end;
      row_beat_valid := true;
    end;

    -- Drain register and the LINK count
    if drain_valid & drain_link_last then
      links_done := links_done + 1;
    end;
    drain_valid := row_take | halo_pop;
    drain_link_last := row_take;
    if row_take | halo_pop then
      drain_last_row := row_take;
    end;
    if row_take then
      row_beat_valid := false;
    end;

    bank_request := new_request;
    pend := new_pend;

    -- DONE beat of the sub-sweep
    if links_done = LINKS then
      for t: tile_index do
        assert !record_of[t].active & record_of[t].credit = SLOTS "DONE with a tile still busy";
      end;
      for l: link_index do
        for b: bank_index do
          assert landed[l][b] "DONE ahead of a write-back";
        end;
      end;
      assert !write_valid & open_count = 0 & !staging_valid "DONE with traffic in flight";
      phase := FINISHED;
    end;
  end;
endruleset;

-- The model starts over after DONE, so only a real deadlock leaves a state
-- without a successor
rule "next sub-sweep"
  phase = FINISHED
==>
begin
  initialize();
end;

function empty_slots(t: tile_index): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_index do
    if forall e: element_index do !tile[t].arrived[s][e] end then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "credits never exceed empty slots"
  forall t: tile_index do
    (record_of[t].active & tile[t].started) -> record_of[t].credit <= empty_slots(t)
  end;

cover "a halo answer waits for the staging register"
  fill_held & staging_valid;

cover "a bank chunk overtakes a halo chunk"
  tile[0].started & tile[0].take_slot = 0 & tile[0].taken = 0
  & !tile[0].arrived[0][0] & tile[0].arrived[1][2];

cover "a write waits for a reserved bank"
  write_valid & (pend[1][write_bank].valid | issue_uses(write_bank, 1));

cover "a read waits for the write register"
  exists t: tile_index do
    record_of[t].active & record_of[t].descriptor_valid & !record_of[t].descriptor_halo
    & record_of[t].credit != 0 & write_valid
  end;

cover "START waits behind bank data"
  cfg_valid & column.valid & column.kind = CHUNK_WORD;

cover "a tile runs out of credit"
  exists t: tile_index do record_of[t].active & record_of[t].credit = 0 end;
