-- Cell-store messages between the ingress ports, the store and the egress ports

const
  NUM_PORTS: 2;
  NUM_CELLS: 3;
  QUEUE_DEPTH: 2;
  CELL_BUFFERS: 2;
  EXPECT_DEPTH: QUEUE_DEPTH + CELL_BUFFERS;
  -- The store holds one write and two reads in flight, as the slot pipeline does at most.
  READS_IN_FLIGHT: 2;

type
  port_t: scalarset(NUM_PORTS);
  cell_t: scalarset(NUM_CELLS);
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  credit_t: 0..CELL_BUFFERS;
  pipe_count_t: 0..NUM_CELLS;
  write_count_t: 0..1;
  read_count_t: 0..READS_IN_FLIGHT;
  expect_count_t: 0..EXPECT_DEPTH;
  tag_t: boolean;

  reply_t: enum { REPLY_NONE, REPLY_GRANT, REPLY_DISCARD };

  request_t: record
    full: boolean;
    dest: port_t;
    tag: tag_t;
  end;

  write_t: record
    cell: cell_t;
    dest: port_t;
    slot: slot_t;
    tag: tag_t;
  end;

  read_t: record
    cell: cell_t;
    dest: port_t;
  end;

  queue_t: record
    entry: array [slot_t] of cell_t;
    head: slot_t;
    reserved: count_t;
    readable: count_t;
  end;

  egress_t: record
    buffer: array [0..CELL_BUFFERS-1] of tag_t;
    used: credit_t;
    in_reset: boolean;
    reset_seen: boolean;
  end;

var
  -- ingress side
  waiting: array [port_t] of boolean;
  request: array [port_t] of request_t;
  reply: array [port_t] of reply_t;

  -- store
  free: array [cell_t] of boolean;
  data: array [cell_t] of tag_t;
  writes: array [0..0] of write_t;
  write_count: write_count_t;
  queue: array [port_t] of queue_t;
  reads: array [0..READS_IN_FLIGHT-1] of read_t;
  read_count: read_count_t;
  credit: array [port_t] of credit_t;

  -- store to egress and back
  read_data: array [port_t] of array [0..CELL_BUFFERS-1] of tag_t;
  read_data_count: array [port_t] of credit_t;
  credit_return: array [port_t] of credit_t;

  egress: array [port_t] of egress_t;

  -- One cell at a time may carry the marked tag. A reorder or a wrong read moves the marked cell
  -- in some run, so this finds what distinct tags would find at a fraction of the states.
  mark_open: boolean;

  -- expected tags per output in queue order
  expect: array [port_t] of array [0..EXPECT_DEPTH-1] of tag_t;
  expect_count: array [port_t] of expect_count_t;

-- helpers

function free_exists(): boolean;
begin
  return exists c: cell_t do free[c] end;
end;

procedure pop_expected(o: port_t; tag: tag_t);
begin
  if expect_count[o] = 0 then
    error "cell left an output that has nothing queued";
  endif;
  if expect[o][0] != tag then
    error "cell left an output out of order or with wrong data";
  endif;
  if tag then
    mark_open := false;
  endif;
  for i := 0 to EXPECT_DEPTH - 2 do
    if i + 1 < expect_count[o] then
      expect[o][i] := expect[o][i + 1];
    endif;
  end;
  expect_count[o] := expect_count[o] - 1;
  undefine expect[o][expect_count[o]];
end;

procedure pop_egress(o: port_t);
begin
  pop_expected(o, egress[o].buffer[0]);
  for i := 0 to CELL_BUFFERS - 2 do
    if i + 1 < egress[o].used then
      egress[o].buffer[i] := egress[o].buffer[i + 1];
    endif;
  end;
  egress[o].used := egress[o].used - 1;
  undefine egress[o].buffer[egress[o].used];
  if credit_return[o] = CELL_BUFFERS then
    error "credit return with every credit already in flight";
  endif;
  credit_return[o] := credit_return[o] + 1;
end;

function pending_work(): boolean;
begin
  return (exists p: port_t do waiting[p] | request[p].full | reply[p] != REPLY_NONE end)
       | (exists c: cell_t do !free[c] end)
       | write_count > 0
       | read_count > 0
       | (exists o: port_t do read_data_count[o] > 0 | credit_return[o] > 0 | egress[o].used > 0 end);
end;

-- guards of every protocol rule, without the environment's own rules
function protocol_enabled(): boolean;
begin
  return (exists p: port_t do
            reply[p] != REPLY_NONE
            | (request[p].full
               & (queue[request[p].dest].reserved = QUEUE_DEPTH | free_exists()))
          end)
       | write_count > 0
       | read_count > 0
       | (exists o: port_t do
            (queue[o].readable > 0 & credit[o] > 0 & read_count < READS_IN_FLIGHT)
            | read_data_count[o] > 0
            | credit_return[o] > 0
            | egress[o].used > 0
          end);
end;

-- reset

startstate "reset"
begin
  mark_open := false;

  for p: port_t do
    waiting[p] := false;
    request[p].full := false;
    undefine request[p].dest;
    undefine request[p].tag;
    reply[p] := REPLY_NONE;
  end;

  for c: cell_t do
    free[c] := true;
    undefine data[c];
  end;
  undefine writes;
  write_count := 0;
  undefine reads;
  read_count := 0;

  for o: port_t do
    undefine queue[o].entry;
    queue[o].head := 0;
    queue[o].reserved := 0;
    queue[o].readable := 0;
    credit[o] := CELL_BUFFERS;
    undefine read_data[o];
    read_data_count[o] := 0;
    credit_return[o] := 0;
    undefine egress[o].buffer;
    egress[o].used := 0;
    egress[o].in_reset := false;
    egress[o].reset_seen := false;
    undefine expect[o];
    expect_count[o] := 0;
  end;
end;

-- ingress

ruleset p: port_t; d: port_t; t: tag_t do
  rule "ingress sends write request"
    !waiting[p] & (!t | !mark_open)
  ==>
  begin
    if t then
      mark_open := true;
    endif;
    if request[p].full then
      error "second write request before the first was answered";
    endif;
    request[p].full := true;
    request[p].dest := d;
    request[p].tag := t;
    waiting[p] := true;
  end;
end;

ruleset p: port_t do
  rule "ingress takes reply"
    reply[p] != REPLY_NONE
  ==>
  begin
    if !waiting[p] then
      error "grant or discard with no request open";
    endif;
    waiting[p] := false;
    reply[p] := REPLY_NONE;
  end;
end;

-- store write side

ruleset p: port_t do
  rule "store discards request for full queue"
    request[p].full & queue[request[p].dest].reserved = QUEUE_DEPTH
  ==>
  begin
    if reply[p] != REPLY_NONE then
      error "reply while the previous reply is unread";
    endif;
    reply[p] := REPLY_DISCARD;
    if request[p].tag then
      mark_open := false;
    endif;
    request[p].full := false;
    undefine request[p].dest;
    undefine request[p].tag;
  end;
end;

ruleset p: port_t; c: cell_t do
  rule "store grants request into free cell"
    request[p].full & queue[request[p].dest].reserved < QUEUE_DEPTH & free[c]
    & write_count = 0
  ==>
  var
    o: port_t;
  begin
    o := request[p].dest;
    if reply[p] != REPLY_NONE then
      error "reply while the previous reply is unread";
    endif;

    free[c] := false;
    writes[write_count].cell := c;
    writes[write_count].dest := o;
    writes[write_count].slot := (queue[o].head + queue[o].reserved) % QUEUE_DEPTH;
    writes[write_count].tag := request[p].tag;
    write_count := write_count + 1;
    queue[o].reserved := queue[o].reserved + 1;

    if expect_count[o] = EXPECT_DEPTH then
      error "more cells open at one output than queue and buffers hold";
    endif;
    expect[o][expect_count[o]] := request[p].tag;
    expect_count[o] := expect_count[o] + 1;

    reply[p] := REPLY_GRANT;
    request[p].full := false;
    undefine request[p].dest;
    undefine request[p].tag;
  end;
end;

rule "store writes cell and queues it"
  write_count > 0
==>
var
  w: write_t;
begin
  w := writes[0];
  undefine writes;
  write_count := 0;

  if free[w.cell] then
    error "write into a free cell";
  endif;
  if w.slot != (queue[w.dest].head + queue[w.dest].readable) % QUEUE_DEPTH then
    error "write completes out of queue order";
  endif;
  data[w.cell] := w.tag;
  queue[w.dest].entry[w.slot] := w.cell;
  queue[w.dest].readable := queue[w.dest].readable + 1;
end;

-- store read side

ruleset o: port_t do
  rule "store grants read with credit"
    queue[o].readable > 0 & credit[o] > 0 & read_count < READS_IN_FLIGHT
  ==>
  var
    h: slot_t;
  begin
    h := queue[o].head;
    reads[read_count].cell := queue[o].entry[h];
    reads[read_count].dest := o;
    read_count := read_count + 1;
    undefine queue[o].entry[h];
    queue[o].head := (h + 1) % QUEUE_DEPTH;
    queue[o].readable := queue[o].readable - 1;
    queue[o].reserved := queue[o].reserved - 1;
    credit[o] := credit[o] - 1;
  end;
end;

rule "store reads cell and frees it"
  read_count > 0
==>
var
  r: read_t;
begin
  r := reads[0];
  for i := 0 to READS_IN_FLIGHT - 2 do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    endif;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];

  if free[r.cell] then
    error "read of a free cell";
  endif;
  if read_data_count[r.dest] = CELL_BUFFERS then
    error "read data with every credit already in flight";
  endif;
  read_data[r.dest][read_data_count[r.dest]] := data[r.cell];
  read_data_count[r.dest] := read_data_count[r.dest] + 1;
  free[r.cell] := true;
  undefine data[r.cell];
end;

ruleset o: port_t do
  rule "store takes credit return"
    credit_return[o] > 0
  ==>
  begin
    if credit[o] = CELL_BUFFERS then
      error "credit return above CELL_BUFFERS";
    endif;
    credit[o] := credit[o] + 1;
    credit_return[o] := credit_return[o] - 1;
  end;
end;

-- egress

ruleset o: port_t do
  rule "egress captures read data"
    read_data_count[o] > 0
  ==>
  begin
    if egress[o].used = CELL_BUFFERS then
      error "read data with no free egress buffer";
    endif;
    egress[o].buffer[egress[o].used] := read_data[o][0];
    egress[o].used := egress[o].used + 1;
    for i := 0 to CELL_BUFFERS - 2 do
      if i + 1 < read_data_count[o] then
        read_data[o][i] := read_data[o][i + 1];
      endif;
    end;
    read_data_count[o] := read_data_count[o] - 1;
    undefine read_data[o][read_data_count[o]];
  end;

  rule "egress sends oldest cell"
    egress[o].used > 0 & !egress[o].in_reset
  ==>
  begin
    pop_egress(o);
  end;

  rule "egress discards oldest cell in reset"
    egress[o].used > 0 & egress[o].in_reset
  ==>
  begin
    pop_egress(o);
  end;

  -- Each output is reset once, for as long as it likes, so that a stuck state is still seen by
  -- the deadlock check after the reset has been used.
  rule "output port enters reset"
    !egress[o].in_reset & !egress[o].reset_seen
  ==>
  begin
    egress[o].in_reset := true;
    egress[o].reset_seen := true;
  end;

  rule "output port leaves reset"
    egress[o].in_reset
  ==>
  begin
    egress[o].in_reset := false;
  end;
end;

-- properties

function holders(c: cell_t): pipe_count_t;
var
  n: 0..NUM_CELLS + NUM_PORTS * QUEUE_DEPTH + 1 + READS_IN_FLIGHT;
begin
  n := 0;
  if free[c] then
    n := n + 1;
  endif;
  for i := 0 to 0 do
    if i < write_count then
      if writes[i].cell = c then
        n := n + 1;
      endif;
    endif;
  end;
  for i := 0 to READS_IN_FLIGHT - 1 do
    if i < read_count then
      if reads[i].cell = c then
        n := n + 1;
      endif;
    endif;
  end;
  for o: port_t do
    for k: slot_t do
      if k < queue[o].readable then
        if queue[o].entry[(queue[o].head + k) % QUEUE_DEPTH] = c then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  if n > NUM_CELLS then
    return NUM_CELLS;
  endif;
  return n;
end;

function reads_for(o: port_t): pipe_count_t;
var
  n: pipe_count_t;
begin
  n := 0;
  for i := 0 to READS_IN_FLIGHT - 1 do
    if i < read_count then
      if reads[i].dest = o then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function writes_for(o: port_t): pipe_count_t;
var
  n: pipe_count_t;
begin
  n := 0;
  for i := 0 to 0 do
    if i < write_count then
      if writes[i].dest = o then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

invariant "cell owned exactly once"
  forall c: cell_t do holders(c) = 1 end;

invariant "credits conserved"
  forall o: port_t do
    credit[o] + reads_for(o) + read_data_count[o] + egress[o].used + credit_return[o] = CELL_BUFFERS
  end;

invariant "queue counts"
  forall o: port_t do
    queue[o].readable <= queue[o].reserved
    & queue[o].reserved - queue[o].readable = writes_for(o)
  end;

invariant "protocol moves while work is pending"
  pending_work() -> protocol_enabled();
