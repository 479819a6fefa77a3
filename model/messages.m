const
  QUEUE_COUNT: 2;
  REGION_BLOCKS: 2;
  CELLS_PER_BLOCK: 4;
  TAIL_SLOTS: 8;
  HEAD_SLOTS: 8;
  FULL_DEPTH: 1;
  WINDOW: 5;
  DEMAND_DEPTH: 4;
  READ_DEPTH: 2;
  LEAVE_DEPTH: 2;
  REQUESTABLE_MAX: 11;
  LIVE_CELLS: 16;
  DEAD: LIVE_CELLS;

type
  Queue: scalarset(QUEUE_COUNT);
  BlockIndex: 0..REGION_BLOCKS - 1;
  CellIndex: 0..CELLS_PER_BLOCK - 1;
  Sequence: 0..LIVE_CELLS;

  Data: record
    queue: Queue;
    sequence: Sequence;
  end;

  Block: array [CellIndex] of Data;

  Address: record
    queue: Queue;
    index: BlockIndex;
  end;

  BlockState: enum { FREE, WRITING, COMMITTED, READING };

var
  -- ingress
  frame_position: array [Queue] of 0..1;
  frame_accept: array [Queue] of boolean;
  next_in: array [Queue] of 0..LIVE_CELLS;

  -- tail cache
  tail_used: 0..TAIL_SLOTS;
  open_count: array [Queue] of 0..CELLS_PER_BLOCK;
  open_cells: array [Queue] of Block;
  open_reserved: array [Queue] of boolean;
  full_count: 0..FULL_DEPTH;
  full_queue: array [0..FULL_DEPTH - 1] of Queue;
  full_cells: array [0..FULL_DEPTH - 1] of Block;

  -- regions and pointers
  blocks: array [Queue] of 0..REGION_BLOCKS;
  tail_pointer: array [Queue] of BlockIndex;

  -- block write
  write_active: boolean;
  write_address: Address;
  write_cells: Block;

  -- memory controller
  dram_state: array [Queue] of array [BlockIndex] of BlockState;
  dram_data: array [Queue] of array [BlockIndex] of Block;
  posted_valid: boolean;
  posted_committed: boolean;
  posted_address: Address;
  posted_cells: Block;
  read_count: 0..READ_DEPTH;
  reads: array [0..READ_DEPTH - 1] of Address;
  returning: boolean;

  -- read steering
  outstanding_count: 0..READ_DEPTH;
  outstanding: array [0..READ_DEPTH - 1] of Queue;
  fill_queue: Queue;

  -- scheduler
  requestable: array [Queue] of 0..REQUESTABLE_MAX;
  request_counter: array [Queue] of 0..CELLS_PER_BLOCK - 1;
  window_count: 0..WINDOW;
  window: array [0..WINDOW - 1] of Queue;
  demand_count: 0..DEMAND_DEPTH;
  demands: array [0..DEMAND_DEPTH - 1] of Queue;

  -- head cache
  free_count: 0..HEAD_SLOTS;
  head_used: 0..HEAD_SLOTS;
  head_count: array [Queue] of 0..HEAD_SLOTS;
  head_cells: array [Queue] of array [0..HEAD_SLOTS - 1] of Data;
  claimed: array [Queue] of 0..HEAD_SLOTS;
  leave_count: 0..LEAVE_DEPTH;
  leaves: array [0..LEAVE_DEPTH - 1] of Queue;

-- fifo pops

procedure pop_full();
begin
  for i := 0 to FULL_DEPTH - 1 do
    if i + 1 < full_count then
      full_queue[i] := full_queue[i + 1];
      full_cells[i] := full_cells[i + 1];
    endif;
  end;
  undefine full_queue[full_count - 1];
  undefine full_cells[full_count - 1];
  full_count := full_count - 1;
end;

procedure pop_window();
begin
  for i := 0 to WINDOW - 2 do
    if i + 1 < window_count then
      window[i] := window[i + 1];
    endif;
  end;
  undefine window[window_count - 1];
  window_count := window_count - 1;
end;

procedure pop_demand();
begin
  for i := 0 to DEMAND_DEPTH - 2 do
    if i + 1 < demand_count then
      demands[i] := demands[i + 1];
    endif;
  end;
  undefine demands[demand_count - 1];
  demand_count := demand_count - 1;
end;

procedure pop_outstanding();
begin
  for i := 0 to READ_DEPTH - 2 do
    if i + 1 < outstanding_count then
      outstanding[i] := outstanding[i + 1];
    endif;
  end;
  undefine outstanding[outstanding_count - 1];
  outstanding_count := outstanding_count - 1;
end;

procedure pop_read();
begin
  for i := 0 to READ_DEPTH - 2 do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    endif;
  end;
  undefine reads[read_count - 1];
  read_count := read_count - 1;
end;

procedure pop_leave();
begin
  for i := 0 to LEAVE_DEPTH - 2 do
    if i + 1 < leave_count then
      leaves[i] := leaves[i + 1];
    endif;
  end;
  undefine leaves[leave_count - 1];
  leave_count := leave_count - 1;
end;

procedure pop_head(q: Queue);
begin
  for i := 0 to HEAD_SLOTS - 2 do
    if i + 1 < head_count[q] then
      head_cells[q][i] := head_cells[q][i + 1];
    endif;
  end;
  undefine head_cells[q][head_count[q] - 1];
  head_count[q] := head_count[q] - 1;
end;

-- cell numbering

-- Cells are numbered relative to the next cell out of their queue, so that
-- readout expects 0 and every other copy of that queue then moves down by one.
-- A copy left behind by a cell that has gone out is marked dead.
function renumbered(d: Data; q: Queue): Data;
var result: Data;
begin
  result := d;
  if d.queue = q & d.sequence != DEAD then
    if d.sequence = 0 then
      result.sequence := DEAD;
    else
      result.sequence := d.sequence - 1;
    endif;
  endif;
  return result;
end;

procedure renumber_block(var cells: Block; q: Queue);
begin
  for c: CellIndex do
    if !isundefined(cells[c].sequence) then
      cells[c] := renumbered(cells[c], q);
    endif;
  end;
end;

procedure renumber(q: Queue);
begin
  for r: Queue do
    renumber_block(open_cells[r], q);
  end;
  for b := 0 to FULL_DEPTH - 1 do
    renumber_block(full_cells[b], q);
  end;
  renumber_block(write_cells, q);
  renumber_block(posted_cells, q);
  for b: BlockIndex do
    renumber_block(dram_data[q][b], q);
  end;
  for i := 0 to HEAD_SLOTS - 1 do
    if i < head_count[q] then
      head_cells[q][i] := renumbered(head_cells[q][i], q);
    endif;
  end;
  next_in[q] := next_in[q] - 1;
end;

-- small functions

function room(q: Queue): boolean;
begin
  return blocks[q] < REGION_BLOCKS;
end;

function next_index(n: BlockIndex): BlockIndex;
begin
  if n = REGION_BLOCKS - 1 then
    return 0;
  endif;
  return n + 1;
end;

function previous_index(n: BlockIndex): BlockIndex;
begin
  if n = 0 then
    return REGION_BLOCKS - 1;
  endif;
  return n - 1;
end;

procedure copy_block(var target: Block; var source: Block);
begin
  for c: CellIndex do
    if isundefined(source[c].sequence) then
      undefine target[c];
    else
      target[c] := source[c];
    endif;
  end;
end;

-- Block indices of a queue are kept relative to its head pointer, which is
-- therefore always 0. A pick turns the queue's region by one block.
procedure turn_region(q: Queue);
var first_state: BlockState;
    first_data: Block;
begin
  first_state := dram_state[q][0];
  copy_block(first_data, dram_data[q][0]);
  for b := 0 to REGION_BLOCKS - 2 do
    dram_state[q][b] := dram_state[q][b + 1];
    copy_block(dram_data[q][b], dram_data[q][b + 1]);
  end;
  dram_state[q][REGION_BLOCKS - 1] := first_state;
  copy_block(dram_data[q][REGION_BLOCKS - 1], first_data);

  tail_pointer[q] := previous_index(tail_pointer[q]);
  for i := 0 to READ_DEPTH - 1 do
    if i < read_count then
      if reads[i].queue = q then
        reads[i].index := previous_index(reads[i].index);
      endif;
    endif;
  end;
  if posted_valid then
    if posted_address.queue = q then
      posted_address.index := previous_index(posted_address.index);
    endif;
  endif;
  if write_active then
    if write_address.queue = q then
      write_address.index := previous_index(write_address.index);
    endif;
  endif;
end;

startstate
begin
  for q: Queue do
    frame_position[q] := 0;
    undefine frame_accept[q];
    next_in[q] := 0;
    open_count[q] := 0;
    undefine open_cells[q];
    open_reserved[q] := false;
    blocks[q] := 0;
    tail_pointer[q] := 0;
    requestable[q] := 0;
    request_counter[q] := 0;
    head_count[q] := 0;
    undefine head_cells[q];
    claimed[q] := 0;
    for b: BlockIndex do
      dram_state[q][b] := FREE;
    end;
  end;
  undefine dram_data;

  tail_used := 0;
  full_count := 0;
  undefine full_queue;
  undefine full_cells;

  write_active := false;
  undefine write_address;
  undefine write_cells;

  posted_valid := false;
  undefine posted_committed;
  undefine posted_address;
  undefine posted_cells;
  read_count := 0;
  undefine reads;
  returning := false;
  outstanding_count := 0;
  undefine outstanding;
  undefine fill_queue;

  window_count := 0;
  undefine window;
  demand_count := 0;
  undefine demands;

  free_count := HEAD_SLOTS;
  head_used := 0;
  leave_count := 0;
  undefine leaves;
end;

-- ingress

procedure accept_cell(q: Queue);
begin
  assert next_in[q] < LIVE_CELLS "more live cells than numbers";
  tail_used := tail_used + 1;
  open_cells[q][open_count[q]].queue := q;
  open_cells[q][open_count[q]].sequence := next_in[q];
  next_in[q] := next_in[q] + 1;
  open_count[q] := open_count[q] + 1;
end;

-- The enable register is read only by the first cell of a frame, so that cell
-- arrives with either value instead of the register being a state variable.
-- The other three cells arrive as one step, since each only joins the open
-- block. A beat that contradicts its position changes nothing but a counter.
ruleset q: Queue; enabled: boolean do
  rule "first cell of a frame"
    frame_position[q] = 0 & TAIL_SLOTS - tail_used >= 2
  ==>
  begin
    frame_accept[q] := enabled & room(q);
    if frame_accept[q] then
      blocks[q] := blocks[q] + 1;
      open_reserved[q] := true;
      accept_cell(q);
    endif;
    frame_position[q] := 1;
  end;
end;

-- in_ready stays high through all three cells
ruleset q: Queue do
  rule "last three cells of a frame"
    frame_position[q] = 1
    & TAIL_SLOTS - tail_used >= (frame_accept[q] ? CELLS_PER_BLOCK : 2)
  ==>
  begin
    if frame_accept[q] then
      for c := 1 to CELLS_PER_BLOCK - 1 do
        accept_cell(q);
      end;
      assert full_count < FULL_DEPTH "full-block queue overflow";
      full_queue[full_count] := q;
      full_cells[full_count] := open_cells[q];
      full_count := full_count + 1;
      open_count[q] := 0;
      undefine open_cells[q];
      open_reserved[q] := false;
    endif;
    frame_position[q] := 0;
    undefine frame_accept[q];
  end;
end;

-- block write

rule "block write, beats before the last"
  !write_active & full_count > 0 & !posted_valid
==>
begin
  alias q: full_queue[0] do
    write_address.queue := q;
    write_address.index := tail_pointer[q];
    tail_pointer[q] := next_index(tail_pointer[q]);
  end;
  write_cells := full_cells[0];
  pop_full();
  write_active := true;

  alias state: dram_state[write_address.queue][write_address.index] do
    if state != FREE then
      error "block write to a DRAM block that still has an owner";
    endif;
    state := WRITING;
  end;

  posted_valid := true;
  posted_committed := false;
  posted_address := write_address;
  for c := 0 to CELLS_PER_BLOCK - 2 do
    posted_cells[c] := write_cells[c];
  end;
end;

rule "block write, last beat"
  write_active
==>
begin
  posted_cells[CELLS_PER_BLOCK - 1] := write_cells[CELLS_PER_BLOCK - 1];

  -- commit frees the tail slots and credits the queue
  posted_committed := true;
  alias state: dram_state[write_address.queue][write_address.index] do
    if state != WRITING then
      error "commit for a block that is not being written";
    endif;
    state := COMMITTED;
  end;
  tail_used := tail_used - CELLS_PER_BLOCK;
  alias q: write_address.queue do
    if requestable[q] + CELLS_PER_BLOCK > REQUESTABLE_MAX then
      error "requestable count overflow";
    endif;
    requestable[q] := requestable[q] + CELLS_PER_BLOCK;
  end;
  write_active := false;
  undefine write_address;
  undefine write_cells;
end;

-- a block already read and freed is not written, since no one reads it again
rule "controller drains its posted write"
  posted_valid & posted_committed
==>
begin
  alias address: posted_address do
    if dram_state[address.queue][address.index] != FREE then
      copy_block(dram_data[address.queue][address.index], posted_cells);
    endif;
  end;
  posted_valid := false;
  undefine posted_committed;
  undefine posted_address;
  undefine posted_cells;
end;

-- requests

-- a refused request changes no state but a counter
ruleset q: Queue do
  rule "legal request"
    window_count < WINDOW & requestable[q] > 0
  ==>
  begin
    requestable[q] := requestable[q] - 1;
    window[window_count] := q;
    window_count := window_count + 1;
    if request_counter[q] = 0 then
      assert demand_count < DEMAND_DEPTH "demand FIFO overflow";
      demands[demand_count] := q;
      demand_count := demand_count + 1;
    endif;
    request_counter[q] := (request_counter[q] + 1) % CELLS_PER_BLOCK;
  end;
end;

-- pick and read request

rule "pick"
  demand_count > 0 & free_count >= CELLS_PER_BLOCK & read_count < READ_DEPTH
==>
begin
  free_count := free_count - CELLS_PER_BLOCK;
  alias q: demands[0] do
    alias state: dram_state[q][0] do
      if state != COMMITTED then
        error "read request for a block that is not committed";
      endif;
      state := READING;
    end;
    reads[read_count].queue := q;
    reads[read_count].index := 0;
    read_count := read_count + 1;
    turn_region(q);
    outstanding[outstanding_count] := q;
    outstanding_count := outstanding_count + 1;
  end;
  pop_demand();
end;

-- return and fill

-- The controller forwards a committed write that it has not yet drained, which
-- is the rule that a read sees every write committed before it was accepted.
function returned_cell(c: CellIndex): Data;
begin
  alias address: reads[0] do
    if posted_valid then
      if posted_committed & posted_address = address then
        return posted_cells[c];
      endif;
    endif;
    if isundefined(dram_data[address.queue][address.index][c].sequence) then
      error "read return of a block that was never written";
    endif;
    return dram_data[address.queue][address.index][c];
  end;
end;

procedure fill(c: CellIndex);
begin
  if head_used = HEAD_SLOTS then
    error "fill finds no free head slot";
  endif;
  head_used := head_used + 1;
  head_cells[fill_queue][head_count[fill_queue]] := returned_cell(c);
  head_count[fill_queue] := head_count[fill_queue] + 1;
end;

rule "return, beats before the last"
  read_count > 0 & !returning
==>
begin
  if outstanding_count = 0 then
    error "read return with no read outstanding";
  endif;
  fill_queue := outstanding[0];
  pop_outstanding();
  for c := 0 to CELLS_PER_BLOCK - 2 do
    fill(c);
    undefine dram_data[reads[0].queue][reads[0].index][c];
  end;
  returning := true;
end;

rule "return, last beat"
  returning
==>
begin
  fill(CELLS_PER_BLOCK - 1);

  -- the block stops counting against its region here
  alias address: reads[0] do
    alias state: dram_state[address.queue][address.index] do
      if state != READING then
        error "read return for a block that is not being read";
      endif;
      state := FREE;
    end;
    undefine dram_data[address.queue][address.index];
    blocks[address.queue] := blocks[address.queue] - 1;
  end;
  pop_read();
  returning := false;
  undefine fill_queue;
end;

-- leave and readout

rule "leave"
  window_count > 0 & leave_count < LEAVE_DEPTH
  & head_count[window[0]] > claimed[window[0]]
==>
begin
  claimed[window[0]] := claimed[window[0]] + 1;
  leaves[leave_count] := window[0];
  leave_count := leave_count + 1;
  pop_window();
end;

rule "readout"
  leave_count > 0
==>
begin
  alias q: leaves[0] do
    if head_count[q] = 0 | claimed[q] = 0 then
      error "readout for a cell that no leave claimed";
    endif;
    if head_cells[q][0].queue != q | head_cells[q][0].sequence != 0 then
      error "readout returns the wrong cell";
    endif;
    pop_head(q);
    claimed[q] := claimed[q] - 1;
    head_used := head_used - 1;
    free_count := free_count + 1;
    renumber(q);
  end;
  pop_leave();
end;

-- ownership

function tail_owned(): 0..TAIL_SLOTS * 2;
var n: 0..TAIL_SLOTS * 2;
begin
  n := CELLS_PER_BLOCK * full_count;
  if write_active then
    n := n + CELLS_PER_BLOCK;
  endif;
  for q: Queue do
    n := n + open_count[q];
  end;
  return n;
end;

function head_owned(): 0..HEAD_SLOTS * 2;
var n: 0..HEAD_SLOTS * 2;
begin
  n := 0;
  for q: Queue do
    n := n + head_count[q];
  end;
  return n;
end;

-- free count plus every slot that is filled or promised to a read
function head_accounted(): 0..HEAD_SLOTS * 4;
var n: 0..HEAD_SLOTS * 4;
begin
  n := free_count + head_used + CELLS_PER_BLOCK * read_count;
  if returning then
    n := n - (CELLS_PER_BLOCK - 1);
  endif;
  return n;
end;

function region_owned(q: Queue): 0..REGION_BLOCKS * 4;
var n: 0..REGION_BLOCKS * 4;
begin
  n := 0;
  if open_reserved[q] then
    n := n + 1;
  endif;
  for b := 0 to FULL_DEPTH - 1 do
    if b < full_count then
      if full_queue[b] = q then
        n := n + 1;
      endif;
    endif;
  end;
  for b: BlockIndex do
    if dram_state[q][b] != FREE then
      n := n + 1;
    endif;
  end;
  return n;
end;

invariant "every tail slot has one owner"
  tail_owned() = tail_used;

invariant "every head slot has one owner"
  head_owned() = head_used;

invariant "head reservations match the free count"
  head_accounted() = HEAD_SLOTS;

invariant "a block counts from its first cell until its read return ends"
  forall q: Queue do
    region_owned(q) = blocks[q]
  end;

invariant "frames are kept or dropped whole"
  forall q: Queue do
    frame_position[q] = 0
    | (frame_accept[q] ? open_count[q] = 1 : open_count[q] = 0)
  end;

-- deadlock freedom

-- Each step on either side uses up work that only ingress or requests create,
-- so these two conditions mean that both sides drain once the sources stop.
function egress_can_move(): boolean;
begin
  return leave_count > 0
         | read_count > 0
         | demand_count > 0 & free_count >= CELLS_PER_BLOCK & read_count < READ_DEPTH
         | window_count > 0 & leave_count < LEAVE_DEPTH
           & head_count[window[0]] > claimed[window[0]];
end;

function write_side_can_move(): boolean;
begin
  return write_active
         | full_count > 0 & !posted_valid
         | posted_valid & posted_committed;
end;

invariant "a waiting request can always move"
  window_count = 0 | egress_can_move();

invariant "ingress is never held for good"
  TAIL_SLOTS - tail_used >= 2 | write_side_can_move();

-- collisions that the run must reach

cover "a frame is dropped while its region is full"
  exists q: Queue do
    frame_position[q] = 1 & !frame_accept[q] & blocks[q] = REGION_BLOCKS
  end;

cover "a read is served from a write the controller has not drained"
  posted_valid & posted_committed & read_count > 0 & !returning
  & reads[0] = posted_address;

cover "a block is written while another block of its queue is read"
  write_active & read_count > 0 & reads[0].queue = write_address.queue;

cover "reads of both queues are in flight"
  read_count = 2 & reads[0].queue != reads[1].queue;

cover "a pick waits for head room"
  demand_count > 0 & free_count < CELLS_PER_BLOCK;

cover "two leaves of one queue are in flight"
  leave_count = 2 & leaves[0] = leaves[1];

cover "the full-block queue is full"
  full_count = FULL_DEPTH;
