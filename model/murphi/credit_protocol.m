const
  BANKS: 3;
  LANES: 3;
  DEPTH: 1;
  COMMANDS: 2;
  MAX_BEATS: 2;
  REGISTERS: 2;
  MASKS: 8;
  ELEMENTS: 6;
  INDICES: 2;

type
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  run_t: 0..LANES;
  command_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  register_t: 0..REGISTERS-1;
  beats_t: 0..MAX_BEATS;
  mask_t: 0..MASKS-1;
  element_t: 0..ELEMENTS-1;
  element_count_t: 0..ELEMENTS;
  index_t: 0..INDICES-1;
  credit_t: 0..DEPTH;
  count_t: 0..COMMANDS*ELEMENTS;

  element_r: record
    reg: register_t;
    index: index_t;
    command: command_t;
    number: element_t;
  end;

  fifo_r: record
    entry: array [0..DEPTH-1] of element_r;
    count: credit_t;
  end;

  beat_r: record
    valid: boolean;
    command: command_t;
    reg: register_t;
    first: boolean;
    last: boolean;
    mask: mask_t;
    start: element_count_t;
  end;

  lane_r: record
    valid: boolean;
    rank: lane_t;
    number: element_t;
  end;

  stage_r: record
    valid: boolean;
    command: command_t;
    reg: register_t;
    last: boolean;
    lane: array [lane_t] of lane_r;
  end;

  bank_r: record
    channel: fifo_r;
    queue: fifo_r;
    busy: boolean;
    sequencer: element_r;
    credit_pulses: credit_t;
    done_pulses: count_t;
    last_command: command_t;
    last_number: element_t;
  end;

  command_r: record
    reg: register_t;
    beats: beats_t;
    paired: beats_t;
    elements: element_count_t;
    retired: boolean;
    retire_count: element_count_t;
    stored: array [bank_t] of count_t;
    written_elements: element_count_t;
    element_written: array [element_t] of boolean;
  end;

var
  issued: command_count_t;
  pair_cursor: command_count_t;
  retire_cursor: command_count_t;
  written_cursor: command_count_t;
  command: array [command_t] of command_r;

  input: beat_r;
  stage: stage_r;
  base: element_count_t;
  credit: array [bank_t] of credit_t;
  grants: array [bank_t] of count_t;
  writes: array [bank_t] of count_t;

  bank: array [bank_t] of bank_r;

function mask_bit(mask: mask_t; lane: lane_t): boolean;
var
  value: mask_t;
begin
  value := mask;
  for i: lane_t do
    if i < lane then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function ones_below(mask: mask_t; lane: lane_t): run_t;
var
  count: run_t;
begin
  count := 0;
  for s: lane_t do
    if s < lane & mask_bit(mask, s) then
      count := count + 1;
    end;
  end;
  return count;
end;

function waiting(): run_t;
var
  count: run_t;
begin
  count := 0;
  for s: lane_t do
    if stage.lane[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- consecutive banks with credit from base, capped at the waiting lanes
function run_length(): run_t;
var
  length: run_t;
  open: boolean;
begin
  length := 0;
  open := true;
  for i: lane_t do
    if open & i < waiting() & credit[(base + i) % BANKS] > 0 then
      length := length + 1;
    else
      open := false;
    end;
  end;
  return length;
end;

procedure push(var fifo: fifo_r; element: element_r);
begin
  fifo.entry[fifo.count] := element;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo: fifo_r; var element: element_r);
begin
  element := fifo.entry[0];
  for i := 0 to DEPTH-1 do
    if i + 1 < DEPTH then
      fifo.entry[i] := fifo.entry[i+1];
    end;
  end;
  undefine fifo.entry[DEPTH-1];
  fifo.count := fifo.count - 1;
end;

procedure clear_stage();
begin
  undefine stage;
  stage.valid := false;
  for s: lane_t do
    stage.lane[s].valid := false;
  end;
end;

procedure retire();
begin
  if retire_cursor = issued then
    error "retire without an outstanding command";
  end;
  if stage.command != retire_cursor then
    error "retire for a command that is not the oldest";
  end;
  command[retire_cursor].retired := true;
  command[retire_cursor].retire_count := base;
  for b: bank_t do
    command[retire_cursor].stored[b] := grants[b];
  end;
  retire_cursor := retire_cursor + 1;
end;

procedure reset();
begin
  undefine command;
  issued := 0;
  pair_cursor := 0;
  retire_cursor := 0;
  written_cursor := 0;
  undefine input;
  input.valid := false;
  clear_stage();
  base := 0;
  undefine bank;
  for b: bank_t do
    credit[b] := DEPTH;
    grants[b] := 0;
    writes[b] := 0;
    bank[b].channel.count := 0;
    bank[b].queue.count := 0;
    bank[b].busy := false;
    bank[b].credit_pulses := 0;
    bank[b].done_pulses := 0;
  end;
end;

startstate "reset"
  reset();
end;

-- command port

ruleset reg: register_t; beats: beats_t do
  rule "command accepted"
    issued < COMMANDS
  ==>
  begin
    command[issued].reg := reg;
    command[issued].beats := beats;
    command[issued].paired := 0;
    command[issued].elements := 0;
    command[issued].retired := false;
    command[issued].written_elements := 0;
    for e: element_t do
      command[issued].element_written[e] := false;
    end;
    issued := issued + 1;
  end;
end;

-- pairing of beats with commands

ruleset mask: mask_t do
  rule "beat paired"
    !input.valid & pair_cursor < issued
    & (command[pair_cursor].beats > 0 | mask = 0)
  ==>
  var
    last: boolean;
  begin
    alias c: command[pair_cursor] do
      last := c.paired + 1 >= c.beats;
      input.valid := true;
      input.command := pair_cursor;
      input.reg := c.reg;
      input.first := c.paired = 0;
      input.last := last;
      input.mask := mask;
      input.start := c.elements;
      for s: lane_t do
        if mask_bit(mask, s) then
          c.elements := c.elements + 1;
        end;
      end;
      c.paired := c.paired + 1;
    end;
    if last then
      pair_cursor := pair_cursor + 1;
    end;
  end;
end;

-- rank register

rule "beat ranked"
  input.valid & !stage.valid
==>
begin
  stage.valid := true;
  stage.command := input.command;
  stage.reg := input.reg;
  stage.last := input.last;
  for s: lane_t do
    if mask_bit(input.mask, s) then
      stage.lane[s].valid := true;
      stage.lane[s].rank := ones_below(input.mask, s);
      stage.lane[s].number := input.start + ones_below(input.mask, s);
    end;
  end;
  if input.first then
    base := 0;
  end;
  undefine input;
  input.valid := false;
end;

-- grant and replay

rule "empty beat passed"
  stage.valid & waiting() = 0
==>
begin
  if stage.last then
    retire();
  end;
  clear_stage();
end;

rule "grant"
  stage.valid & waiting() > 0 & run_length() > 0
==>
var
  granted: run_t;
  rank: 0..BANKS-1;
  chosen: 0..LANES;
  element: element_r;
begin
  granted := run_length();

  -- crossbar, bank side
  for b: bank_t do
    rank := (b + BANKS - base % BANKS) % BANKS;
    if rank < granted then
      chosen := LANES;
      for s: lane_t do
        if stage.lane[s].valid & stage.lane[s].rank = rank then
          if chosen != LANES then
            error "two lanes hold one rank";
          end;
          chosen := s;
        end;
      end;
      if chosen = LANES then
        error "granted rank has no lane";
      end;
      element.reg := stage.reg;
      element.index := ((base + rank) / BANKS) % INDICES;
      element.command := stage.command;
      element.number := stage.lane[chosen].number;
      if bank[b].channel.count = DEPTH then
        error "element granted without a credit";
      end;
      push(bank[b].channel, element);
      credit[b] := credit[b] - 1;
      grants[b] := grants[b] + 1;
    end;
  end;

  -- replay state
  for s: lane_t do
    if stage.lane[s].valid then
      if stage.lane[s].rank < granted then
        undefine stage.lane[s];
        stage.lane[s].valid := false;
      else
        stage.lane[s].rank := stage.lane[s].rank - granted;
      end;
    end;
  end;
  base := base + granted;

  if waiting() = 0 then
    if stage.last then
      retire();
    end;
    clear_stage();
  end;
end;

-- bank queue and sequencer

ruleset b: bank_t do
  rule "element bypasses the queue"
    bank[b].channel.count > 0 & bank[b].queue.count = 0 & !bank[b].busy
  ==>
  begin
    pop(bank[b].channel, bank[b].sequencer);
    bank[b].busy := true;
    bank[b].credit_pulses := bank[b].credit_pulses + 1;
  end;

  -- also taken with an empty queue, as when a read holds the port
  rule "element enters the queue"
    bank[b].channel.count > 0
  ==>
  var
    element: element_r;
  begin
    if bank[b].queue.count = DEPTH then
      error "element arrives at a full queue";
    end;
    pop(bank[b].channel, element);
    push(bank[b].queue, element);
  end;

  rule "rmw starts from the queue"
    bank[b].queue.count > 0 & !bank[b].busy
  ==>
  begin
    pop(bank[b].queue, bank[b].sequencer);
    bank[b].busy := true;
    bank[b].credit_pulses := bank[b].credit_pulses + 1;
  end;

  rule "rmw writes"
    bank[b].busy
  ==>
  begin
    alias e: bank[b].sequencer do
      if e.command >= issued then
        error "element of no accepted command";
      end;
      alias c: command[e.command] do
        if e.number >= c.elements then
          error "element number beyond the compress";
        end;
        if e.reg != c.reg then
          error "element written to the wrong register";
        end;
        if e.number % BANKS != b then
          error "element written to the wrong bank";
        end;
        if e.index != e.number / BANKS then
          error "element written to the wrong index";
        end;
        if c.element_written[e.number] then
          error "element written twice";
        end;
        if !isundefined(bank[b].last_command) then
          if e.command < bank[b].last_command
             | (e.command = bank[b].last_command & e.number <= bank[b].last_number) then
            error "bank writes out of order";
          end;
        end;
        c.element_written[e.number] := true;
        c.written_elements := c.written_elements + 1;
      end;
      bank[b].last_command := e.command;
      bank[b].last_number := e.number;
    end;
    undefine bank[b].sequencer;
    bank[b].busy := false;
    bank[b].done_pulses := bank[b].done_pulses + 1;
  end;

  rule "credit returned"
    bank[b].credit_pulses > 0
  ==>
  begin
    if credit[b] = DEPTH then
      error "credit returned to a full counter";
    end;
    credit[b] := credit[b] + 1;
    bank[b].credit_pulses := bank[b].credit_pulses - 1;
  end;

  rule "write done counted"
    bank[b].done_pulses > 0
  ==>
  begin
    if writes[b] = grants[b] then
      error "write done without a granted element";
    end;
    writes[b] := writes[b] + 1;
    bank[b].done_pulses := bank[b].done_pulses - 1;
  end;
end;

-- completion

function all_banks_written(c: command_t): boolean;
begin
  for b: bank_t do
    if writes[b] < command[c].stored[b] then
      return false;
    end;
  end;
  return true;
end;

rule "command written"
  written_cursor < retire_cursor & all_banks_written(written_cursor)
==>
begin
  alias c: command[written_cursor] do
    if c.written_elements != c.elements then
      error "command written before all its elements";
    end;
    if c.retire_count != c.elements then
      error "done count differs from the elements of the compress";
    end;
  end;
  undefine command[written_cursor];
  written_cursor := written_cursor + 1;
end;

rule "idle and restarted"
  written_cursor = COMMANDS
  & forall b: bank_t do bank[b].credit_pulses = 0 & bank[b].done_pulses = 0 end
==>
begin
  for b: bank_t do
    assert credit[b] = DEPTH "credit missing at idle";
    assert grants[b] = writes[b] "grant and write counts differ at idle";
  end;
  reset();
end;

-- invariants

invariant "credits conserved"
  forall b: bank_t do
    credit[b] + bank[b].credit_pulses + bank[b].channel.count + bank[b].queue.count = DEPTH
  end;

invariant "outstanding elements bounded"
  forall b: bank_t do
    grants[b] - writes[b] - bank[b].done_pulses <= DEPTH + 1
  end;
