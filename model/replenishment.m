const
  QUEUE_COUNT: 2;
  SIZED_QUEUES: 2;
  WINDOW: 3 * SIZED_QUEUES + 1;
  HEAD_SLOTS: 3 * SIZED_QUEUES + 2;
  DEMAND_DEPTH: 2 * SIZED_QUEUES;
  CELLS_PER_BLOCK: 4;
  BEATS_PER_BLOCK: 8;

  -- cycles from the pick to dram_rd_req_valid, and from a beat 0 at the port
  -- to its head bank write when that cycle is even
  REQUEST_DELAY: 2;
  FILL_DELAY: 2;

  -- controller read latency, dram_rd_req_valid to the first dram_rd_valid
  LATENCY_MIN: 1;
  LATENCY_MAX: 4;
  CHECK_NO_MISS: false;

  HOLD_LIMIT: 16;
  READS_IN_FLIGHT: 3;
  FILLS_IN_FLIGHT: 2;
  AGE_MAX: REQUEST_DELAY + LATENCY_MAX;
  NONE: QUEUE_COUNT;

type
  Queue: 0..QUEUE_COUNT - 1;
  Choice: 0..QUEUE_COUNT;
  Position: 0..CELLS_PER_BLOCK - 1;

  Entry: record
    valid: boolean;
    queue: Queue;
    position: Position;
  end;

  Read: record
    queue: Queue;
    age: 0..AGE_MAX;
  end;

  Fill: record
    valid: boolean;
    queue: Queue;
    position: Position;
    wait: 0..FILL_DELAY;
  end;

var
  phase: 0..1;
  pick_wait: 0..3;

  -- scheduler
  requestable: array [Queue] of 0..CELLS_PER_BLOCK;
  request_counter: array [Queue] of Position;
  incoming: Entry;
  window: array [0..WINDOW - 1] of Entry;
  demand_count: 0..DEMAND_DEPTH;
  demands: array [0..DEMAND_DEPTH - 1] of Queue;
  leave: Entry;
  pick_valid: boolean;
  held_slots: 0..HOLD_LIMIT;

  -- signed count per queue, the reference for the demand FIFO
  signed_count: array [Queue] of -(WINDOW + 1)..2 * CELLS_PER_BLOCK;

  -- reads and returns
  read_count: 0..READS_IN_FLIGHT;
  reads: array [0..READS_IN_FLIGHT - 1] of Read;
  return_active: boolean;
  return_queue: Queue;
  return_beat: 0..BEATS_PER_BLOCK - 1;
  fills: array [0..FILLS_IN_FLIGHT - 1] of Fill;

  -- head cache
  free_count: 0..HEAD_SLOTS;
  head_used: 0..HEAD_SLOTS;
  head_count: array [Queue] of 0..HEAD_SLOTS;
  head_cells: array [Queue] of array [0..HEAD_SLOTS - 1] of Position;
  claimed: array [Queue] of 0..HEAD_SLOTS;
  cell_ready: array [Queue] of boolean;
  head_room: boolean;
  readout_first: Entry;
  readout_second: Entry;

procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  undefine e.queue;
  undefine e.position;
end;

procedure clear_fill(var f: Fill);
begin
  f.valid := false;
  undefine f.queue;
  undefine f.position;
  undefine f.wait;
end;

-- The signed-count rule: an entry is uncovered while its queue's signed count
-- is at most minus the number of entries of that queue from it to the youngest.
function oldest_uncovered(): Choice;
var younger: array [Queue] of 0..WINDOW;
    oldest: Choice;
begin
  for q: Queue do
    younger[q] := 0;
  end;
  oldest := NONE;
  for i := WINDOW - 1 to 0 by -1 do
    if window[i].valid then
      alias q: window[i].queue do
        younger[q] := younger[q] + 1;
        if younger[q] <= -signed_count[q] then
          oldest := q;
        endif;
      end;
    endif;
  end;
  return oldest;
end;

function holding(): boolean;
begin
  return window[0].valid & !cell_ready[window[0].queue];
end;

startstate
begin
  phase := 0;
  pick_wait := 0;
  for q: Queue do
    requestable[q] := 0;
    request_counter[q] := 0;
    signed_count[q] := 0;
    head_count[q] := 0;
    undefine head_cells[q];
    claimed[q] := 0;
    cell_ready[q] := false;
  end;
  clear_entry(incoming);
  for i := 0 to WINDOW - 1 do
    clear_entry(window[i]);
  end;
  demand_count := 0;
  undefine demands;
  clear_entry(leave);
  pick_valid := false;
  held_slots := 0;

  read_count := 0;
  undefine reads;
  return_active := false;
  undefine return_queue;
  return_beat := 0;
  for i := 0 to FILLS_IN_FLIGHT - 1 do
    clear_fill(fills[i]);
  end;

  free_count := HEAD_SLOTS;
  head_used := 0;
  head_room := true;
  clear_entry(readout_first);
  clear_entry(readout_second);
end;

-- One rule firing is one clock cycle. The egress scheduler may offer a request
-- in the first cycle of a slot while dq_ready is high, a credit may arrive for a
-- queue with nothing requestable, and the controller starts its next return
-- anywhere within the latency range.
ruleset request: Choice; credit: Choice; start: boolean do
  rule "cycle"
    (request = NONE | phase = 0 & !incoming.valid)
    & (credit = NONE | requestable[credit] = 0)
    & (!start | !return_active & read_count > 0
                & reads[0].age >= REQUEST_DELAY + LATENCY_MIN)
    & (start | return_active | read_count = 0 | reads[0].age < AGE_MAX)
  ==>
  var next_leave: Entry;
      next_pick: boolean;
      placed: boolean;
  begin
    -- head: bank write of a returned cell
    for i := 0 to FILLS_IN_FLIGHT - 1 do
      if fills[i].valid & fills[i].wait = 0 then
        if head_used = HEAD_SLOTS then
          error "a pick overfilled the head cache";
        endif;
        alias q: fills[i].queue do
          head_cells[q][head_count[q]] := fills[i].position;
          head_count[q] := head_count[q] + 1;
        end;
        head_used := head_used + 1;
        clear_fill(fills[i]);
      endif;
    end;

    -- head: second beat read, slot freed
    if readout_second.valid then
      alias q: readout_second.queue do
        if head_cells[q][0] != readout_second.position then
          error "readout returns a cell out of order";
        endif;
        for i := 0 to HEAD_SLOTS - 2 do
          if i + 1 < head_count[q] then
            head_cells[q][i] := head_cells[q][i + 1];
          endif;
        end;
        undefine head_cells[q][head_count[q] - 1];
        head_count[q] := head_count[q] - 1;
        claimed[q] := claimed[q] - 1;
      end;
      head_used := head_used - 1;
      free_count := free_count + 1;
    endif;
    readout_second := readout_first;

    -- head: a leave claims a cell, first beat read next cycle
    if leave.valid then
      if head_count[leave.queue] <= claimed[leave.queue] then
        error "a leave finds no cell";
      endif;
      claimed[leave.queue] := claimed[leave.queue] + 1;
    endif;
    readout_first := leave;

    -- head: a pick reserves four slots
    if pick_valid then
      free_count := free_count - CELLS_PER_BLOCK;
    endif;

    -- sched: pick in the first cycle of a slot, four slots after the previous pick
    next_pick := false;
    if phase = 0 & pick_wait = 0 & demand_count > 0 & head_room then
      alias q: demands[0] do
        if oldest_uncovered() != q then
          error "pick differs from the signed-count rule";
        endif;
        signed_count[q] := signed_count[q] + CELLS_PER_BLOCK;
        assert read_count < READS_IN_FLIGHT "too many reads in flight";
        reads[read_count].queue := q;
        reads[read_count].age := 0;
        read_count := read_count + 1;
      end;
      for i := 0 to DEMAND_DEPTH - 2 do
        if i + 1 < demand_count then
          demands[i] := demands[i + 1];
        endif;
      end;
      undefine demands[demand_count - 1];
      demand_count := demand_count - 1;
      next_pick := true;
      pick_wait := 3;
    elsif phase = 0 & pick_wait > 0 then
      pick_wait := pick_wait - 1;
    endif;

    -- sched: shift at the end of the slot unless the leaving entry misses
    clear_entry(next_leave);
    if phase = 1 then
      if holding() then
        if CHECK_NO_MISS then
          error "an entry misses within the tolerated latency";
        endif;
        if held_slots = HOLD_LIMIT - 1 then
          error "a hold does not end";
        endif;
        held_slots := held_slots + 1;
      else
        held_slots := 0;
        next_leave := window[0];
        for i := 0 to WINDOW - 2 do
          window[i] := window[i + 1];
        end;
        window[WINDOW - 1] := incoming;
        if incoming.valid then
          alias q: incoming.queue do
            signed_count[q] := signed_count[q] - 1;
            if incoming.position = 0 then
              assert demand_count < DEMAND_DEPTH "demand FIFO overflow";
              demands[demand_count] := q;
              demand_count := demand_count + 1;
            endif;
          end;
        endif;
        clear_entry(incoming);
      endif;
    endif;

    -- sched: request port, where a request beyond credit is refused
    if request != NONE then
      if requestable[request] > 0 then
        requestable[request] := requestable[request] - 1;
        incoming.valid := true;
        incoming.queue := request;
        incoming.position := request_counter[request];
        request_counter[request] := (request_counter[request] + 1) % CELLS_PER_BLOCK;
      endif;
    endif;

    if credit != NONE then
      requestable[credit] := CELLS_PER_BLOCK;
    endif;

    -- controller: returns in request order, one beat per cycle
    if start then
      return_active := true;
      return_queue := reads[0].queue;
      return_beat := 0;
    endif;
    for i := 0 to FILLS_IN_FLIGHT - 1 do
      if fills[i].valid then
        fills[i].wait := fills[i].wait - 1;
      endif;
    end;
    if return_active then
      if return_beat % 2 = 0 then
        placed := false;
        for i := 0 to FILLS_IN_FLIGHT - 1 do
          if !fills[i].valid & !placed then
            fills[i].valid := true;
            fills[i].queue := return_queue;
            fills[i].position := return_beat / 2;
            -- beat 0 waits a cycle to land in an even cycle
            fills[i].wait := FILL_DELAY - 1 + phase;
            placed := true;
          endif;
        end;
        assert placed "too many fills in flight";
      endif;
      if return_beat = BEATS_PER_BLOCK - 1 then
        return_active := false;
        undefine return_queue;
        return_beat := 0;
        for i := 0 to READS_IN_FLIGHT - 2 do
          if i + 1 < read_count then
            reads[i] := reads[i + 1];
          endif;
        end;
        undefine reads[read_count - 1];
        read_count := read_count - 1;
      else
        return_beat := return_beat + 1;
      endif;
    endif;
    for i := 0 to READS_IN_FLIGHT - 1 do
      if i < read_count then
        if reads[i].age < AGE_MAX then
          reads[i].age := reads[i].age + 1;
        endif;
      endif;
    end;

    -- registers
    leave := next_leave;
    pick_valid := next_pick;
    -- cell_ready is registered from the counts that include this cycle's claim,
    -- or the next leave would take a claimed cell for a ready one
    for q: Queue do
      cell_ready[q] := head_count[q] > claimed[q];
    end;
    head_room := free_count >= CELLS_PER_BLOCK;
    phase := 1 - phase;
  end;
end;

function pending_fills(): 0..FILLS_IN_FLIGHT;
var n: 0..FILLS_IN_FLIGHT;
begin
  n := 0;
  for i := 0 to FILLS_IN_FLIGHT - 1 do
    if fills[i].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- cells fetched for each queue and not yet claimed, less its entries, must
-- equal the signed count
function supply_matches(): boolean;
var supply: array [Queue] of -(WINDOW + 1)..HEAD_SLOTS * 2;
begin
  for q: Queue do
    supply[q] := head_count[q] - claimed[q];
  end;
  for i := 0 to FILLS_IN_FLIGHT - 1 do
    if fills[i].valid then
      supply[fills[i].queue] := supply[fills[i].queue] + 1;
    endif;
  end;
  for i := 0 to READS_IN_FLIGHT - 1 do
    if i < read_count then
      supply[reads[i].queue] := supply[reads[i].queue] + CELLS_PER_BLOCK;
    endif;
  end;
  if return_active then
    supply[return_queue] := supply[return_queue] - (return_beat + 1) / 2;
  endif;
  for i := 0 to WINDOW - 1 do
    if window[i].valid then
      supply[window[i].queue] := supply[window[i].queue] - 1;
    endif;
  end;
  if leave.valid then
    supply[leave.queue] := supply[leave.queue] - 1;
  endif;
  for q: Queue do
    if supply[q] != signed_count[q] then
      return false;
    endif;
  end;
  return true;
end;

invariant "no cell is lost or made"
  supply_matches();

invariant "at most three spare cells per queue"
  forall q: Queue do
    signed_count[q] < CELLS_PER_BLOCK
  end;

invariant "the demand FIFO holds the oldest uncovered entry first"
  demand_count > 0 ? oldest_uncovered() = demands[0] : oldest_uncovered() = NONE;

invariant "head reservations match the free count"
  free_count + head_used + pending_fills() + CELLS_PER_BLOCK * read_count
  - (return_active ? (return_beat + 1) / 2 : 0)
  - (pick_valid ? CELLS_PER_BLOCK : 0)
  = HEAD_SLOTS;

-- cases that the run must reach

cover "an entry misses and the window holds"
  phase = 1 & holding();

cover "a hold waits for a pick"
  phase = 1 & holding() & demand_count > 0;

cover "a pick waits for head room"
  phase = 0 & pick_wait = 0 & demand_count > 0 & !head_room;

cover "a demand is picked in the slot it arrives"
  phase = 0 & pick_wait = 0 & demand_count = 1 & head_room
  & window[WINDOW - 1].valid & window[WINDOW - 1].position = 0;

cover "both queues wait for a pick"
  demand_count >= 2 & demands[0] != demands[1];
