-- Line slot protocol

-- Two lines, one lane entry per bank, one lost element and one duplicate keep
-- the run under five minutes. They leave out a third line in flight and two
-- elements queued for one bank at once.
const
  LINES: 2;
  BANKS: 2;
  HALVES: 1;
  EGRESS_CREDITS: 2;
  LANE_ENTRIES: 1;
  ERROR_ELEMENTS: 1;
  LOST_ELEMENTS: 1;
  COMMANDS: 2 * LINES;
  MASKS: 1 << (BANKS * HALVES);

  -- Switches
  TIMEOUT_ENABLED: true;
  WIDE_POINTERS: true;
  SHOW_STALE_DUPLICATE: false;
  SHOW_LATE_ELEMENT: false;

  POINTERS: WIDE_POINTERS ? 2 * LINES : LINES;

type
  line_t: 0..LINES-1;
  pointer_t: 0..2*LINES-1;
  count_t: 0..LINES;
  bank_t: 0..BANKS-1;
  half_t: 0..HALVES-1;
  mask_t: 0..MASKS-1;
  data_t: enum { ZERO, CURRENT, STALE };
  credit_t: 0..EGRESS_CREDITS;
  lane_index_t: 0..LANE_ENTRIES-1;
  command_index_t: 0..COMMANDS-1;
  flight_index_t: 0..LINES-1;
  halves_t: array[half_t] of boolean;
  word_t: array[half_t] of data_t;

  -- Issuer view of a slot
  slot_t: record
    busy: boolean;
    mask: mask_t;
    pending: array[bank_t] of halves_t;
  end;

  open_register_t: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
  end;

  -- Element on its way to a bank
  -- The old flag marks an element whose line has been opened again since it
  -- was returned.
  element_t: record
    valid: boolean;
    line: line_t;
    half: half_t;
    copy: boolean;
    old: boolean;
  end;

  command_kind_t: enum { OPEN_COMMAND, READ_COMMAND };

  command_t: record
    kind: command_kind_t;
    line: line_t;
    expected: halves_t;
  end;

  entry_t: record
    open: boolean;
    expected: halves_t;
    written: halves_t;
    data: word_t;
  end;

  word_message_t: record
    line: line_t;
    data: word_t;
  end;

  flight_t: record
    line: line_t;
    timeout: boolean;
  end;

var
  slot: array[line_t] of slot_t;
  open_register: open_register_t;
  open_pointer: pointer_t;
  head: pointer_t;
  in_use: count_t;
  egress_credit: credit_t;
  lane: array[bank_t] of array[lane_index_t] of element_t;
  commands: array[bank_t] of array[command_index_t] of command_t;
  command_count: array[bank_t] of 0..COMMANDS;
  scoreboard: array[bank_t] of array[line_t] of entry_t;
  words: array[bank_t] of array[flight_index_t] of word_message_t;
  word_count: array[bank_t] of count_t;
  flight: array[flight_index_t] of flight_t;
  flight_count: count_t;
  receiver_count: credit_t;
  receiver_next: line_t;
  credits_returning: credit_t;
  errors_left: 0..ERROR_ELEMENTS;
  losses_left: 0..LOST_ELEMENTS;
  stale_copy_written: boolean;
  stale_genuine_written: boolean;

-- Mask helpers
function expects(mask: mask_t; bank: bank_t; half: half_t): boolean;
begin
  return ((mask >> (bank * HALVES + half)) & 1) = 1;
end;

function line_of(pointer: pointer_t): line_t;
begin
  return pointer % LINES;
end;

function next_pointer(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % POINTERS;
end;

-- Top view of open lines
-- The head is open when it differs from the open pointer. With pointers as wide
-- as the line number this cannot tell all lines open from none.
function head_open(): boolean;
begin
  return head != open_pointer;
end;

function open_not_chosen(line: line_t): boolean;
var distance: pointer_t;
var offset: 0..LINES-1;
begin
  distance := (open_pointer + POINTERS - head) % POINTERS;
  offset := (line + LINES - line_of(head)) % LINES;
  return offset < distance;
end;

function ingress_passes(line: line_t): boolean;
begin
  if open_not_chosen(line) then
    return true;
  end;
  return open_register.valid & open_register.line = line & line_of(open_pointer) = line;
end;

function open_ready(): boolean;
begin
  return in_use + (open_register.valid ? 1 : 0) < LINES;
end;

function next_open_line(): line_t;
begin
  return (line_of(open_pointer) + (open_register.valid ? 1 : 0)) % LINES;
end;

-- Bank state
function done_in_bank(bank: bank_t; line: line_t): boolean;
begin
  if !scoreboard[bank][line].open then
    return false;
  end;
  for half: half_t do
    if scoreboard[bank][line].expected[half] & !scoreboard[bank][line].written[half] then
      return false;
    end;
  end;
  return true;
end;

function done_everywhere(line: line_t): boolean;
begin
  for bank: bank_t do
    if !done_in_bank(bank, line) then
      return false;
    end;
  end;
  return true;
end;

function open_pending(bank: bank_t; line: line_t): boolean;
begin
  for index: command_index_t do
    if index < command_count[bank] then
      if commands[bank][index].kind = OPEN_COMMAND & commands[bank][index].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_pending(bank: bank_t; line: line_t): boolean;
begin
  for index: command_index_t do
    if index < command_count[bank] then
      if commands[bank][index].kind = READ_COMMAND & commands[bank][index].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_command(bank: bank_t; kind: command_kind_t; line: line_t);
begin
  assert command_count[bank] < COMMANDS "bank command queue overflow";
  commands[bank][command_count[bank]].kind := kind;
  commands[bank][command_count[bank]].line := line;
  command_count[bank] := command_count[bank] + 1;
end;

procedure pop_command(bank: bank_t);
begin
  for index: command_index_t do
    if index + 1 < command_count[bank] then
      commands[bank][index] := commands[bank][index + 1];
    end;
  end;
  command_count[bank] := command_count[bank] - 1;
  undefine commands[bank][command_count[bank]];
end;

function lane_has_room(bank: bank_t): boolean;
begin
  for index: lane_index_t do
    if !lane[bank][index].valid then
      return true;
    end;
  end;
  return false;
end;

procedure send_to_lane(bank: bank_t; line: line_t; half: half_t; copy: boolean);
var placed: boolean;
begin
  placed := false;
  for index: lane_index_t do
    if !placed & !lane[bank][index].valid then
      lane[bank][index].valid := true;
      lane[bank][index].line := line;
      lane[bank][index].half := half;
      lane[bank][index].copy := copy;
      lane[bank][index].old := false;
      placed := true;
    end;
  end;
end;

procedure clear_lane_entry(bank: bank_t; index: lane_index_t);
begin
  undefine lane[bank][index];
  lane[bank][index].valid := false;
end;

-- Release of the head line
procedure release_head(timeout: boolean);
var line: line_t;
begin
  line := line_of(head);
  for bank: bank_t do
    push_command(bank, READ_COMMAND, line);
  end;
  flight[flight_count].line := line;
  flight[flight_count].timeout := timeout;
  flight_count := flight_count + 1;
  head := next_pointer(head);
  egress_credit := egress_credit - 1;
end;

startstate
begin
  undefine slot;
  for line: line_t do
    slot[line].busy := false;
  end;
  undefine open_register;
  open_register.valid := false;
  open_pointer := 0;
  head := 0;
  in_use := 0;
  egress_credit := EGRESS_CREDITS;
  undefine lane;
  for bank: bank_t do
    for index: lane_index_t do
      lane[bank][index].valid := false;
    end;
  end;
  undefine commands;
  undefine scoreboard;
  undefine words;
  for bank: bank_t do
    command_count[bank] := 0;
    word_count[bank] := 0;
    for line: line_t do
      scoreboard[bank][line].open := false;
      for half: half_t do
        scoreboard[bank][line].written[half] := false;
      end;
    end;
  end;
  undefine flight;
  flight_count := 0;
  receiver_count := 0;
  receiver_next := 0;
  credits_returning := 0;
  errors_left := ERROR_ELEMENTS;
  losses_left := LOST_ELEMENTS;
  stale_copy_written := false;
  stale_genuine_written := false;
end;

-- Issuer opens the next slot
ruleset mask: mask_t do
  rule "issuer opens a line"
    open_ready() & !open_register.valid
  ==>
  var line: line_t;
  begin
    line := next_open_line();
    assert !slot[line].busy "slot opened twice";
    slot[line].busy := true;
    slot[line].mask := mask;
    for bank: bank_t do
      for half: half_t do
        slot[line].pending[bank][half] := expects(mask, bank, half);
      end;
    end;
    open_register.valid := true;
    open_register.line := line;
    open_register.mask := mask;

    -- Mark elements of the previous instance still in flight
    for bank: bank_t do
      for index: lane_index_t do
        if lane[bank][index].valid then
          if lane[bank][index].line = line then
            lane[bank][index].old := true;
          end;
        end;
      end;
    end;
  end;
end;

-- Top accepts the open in its pin register
rule "top accepts an open"
  open_register.valid
==>
var line: line_t;
begin
  line := open_register.line;
  assert line = line_of(open_pointer) "open out of slot order";
  for bank: bank_t do
    assert !scoreboard[bank][line].open & !read_pending(bank, line) "line reopened before its clear reached every bank";
    push_command(bank, OPEN_COMMAND, line);
    for half: half_t do
      commands[bank][command_count[bank] - 1].expected[half] := expects(open_register.mask, bank, half);
    end;
  end;

  open_pointer := next_pointer(open_pointer);
  in_use := in_use + 1;
  undefine open_register;
  open_register.valid := false;
end;

-- Controllers return elements
ruleset line: line_t; bank: bank_t; half: half_t do
  rule "controller returns an element"
    slot[line].busy & slot[line].pending[bank][half] & lane_has_room(bank)
  ==>
  begin
    slot[line].pending[bank][half] := false;
    if ingress_passes(line) then
      send_to_lane(bank, line, half, false);
    end;
  end;

  rule "controller loses an element"
    slot[line].busy & slot[line].pending[bank][half] & losses_left > 0
  ==>
  begin
    slot[line].pending[bank][half] := false;
    losses_left := losses_left - 1;
  end;

  rule "controller returns a duplicate or unexpected half"
    slot[line].busy & !slot[line].pending[bank][half] & errors_left > 0 & lane_has_room(bank)
  ==>
  begin
    errors_left := errors_left - 1;
    if ingress_passes(line) then
      send_to_lane(bank, line, half, true);
    end;
  end;
end;

-- Bank applies opens and reads in order
ruleset bank: bank_t do
  rule "bank applies a command"
    command_count[bank] > 0
  ==>
  var command: command_t;
  var line: line_t;
  begin
    command := commands[bank][0];
    line := command.line;
    pop_command(bank);

    if command.kind = OPEN_COMMAND then
      if scoreboard[bank][line].open then
        error "open of a line still open in the bank";
      end;
      scoreboard[bank][line].open := true;
      scoreboard[bank][line].expected := command.expected;
      for half: half_t do
        scoreboard[bank][line].written[half] := false;
      end;
      undefine scoreboard[bank][line].data;
    else
      if !scoreboard[bank][line].open then
        error "read of a line not open in the bank";
      end;
      words[bank][word_count[bank]].line := line;
      for half: half_t do
        if scoreboard[bank][line].written[half] then
          words[bank][word_count[bank]].data[half] := scoreboard[bank][line].data[half];
        else
          words[bank][word_count[bank]].data[half] := ZERO;
        end;
      end;
      word_count[bank] := word_count[bank] + 1;
      scoreboard[bank][line].open := false;
      undefine scoreboard[bank][line].expected;
      for half: half_t do
        scoreboard[bank][line].written[half] := false;
      end;
      undefine scoreboard[bank][line].data;
    end;
  end;
end;

-- Bank writes an element from a lane
-- An element never reaches its bank before the open that it was checked
-- against, because the write path is longer than the open path.
ruleset bank: bank_t; index: lane_index_t do
  rule "bank takes an element"
    lane[bank][index].valid
    & !open_pending(bank, lane[bank][index].line)
    & !(open_register.valid & open_register.line = lane[bank][index].line)
  ==>
  var element: element_t;
  begin
    element := lane[bank][index];
    clear_lane_entry(bank, index);
    if scoreboard[bank][element.line].open
       & scoreboard[bank][element.line].expected[element.half]
       & !scoreboard[bank][element.line].written[element.half] then
      scoreboard[bank][element.line].written[element.half] := true;
      scoreboard[bank][element.line].data[element.half] := element.old ? STALE : CURRENT;

      -- Flag an element of a previous instance written into the reopened line
      if element.old then
        if element.copy then
          stale_copy_written := true;
        else
          stale_genuine_written := true;
        end;
      end;
    end;
  end;
end;

-- Top releases the head line
rule "top releases a done line"
  head_open() & egress_credit > 0 & done_everywhere(line_of(head))
==>
begin
  release_head(false);
end;

rule "top releases the head line on timeout"
  TIMEOUT_ENABLED & head_open() & egress_credit > 0 & !done_everywhere(line_of(head))
==>
begin
  release_head(true);
end;

-- Top assembles a flit and frees the slot
rule "top sends a flit"
  forall bank: bank_t do word_count[bank] > 0 end
==>
var line: line_t;
var value: data_t;
var wanted: data_t;
begin
  assert flight_count > 0 "word without a read";
  line := flight[0].line;

  -- Check words against the read order and the issuer view
  for bank: bank_t do
    if words[bank][0].line != line then
      error "word for another line";
    end;
    for half: half_t do
      value := words[bank][0].data[half];
      wanted := expects(slot[line].mask, bank, half) ? CURRENT : ZERO;
      if flight[0].timeout then
        assert value = wanted | value = ZERO "flit half holds data of another line instance";
      else
        assert value = wanted "flit half differs from the written element";
      end;
    end;
  end;

  -- Pop the words
  for bank: bank_t do
    for index: flight_index_t do
      if index + 1 < word_count[bank] then
        words[bank][index] := words[bank][index + 1];
      end;
    end;
    word_count[bank] := word_count[bank] - 1;
    undefine words[bank][word_count[bank]];
  end;
  for index: flight_index_t do
    if index + 1 < flight_count then
      flight[index] := flight[index + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];

  -- Deliver to the egress receiver
  if receiver_count = EGRESS_CREDITS then
    error "flit without an egress credit";
  end;
  if line != receiver_next then
    error "flit out of open order";
  end;
  receiver_count := receiver_count + 1;
  receiver_next := (receiver_next + 1) % LINES;

  -- Free the slot
  assert in_use > 0 "slot freed twice";
  in_use := in_use - 1;
  slot[line].busy := false;
  undefine slot[line].mask;
  undefine slot[line].pending;
end;

-- Egress receiver returns credits
rule "receiver consumes a flit"
  receiver_count > 0
==>
begin
  receiver_count := receiver_count - 1;
  credits_returning := credits_returning + 1;
end;

rule "top takes an egress credit"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  if egress_credit = EGRESS_CREDITS then
    error "egress credit above the limit";
  end;
  egress_credit := egress_credit + 1;
end;

-- Environment rule
-- The lane carries no instance bit. A duplicate of line L half h that is still
-- queued when L is released and opened again with h expected is written as the
-- new line's data, and the genuine element is then dropped as already written.
-- The bank cannot tell the two apart, so the controllers must return each
-- element once. A genuine element that is still queued when its line times out
-- hits the same limit, so the timeout must exceed the longest return latency.
-- Set SHOW_STALE_DUPLICATE or SHOW_LATE_ELEMENT to see the failing trace.
assume "each element returned once"
  (SHOW_STALE_DUPLICATE | !stale_copy_written) & (SHOW_LATE_ELEMENT | !stale_genuine_written);

-- Properties
function busy_slots(): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for line: line_t do
    if slot[line].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "slots in use match the issuer"
  busy_slots() = in_use + (open_register.valid ? 1 : 0);

invariant "egress credits conserved"
  egress_credit + flight_count + receiver_count + credits_returning = EGRESS_CREDITS;

liveness "packer drains"
  in_use = 0 & !open_register.valid;

cover "element checked against the open pin register"
  exists bank: bank_t do exists index: lane_index_t do
    lane[bank][index].valid & open_register.valid & lane[bank][index].line = open_register.line
  end end;

cover "line timed out with a half missing"
  flight_count > 0 & flight[0].timeout;

cover "every slot in use"
  in_use = LINES;

cover "element of a released line still queued"
  exists bank: bank_t do exists index: lane_index_t do
    lane[bank][index].valid & lane[bank][index].old
  end end;
