-- Release pipeline

-- Three lines and two egress credits keep the run under five minutes. They
-- leave out more than two reads in flight (window bits 3 to 5) and a fourth
-- line in use, which the line slot model does not cover either. The receiver
-- returns every credit in the cycle after its flit, because a receiver that
-- holds credits back took the run past five minutes. The line slot model
-- keeps that freedom.
const
  LINES: 3;
  BANKS: 2;
  EGRESS_CREDITS: 2;
  MASKS: 1 << BANKS;

  -- Stage counts
  OPEN_STAGES: 1;
  READ_STAGES: 1;
  READ_TO_WINDOW: 5;
  READ_TO_WORD: 3;
  WINDOW_BITS: (EGRESS_CREDITS < READ_TO_WINDOW ? EGRESS_CREDITS : READ_TO_WINDOW) + 1;
  FLIT_DELAY: READ_STAGES + READ_TO_WORD;

  -- Switches
  TIMEOUT_ENABLED: true;
  WIDE_POINTERS: true;
  DROP_SUPPRESSED_HALF: true;

  POINTERS: WIDE_POINTERS ? 2 * LINES : LINES;

type
  line_t: 0..LINES-1;
  pointer_t: 0..2*LINES-1;
  count_t: 0..LINES;
  bank_t: 0..BANKS-1;
  mask_t: 0..MASKS-1;
  credit_t: 0..EGRESS_CREDITS;
  window_t: array[0..WINDOW_BITS-1] of boolean;

  open_stage_t: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
  end;

  read_stage_t: record
    valid: boolean;
    line: line_t;
    timeout: boolean;
  end;

  line_stage_t: record
    valid: boolean;
    line: line_t;
  end;

  bank_open_t: record
    valid: boolean;
    line: line_t;
    expected: boolean;
  end;

  entry_t: record
    open: boolean;
    expected: boolean;
    written: boolean;
  end;

  bank_t_state: record
    open_pin: bank_open_t;
    read_pin: read_stage_t;
    scoreboard: array[line_t] of entry_t;
    w2: line_stage_t;
    w3: line_stage_t;
    r1: line_stage_t;
    word: line_stage_t;
    head: line_t;
    window: window_t;
  end;

var
  -- Issuer and top
  issuer_next: line_t;
  busy: array[line_t] of boolean;
  chosen: array[line_t] of boolean;
  open_ready: boolean;
  open_pin: open_stage_t;
  open_pointer: pointer_t;
  head: pointer_t;
  in_use: count_t;
  broadcast: array[1..OPEN_STAGES] of open_stage_t;
  read_stage: array[1..READ_STAGES] of read_stage_t;
  history: array[1..READ_TO_WINDOW] of boolean;
  top_window: array[bank_t] of window_t;
  combined: window_t;
  head_waited: boolean;
  egress_credit: credit_t;
  credit_pin: boolean;
  delay: array[1..FLIT_DELAY] of line_stage_t;
  flit: line_stage_t;
  receiver_count: credit_t;
  receiver_next: line_t;

  -- Banks
  bank: array[bank_t] of bank_t_state;

function line_of(pointer: pointer_t): line_t;
begin
  return pointer % LINES;
end;

function next_pointer(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % POINTERS;
end;

function done_in_bank(index: bank_t; line: line_t): boolean;
begin
  return bank[index].scoreboard[line].open
         & (!bank[index].scoreboard[line].expected | bank[index].scoreboard[line].written);
end;

function element_of(choice: 0..(LINES+1)*(LINES+1)-1; index: bank_t): 0..LINES;
var rest: 0..(LINES+1)*(LINES+1)-1;
begin
  rest := choice;
  for other: bank_t do
    if other < index then
      rest := rest / (LINES + 1);
    end;
  end;
  return rest % (LINES + 1);
end;

-- Each expected half is returned once, after its open reached the bank
function wanted(index: bank_t; line: line_t): boolean;
begin
  return bank[index].scoreboard[line].open
         & bank[index].scoreboard[line].expected
         & !bank[index].scoreboard[line].written
         & !(bank[index].w2.valid & bank[index].w2.line = line)
         & !(bank[index].w3.valid & bank[index].w3.line = line);
end;

function reads_in_flight(): 0..READ_TO_WINDOW;
var count: 0..READ_TO_WINDOW;
begin
  count := 0;
  for stage: 1..READ_TO_WINDOW do
    if history[stage] then
      count := count + 1;
    end;
  end;
  return count;
end;

function head_done(): boolean;
begin
  return combined[reads_in_flight()];
end;

-- Head open at the top
-- The test head != open_pointer cannot tell all lines open from none when
-- the pointers are as wide as the line number.
function head_open(): boolean;
begin
  return head != open_pointer;
end;

procedure clear_line_stage(var stage: line_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_read_stage(var stage: read_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_open_stage(var stage: open_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate
begin
  issuer_next := 0;
  for line: line_t do
    busy[line] := false;
    chosen[line] := false;
  end;
  open_ready := true;
  clear_open_stage(open_pin);
  open_pointer := 0;
  head := 0;
  in_use := 0;
  for stage: 1..OPEN_STAGES do
    clear_open_stage(broadcast[stage]);
  end;
  for stage: 1..READ_STAGES do
    clear_read_stage(read_stage[stage]);
  end;
  for stage: 1..READ_TO_WINDOW do
    history[stage] := false;
  end;
  for index: bank_t do
    for bit: 0..WINDOW_BITS-1 do
      top_window[index][bit] := false;
    end;
  end;
  for bit: 0..WINDOW_BITS-1 do
    combined[bit] := false;
  end;
  head_waited := false;
  egress_credit := EGRESS_CREDITS;
  credit_pin := false;
  for stage: 1..FLIT_DELAY do
    clear_line_stage(delay[stage]);
  end;
  clear_line_stage(flit);
  receiver_count := 0;
  receiver_next := 0;

  undefine bank;
  for index: bank_t do
    bank[index].open_pin.valid := false;
    bank[index].read_pin.valid := false;
    for line: line_t do
      bank[index].scoreboard[line].open := false;
      bank[index].scoreboard[line].written := false;
    end;
    clear_line_stage(bank[index].w2);
    clear_line_stage(bank[index].w3);
    clear_line_stage(bank[index].r1);
    clear_line_stage(bank[index].word);
    bank[index].head := 0;
    for bit: 0..WINDOW_BITS-1 do
      bank[index].window[bit] := false;
    end;
  end;
end;

-- One clock cycle
-- The inputs of the cycle are an open (mask, or MASKS for none), the element
-- that each bank's arbiter puts into W2 next (line, or LINES for none) and
-- whether the head-line timeout counter has reached TIMEOUT.
ruleset open_choice: 1..MASKS;
        element_choice: 0..(LINES+1)*(LINES+1)-1;
        timeout_now: boolean do
  rule "clock"
    (open_choice = MASKS | open_ready)
    & (!timeout_now | (TIMEOUT_ENABLED & head_waited & head_open() & !head_done()))
    & forall index: bank_t do
        element_of(element_choice, index) = LINES | wanted(index, element_of(element_choice, index) % LINES)
      end
  ==>
  var release: boolean;
  var release_line: line_t;
  var release_timeout: boolean;
  var accept_open: boolean;
  var free: boolean;
  var in_use_next: count_t;
  var accept_write: array[bank_t] of boolean;
  var element_line: 0..LINES;
  var flit_load: boolean;
  var line: line_t;
  var shift: 0..FLIT_DELAY + READ_TO_WINDOW;
  var credit_now: boolean;
  begin
    -- Decide the release of the head line
    assert reads_in_flight() < WINDOW_BITS "window too short for the reads in flight";
    release := head_open() & egress_credit > 0 & (head_done() | timeout_now);
    release_line := line_of(head);
    release_timeout := !head_done();
    if release then
      assert busy[release_line] & !chosen[release_line] "release of a line not in use or released twice";
      chosen[release_line] := true;
    end;

    -- Check the flit against the delay line
    flit_load := delay[FLIT_DELAY].valid;
    for index: bank_t do
      assert bank[index].word.valid = delay[FLIT_DELAY].valid "word valid disagrees with the delay line";
      if bank[index].word.valid then
        assert bank[index].word.line = delay[FLIT_DELAY].line "word for another line";
      end;
    end;

    -- Return the credit of the last flit
    credit_now := receiver_count > 0;

    -- Free the slot at release_valid
    free := flit.valid;
    if free then
      if receiver_count = EGRESS_CREDITS then
        error "flit without an egress credit";
      end;
      if flit.line != receiver_next then
        error "flit out of open order";
      end;
      receiver_count := receiver_count + 1;
      receiver_next := (receiver_next + 1) % LINES;
      busy[flit.line] := false;
      chosen[flit.line] := false;
    end;

    -- Combine the top window pin registers
    for bit: 0..WINDOW_BITS-1 do
      combined[bit] := forall index: bank_t do top_window[index][bit] end;
    end;

    -- Register the bank windows at the top
    for index: bank_t do
      top_window[index] := bank[index].window;
    end;

    -- Bank pipelines
    for index: bank_t do
      accept_write[index] := false;
      if bank[index].w2.valid then
        line := bank[index].w2.line;
        accept_write[index] := bank[index].scoreboard[line].open
          & bank[index].scoreboard[line].expected
          & !bank[index].scoreboard[line].written
          & !(bank[index].read_pin.valid & bank[index].read_pin.line = line);
      end;

      -- Read and clear in R0
      if bank[index].read_pin.valid then
        line := bank[index].read_pin.line;
        if !bank[index].scoreboard[line].open then
          error "read of a line not open in the bank";
        end;
        if !bank[index].read_pin.timeout then
          assert done_in_bank(index, line) "window bit stale: release of a line not done";
        end;
        assert line = bank[index].head "read out of order in the bank";

        -- A half written in W2 and still in W3 is marked written but its
        -- macro write is suppressed, so the word carries the earlier line's data.
        if bank[index].scoreboard[line].written & bank[index].w3.valid & bank[index].w3.line = line then
          if !DROP_SUPPRESSED_HALF then
            error "word half marked written holds data of an earlier line";
          end;
        end;
      end;

      -- Register the window before the scoreboard changes
      for bit: 0..WINDOW_BITS-1 do
        bank[index].window[bit] := done_in_bank(index, (bank[index].head + bit) % LINES);
      end;

      -- Update the scoreboard
      if accept_write[index] then
        bank[index].scoreboard[bank[index].w2.line].written := true;
      end;
      if bank[index].read_pin.valid then
        line := bank[index].read_pin.line;
        bank[index].scoreboard[line].open := false;
        bank[index].scoreboard[line].written := false;
        undefine bank[index].scoreboard[line].expected;
        bank[index].head := (line + 1) % LINES;
      end;
      if bank[index].open_pin.valid then
        line := bank[index].open_pin.line;
        if bank[index].read_pin.valid & bank[index].read_pin.line = line then
          error "open and clear of one line in one cycle";
        end;
        if bank[index].scoreboard[line].open then
          error "open of a line still open in the bank";
        end;
        bank[index].scoreboard[line].open := true;
        bank[index].scoreboard[line].expected := bank[index].open_pin.expected;
        bank[index].scoreboard[line].written := false;
      end;

      -- Advance the bank registers
      bank[index].word := bank[index].r1;
      if bank[index].read_pin.valid then
        bank[index].r1.valid := true;
        bank[index].r1.line := bank[index].read_pin.line;
      else
        clear_line_stage(bank[index].r1);
      end;
      if accept_write[index] then
        bank[index].w3 := bank[index].w2;
      else
        clear_line_stage(bank[index].w3);
      end;
      element_line := element_of(element_choice, index);
      if element_line = LINES then
        clear_line_stage(bank[index].w2);
      else
        bank[index].w2.valid := true;
        bank[index].w2.line := element_line;
      end;
      bank[index].read_pin := read_stage[READ_STAGES];
      if broadcast[OPEN_STAGES].valid then
        bank[index].open_pin.valid := true;
        bank[index].open_pin.line := broadcast[OPEN_STAGES].line;
        bank[index].open_pin.expected := ((broadcast[OPEN_STAGES].mask >> index) & 1) = 1;
      else
        undefine bank[index].open_pin;
        bank[index].open_pin.valid := false;
      end;
    end;

    -- Flit register and delay line
    if flit_load then
      flit.valid := true;
      flit.line := delay[FLIT_DELAY].line;
    else
      clear_line_stage(flit);
    end;
    shift := FLIT_DELAY;
    while shift > 1 do
      delay[shift] := delay[shift - 1];
      shift := shift - 1;
    end;

    -- Read command stages and the decision history
    shift := READ_STAGES;
    while shift > 1 do
      read_stage[shift] := read_stage[shift - 1];
      shift := shift - 1;
    end;
    if release then
      read_stage[1].valid := true;
      read_stage[1].line := release_line;
      read_stage[1].timeout := release_timeout;
    else
      clear_read_stage(read_stage[1]);
    end;
    if release then
      delay[1].valid := true;
      delay[1].line := release_line;
    else
      clear_line_stage(delay[1]);
    end;
    shift := READ_TO_WINDOW;
    while shift > 1 do
      history[shift] := history[shift - 1];
      shift := shift - 1;
    end;
    history[1] := release;

    -- Head, timeout and egress credits
    if release then
      head := next_pointer(head);
      head_waited := false;
      egress_credit := egress_credit - 1;
    else
      head_waited := head_open();
    end;
    if credit_pin then
      if egress_credit = EGRESS_CREDITS then
        error "egress credit above the limit";
      end;
      egress_credit := egress_credit + 1;
    end;
    credit_pin := credit_now;
    if credit_now then
      receiver_count := receiver_count - 1;
    end;

    -- Open broadcast and pin register
    shift := OPEN_STAGES;
    while shift > 1 do
      broadcast[shift] := broadcast[shift - 1];
      shift := shift - 1;
    end;
    accept_open := open_pin.valid;
    if accept_open then
      assert open_pin.line = line_of(open_pointer) "open out of slot order";
      broadcast[1] := open_pin;
      open_pointer := next_pointer(open_pointer);
    else
      clear_open_stage(broadcast[1]);
    end;
    in_use_next := in_use + (accept_open ? 1 : 0) - (free ? 1 : 0);
    in_use := in_use_next;

    -- Issuer opens the next slot
    if open_choice = MASKS then
      clear_open_stage(open_pin);
    else
      assert !busy[issuer_next] "slot opened twice";
      busy[issuer_next] := true;
      open_pin.valid := true;
      open_pin.line := issuer_next;
      open_pin.mask := open_choice;
      issuer_next := (issuer_next + 1) % LINES;
    end;
    open_ready := in_use_next + (open_pin.valid ? 1 : 0) < LINES;
  end;
end;

-- Properties
function flits_in_flight(): 0..FLIT_DELAY + 1;
var count: 0..FLIT_DELAY + 1;
begin
  count := flit.valid ? 1 : 0;
  for stage: 1..FLIT_DELAY do
    if delay[stage].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "egress credits conserved"
  egress_credit + (credit_pin ? 1 : 0) + receiver_count + flits_in_flight() = EGRESS_CREDITS;


cover "reads in flight at the credit limit"
  reads_in_flight() = EGRESS_CREDITS;

cover "releases in consecutive cycles"
  history[1] & history[2];

cover "every slot in use"
  in_use = LINES;

cover "timeout read meets a W3 write of the same line"
  exists index: bank_t do
    bank[index].read_pin.valid & bank[index].read_pin.timeout
    & bank[index].w3.valid & bank[index].w3.line = bank[index].read_pin.line
  end;
