const
  DEPTH: 2;
  ROWS: 2;
  HALVES: 2;
  TAGS: 4;
  ADDRESSES: 4;

type
  depth_t: 0..DEPTH;
  row_t: 0..ROWS-1;
  half_t: 0..HALVES-1;
  tag_t: 0..TAGS-1;
  choice_t: 0..ADDRESSES;
  phase_t: enum { IDLE, READ, HOLD };

  element_r: record
    valid: boolean;
    row: row_t;
    half: half_t;
    tag: tag_t;
  end;

  read_r: record
    valid: boolean;
    row: row_t;
    half: half_t;
    expected: tag_t;
  end;

  row_data_t: array [half_t] of tag_t;

var
  -- compress side
  credit: depth_t;
  credit_in: boolean;
  grant: element_r;

  -- bank group
  input: element_r;
  queue: array [0..DEPTH-1] of element_r;
  queue_count: depth_t;
  phase: phase_t;
  rmw: element_r;
  merged: row_data_t;
  read_in: read_r;
  read_select: read_r;
  credit_return: boolean;
  write_done: boolean;

  -- sram
  memory: array [row_t] of row_data_t;
  rd_out: row_data_t;

  -- checker
  next_tag: tag_t;
  next_write: tag_t;
  reference: array [row_t] of row_data_t;

function address_row(a: choice_t): row_t;
begin
  return a / HALVES;
end;

function address_half(a: choice_t): half_t;
begin
  return a % HALVES;
end;

function pending(row: row_t; half: half_t): boolean;
begin
  if grant.valid & grant.row = row & grant.half = half then return true; end;
  if input.valid & input.row = row & input.half = half then return true; end;
  for i: 0..DEPTH-1 do
    if i < queue_count then
      if queue[i].row = row & queue[i].half = half then return true; end;
    end;
  end;
  if phase != IDLE & rmw.row = row & rmw.half = half then return true; end;
  return false;
end;

procedure clear_element(var element: element_r);
begin
  undefine element;
  element.valid := false;
end;

procedure clear_read(var read: read_r);
begin
  undefine read;
  read.valid := false;
end;

startstate "reset"
begin
  credit := DEPTH;
  credit_in := false;
  clear_element(grant);
  clear_element(input);
  undefine queue;
  queue_count := 0;
  phase := IDLE;
  clear_element(rmw);
  undefine merged;
  clear_read(read_in);
  clear_read(read_select);
  credit_return := false;
  write_done := false;
  for r: row_t do
    for h: half_t do
      memory[r][h] := 0;
      reference[r][h] := 0;
    end;
  end;
  undefine rd_out;
  next_tag := 1;
  next_write := 1;
end;

-- one firing is one clock edge, with ADDRESSES as the choice of no grant or
-- no read
ruleset grant_choice: choice_t; read_choice: choice_t do
  rule "clock edge"
    (grant_choice = ADDRESSES | credit > 0)
    & (read_choice = ADDRESSES
       | !pending(address_row(read_choice), address_half(read_choice)))
  ==>
  var
    port_read: boolean;
    port_write: boolean;
    port_start: boolean;
    address: row_t;
    write_data: row_data_t;
    started: element_r;
    from_queue: boolean;
    old_rd_out: row_data_t;
    old_input: element_r;
    work: boolean;
  begin
    old_rd_out := rd_out;
    old_input := input;
    port_read := read_in.valid;
    port_write := false;
    port_start := false;
    from_queue := false;
    work := input.valid | queue_count > 0 | phase != IDLE;

    -- read response, half select of last edge's read
    if read_select.valid then
      if isundefined(old_rd_out[read_select.half]) then
        error "read captures an undriven sram output";
      end;
      if old_rd_out[read_select.half] != read_select.expected then
        error "read returns the wrong data";
      end;
    end;
    clear_read(read_select);

    -- port owner at this edge
    if port_read then
      address := read_in.row;
      read_select := read_in;
    end;

    -- rmw sequencer
    switch phase
    case READ:
      if isundefined(old_rd_out[0]) | isundefined(old_rd_out[1]) then
        error "merge of an undriven sram output";
      end;
      merged := old_rd_out;
      merged[rmw.half] := rmw.tag;
      if port_read then
        phase := HOLD;
      else
        port_write := true;
        address := rmw.row;
        write_data := merged;
      end;
    case HOLD:
      if !port_read then
        port_write := true;
        address := rmw.row;
        write_data := merged;
      end;
    case IDLE:
      if !port_read then
        if queue_count > 0 then
          started := queue[0];
          from_queue := true;
          port_start := true;
        elsif input.valid then
          started := input;
          port_start := true;
        end;
      end;
    end;

    if port_write then
      if rmw.tag != next_write then
        error "element written out of order";
      end;
      reference[rmw.row][rmw.half] := rmw.tag;
      if write_data != reference[rmw.row] then
        error "write changes the other half of the row";
      end;
      next_write := (next_write + 1) % TAGS;
      phase := IDLE;
      clear_element(rmw);
      undefine merged;
    end;

    if port_start then
      if phase != IDLE then
        error "rmw starts before the previous one has written";
      end;
      address := started.row;
      rmw := started;
      phase := READ;
    end;

    if !port_read & !port_write & !port_start & work then
      error "port idle while an element waits";
    end;

    -- sram edge
    if port_read | port_write | port_start then
      rd_out := memory[address];
      if port_write then
        memory[address] := write_data;
      end;
    else
      undefine rd_out;
    end;

    -- queue
    if from_queue then
      for i: 0..DEPTH-1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;
    if old_input.valid & !(port_start & !from_queue) then
      if queue_count = DEPTH then
        error "element arrives at a full queue";
      end;
      queue[queue_count] := old_input;
      queue_count := queue_count + 1;
    end;

    -- bank outputs
    write_done := port_write;
    if credit_in then
      if credit = DEPTH then
        error "credit returned to a full counter";
      end;
      credit := credit + 1;
    end;
    credit_in := credit_return;
    credit_return := port_start;

    -- input registers
    input := grant;
    if read_choice = ADDRESSES then
      clear_read(read_in);
    else
      read_in.valid := true;
      read_in.row := address_row(read_choice);
      read_in.half := address_half(read_choice);
      read_in.expected := reference[read_in.row][read_in.half];
    end;

    -- compress side grant
    if grant_choice = ADDRESSES then
      clear_element(grant);
    else
      credit := credit - 1;
      grant.valid := true;
      grant.row := address_row(grant_choice);
      grant.half := address_half(grant_choice);
      grant.tag := next_tag;
      next_tag := (next_tag + 1) % TAGS;
    end;
  end;
end;

invariant "credits conserved"
  credit + (credit_in ? 1 : 0) + (credit_return ? 1 : 0)
  + (grant.valid ? 1 : 0) + (input.valid ? 1 : 0) + queue_count = DEPTH;

invariant "sram holds every write in order"
  memory = reference;
