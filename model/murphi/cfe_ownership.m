-- SIZES
-- One stream bank of two rows shared by two guests is the smallest table on
-- which the two lanes of a pair conflict and a ring write meets a lookup.
-- Three credits let a pair wait at cmd_ while a younger command is looked up.
-- Four ran past the five-minute limit.
const
  GUESTS: 2;
  STREAMS: 2;           -- rows of the one bank
  CREDITS: 3;           -- commands past dispatch, and output queue entries
  WAIT_LIMIT: 2;        -- cycles in decode: one for a ring write, one for a conflict

type
  guest_t: scalarset(GUESTS);
  stream_t: scalarset(STREAMS);
  lane_t: 0..1;
  order_t: 0..CREDITS-1;
  word_t: array [guest_t] of boolean;
  left_t: array [guest_t] of 0..2;

  -- Fields are undefined once a stage no longer needs them
  command_t: record
    guest: guest_t;     -- dispatching guest, checked against the pair register
    order: order_t;     -- commands of its guest ahead of it that have not left
    lookup: boolean;    -- false for a command that traps in decode
    stream: stream_t;   -- up to the bank read
    expected: boolean;  -- owner bit in the bank when its read was granted
    legal: boolean;     -- verdict
    early: boolean;     -- looked up before the latest ring write was performed
  end;

  slot_t: record
    valid: boolean;
    command: command_t;
  end;

  pair_t: array [lane_t] of slot_t;

  ring_t: enum { IDLE, DECODE, EXECUTE, WRITE_REQUEST, WRITE_ACK };

var
  -- guest state
  stopped: array [guest_t] of boolean;

  -- lanes
  lane_ready: boolean;
  decode: pair_t;
  decode_guest: guest_t;
  decode_wait: 0..WAIT_LIMIT;
  bank_read: pair_t;
  read_guest: guest_t;
  bank_return: pair_t;
  return_guest: guest_t;
  verdict: pair_t;
  verdict_guest: guest_t;

  -- bitmap bank
  bank: array [stream_t] of word_t;
  bank_read_last: boolean;
  bank_data: word_t;    -- macro output, valid in the cycle after a read
  bank_word: word_t;    -- register beside the bank

  -- retire
  queue: array [0..CREDITS-1] of command_t;
  queue_used: 0..CREDITS;
  output: pair_t;       -- cmd_ flops

  -- ring write and barrier
  ring: ring_t;
  write_pending: boolean;
  write_row: stream_t;
  write_word: word_t;
  write_done: boolean;
  barrier_delay: array [0..1] of boolean;
  barrier_waiting: boolean;
  barrier_distance: -2..CREDITS;
  write_ack: boolean;

-- HELPERS
procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.command;
end;

procedure clear_pair(var pair: pair_t);
begin
  for l: lane_t do
    clear_slot(pair[l]);
  end;
end;

function pair_empty(pair: pair_t): boolean;
begin
  return !pair[0].valid & !pair[1].valid;
end;

function pair_size(pair: pair_t): 0..2;
begin
  return (pair[0].valid ? 1 : 0) + (pair[1].valid ? 1 : 0);
end;

function pair_guest_size(pair: pair_t; g: guest_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for l: lane_t do
    if pair[l].valid then
      if pair[l].command.guest = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Commands kept at retire that have not yet left at cmd_
function waiting_total(): 0..CREDITS;
begin
  return pair_size(output) + queue_used;
end;

function guest_waiting(g: guest_t): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := pair_guest_size(output, g);
  for i := 0 to CREDITS - 1 do
    if i < queue_used then
      if queue[i].guest = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Commands between dispatch and cmd_, which is what the credits cover
function flight_total(): 0..CREDITS;
begin
  return pair_size(decode) + pair_size(bank_read) + pair_size(bank_return)
         + pair_size(verdict) + waiting_total();
end;

function guest_flight(g: guest_t): 0..CREDITS;
begin
  return pair_guest_size(decode, g) + pair_guest_size(bank_read, g)
         + pair_guest_size(bank_return, g) + pair_guest_size(verdict, g)
         + guest_waiting(g);
end;

procedure mark_pair(var pair: pair_t);
begin
  for l: lane_t do
    if pair[l].valid then
      pair[l].command.early := true;
    end;
  end;
end;

procedure shift_pair(var pair: pair_t; left: left_t);
begin
  for l: lane_t do
    if pair[l].valid then
      assert pair[l].command.order >= left[pair[l].command.guest]
        "order: a command left at cmd_ ahead of an older one of its guest";
      pair[l].command.order := pair[l].command.order - left[pair[l].command.guest];
    end;
  end;
end;

function early_in_pair(pair: pair_t): boolean;
begin
  for l: lane_t do
    if pair[l].valid then
      if pair[l].command.early then
        return true;
      end;
    end;
  end;
  return false;
end;

function early_in_flight(): boolean;
begin
  if early_in_pair(bank_read) | early_in_pair(bank_return) | early_in_pair(verdict)
     | early_in_pair(output) then
    return true;
  end;
  for i := 0 to CREDITS - 1 do
    if i < queue_used then
      if queue[i].early then
        return true;
      end;
    end;
  end;
  return false;
end;

function late_in_flight(): boolean;
begin
  for l: lane_t do
    if bank_read[l].valid then
      if bank_read[l].command.lookup & !bank_read[l].command.early then
        return true;
      end;
    end;
    if bank_return[l].valid then
      if bank_return[l].command.lookup & !bank_return[l].command.early then
        return true;
      end;
    end;
    if verdict[l].valid then
      if verdict[l].command.lookup & !verdict[l].command.early then
        return true;
      end;
    end;
    if output[l].valid then
      if !output[l].command.early then
        return true;
      end;
    end;
  end;
  return false;
end;

function decode_conflict(): boolean;
begin
  if decode[0].valid & decode[1].valid then
    if decode[0].command.lookup & decode[1].command.lookup then
      return decode[0].command.stream != decode[1].command.stream;
    end;
  end;
  return false;
end;

-- CORE CYCLE
-- One call is one core_clk edge, with dispatch's offer and cmd_ready as the
-- inputs of the cycle.
procedure core_cycle(offer: pair_t; ready: boolean);
var
  offer_conflict: boolean;
  take: boolean;
  lookup: array [lane_t] of boolean;
  hit: array [lane_t] of boolean;
  grant: array [lane_t] of boolean;
  conflict: boolean;
  empties: boolean;
  write_ready: boolean;
  write_accept: boolean;
  next_valid: array [lane_t] of boolean;
  next_conflict: boolean;
  lane_ready_next: boolean;
  reads: boolean;
  read_row: stream_t;
  left: left_t;
  leave_count: 0..2;
  output_free: boolean;
  guest_stopped: boolean;
  lane_trap: array [lane_t] of boolean;
  lane_keep: array [lane_t] of boolean;
  line: array [0..CREDITS+1] of command_t;
  line_used: 0..CREDITS+2;
  load: 0..2;
  owned: boolean;
  finish: boolean;
begin
  take := lane_ready & offer[0].valid;
  offer_conflict := false;
  if offer[0].valid & offer[1].valid then
    if offer[0].command.lookup & offer[1].command.lookup then
      offer_conflict := offer[0].command.stream != offer[1].command.stream;
    end;
  end;

  -- STAGE 2 ARBITER
  -- The ring write wins the bank, lane 0 goes before lane 1, and lane 1
  -- never passes a lane 0 that waits.
  for l: lane_t do
    lookup[l] := decode[l].valid & decode[l].command.lookup;
    hit[l] := write_pending & lookup[l];
  end;
  conflict := decode_conflict();
  grant[0] := decode[0].valid & !hit[0];
  grant[1] := decode[1].valid & !hit[1] & (!decode[0].valid | (grant[0] & !conflict));
  empties := (!decode[0].valid | grant[0]) & (!decode[1].valid | grant[1]);
  assert !lane_ready | empties "lane_ready high while a lane waits in decode, so the lane is lost";
  assert empties | decode_wait < WAIT_LIMIT "a lane waits in decode longer than a ring write and a conflict";

  write_ready := !write_pending & !(decode[0].valid & decode[1].valid & conflict);
  write_accept := ring = WRITE_REQUEST & write_ready;

  -- Ready is raised only for a cycle in which decode is known to empty
  next_valid[0] := take | (decode[0].valid & !grant[0]);
  if take then
    next_valid[1] := offer[1].valid;
    next_conflict := offer_conflict;
  else
    next_valid[1] := decode[1].valid & !grant[1];
    next_conflict := conflict;
  end;
  lane_ready_next := !(next_valid[0] & next_valid[1] & next_conflict)
                     & !(write_accept & (next_valid[0] | next_valid[1]));

  -- BANK PINS
  -- The write takes the bank. Otherwise lane 0's row goes first, and a lane
  -- that stalls still drives its row, which nothing takes.
  reads := false;
  if !write_pending then
    if lookup[0] then
      reads := true;
      read_row := decode[0].command.stream;
    elsif lookup[1] then
      reads := true;
      read_row := decode[1].command.stream;
    end;
  end;

  -- Every command looked up before this cycle is early for the write
  if write_pending then
    mark_pair(bank_read);
    mark_pair(bank_return);
    mark_pair(verdict);
    mark_pair(output);
    for i := 0 to CREDITS - 1 do
      if i < queue_used then
        queue[i].early := true;
      end;
    end;
  end;

  -- COMMAND OUTPUT
  for h: guest_t do
    left[h] := 0;
  end;
  leave_count := 0;
  if output[0].valid & ready then
    assert output[0].command.order = 0 "order: command leaves ahead of an older one of its guest";
    left[output[0].command.guest] := 1;
    leave_count := 1;
    if output[1].valid then
      assert output[1].command.order = left[output[1].command.guest]
        "order: command leaves ahead of an older one of its guest";
      left[output[1].command.guest] := left[output[1].command.guest] + 1;
      leave_count := 2;
    end;
  end;
  output_free := !output[0].valid | ready;

  -- RETIRE
  -- A verdict of a stopped guest is discarded, and lane 1 goes with a lane 0
  -- that traps.
  guest_stopped := false;
  if !pair_empty(verdict) then
    guest_stopped := stopped[verdict_guest];
  end;
  for l: lane_t do
    lane_trap[l] := false;
    lane_keep[l] := false;
    if verdict[l].valid then
      assert verdict[l].command.guest = verdict_guest "data: verdict carries another guest's command";
      if !guest_stopped & !(l = 1 & lane_trap[0]) then
        assert verdict[l].command.order = guest_waiting(verdict_guest) + ((l = 1 & lane_keep[0]) ? 1 : 0)
          "order: command retires ahead of an older one of its guest";
        lane_trap[l] := !verdict[l].command.legal;
        lane_keep[l] := verdict[l].command.legal;
      end;
    end;
  end;
  if lane_trap[0] | lane_trap[1] then
    stopped[verdict_guest] := true;
  end;

  -- Queue first, then this cycle's kept commands, all in order
  line_used := 0;
  for i := 0 to CREDITS - 1 do
    if i < queue_used then
      line[line_used] := queue[i];
      line_used := line_used + 1;
    end;
  end;
  for l: lane_t do
    if lane_keep[l] then
      line[line_used] := verdict[l].command;
      undefine line[line_used].lookup;
      undefine line[line_used].legal;
      line_used := line_used + 1;
    end;
  end;
  load := 0;
  if output_free then
    load := (line_used > 2) ? 2 : line_used;
    clear_pair(output);
    for l: lane_t do
      if l < load then
        output[l].valid := true;
        output[l].command := line[l];
      end;
    end;
  end;
  assert line_used - load <= CREDITS "output queue overflows";
  undefine queue;
  queue_used := line_used - load;
  for i := 0 to CREDITS - 1 do
    if i < queue_used then
      queue[i] := line[i + load];
    end;
  end;

  -- STAGE 4 RETURN
  -- Bit select of the pair's guest in the register beside the bank
  clear_pair(verdict);
  undefine verdict_guest;
  if !pair_empty(bank_return) then
    verdict_guest := return_guest;
  end;
  for l: lane_t do
    if bank_return[l].valid then
      verdict[l] := bank_return[l];
      assert verdict[l].command.guest = return_guest "data: return stage carries another guest's command";
      if verdict[l].command.lookup then
        assert !isundefined(bank_word[return_guest]) "data: return stage finds its bank register not loaded";
        owned := bank_word[return_guest];
        assert owned = verdict[l].command.expected
          "data: lookup returns another word than the bank held when its read was granted";
        verdict[l].command.legal := owned;
      else
        verdict[l].command.legal := false;
      end;
      undefine verdict[l].command.expected;
    end;
  end;

  -- STAGE 3 BANK READ
  bank_return := bank_read;
  undefine return_guest;
  if !pair_empty(bank_read) then
    return_guest := read_guest;
  end;

  clear_pair(bank_read);
  undefine read_guest;
  for l: lane_t do
    if grant[l] then
      bank_read[l] := decode[l];
      read_guest := decode_guest;
      if decode[l].command.lookup then
        bank_read[l].command.expected := bank[decode[l].command.stream][decode[l].command.guest];
      end;
      undefine bank_read[l].command.stream;
    end;
  end;

  -- STAGE 1 DECODE
  if lane_ready then
    decode := offer;
    undefine decode_guest;
    undefine decode_wait;
    if take then
      decode_guest := offer[0].command.guest;
      decode_wait := 0;
    end;
  else
    for l: lane_t do
      if grant[l] then
        clear_slot(decode[l]);
      end;
    end;
    if pair_empty(decode) then
      undefine decode_guest;
      undefine decode_wait;
    else
      decode_wait := decode_wait + 1;
    end;
  end;
  lane_ready := lane_ready_next;

  -- BITMAP BANK
  undefine bank_word;
  if bank_read_last then
    bank_word := bank_data;
  end;
  undefine bank_data;
  if reads then
    bank_data := bank[read_row];
  end;
  bank_read_last := reads;
  if write_pending then
    bank[write_row] := write_word;
    undefine write_row;
    undefine write_word;
  end;

  -- BARRIER
  -- The mark is the count of commands kept up to two cycles after
  -- write_done, which covers the verdicts of every read granted before the
  -- write. Only the distance from the mark to the count of commands that have
  -- left is held here, as the difference of the two running counts.
  assert !write_done | (!barrier_waiting & !barrier_delay[0] & !barrier_delay[1])
    "a second ring write is performed while the barrier of the first waits";
  finish := ring = WRITE_ACK & write_ack;
  write_ack := false;
  if barrier_delay[1] then
    barrier_waiting := true;
    barrier_distance := waiting_total();
  elsif barrier_waiting & barrier_distance <= 0 then
    barrier_waiting := false;
    undefine barrier_distance;
    write_ack := true;
  elsif barrier_waiting then
    barrier_distance := barrier_distance - leave_count;
  end;
  barrier_delay[1] := barrier_delay[0];
  barrier_delay[0] := write_done;
  write_done := write_pending;
  write_pending := write_accept;

  -- RING ENGINE
  switch ring
  case DECODE:
    ring := EXECUTE;
  case EXECUTE:
    ring := WRITE_REQUEST;
  case WRITE_REQUEST:
    if write_accept then
      ring := WRITE_ACK;
    end;
  case WRITE_ACK:
    if finish then
      ring := IDLE;
    end;
  end;

  -- Orders count from the next command to leave
  shift_pair(decode, left);
  shift_pair(bank_read, left);
  shift_pair(bank_return, left);
  shift_pair(verdict, left);
  shift_pair(output, left);
  for i := 0 to CREDITS - 1 do
    if i < queue_used then
      assert queue[i].order >= left[queue[i].guest]
        "order: a command left at cmd_ ahead of an older one of its guest";
      queue[i].order := queue[i].order - left[queue[i].guest];
    end;
  end;

  -- OWNERSHIP
  if finish then
    assert !early_in_flight()
      "ownership: a command looked up before the write is still in flight when the write is answered";
  end;
end;

-- RESET
-- The bitmap clear has ended, so every word is zero and lane_ready is high.
startstate
begin
  for g: guest_t do
    stopped[g] := false;
  end;
  lane_ready := true;
  clear_pair(decode);
  undefine decode_guest;
  undefine decode_wait;
  clear_pair(bank_read);
  undefine read_guest;
  clear_pair(bank_return);
  undefine return_guest;
  clear_pair(verdict);
  undefine verdict_guest;
  for s: stream_t do
    for g: guest_t do
      bank[s][g] := false;
    end;
  end;
  bank_read_last := false;
  undefine bank_data;
  undefine bank_word;
  undefine queue;
  queue_used := 0;
  clear_pair(output);
  ring := IDLE;
  write_pending := false;
  undefine write_row;
  undefine write_word;
  write_done := false;
  barrier_delay[0] := false;
  barrier_delay[1] := false;
  barrier_waiting := false;
  undefine barrier_distance;
  write_ack := false;
end;

-- RING REQUESTS
-- A request reaches the ring engine between two edges. An ownership write
-- then spends a cycle in decode and one in execute before it asks the lookup.
rule "ownership write request"
  ring = IDLE
==>
begin
  ring := DECODE;
end;

-- The written word matters only from the cycle that performs the write, so it
-- is chosen there: guest first gets bit mine and every other guest bit others.
ruleset row: stream_t; first: guest_t; mine: boolean; others: boolean do
  rule "ownership write data"
    write_pending & isundefined(write_row)
  ==>
  begin
    write_row := row;
    for h: guest_t do
      write_word[h] := (h = first) ? mine : others;
    end;
  end;
end;

-- Resume is granted only with nothing of the guest in flight. It does not
-- touch the lanes, so it takes effect at once.
ruleset g: guest_t do
  rule "resume"
    ring = IDLE & stopped[g] & guest_flight(g) = 0
  ==>
  begin
    stopped[g] := false;
  end;
end;

-- CLOCK
rule "core cycle"
  !write_pending | !isundefined(write_row)
==>
var none: pair_t;
begin
  clear_pair(none);
  core_cycle(none, true);
end;

rule "core cycle, cmd_ready low"
  output[0].valid & (!write_pending | !isundefined(write_row))
==>
var none: pair_t;
begin
  clear_pair(none);
  core_cycle(none, false);
end;

-- A pair is two consecutive commands of one guest. A lane with lookup false
-- traps in decode and has no stream, so its stream parameter is tied to the
-- other lane's to avoid repeating the same offer.
ruleset g: guest_t; count: 1..2; lookup_0: boolean; stream_0: stream_t;
        lookup_1: boolean; stream_1: stream_t; ready: boolean do
  rule "core cycle with a dispatch"
    lane_ready
    & (ready | output[0].valid)
    & (!write_pending | !isundefined(write_row))
    & (count = 2 | (!lookup_1 & stream_1 = stream_0))
    & (lookup_0 | stream_0 = stream_1)
    & !stopped[g]
    & flight_total() + count <= CREDITS
  ==>
  var offer: pair_t;
  begin
    clear_pair(offer);
    for l: lane_t do
      if l < count then
        offer[l].valid := true;
        offer[l].command.guest := g;
        offer[l].command.order := guest_flight(g) + l;
        offer[l].command.lookup := (l = 0) ? lookup_0 : lookup_1;
        if offer[l].command.lookup then
          offer[l].command.stream := (l = 0) ? stream_0 : stream_1;
        end;
        offer[l].command.early := false;
      end;
    end;
    core_cycle(offer, ready);
  end;
end;

-- PROPERTIES
invariant "credits cover every command past dispatch"
  flight_total() <= CREDITS;

-- Each case below must be reached, or the run fails
cover "a ring write stalls a lookup in decode"
  write_pending & ((decode[0].valid & decode[0].command.lookup) | (decode[1].valid & decode[1].command.lookup));

cover "a conflicting pair waits behind a ring write"
  write_pending & decode_conflict();

cover "lane 1 waits alone after its pair split"
  !decode[0].valid & decode[1].valid;

cover "lookups from before and after the write are in flight together"
  ring = WRITE_ACK & early_in_flight() & late_in_flight();

cover "the barrier waits on cmd_ready"
  barrier_waiting & output[0].valid & output[0].command.early;

cover "a stopped guest still has verdicts to discard"
  exists g: guest_t do stopped[g] & pair_guest_size(verdict, g) > 0 end;

cover "an ownership write is answered"
  ring = WRITE_ACK & write_ack;

liveness "everything in flight drains and the ring engine is idle"
  pair_empty(decode) & pair_empty(bank_read) & pair_empty(bank_return) & pair_empty(verdict)
  & queue_used = 0 & pair_empty(output) & ring = IDLE & !write_pending & !write_done
  & !barrier_delay[0] & !barrier_delay[1] & !barrier_waiting & !write_ack;
