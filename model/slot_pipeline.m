-- Slot pipeline of sms_tile, one rule firing per core_clk edge

const
  NUM_PORTS: 2;
  -- Three cells, not four: four ran past five minutes (over 18 million states, unfinished).
  NUM_CELLS: 3;
  QUEUE_DEPTH: 2;
  CELL_BUFFERS: 1;
  EXPECT_DEPTH: QUEUE_DEPTH + CELL_BUFFERS + 1;
  WAIT_LIMIT: NUM_PORTS;
  NO_PORT: NUM_PORTS;
  NO_CELL: NUM_CELLS;
  LOAD_CHOICES: 2 * NUM_PORTS;

type
  port_t: 0..NUM_PORTS-1;
  port_or_none_t: 0..NUM_PORTS;
  cell_t: 0..NUM_CELLS-1;
  cell_or_none_t: 0..NUM_CELLS;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  credit_t: 0..CELL_BUFFERS;
  expect_count_t: 0..EXPECT_DEPTH;
  wait_t: 0..WAIT_LIMIT;
  load_t: 0..LOAD_CHOICES;

  write_stage_t: record
    valid: boolean;
    cell: cell_t;
    port: port_t;
    dest: port_t;
    slot: slot_t;
    data: boolean;
  end;

  read_stage_t: record
    valid: boolean;
    dest: port_t;
    cell: cell_t;
  end;

  partition_t: record
    wr_req: boolean;
    wr_dest: port_t;
    wr_data: boolean;
    gnt_seen: boolean;
    gnt_seen_drop: boolean;
    rd_valid_seen: boolean;
    rd_credit: boolean;
    buffers_used: credit_t;
  end;

  tile_t: record
    even: boolean;

    -- pins and grant flops
    req_pin: array [port_t] of boolean;
    dest_pin: array [port_t] of port_t;
    wr_gnt: array [port_t] of boolean;
    wr_gnt_drop: array [port_t] of boolean;
    rd_valid: array [port_t] of boolean;
    credit_pin: array [port_t] of boolean;

    -- arbiter
    write_next: port_t;
    read_next: port_t;
    last_write: port_or_none_t;
    credit: array [port_t] of credit_t;

    -- free map
    free: array [cell_t] of boolean;
    free_index: cell_or_none_t;

    -- queues
    head: array [port_t] of slot_t;
    tail: array [port_t] of slot_t;
    reserved: array [port_t] of count_t;
    readable: array [port_t] of count_t;
    queue_ram: array [port_t] of array [slot_t] of cell_t;

    -- write and read pipelines
    write_e1: write_stage_t;
    write_e2: write_stage_t;
    read_e1: read_stage_t;
    read_e2: read_stage_t;
    read_e3: read_stage_t;

    -- banks and read register
    bank: array [cell_t] of boolean;
    bank_out: boolean;
    read_reg: boolean;

    part: array [port_t] of partition_t;

    -- One cell at a time may carry the marked data value. A reorder or a wrong read moves the
    -- marked cell in some run, so this finds what distinct data would find at far fewer states.
    mark_open: boolean;
    expect: array [port_t] of array [0..EXPECT_DEPTH-1] of boolean;
    expect_count: array [port_t] of expect_count_t;
    write_wait: array [port_t] of wait_t;
  end;

var
  s: tile_t;

-- helpers

function lowest_free(t: tile_t): cell_or_none_t;
begin
  for c: cell_t do
    if t.free[c] then
      return c;
    endif;
  end;
  return NO_CELL;
end;

function write_eligible(t: tile_t; p: port_t): boolean;
begin
  if !t.req_pin[p] | t.last_write = p then
    return false;
  endif;
  return t.reserved[t.dest_pin[p]] = QUEUE_DEPTH | t.free_index != NO_CELL;
end;

function read_eligible(t: tile_t; o: port_t): boolean;
begin
  return t.readable[o] > 0 & t.credit[o] > 0;
end;

function load_legal(p: partition_t; k: load_t): boolean;
begin
  return k = 0 | !p.wr_req | p.gnt_seen;
end;

function load_marked(k: load_t): boolean;
begin
  return k > 0 & (k - 1) % 2 = 1;
end;

function load_dest(k: load_t): port_t;
begin
  return (k - 1) / 2;
end;

procedure push_expected(var t: tile_t; o: port_t; data: boolean);
begin
  if t.expect_count[o] = EXPECT_DEPTH then
    error "more cells open at one output than queue and buffers hold";
  endif;
  t.expect[o][t.expect_count[o]] := data;
  t.expect_count[o] := t.expect_count[o] + 1;
end;

procedure pop_expected(var t: tile_t; o: port_t; data: boolean);
begin
  if t.expect_count[o] = 0 then
    error "egress captured a cell that was never queued for it";
  endif;
  if t.expect[o][0] != data then
    error "egress captured a cell out of order or with wrong data";
  endif;
  if data then
    t.mark_open := false;
  endif;
  for i := 0 to EXPECT_DEPTH - 2 do
    if i + 1 < t.expect_count[o] then
      t.expect[o][i] := t.expect[o][i + 1];
    endif;
  end;
  t.expect_count[o] := t.expect_count[o] - 1;
  undefine t.expect[o][t.expect_count[o]];
end;

-- one core_clk edge

procedure clock_edge(load: array [port_t] of load_t; drain: array [port_t] of boolean);
var
  n: tile_t;
  granted: port_or_none_t;
  p: port_t;
  o: port_t;
  c: cell_t;
  row: slot_t;
  queue_read: boolean;
  queue_write: boolean;
  bank_read: boolean;
  bank_write: boolean;
begin
  n := s;
  n.even := !s.even;
  queue_read := false;
  queue_write := false;
  bank_read := false;
  bank_write := false;

  -- partition write side
  for q: port_t do
    n.part[q].gnt_seen := s.wr_gnt[q];
    n.part[q].gnt_seen_drop := s.wr_gnt_drop[q];
    if s.part[q].gnt_seen then
      if !s.part[q].wr_req then
        error "write grant with no request held";
      endif;
      if s.part[q].gnt_seen_drop then
        if s.part[q].wr_data then
          n.mark_open := false;
        endif;
      else
        push_expected(n, s.part[q].wr_dest, s.part[q].wr_data);
      endif;
      n.part[q].wr_req := false;
      undefine n.part[q].wr_dest;
      undefine n.part[q].wr_data;
    endif;
    if load[q] > 0 then
      n.part[q].wr_req := true;
      n.part[q].wr_dest := load_dest(load[q]);
      n.part[q].wr_data := load_marked(load[q]);
      if load_marked(load[q]) then
        n.mark_open := true;
      endif;
    endif;
  end;

  -- partition read side
  for q: port_t do
    n.part[q].rd_valid_seen := s.rd_valid[q];
    n.part[q].rd_credit := drain[q];
    if drain[q] then
      n.part[q].buffers_used := n.part[q].buffers_used - 1;
    endif;
    if s.part[q].rd_valid_seen then
      if s.part[q].buffers_used = CELL_BUFFERS then
        error "read data with no free egress buffer";
      endif;
      n.part[q].buffers_used := n.part[q].buffers_used + 1;
      pop_expected(n, q, s.read_reg);
    endif;
  end;

  -- pin flops
  for q: port_t do
    n.req_pin[q] := s.part[q].wr_req;
    if s.part[q].wr_req then
      n.dest_pin[q] := s.part[q].wr_dest;
    else
      undefine n.dest_pin[q];
    endif;
    n.credit_pin[q] := s.part[q].rd_credit;
    n.wr_gnt[q] := false;
    n.wr_gnt_drop[q] := false;
    n.rd_valid[q] := false;
  end;

  -- free index register
  n.free_index := lowest_free(s);

  -- credit return
  for q: port_t do
    if s.credit_pin[q] then
      if s.credit[q] = CELL_BUFFERS then
        error "credit return above CELL_BUFFERS";
      endif;
      n.credit[q] := s.credit[q] + 1;
    endif;
  end;

  -- write e0 on even edges
  n.write_e1.valid := false;
  undefine n.write_e1.cell;
  undefine n.write_e1.port;
  undefine n.write_e1.dest;
  undefine n.write_e1.slot;
  if s.even then
    granted := NO_PORT;
    for k := 0 to NUM_PORTS - 1 do
      p := (s.write_next + k) % NUM_PORTS;
      if granted = NO_PORT & write_eligible(s, p) then
        granted := p;
      endif;
    end;
    n.last_write := granted;
    for q: port_t do
      -- The pins still show a granted request in the next write slot, so it is not counted there.
      if q = granted | s.last_write = q then
        n.write_wait[q] := 0;
      elsif s.req_pin[q] & (s.reserved[s.dest_pin[q]] = QUEUE_DEPTH | s.free_index != NO_CELL) then
        if s.write_wait[q] < WAIT_LIMIT then
          n.write_wait[q] := s.write_wait[q] + 1;
        endif;
      else
        n.write_wait[q] := 0;
      endif;
    end;
    if granted != NO_PORT then
      p := granted;
      o := s.dest_pin[p];
      n.write_next := (p + 1) % NUM_PORTS;
      n.wr_gnt[p] := true;
      if s.reserved[o] = QUEUE_DEPTH then
        n.wr_gnt_drop[p] := true;
      else
        c := s.free_index;
        if !s.free[c] then
          error "write allocated a cell that is not free";
        endif;
        n.free[c] := false;
        n.write_e1.valid := true;
        n.write_e1.cell := c;
        n.write_e1.port := p;
        n.write_e1.dest := o;
        n.write_e1.slot := s.tail[o];
        n.tail[o] := (s.tail[o] + 1) % QUEUE_DEPTH;
        n.reserved[o] := s.reserved[o] + 1;
      endif;
    endif;
  endif;

  -- write e1: crossbar into the write-data register
  n.write_e2.valid := false;
  undefine n.write_e2.cell;
  undefine n.write_e2.dest;
  undefine n.write_e2.slot;
  undefine n.write_e2.data;
  if s.write_e1.valid then
    p := s.write_e1.port;
    if !s.part[p].wr_req then
      error "crossbar sampled a partition that holds no cell";
    endif;
    n.write_e2.valid := true;
    n.write_e2.cell := s.write_e1.cell;
    n.write_e2.dest := s.write_e1.dest;
    n.write_e2.slot := s.write_e1.slot;
    n.write_e2.data := s.part[p].wr_data;
  endif;

  -- write e2: bank write, queue RAM write, entry readable
  if s.write_e2.valid then
    c := s.write_e2.cell;
    o := s.write_e2.dest;
    row := s.write_e2.slot;
    if !s.even then
      error "bank write on an odd edge";
    endif;
    if (s.read_e1.valid & s.read_e1.cell = c) | (s.read_e2.valid & s.read_e2.cell = c) then
      error "cell written again before its bank read";
    endif;
    if !isundefined(s.queue_ram[o][row]) then
      error "queue RAM entry overwritten before it was read";
    endif;
    n.bank[c] := s.write_e2.data;
    n.queue_ram[o][row] := c;
    n.readable[o] := s.readable[o] + 1;
    queue_write := true;
    bank_write := true;
  endif;

  -- read e0 on odd edges
  n.read_e1.valid := false;
  undefine n.read_e1.dest;
  undefine n.read_e1.cell;
  if !s.even then
    granted := NO_PORT;
    for k := 0 to NUM_PORTS - 1 do
      o := (s.read_next + k) % NUM_PORTS;
      if granted = NO_PORT & read_eligible(s, o) then
        granted := o;
      endif;
    end;
    if granted != NO_PORT then
      o := granted;
      row := s.head[o];
      if isundefined(s.queue_ram[o][row]) then
        error "queue RAM read of an entry before its write";
      endif;
      n.read_e1.valid := true;
      n.read_e1.dest := o;
      n.read_e1.cell := s.queue_ram[o][row];
      undefine n.queue_ram[o][row];
      n.head[o] := (row + 1) % QUEUE_DEPTH;
      n.readable[o] := s.readable[o] - 1;
      n.reserved[o] := s.reserved[o] - 1;
      if n.credit[o] = 0 then
        error "credit taken below zero";
      endif;
      n.credit[o] := n.credit[o] - 1;
      n.read_next := (o + 1) % NUM_PORTS;
      queue_read := true;
    endif;
  endif;

  if queue_read & queue_write then
    error "queue RAM read and write at one edge";
  endif;

  -- read e1: queue RAM lane into the bank address register
  n.read_e2 := s.read_e1;

  -- read e2: bank read, rd_valid flop set
  -- Bank output and read register are dropped once consumed, to keep idle values out of the state.
  undefine n.bank_out;
  n.read_e3 := s.read_e2;
  if s.read_e2.valid then
    if s.even then
      error "bank read on an even edge";
    endif;
    n.bank_out := s.bank[s.read_e2.cell];
    n.rd_valid[s.read_e2.dest] := true;
    bank_read := true;
  endif;

  if bank_read & bank_write then
    error "bank read and write at one edge";
  endif;

  -- read e3: read register, cell freed
  if s.read_e3.valid then
    c := s.read_e3.cell;
    n.read_reg := s.bank_out;
    if n.free[c] then
      error "cell freed twice";
    endif;
    n.free[c] := true;
    undefine n.bank[c];
  elsif !(exists q: port_t do s.part[q].rd_valid_seen | s.rd_valid[q] end) then
    undefine n.read_reg;
  endif;

  s := n;
end;

-- reset

startstate "reset"
begin
  undefine s;
  s.even := true;
  s.write_next := 0;
  s.read_next := 0;
  s.last_write := NO_PORT;
  s.free_index := 0;
  s.mark_open := false;
  for q: port_t do
    s.req_pin[q] := false;
    s.wr_gnt[q] := false;
    s.wr_gnt_drop[q] := false;
    s.rd_valid[q] := false;
    s.credit_pin[q] := false;
    s.credit[q] := CELL_BUFFERS;
    s.head[q] := 0;
    s.tail[q] := 0;
    s.reserved[q] := 0;
    s.readable[q] := 0;
    s.expect_count[q] := 0;
    s.write_wait[q] := 0;
    s.part[q].wr_req := false;
    s.part[q].gnt_seen := false;
    s.part[q].gnt_seen_drop := false;
    s.part[q].rd_valid_seen := false;
    s.part[q].rd_credit := false;
    s.part[q].buffers_used := 0;
  end;
  for c: cell_t do
    s.free[c] := true;
  end;
  s.write_e1.valid := false;
  s.write_e2.valid := false;
  s.read_e1.valid := false;
  s.read_e2.valid := false;
  s.read_e3.valid := false;
end;

-- edge with the partitions' choices

ruleset load0: load_t; load1: load_t; drain0: boolean; drain1: boolean do
  rule "core_clk edge"
    load_legal(s.part[0], load0) & load_legal(s.part[1], load1)
    & (!drain0 | s.part[0].buffers_used > 0)
    & (!drain1 | s.part[1].buffers_used > 0)
    & !(load_marked(load0) & load_marked(load1))
    & (!s.mark_open | (!load_marked(load0) & !load_marked(load1)))
  ==>
  var
    load: array [port_t] of load_t;
    drain: array [port_t] of boolean;
  begin
    load[0] := load0;
    load[1] := load1;
    drain[0] := drain0;
    drain[1] := drain1;
    clock_edge(load, drain);
  end;
end;

-- properties

function holders(c: cell_t): 0..8;
var
  k: 0..8;
begin
  k := 0;
  if s.free[c] then k := k + 1; endif;
  if s.write_e1.valid then if s.write_e1.cell = c then k := k + 1; endif; endif;
  if s.write_e2.valid then if s.write_e2.cell = c then k := k + 1; endif; endif;
  for o: port_t do
    for r: slot_t do
      if !isundefined(s.queue_ram[o][r]) then
        if s.queue_ram[o][r] = c then k := k + 1; endif;
      endif;
    end;
  end;
  if s.read_e1.valid then if s.read_e1.cell = c then k := k + 1; endif; endif;
  if s.read_e2.valid then if s.read_e2.cell = c then k := k + 1; endif; endif;
  if s.read_e3.valid then if s.read_e3.cell = c then k := k + 1; endif; endif;
  return k;
end;

invariant "cell owned exactly once"
  forall c: cell_t do holders(c) = 1 end;

invariant "queue counts"
  forall o: port_t do
    s.readable[o] <= s.reserved[o]
    & s.tail[o] = (s.head[o] + s.reserved[o]) % QUEUE_DEPTH
  end;

invariant "eligible write granted within the round-robin bound"
  forall q: port_t do s.write_wait[q] < WAIT_LIMIT end;
