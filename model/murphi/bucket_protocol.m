-- =============================================================================
-- bucket_protocol.m : collision filter, batch banks, flush and ring commands
-- =============================================================================

const
  BUCKETS   : 2;
  ENTRIES   : 3;
  POINTS    : 4;
  LIMIT_MAX : 2;

type
  bucket_t       : 0..BUCKETS-1;
  entry_t        : 0..ENTRIES-1;
  count_t        : 0..ENTRIES;
  bank_t         : 0..1;
  limit_t        : 1..LIMIT_MAX;
  point_t        : scalarset(POINTS);
  multiplicity_t : 0..2;
  point_set_t    : array [point_t] of multiplicity_t;

  kind_t       : enum { EMPTY, PAIR, DEFERRED, CHAINED, DONE };
  bank_state_t : enum { IDLE, OPEN, CLOSED, COMPUTING };
  phase_t      : enum { NONE, BODY, LAST };
  command_t    : enum { WRITE_LIMIT, WRITE_FLUSH };

  entry_rec : record
    kind   : kind_t;
    point  : point_t;
    bucket : bucket_t;
  end;

  bank_rec : record
    state     : bank_state_t;
    count     : count_t;
    pairs     : count_t;
    limit     : limit_t;
    inbatch   : array [bucket_t] of boolean;
    entry     : array [entry_t] of entry_rec;
    forward   : count_t;
    writeback : count_t;
    copy      : count_t;
    exception : count_t;
  end;

var
  -- Buckets
  stored : array [bucket_t] of boolean;
  sum    : array [bucket_t] of point_set_t;
  bank   : array [bank_t] of bank_rec;
  limit  : limit_t;

  -- Point record in progress
  record_phase  : phase_t;
  record_point  : point_t;
  record_bucket : bucket_t;
  record_window : boolean;

  -- Flush
  flush_pending : boolean;
  streaming     : boolean;
  stream_bucket : bucket_t;
  window        : boolean;
  flush_done    : boolean;

  -- Ring node and crossing
  ring_request   : boolean;
  ring_command   : command_t;
  ring_value     : limit_t;
  ring_ack_seen  : boolean;
  flush_accepted : boolean;
  snapshot_done  : boolean;
  compute_request_seen : boolean;
  compute_ack    : boolean;

  -- Checker
  live            : array [point_t] of boolean;
  point_bucket    : array [point_t] of bucket_t;
  point_window    : array [point_t] of boolean;
  command_pending : boolean;
  input_stopped   : boolean;

-- =============================================================================
-- Bank queries
-- =============================================================================

function other(k: bank_t): bank_t;
begin
  return 1 - k;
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

function copying(): boolean;
begin
  return exists k: bank_t do
    bank[k].state = COMPUTING & bank[k].copy < bank[k].count
  end;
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

function close_due(k: bank_t): boolean;
begin
  return bank[k].count > 0
       & (bank[k].pairs >= bank[k].limit
          | bank[k].count = ENTRIES
          | (flush_pending & record_phase = NONE));
end;

-- Last beat of a point that could close the open batch
function hold_last_beat(): boolean;
var k: bank_t;
begin
  k := open_bank();
  return (bank[k].pairs = limit_in_force(k) - 1 | bank[k].count = ENTRIES - 1)
       & bank[other(k)].state = COMPUTING;
end;

function ready_first_beat(): boolean;
begin
  return !flush_pending & !copying();
end;

function ready_last_beat(): boolean;
begin
  return !copying() & has_open_bank() & !hold_last_beat();
end;

-- =============================================================================
-- Checker
-- =============================================================================

function places(p: point_t): 0..BUCKETS*2+2*ENTRIES;
var n: 0..BUCKETS*2+2*ENTRIES;
begin
  n := 0;
  for b: bucket_t do
    n := n + sum[b][p];
  end;
  for k: bank_t do
    for e: entry_t do
      if (bank[k].entry[e].kind = PAIR | bank[k].entry[e].kind = DEFERRED
          | bank[k].entry[e].kind = CHAINED)
         & bank[k].entry[e].point = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure retire(p: point_t);
begin
  live[p] := false;
  undefine point_bucket[p];
  undefine point_window[p];
end;

-- Bucket record leaving on the east port
procedure send_sum(b: bucket_t);
begin
  for p: point_t do
    if sum[b][p] > 0 then
      assert sum[b][p] = 1 "point added twice into one sum";
      assert live[p] "record holds a point not accepted";
      assert point_bucket[p] = b "point in the sum of another bucket";
      assert point_window[p] = window "point of the next window in this window's sum";
      retire(p);
      sum[b][p] := 0;
    end;
  end;
end;

procedure send_point(p: point_t; b: bucket_t);
begin
  assert live[p] "exception point not accepted";
  assert point_bucket[p] = b "exception point of another bucket";
  assert point_window[p] = window "exception point of the next window";
  retire(p);
end;

-- =============================================================================
-- Collision filter
-- =============================================================================

procedure clear_entry(k: bank_t; e: entry_t);
begin
  bank[k].entry[e].kind := DONE;
  undefine bank[k].entry[e].point;
  undefine bank[k].entry[e].bucket;
end;

procedure start_computing(k: bank_t);
begin
  assert bank[other(k)].state = IDLE "bank starts computing while the other computes";
  bank[k].state := COMPUTING;
  bank[k].forward := 0;
  bank[k].writeback := 0;
  bank[k].copy := 0;
  bank[k].exception := 0;
  bank[other(k)].state := OPEN;
end;

procedure close_batch(k: bank_t);
begin
  if bank[other(k)].state = IDLE then
    start_computing(k);
  else
    bank[k].state := CLOSED;
  end;
end;

-- Filter decision, for a new point and for a copied deferred entry
procedure filter(p: point_t; b: bucket_t);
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
    bank[k].entry[e].point := p;
    bank[k].entry[e].bucket := b;
    bank[k].count := e + 1;
  elsif !stored[b] & !in_any_batch(b) then
    assert sum[b][p] = 0 "store into a bucket that holds the point";
    for q: point_t do
      assert sum[b][q] = 0 "direct store over a stored sum";
    end;
    sum[b][p] := 1;
    stored[b] := true;
  else
    assert bank[k].count < ENTRIES "pair entry with the bank full";
    e := bank[k].count;
    if e = 0 then
      bank[k].limit := limit;
    end;
    bank[k].entry[e].kind := PAIR;
    bank[k].entry[e].point := p;
    bank[k].entry[e].bucket := b;
    bank[k].count := e + 1;
    bank[k].pairs := bank[k].pairs + 1;
    bank[k].inbatch[b] := true;
    assert bank[k].pairs <= bank[k].limit "batch exceeds its limit";
  end;
end;

-- =============================================================================
-- Reset
-- =============================================================================

procedure empty_bank(k: bank_t);
begin
  bank[k].count := 0;
  bank[k].pairs := 0;
  undefine bank[k].limit;
  undefine bank[k].forward;
  undefine bank[k].writeback;
  undefine bank[k].copy;
  undefine bank[k].exception;
  for b: bucket_t do
    bank[k].inbatch[b] := false;
  end;
  for e: entry_t do
    bank[k].entry[e].kind := EMPTY;
    undefine bank[k].entry[e].point;
    undefine bank[k].entry[e].bucket;
  end;
end;

startstate "reset"
begin
  for b: bucket_t do
    stored[b] := false;
    for p: point_t do
      sum[b][p] := 0;
    end;
  end;
  for k: bank_t do
    empty_bank(k);
  end;
  bank[0].state := OPEN;
  bank[1].state := IDLE;
  limit := LIMIT_MAX;

  record_phase := NONE;
  undefine record_point;
  undefine record_bucket;
  undefine record_window;

  flush_pending := false;
  streaming := false;
  undefine stream_bucket;
  window := false;
  flush_done := false;

  ring_request := false;
  undefine ring_command;
  undefine ring_value;
  ring_ack_seen := false;
  flush_accepted := false;
  snapshot_done := false;
  compute_request_seen := false;
  compute_ack := false;

  for p: point_t do
    live[p] := false;
    undefine point_bucket[p];
    undefine point_window[p];
  end;
  command_pending := false;
  input_stopped := false;
end;

-- =============================================================================
-- Point port
-- =============================================================================

ruleset p: point_t; b: bucket_t do
  rule "first beat"
    !input_stopped & record_phase = NONE & !live[p] & ready_first_beat()
  ==>
  begin
    record_phase := BODY;
    record_point := p;
    record_bucket := b;

    -- A record begun after the FLUSH has arrived belongs to the next window
    record_window := flush_pending ? !window : window;
  end;
end;

-- pt_ready is registered, so other events can pass between this and the beat
rule "pt_ready for the last beat"
  record_phase = BODY & ready_last_beat()
==>
begin
  record_phase := LAST;
end;

rule "last beat"
  record_phase = LAST
==>
var p: point_t;
var b: bucket_t;
var k: bank_t;
begin
  p := record_point;
  b := record_bucket;
  assert has_open_bank() "point decided with no open batch";
  live[p] := true;
  point_bucket[p] := b;
  point_window[p] := record_window;
  record_phase := NONE;
  undefine record_point;
  undefine record_bucket;
  undefine record_window;

  k := open_bank();
  filter(p, b);
  if close_due(k) then
    if bank[k].pairs >= bank[k].limit | bank[k].count = ENTRIES then
      assert bank[other(k)].state = IDLE "point closes a batch that cannot start";
    end;
    close_batch(k);
  end;
end;

-- =============================================================================
-- Batch computation
-- =============================================================================

ruleset k: bank_t do

  rule "copy deferred entry"
    bank[k].state = COMPUTING & bank[k].copy < bank[k].count
  ==>
  var e: entry_t;
  var o: bank_t;
  begin
    e := bank[k].copy;
    if bank[k].entry[e].kind = DEFERRED then
      filter(bank[k].entry[e].point, bank[k].entry[e].bucket);
      clear_entry(k, e);
    end;
    bank[k].copy := bank[k].copy + 1;

    -- Close conditions are checked once when the copy ends
    o := other(k);
    if bank[k].copy = bank[k].count & close_due(o) then
      close_batch(o);
    end;
  end;

  rule "forward pass, pair"
    bank[k].state = COMPUTING & bank[k].forward < bank[k].count
  ==>
  var e: entry_t;
  var b: bucket_t;
  begin
    e := bank[k].forward;
    if bank[k].entry[e].kind = PAIR then
      b := bank[k].entry[e].bucket;
      if stored[b] then
        bank[k].entry[e].kind := CHAINED;
      else
        sum[b][bank[k].entry[e].point] := 1;
        stored[b] := true;
        clear_entry(k, e);
      end;
    end;
    bank[k].forward := bank[k].forward + 1;
  end;

  -- x2 = x1 or x2 = -x1, found when the forward pass reaches a pair
  rule "forward pass, exception"
    bank[k].state = COMPUTING & bank[k].forward < bank[k].count
    & bank[k].entry[bank[k].forward].kind = PAIR
    & stored[bank[k].entry[bank[k].forward].bucket]
  ==>
  var e: entry_t;
  var b: bucket_t;
  begin
    e := bank[k].forward;
    b := bank[k].entry[e].bucket;
    assert !streaming "exception record inside a flush stream";
    assert bank[k].exception <= e "exception records out of entry order";
    send_sum(b);
    send_point(bank[k].entry[e].point, b);
    stored[b] := false;
    clear_entry(k, e);
    bank[k].exception := e + 1;
    bank[k].forward := bank[k].forward + 1;
  end;

  rule "write-back"
    bank[k].state = COMPUTING & bank[k].forward = bank[k].count
    & bank[k].writeback < bank[k].count
  ==>
  var e: entry_t;
  var b: bucket_t;
  var p: point_t;
  begin
    e := bank[k].writeback;
    if bank[k].entry[e].kind = CHAINED then
      b := bank[k].entry[e].bucket;
      p := bank[k].entry[e].point;
      assert stored[b] "write-back into an empty bucket";
      sum[b][p] := sum[b][p] + 1;
      clear_entry(k, e);
    end;
    bank[k].writeback := bank[k].writeback + 1;
  end;

  rule "batch complete"
    bank[k].state = COMPUTING & bank[k].forward = bank[k].count
    & bank[k].writeback = bank[k].count & bank[k].copy = bank[k].count
  ==>
  var o: bank_t;
  begin
    for e: entry_t do
      assert bank[k].entry[e].kind = EMPTY | bank[k].entry[e].kind = DONE
        "entry left in a completed batch";
    end;
    empty_bank(k);
    bank[k].state := IDLE;
    o := other(k);
    if bank[o].state = CLOSED then
      start_computing(o);
    end;
  end;

end;

-- =============================================================================
-- Flush
-- =============================================================================

-- Evaluated in every cycle, because a flush can arrive when no entry is written
rule "flush closes the open batch"
  flush_pending & has_open_bank() & !copying()
  & close_due(open_bank())
==>
begin
  close_batch(open_bank());
end;

rule "stream starts"
  flush_pending & !streaming & record_phase = NONE
  & forall k: bank_t do
      bank[k].state = IDLE | (bank[k].state = OPEN & bank[k].count = 0)
    end
==>
begin
  for p: point_t do
    if live[p] then
      assert places(p) = 1 & exists b: bucket_t do sum[b][p] = 1 end
        "point still in a bank when the stream starts";
    end;
  end;
  streaming := true;
  stream_bucket := 0;
end;

rule "stream bucket"
  streaming
==>
begin
  if stored[stream_bucket] then
    send_sum(stream_bucket);
    stored[stream_bucket] := false;
  end;
  if stream_bucket = BUCKETS - 1 then
    for p: point_t do
      assert !(live[p] & point_window[p] = window) "window point missing from the flush";
    end;
    streaming := false;
    undefine stream_bucket;
    flush_pending := false;
    window := !window;
    flush_done := !flush_done;
  else
    stream_bucket := stream_bucket + 1;
  end;
end;

-- =============================================================================
-- Ring commands
-- =============================================================================

ruleset v: limit_t do
  rule "ring writes LIMIT"
    !input_stopped & !ring_request & !ring_ack_seen
  ==>
  begin
    assert !command_pending "command accepted while another is crossing";
    ring_request := true;
    ring_command := WRITE_LIMIT;
    ring_value := v;
    command_pending := true;
  end;
end;

-- A write while a command crosses is refused busy and leaves no trace
rule "ring writes FLUSH"
  !input_stopped & !ring_request & !ring_ack_seen
  & flush_accepted = snapshot_done
==>
begin
  assert !command_pending "command accepted while another is crossing";
  ring_request := true;
  ring_command := WRITE_FLUSH;
  undefine ring_value;
  command_pending := true;
  flush_accepted := !flush_accepted;
end;

rule "request reaches compute"
  compute_request_seen != ring_request
==>
begin
  compute_request_seen := ring_request;
end;

-- A new LIMIT waits while pt_ready is up for a last beat, because the hold
-- of that beat was decided from the old value
rule "compute takes command"
  compute_request_seen & !compute_ack
  & !(ring_command = WRITE_LIMIT & record_phase = LAST)
==>
begin
  assert command_pending "command carried out twice";
  if ring_command = WRITE_LIMIT then
    limit := ring_value;
  else
    assert !flush_pending "flush arrives while a flush runs";
    flush_pending := true;
  end;
  command_pending := false;
  compute_ack := true;
end;

rule "compute drops ack"
  !compute_request_seen & compute_ack
==>
begin
  compute_ack := false;
end;

rule "ack reaches ring"
  ring_ack_seen != compute_ack
==>
begin
  ring_ack_seen := compute_ack;
end;

rule "ring drops request"
  ring_request & ring_ack_seen
==>
begin
  ring_request := false;
  undefine ring_command;
  undefine ring_value;
end;

rule "status snapshot"
  snapshot_done != flush_done
==>
begin
  snapshot_done := flush_done;
end;

-- =============================================================================
-- Input stop
-- =============================================================================

function quiet(): boolean;
begin
  return record_phase = NONE & !flush_pending & !command_pending
       & !ring_request & !ring_ack_seen & !compute_ack & !compute_request_seen
       & forall k: bank_t do bank[k].state = IDLE | bank[k].state = OPEN end;
end;

rule "input stops"
  !input_stopped
==>
begin
  input_stopped := true;
end;

rule "input resumes"
  input_stopped & quiet()
==>
begin
  input_stopped := false;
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
  forall p: point_t do
    places(p) = (live[p] ? 1 : 0)
  end;

invariant "stored flag matches the bucket sum"
  forall b: bucket_t do
    stored[b] = exists p: point_t do sum[b][p] > 0 end
  end;

invariant "no batch exceeds its limit"
  forall k: bank_t do
    bank[k].count = 0 | bank[k].pairs <= bank[k].limit
  end;

invariant "in-batch flag set exactly for pair buckets"
  forall k: bank_t do
    forall b: bucket_t do
      bank[k].inbatch[b] = exists e: entry_t do
        (bank[k].entry[e].kind = PAIR | bank[k].entry[e].kind = CHAINED)
        & bank[k].entry[e].bucket = b
      end
      | (bank[k].state = COMPUTING & bank[k].inbatch[b])
    end
  end;

liveness "engine goes quiet once input stops"
  input_stopped & quiet();

-- Sequences that must be reachable
cover "pair entry finds its bucket empty"
  exists k: bank_t do
    bank[k].state = COMPUTING & bank[k].forward < bank[k].count
    & bank[k].entry[bank[k].forward].kind = PAIR
    & !stored[bank[k].entry[bank[k].forward].bucket]
  end;

cover "point waits deferred behind a pair for an emptied bucket"
  exists b: bucket_t do
    !stored[b] & exists k: bank_t do
      bank[k].state = COMPUTING & bank[k].inbatch[b]
      & bank[other(k)].inbatch[b]
      & exists e: entry_t do
          bank[other(k)].entry[e].kind = DEFERRED & bank[other(k)].entry[e].bucket = b
        end
    end
  end;

cover "deferred entry copied while the forward pass runs"
  exists k: bank_t do
    bank[k].state = COMPUTING & bank[k].copy > 0 & bank[k].forward < bank[k].count
  end;

cover "batch closes at the end of a copy"
  !flush_pending & exists k: bank_t do bank[k].state = CLOSED end;

cover "point in mid-record while a flush drains"
  flush_pending & record_phase = BODY
  & exists k: bank_t do bank[k].state = COMPUTING end;
