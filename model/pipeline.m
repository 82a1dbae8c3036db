-- rob_rx reorder store and release scanner, one rule per core cycle
--
-- Left out: the other 31 contexts, so the round-robin pick always picks this
-- context when it is eligible, the framers' own drops (a packet here is one
-- that reached its write register), the packet data beyond its sequence
-- number, the line and header macros apart from one content per slot, the
-- output FIFO's entries (only their count is kept, because the FIFO keeps
-- order and the data is checked where it enters), the command crossing from
-- the cfg side and the command status. Sizes are cut to a window of 2 slots
-- (one per bank group) and sequence numbers modulo 8, so offsets 0..1 are in
-- the window, 2..3 ahead and 4..7 behind. A framer loads its write register at
-- most once every 5 cycles, with any sequence. Software writes a window
-- command that skips 1 to 3 sequences forward from the head it has just read,
-- with or without force.

const
  SLOTS : 2;
  SEQ_COUNT : 8;
  HALF : 4;
  FIFO_DEPTH : 5;
  PACKET_CYCLES : 5;
  NO_ARRIVAL : SEQ_COUNT;
  SKIP_CHOICES : 3;

  -- Set false to build the variants without the review rules.
  RESET_WAITS_FOR_WRITE : true;
  CHECK_AT_WRITE : true;

type
  seq_t : 0..SEQ_COUNT-1;
  slot_t : 0..SLOTS-1;
  group_t : 0..1;
  framer_t : 0..1;
  arrival_t : 0..SEQ_COUNT;
  skip_t : 1..SKIP_CHOICES;
  issue_t : 0..2*SKIP_CHOICES;

  write_reg_t : record
    valid : boolean;
    seq : seq_t;
    accept : boolean;                          -- verdict taken at arrival (variant only)
  end;

  read_reg_t : record
    valid : boolean;
    slot : slot_t;
    seq : seq_t;                               -- head at the pick
  end;

  capture_t : record
    valid : boolean;
    data : seq_t;                              -- header sequence read from the macro
    seq : seq_t;
  end;

  command_t : record
    valid : boolean;
    expected : seq_t;
    skip : skip_t;
    force : boolean;
  end;

var
  -- CONTEXT
  head : seq_t;
  bitmap : array [slot_t] of boolean;
  macro : array [slot_t] of seq_t;

  -- FRAMER WRITE REGISTERS
  write_reg : array [framer_t] of write_reg_t;
  cooldown : array [framer_t] of 0..PACKET_CYCLES-1;

  -- READ PIPELINE AND OUTPUT
  read_reg : read_reg_t;
  capture : capture_t;
  fifo_count : 0..FIFO_DEPTH;
  credit_return : boolean;
  credits : 0..FIFO_DEPTH;

  -- WINDOW COMMAND
  command : command_t;

  head_waited : boolean;                       -- head packet eligible but not picked last cycle

function offset(seq : seq_t; base : seq_t) : seq_t;
begin
  return (seq + SEQ_COUNT - base) % SEQ_COUNT;
end;

function group_of(seq : seq_t) : group_t;
begin
  return seq % 2;
end;

-- Accept check against this cycle's head and bitmap. A same-cycle write of
-- the other framer to the same slot counts as present.
function accept_check(seq : seq_t; other_slot_written : boolean) : boolean;
begin
  return offset(seq, head) < SLOTS & !bitmap[seq % SLOTS] & !other_slot_written;
end;

function contention() : boolean;
begin
  return write_reg[0].valid & write_reg[1].valid
         & group_of(write_reg[0].seq) = group_of(write_reg[1].seq)
         & !(read_reg.valid & read_reg.slot % 2 = group_of(write_reg[0].seq));
end;

function shifted(seq : seq_t; shift : seq_t) : seq_t;
begin
  return (seq + SEQ_COUNT - shift) % SEQ_COUNT;
end;

-- Moving every sequence number down by an even count keeps slots, groups and
-- offsets, so the head is kept at 0 or 1 and such states merge.
procedure normalise();
var
  shift : seq_t;
begin
  shift := head - head % 2;
  head := shifted(head, shift);
  for i : slot_t do
    if !isundefined(macro[i]) then
      macro[i] := shifted(macro[i], shift);
    end;
  end;
  for f : framer_t do
    if write_reg[f].valid then
      write_reg[f].seq := shifted(write_reg[f].seq, shift);
    end;
  end;
  if read_reg.valid then
    read_reg.seq := shifted(read_reg.seq, shift);
  end;
  if capture.valid then
    capture.data := shifted(capture.data, shift);
    capture.seq := shifted(capture.seq, shift);
  end;
  if command.valid then
    command.expected := shifted(command.expected, shift);
  end;
end;

startstate "reset"
begin
  head := 0;
  for i : slot_t do
    bitmap[i] := false;
    undefine macro[i];
  end;
  for f : framer_t do
    write_reg[f].valid := false;
    undefine write_reg[f].seq;
    undefine write_reg[f].accept;
    cooldown[f] := 0;
  end;
  read_reg.valid := false;
  undefine read_reg.slot;
  undefine read_reg.seq;
  capture.valid := false;
  undefine capture.data;
  undefine capture.seq;
  fifo_count := 0;
  credit_return := false;
  credits := FIFO_DEPTH;
  command.valid := false;
  undefine command.expected;
  undefine command.skip;
  undefine command.force;
  head_waited := false;
end;

ruleset arrival0 : arrival_t; arrival1 : arrival_t; winner : framer_t;
        ready : boolean; issue : issue_t do
  rule "core cycle"
    (arrival0 = NO_ARRIVAL | cooldown[0] = 0)
    & (arrival1 = NO_ARRIVAL | cooldown[1] = 0)
    & (winner = 0 | contention())
    & (!ready | fifo_count > 0)
    & (issue = 0 | !command.valid)
  ==>
  var
    reading : array [group_t] of boolean;
    pick : boolean;
    pick_slot : slot_t;
    pop : boolean;
    wants : array [framer_t] of boolean;
    writes : array [framer_t] of boolean;
    accepted : array [framer_t] of boolean;
    slot : slot_t;
    other_slot_written : boolean;
    acts : boolean;
    new_head : seq_t;
    stored : seq_t;
    arrival : arrival_t;
    next_head : seq_t;
    next_bitmap : array [slot_t] of boolean;
    next_macro : array [slot_t] of seq_t;
    next_write_reg : array [framer_t] of write_reg_t;
    next_read_reg : read_reg_t;
    next_capture : capture_t;
    next_command : command_t;
  begin
    next_head := head;
    next_bitmap := bitmap;
    next_macro := macro;
    next_write_reg := write_reg;
    next_command := command;

    -- GROUP BUSY
    for g : group_t do
      reading[g] := read_reg.valid & read_reg.slot % 2 = g;
    end;

    -- CAPTURE INTO FIFO
    if capture.valid & capture.data != capture.seq then
      error "released packet is not the one written with its sequence";
    end;
    pop := ready & fifo_count > 0;

    -- PICK
    pick_slot := head % SLOTS;
    pick := bitmap[pick_slot] & !reading[group_of(head)] & credits > 0;
    if bitmap[pick_slot] & credits > 0 & !pick & head_waited then
      error "head packet waited two cycles";
    end;
    head_waited := bitmap[pick_slot] & credits > 0 & !pick;

    -- WRITE ARBITRATION
    for f : framer_t do
      wants[f] := write_reg[f].valid & !reading[group_of(write_reg[f].seq)];
    end;
    writes := wants;
    if contention() then
      writes[1 - winner] := false;
    end;

    -- ACCEPT CHECK
    for f : framer_t do
      accepted[f] := false;
      if writes[f] then
        if CHECK_AT_WRITE then
          other_slot_written := f = 1 & writes[0] & accepted[0]
                                & write_reg[0].seq % SLOTS = write_reg[1].seq % SLOTS;
          accepted[f] := accept_check(write_reg[f].seq, other_slot_written);
        else
          accepted[f] := write_reg[f].accept;
        end;
      end;
    end;

    -- WINDOW RESET
    if RESET_WAITS_FOR_WRITE then
      acts := command.valid & !pick & !writes[0] & !writes[1];
    else
      acts := command.valid & !pick;
    end;
    if acts then
      if command.force | command.expected = head then
        new_head := (command.expected + command.skip) % SEQ_COUNT;
        for i : slot_t do
          if bitmap[i] then
            -- The filter derives each stored sequence from the head and the
            -- slot number, without reading the macro.
            stored := (head + offset(i, head % SLOTS) % SLOTS) % SEQ_COUNT;
            if stored != macro[i] then
              error "window filter disagrees with the stored header";
            end;
            if offset(stored, new_head) >= SLOTS then
              next_bitmap[i] := false;
            end;
          end;
        end;
        next_head := new_head;
      end;
      next_command.valid := false;
      undefine next_command.expected;
      undefine next_command.skip;
      undefine next_command.force;
    end;

    -- SCANNER UPDATE
    if pick then
      next_bitmap[pick_slot] := false;
      next_head := (head + 1) % SEQ_COUNT;
      next_read_reg.valid := true;
      next_read_reg.slot := pick_slot;
      next_read_reg.seq := head;
    else
      next_read_reg.valid := false;
      undefine next_read_reg.slot;
      undefine next_read_reg.seq;
    end;

    -- MACRO WRITES
    for f : framer_t do
      if writes[f] then
        if accepted[f] then
          slot := write_reg[f].seq % SLOTS;
          if bitmap[slot] then
            error "slot overwritten while it holds a packet";
          end;
          if read_reg.valid & read_reg.slot = slot then
            error "slot overwritten before its read";
          end;
          next_bitmap[slot] := true;
          next_macro[slot] := write_reg[f].seq;
        end;
        next_write_reg[f].valid := false;
        undefine next_write_reg[f].seq;
        undefine next_write_reg[f].accept;
      end;
    end;

    -- MACRO READ
    if read_reg.valid then
      next_capture.valid := true;
      next_capture.data := macro[read_reg.slot];
      next_capture.seq := read_reg.seq;
    else
      next_capture.valid := false;
      undefine next_capture.data;
      undefine next_capture.seq;
    end;

    -- FRAMER ARRIVALS
    for f : framer_t do
      if f = 0 then
        arrival := arrival0;
      else
        arrival := arrival1;
      end;
      if arrival != NO_ARRIVAL then
        if next_write_reg[f].valid then
          error "framer write register overrun";
        end;
        next_write_reg[f].valid := true;
        next_write_reg[f].seq := arrival;
        if !CHECK_AT_WRITE then
          next_write_reg[f].accept := accept_check(arrival, false);
        end;
        cooldown[f] := PACKET_CYCLES - 1;
      elsif cooldown[f] > 0 then
        cooldown[f] := cooldown[f] - 1;
      end;
    end;

    -- SOFTWARE COMMAND
    if issue != 0 then
      next_command.valid := true;
      next_command.expected := head;
      next_command.skip := (issue - 1) % SKIP_CHOICES + 1;
      next_command.force := issue > SKIP_CHOICES;
    end;

    -- CREDITS AND FIFO
    if capture.valid & fifo_count = FIFO_DEPTH & !pop then
      error "output FIFO overflow";
    end;
    if capture.valid then
      fifo_count := fifo_count + 1;
    end;
    if pop then
      fifo_count := fifo_count - 1;
    end;
    if credit_return then
      credits := credits + 1;
    end;
    if pick then
      credits := credits - 1;
    end;
    credit_return := pop;

    -- Forget the content of a slot that is neither stored nor waiting for
    -- its read, so such states merge.
    for i : slot_t do
      if !next_bitmap[i] & !(next_read_reg.valid & next_read_reg.slot = i) then
        undefine next_macro[i];
      end;
    end;

    head := next_head;
    bitmap := next_bitmap;
    macro := next_macro;
    write_reg := next_write_reg;
    read_reg := next_read_reg;
    capture := next_capture;
    command := next_command;
    normalise();
  end;
end;

-- PROPERTIES

invariant "stored packet sits in its own slot inside the window"
  forall i : slot_t do
    bitmap[i] -> (macro[i] % SLOTS = i & offset(macro[i], head) < SLOTS)
  end;

invariant "picked slot keeps its packet until the read"
  read_reg.valid -> (!bitmap[read_reg.slot] & macro[read_reg.slot] = read_reg.seq);

invariant "credits cover every packet after the pick"
  credits + (read_reg.valid ? 1 : 0) + (capture.valid ? 1 : 0) + fifo_count
  + (credit_return ? 1 : 0) = FIFO_DEPTH;

liveness "a packet can always be released"
  capture.valid;

liveness "store and pipeline drain"
  forall i : slot_t do !bitmap[i] end
  & !read_reg.valid & !capture.valid & fifo_count = 0 & !command.valid
  & !write_reg[0].valid & !write_reg[1].valid;
