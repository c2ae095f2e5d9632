-- =============================================================================
-- sequencer_pipeline.m : batch sequencer, memory ports and stall, cycle by cycle
-- =============================================================================

-- ENTRIES must not exceed BUCKETS, because both index one address type
const
  BUCKETS   : 3;
  ENTRIES   : 2;
  POINTS    : 4;
  LIMIT_MAX : 2;
  NO_BEAT   : BUCKETS;

type
  bucket_t  : 0..BUCKETS-1;
  entry_t   : 0..ENTRIES-1;
  address_t : 0..BUCKETS-1;
  point_input_t : 0..BUCKETS;
  count_t  : 0..ENTRIES;
  bank_t   : 0..1;
  limit_t  : 1..LIMIT_MAX;
  points_t : 0..POINTS;
  beat_t   : 0..1;
  slots_t  : 0..2;

  -- Memory 0 is the bucket memory, 1 and 2 are the banks
  memory_t : 0..2;

  kind_t       : enum { EMPTY, PAIR, DEFERRED, CHAINED, DONE };
  bank_state_t : enum { IDLE, OPEN, CLOSED, COMPUTING };
  phase_t      : enum { C_IDLE, C_FORWARD, C_INVERT, C_WRITEBACK, C_DONE, C_STREAM };
  fill_state_t : enum { F_IDLE, F_WAIT, F_WRITE };
  copy_state_t : enum { K_WAIT, K_SCAN, K_WRITE, K_DONE };

  -- Word read, cleared to stale by any later write of that word
  tag_rec : record
    memory  : memory_t;
    address : address_t;
    fresh   : boolean;
  end;

  access_rec : record
    active  : boolean;
    memory  : memory_t;
    address : address_t;
    write   : boolean;
  end;

  data_rec : record
    valid : boolean;
    tag   : tag_rec;
  end;

  entry_rec : record
    kind    : kind_t;
    bucket  : bucket_t;
    written : boolean;
  end;

  bank_rec : record
    state   : bank_state_t;
    count   : count_t;
    pairs   : count_t;
    limit   : limit_t;
    inbatch : array [bucket_t] of boolean;
    entry   : array [entry_t] of entry_rec;
  end;

  beat_rec : record
    parity : boolean;
    beat   : beat_t;
  end;

var
  -- Tables
  stored  : array [bucket_t] of boolean;
  bank    : array [bank_t] of bank_rec;
  limit   : limit_t;

  -- Memories
  count   : array [bucket_t] of points_t;
  read_out : array [memory_t] of data_rec;
  skid    : array [memory_t] of data_rec;

  -- Compute sequencer
  stall     : boolean;
  phase     : phase_t;
  computing : bank_t;
  index     : 0..BUCKETS;
  step      : 0..3;
  capture   : data_rec;
  capture_to_sum : boolean;
  sum_reg   : data_rec;
  point_reg : data_rec;

  -- Output staging and east port skid buffer
  staged      : 0..4;
  staged_beat : beat_t;
  east        : array [slots_t] of beat_rec;
  east_count  : slots_t;
  send_parity : boolean;
  sink_parity : boolean;
  sink_beat   : beat_t;

  -- Fill path and deferral copy
  record_open   : boolean;
  record_bucket : bucket_t;
  fill_state    : fill_state_t;
  fill_target   : access_rec;
  copy_state    : copy_state_t;
  copy_index    : 0..ENTRIES;
  copy_target   : access_rec;
  copy_source   : tag_rec;

  -- Flush
  flush_pending : boolean;

  -- Checker
  live : points_t;

-- =============================================================================
-- Queries
-- =============================================================================

function other(k: bank_t): bank_t;
begin
  return 1 - k;
end;

function bank_memory(k: bank_t): memory_t;
begin
  return k + 1;
end;

function has_open_bank(): boolean;
begin
  return exists k: bank_t do bank[k].state = OPEN end;
end;

function open_bank(): bank_t;
begin
  for k: bank_t do
    if bank[k].state = OPEN then
      return k;
    end;
  end;
  error "no open bank";
end;

function computing_bank_exists(): boolean;
begin
  return exists k: bank_t do bank[k].state = COMPUTING end;
end;

function computing_bank(): bank_t;
begin
  for k: bank_t do
    if bank[k].state = COMPUTING then
      return k;
    end;
  end;
  error "no computing bank";
end;

function copying(): boolean;
begin
  return computing_bank_exists() & copy_state != K_DONE;
end;

function in_any_batch(b: bucket_t): boolean;
begin
  return exists k: bank_t do bank[k].state != IDLE & bank[k].inbatch[b] end;
end;

function limit_in_force(k: bank_t): limit_t;
begin
  if bank[k].count = 0 then
    return limit;
  end;
  return bank[k].limit;
end;

function hold_last_beat(): boolean;
var k: bank_t;
begin
  k := open_bank();
  return (bank[k].pairs = limit_in_force(k) - 1 | bank[k].count = ENTRIES - 1)
       & bank[other(k)].state = COMPUTING;
end;

function pt_ready(): boolean;
begin
  if copying() | fill_state != F_IDLE then
    return false;
  end;
  if record_open then
    return has_open_bank() & !hold_last_beat();
  end;
  return !flush_pending;
end;

function place_count(): 0..POINTS*3+2*ENTRIES+2;
var n: 0..POINTS*3+2*ENTRIES+2;
begin
  n := 0;
  for b: bucket_t do
    n := n + count[b];
  end;
  for k: bank_t do
    for e: entry_t do
      if (bank[k].entry[e].kind = PAIR | bank[k].entry[e].kind = DEFERRED
          | bank[k].entry[e].kind = CHAINED)
         & bank[k].entry[e].written then
        n := n + 1;
      end;
    end;
  end;
  if fill_state != F_IDLE then
    n := n + 1;
  end;
  if copy_state = K_WRITE then
    n := n + 1;
  end;
  return n;
end;

-- =============================================================================
-- Memory accesses of the next cycle
-- =============================================================================

function no_access(): access_rec;
var a: access_rec;
begin
  a.active := false;
  undefine a.memory;
  undefine a.address;
  undefine a.write;
  return a;
end;

function access(m: memory_t; address: address_t; write: boolean): access_rec;
var a: access_rec;
begin
  a.active := true;
  a.memory := m;
  a.address := address;
  a.write := write;
  return a;
end;

function compute_access(): access_rec;
var c: bank_t;
var e: entry_t;
begin
  if phase = C_FORWARD & index < bank[computing].count then
    c := computing;
    e := index;
    if bank[c].entry[e].kind = PAIR then
      switch step
        case 0: return access(bank_memory(c), e, false);
        case 1: return access(0, bank[c].entry[e].bucket, false);
        case 3: if !stored[bank[c].entry[e].bucket] then
                  return access(0, bank[c].entry[e].bucket, true);
                end;
      end;
    end;
  elsif phase = C_WRITEBACK & index < bank[computing].count then
    c := computing;
    e := index;
    if bank[c].entry[e].kind = CHAINED then
      switch step
        case 0: return access(0, bank[c].entry[e].bucket, false);
        case 1: return access(bank_memory(c), e, false);
        case 3: return access(0, bank[c].entry[e].bucket, true);
      end;
    end;
  elsif phase = C_STREAM & step = 0 & index < BUCKETS then
    if stored[index] then
      return access(0, index, false);
    end;
  end;
  return no_access();
end;

-- The copy finds its next deferred entry in the same cycle
function next_deferred(c: bank_t; from: count_t): count_t;
begin
  for e: entry_t do
    if e >= from & bank[c].entry[e].kind = DEFERRED then
      return e;
    end;
  end;
  return bank[c].count;
end;

function fill_access(): access_rec;
var c: bank_t;
var e: count_t;
begin
  if fill_state = F_WRITE then
    return fill_target;
  end;
  if copy_state = K_SCAN then
    c := computing_bank();
    e := next_deferred(c, copy_index);
    if e < bank[c].count then
      return access(bank_memory(c), e, false);
    end;
  end;
  if copy_state = K_WRITE then
    return copy_target;
  end;
  return no_access();
end;

function blocked_on(m: memory_t): boolean;
var compute_next : access_rec;
var fill_next    : access_rec;
begin
  compute_next := compute_access();
  fill_next := fill_access();
  return compute_next.active & fill_next.active
       & compute_next.memory = m & fill_next.memory = m;
end;

-- =============================================================================
-- Collision filter
-- =============================================================================

-- Decides from the tables and returns the write that places the point
function filter(b: bucket_t): access_rec;
var k: bank_t;
var e: entry_t;
begin
  k := open_bank();
  if bank[k].inbatch[b] | bank[k].pairs >= limit_in_force(k) then
    assert bank[k].count < ENTRIES "deferred entry with the bank full";
    e := bank[k].count;
    if e = 0 then
      bank[k].limit := limit;
    end;
    bank[k].entry[e].kind := DEFERRED;
    bank[k].entry[e].bucket := b;
    bank[k].entry[e].written := false;
    bank[k].count := e + 1;
    return access(bank_memory(k), e, true);
  elsif !stored[b] & !in_any_batch(b) then
    stored[b] := true;
    return access(0, b, true);
  else
    assert bank[k].count < ENTRIES "pair entry with the bank full";
    e := bank[k].count;
    if e = 0 then
      bank[k].limit := limit;
    end;
    bank[k].entry[e].kind := PAIR;
    bank[k].entry[e].bucket := b;
    bank[k].entry[e].written := false;
    bank[k].count := e + 1;
    bank[k].pairs := bank[k].pairs + 1;
    bank[k].inbatch[b] := true;
    assert bank[k].pairs <= bank[k].limit "batch exceeds its limit";
    return access(bank_memory(k), e, true);
  end;
end;

function close_due(k: bank_t): boolean;
begin
  return bank[k].count > 0
       & (bank[k].pairs >= bank[k].limit
          | bank[k].count = ENTRIES
          | (flush_pending & !record_open));
end;

procedure close_batch(k: bank_t);
begin
  if bank[other(k)].state = IDLE then
    bank[k].state := COMPUTING;
    bank[other(k)].state := OPEN;
    copy_state := K_WAIT;
    undefine copy_index;
  else
    bank[k].state := CLOSED;
  end;
end;

procedure empty_bank(k: bank_t);
begin
  bank[k].count := 0;
  bank[k].pairs := 0;
  undefine bank[k].limit;
  for b: bucket_t do
    bank[k].inbatch[b] := false;
  end;
  for e: entry_t do
    bank[k].entry[e].kind := EMPTY;
    undefine bank[k].entry[e].bucket;
    undefine bank[k].entry[e].written;
  end;
end;

-- =============================================================================
-- Memory write with data checks
-- =============================================================================

function same_word(d: data_rec; a: access_rec): boolean;
begin
  return d.valid & d.tag.memory = a.memory & d.tag.address = a.address;
end;

procedure write_word(a: access_rec);
begin
  for m: memory_t do
    if same_word(skid[m], a) then skid[m].tag.fresh := false; end;
    if same_word(read_out[m], a) then read_out[m].tag.fresh := false; end;
  end;
  if same_word(capture, a) then capture.tag.fresh := false; end;
  if same_word(sum_reg, a) then sum_reg.tag.fresh := false; end;
  if same_word(point_reg, a) then point_reg.tag.fresh := false; end;
  if copy_state = K_WRITE then
    if copy_source.memory = a.memory & copy_source.address = a.address then
      copy_source.fresh := false;
    end;
  end;
end;

function current_tag(m: memory_t; address: address_t): tag_rec;
var t: tag_rec;
begin
  t.memory := m;
  t.address := address;
  t.fresh := true;
  return t;
end;

procedure check_sum(b: bucket_t);
begin
  assert sum_reg.valid "bucket sum used before it was read";
  assert sum_reg.tag = current_tag(0, b) "stale or wrong bucket sum";
end;

procedure check_point(c: bank_t; e: entry_t);
begin
  assert point_reg.valid "entry used before it was read";
  assert point_reg.tag = current_tag(bank_memory(c), e) "stale or wrong entry point";
end;

-- =============================================================================
-- East port
-- =============================================================================

procedure push_beat(parity: boolean; beat: beat_t);
begin
  assert east_count < 2 "east skid buffer overflows, beat lost";
  east[east_count].parity := parity;
  east[east_count].beat := beat;
  east_count := east_count + 1;
end;

procedure pop_beat();
begin
  assert east[0].parity = sink_parity & east[0].beat = sink_beat
    "bucket beat lost, repeated or out of order";
  if sink_beat = 1 then
    sink_parity := !sink_parity;
    sink_beat := 0;
  else
    sink_beat := 1;
  end;
  east[0] := east[1];
  undefine east[1];
  east_count := east_count - 1;
  if east_count = 0 then
    undefine east[0];
  end;
end;

-- =============================================================================
-- Compute sequencer step, when not stalled
-- =============================================================================

procedure next_entry();
begin
  index := index + 1;
  step := 0;
  sum_reg.valid := false;
  undefine sum_reg.tag;
  point_reg.valid := false;
  undefine point_reg.tag;
end;

procedure advance_compute(zero_dx: boolean; fill_idle: boolean);
var c: bank_t;
var e: entry_t;
var b: bucket_t;
begin
  switch phase

  case C_IDLE:
    if computing_bank_exists() & fill_idle then
      computing := computing_bank();
      phase := C_FORWARD;
      index := 0;
      step := 0;
    elsif flush_pending & !record_open & fill_idle
          & forall k: bank_t do
              bank[k].state = IDLE | (bank[k].state = OPEN & bank[k].count = 0)
            end then
      phase := C_STREAM;
      index := 0;
      step := 0;
    end;

  case C_FORWARD:
    c := computing;
    if index = bank[c].count then
      phase := C_INVERT;
      undefine index;
      step := 0;
      sum_reg.valid := false;
      undefine sum_reg.tag;
      point_reg.valid := false;
      undefine point_reg.tag;
    elsif bank[c].entry[index].kind != PAIR & step = 0 then
      next_entry();
    else
      e := index;
      b := bank[c].entry[e].bucket;
      switch step
        case 0, 1, 2:
          step := step + 1;
        case 3:
          check_point(c, e);
          if !stored[b] then
            -- Pair found empty, so the entry becomes the bucket's first point
            assert count[b] = 0 "store over a bucket sum";
            write_word(access(0, b, true));
            count[b] := 1;
            stored[b] := true;
            bank[c].entry[e].kind := DONE;
            next_entry();
          elsif zero_dx then
            -- Records of an equal-x pair leave from the staging registers
            -- while the sequencer goes on to the next entry
            check_sum(b);
            assert staged = 0 "exception records overrun the output stage";
            staged := 4;
            live := live - count[b] - 1;
            count[b] := 0;
            stored[b] := false;
            bank[c].entry[e].kind := DONE;
            next_entry();
          else
            check_sum(b);
            bank[c].entry[e].kind := CHAINED;
            next_entry();
          end;
      end;
    end;

  case C_INVERT:
    phase := C_WRITEBACK;
    index := 0;
    step := 0;

  case C_WRITEBACK:
    c := computing;
    if index = bank[c].count then
      phase := C_DONE;
      undefine index;
      step := 0;
    elsif bank[c].entry[index].kind != CHAINED then
      next_entry();
    else
      e := index;
      b := bank[c].entry[e].bucket;
      if step = 3 then
        check_sum(b);
        check_point(c, e);
        assert stored[b] "write-back into an empty bucket";
        write_word(access(0, b, true));
        count[b] := count[b] + 1;
        bank[c].entry[e].kind := DONE;
        next_entry();
      else
        step := step + 1;
      end;
    end;

  case C_DONE:
    c := computing;
    if copy_state = K_DONE then
      for e: entry_t do
        assert bank[c].entry[e].kind = EMPTY | bank[c].entry[e].kind = DONE
          "entry left in a completed batch";
      end;
      empty_bank(c);
      bank[c].state := IDLE;
      if bank[other(c)].state = CLOSED then
        bank[other(c)].state := COMPUTING;
        bank[c].state := OPEN;
        copy_state := K_WAIT;
        undefine copy_index;
      end;
      phase := C_IDLE;
      undefine computing;
      undefine index;
      step := 0;
      undefine sum_reg.tag;
      undefine point_reg.tag;
      sum_reg.valid := false;
      point_reg.valid := false;
    end;

  case C_STREAM:
    if index = BUCKETS then
      -- The flush ends when its last beat has been taken
      if staged = 0 & east_count = 0 then
        flush_pending := false;
        phase := C_IDLE;
        undefine index;
        step := 0;
      end;
    else
      b := index;
      if step = 0 & !stored[b] then
        next_entry();
      elsif step = 2 then
        check_sum(b);
        assert staged = 0 "bucket records overrun the output stage";
        staged := 2;
        live := live - count[b];
        count[b] := 0;
        stored[b] := false;
        next_entry();
      else
        step := step + 1;
      end;
    end;

  end;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

procedure cycle(point: point_input_t; bk_ready: boolean;
                zero_dx: boolean; flush_write: boolean);
var compute_now : access_rec;
var fill_now    : access_rec;
var compute_next : access_rec;
var fill_next    : access_rec;
var ready   : boolean;
var fill_idle : boolean;
var east_full : boolean;
var o       : bank_t;
var c       : bank_t;
var b       : bucket_t;
var read_in : array [memory_t] of data_rec;
begin
  ready := pt_ready();
  fill_idle := fill_state = F_IDLE;
  compute_now := stall ? no_access() : compute_access();
  fill_now := fill_access();

  -- Port ownership
  assert fill_state = F_IDLE | copy_state = K_WAIT | copy_state = K_DONE
    "point write and deferral copy in one cycle";
  if compute_now.active & fill_now.active then
    assert compute_now.memory != fill_now.memory "compute and fill path on one memory port";
  end;

  -- Read data of the previous cycle, then this cycle's accesses
  for m: memory_t do
    read_in[m] := read_out[m];
  end;
  if !stall & capture.valid then
    if skid[capture.tag.memory].valid then
      assert skid[capture.tag.memory].tag = capture.tag "skid register holds other data";
      if capture_to_sum then sum_reg := skid[capture.tag.memory]; else point_reg := skid[capture.tag.memory]; end;
    else
      assert read_in[capture.tag.memory].valid
           & read_in[capture.tag.memory].tag = capture.tag
        "read data lost before capture";
      if capture_to_sum then sum_reg := read_in[capture.tag.memory]; else point_reg := read_in[capture.tag.memory]; end;
    end;
    skid[capture.tag.memory].valid := false;
    undefine skid[capture.tag.memory].tag;
    capture.valid := false;
    undefine capture.tag;
    undefine capture_to_sum;
  elsif stall & capture.valid then
    -- Read data that returns while compute is frozen is kept for the restart
    if !skid[capture.tag.memory].valid & read_in[capture.tag.memory].valid then
      if read_in[capture.tag.memory].tag = capture.tag then
        skid[capture.tag.memory] := read_in[capture.tag.memory];
      end;
    end;
  end;

  for m: memory_t do
    read_out[m].valid := false;
    undefine read_out[m].tag;
    if !((compute_now.active & compute_now.memory = m)
         | (fill_now.active & fill_now.memory = m)) then
      read_out[m] := read_in[m];
    end;
  end;
  if compute_now.active & !compute_now.write then
    read_out[compute_now.memory].valid := true;
    read_out[compute_now.memory].tag := current_tag(compute_now.memory, compute_now.address);
    capture.valid := true;
    capture.tag := read_out[compute_now.memory].tag;
    capture_to_sum := compute_now.memory = 0;
  end;

  -- Fill path and copy writes
  if fill_state = F_WRITE then
    if fill_target.memory = 0 then
      assert count[fill_target.address] = 0 "direct store over a bucket sum";
      count[fill_target.address] := 1;
    else
      bank[fill_target.memory - 1].entry[fill_target.address].written := true;
    end;
    write_word(fill_target);
    fill_state := F_IDLE;
    undefine fill_target;
  elsif fill_state = F_WAIT then
    fill_state := F_WRITE;
  end;

  if copy_state = K_WRITE then
    assert read_in[copy_source.memory].valid
         & read_in[copy_source.memory].tag = copy_source
      "deferred entry copied with wrong data";
    if copy_target.memory = 0 then
      assert count[copy_target.address] = 0 "copied store over a bucket sum";
      count[copy_target.address] := 1;
    else
      bank[copy_target.memory - 1].entry[copy_target.address].written := true;
    end;
    write_word(copy_target);
    copy_state := K_SCAN;
    copy_index := copy_index + 1;
    undefine copy_target;
    undefine copy_source;
  elsif copy_state = K_SCAN then
    c := computing_bank();
    copy_index := next_deferred(c, copy_index);
    if copy_index = bank[c].count then
      copy_state := K_DONE;
      undefine copy_index;
      o := other(c);
      if close_due(o) then
        close_batch(o);
      end;
    else
      assert bank[c].entry[copy_index].written "deferred entry copied before it was written";
      read_out[bank_memory(c)].valid := true;
      read_out[bank_memory(c)].tag := current_tag(bank_memory(c), copy_index);
      copy_source := read_out[bank_memory(c)].tag;
      copy_target := filter(bank[c].entry[copy_index].bucket);
      bank[c].entry[copy_index].kind := DONE;
      copy_state := K_WRITE;
    end;
  elsif copy_state = K_WAIT & fill_idle & computing_bank_exists() then
    copy_state := K_SCAN;
    copy_index := 0;
  end;

  -- East port
  if east_count > 0 & bk_ready then
    pop_beat();
  end;
  if !stall & staged > 0 then
    push_beat(send_parity, staged_beat);
    if staged_beat = 1 then
      send_parity := !send_parity;
      staged_beat := 0;
    else
      staged_beat := 1;
    end;
    staged := staged - 1;
  end;
  east_full := east_count = 2;
  assert !(bk_ready & east_full) "east port stalls while bk_ready is high";

  -- Compute sequencer
  if !stall then
    advance_compute(zero_dx, fill_idle);
  end;

  -- Point port
  if point != NO_BEAT & ready then
    if record_open then
      assert live < POINTS "point pool exhausted";
      live := live + 1;
      record_open := false;
      o := open_bank();
      b := record_bucket;
      undefine record_bucket;
      fill_target := filter(b);
      fill_state := F_WAIT;
      if close_due(o) then
        if bank[o].pairs >= bank[o].limit | bank[o].count = ENTRIES then
          assert bank[other(o)].state = IDLE "point closes a batch that cannot start";
        end;
        close_batch(o);
      end;
    else
      record_open := true;
      record_bucket := point;
    end;
  end;

  -- Flush command
  if flush_write then
    flush_pending := true;
  end;

  -- Flush closes the open batch in any cycle
  if flush_pending & has_open_bank() & !copying() then
    o := open_bank();
    if close_due(o) then
      close_batch(o);
    end;
  end;

  -- Global stall register for the next cycle
  compute_next := compute_access();
  fill_next := fill_access();
  stall := east_full
         | (compute_next.active & fill_next.active
            & compute_next.memory = fill_next.memory);
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  for b: bucket_t do
    stored[b] := false;
    count[b] := 0;
  end;
  for k: bank_t do
    empty_bank(k);
  end;
  bank[0].state := OPEN;
  bank[1].state := IDLE;
  limit := LIMIT_MAX;

  for m: memory_t do
    read_out[m].valid := false;
    undefine read_out[m].tag;
    skid[m].valid := false;
    undefine skid[m].tag;
  end;

  stall := false;
  phase := C_IDLE;
  undefine computing;
  undefine index;
  step := 0;
  capture.valid := false;
  undefine capture.tag;
  undefine capture_to_sum;
  sum_reg.valid := false;
  undefine sum_reg.tag;
  point_reg.valid := false;
  undefine point_reg.tag;

  staged := 0;
  staged_beat := 0;
  undefine east;
  east_count := 0;
  send_parity := false;
  sink_parity := false;
  sink_beat := 0;

  record_open := false;
  undefine record_bucket;
  fill_state := F_IDLE;
  undefine fill_target;
  copy_state := K_DONE;
  undefine copy_index;
  undefine copy_target;
  undefine copy_source;

  flush_pending := false;
  live := 0;
end;

-- =============================================================================
-- Clock
-- =============================================================================

-- The point input is the bucket index of a first beat, any index for a
-- later beat, or NO_BEAT when pt_valid is low
ruleset point: point_input_t; bk_ready: boolean; zero_dx: boolean;
        flush_write: boolean do
  rule "clock"
    (point = NO_BEAT | point = 0 | (!record_open & pt_ready()))
    & (point = NO_BEAT | record_open | live < POINTS)
    & (!zero_dx | (!stall & phase = C_FORWARD & step = 3 & index < bank[computing].count))
    & (!flush_write | (!flush_pending & phase != C_STREAM))
  ==>
  begin
    cycle(point, bk_ready, zero_dx, flush_write);
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one bank fills while the other computes"
  (bank[0].state = OPEN & (bank[1].state = IDLE | bank[1].state = COMPUTING))
  | (bank[1].state = OPEN & (bank[0].state = IDLE | bank[0].state = COMPUTING))
  | (bank[0].state = CLOSED & bank[1].state = COMPUTING)
  | (bank[1].state = CLOSED & bank[0].state = COMPUTING);

invariant "every accepted point is in exactly one place"
  place_count() = live;

invariant "stored flag matches the bucket memory"
  forall b: bucket_t do
    stored[b] = (count[b] > 0)
    | (fill_state != F_IDLE & fill_target.memory = 0 & fill_target.address = b)
    | (copy_state = K_WRITE & copy_target.memory = 0 & copy_target.address = b)
  end;

liveness "sequencer returns to idle"
  phase = C_IDLE & !copying() & fill_state = F_IDLE & staged = 0
  & east_count = 0 & !flush_pending & !record_open;

cover "read data caught in a skid register"
  exists m: memory_t do skid[m].valid end;

cover "east buffer full with compute frozen"
  east_count = 2 & stall & capture.valid;

cover "compute waits for a deferral copy on its bank port"
  stall & copy_state = K_SCAN & blocked_on(bank_memory(computing));

cover "compute waits for a direct store on the bucket memory"
  stall & fill_state = F_WRITE & blocked_on(0);

cover "pair entry found empty at the forward pass"
  phase = C_FORWARD & step = 3 & index < bank[computing].count
  & !stored[bank[computing].entry[index].bucket];
