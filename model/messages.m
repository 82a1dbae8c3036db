-- rob_rx message rules for one requester context on two links
--
-- Left out: the other 31 contexts and the round-robin pick, the cycle timing
-- of the store (see pipeline.m), packet faults that the framer drops before
-- the store (crc, sync, start, requester, aborted), the counters and the AXI
-- side of the command register. Sizes are cut to a window of 2 slots and
-- sequence numbers modulo 8, so offsets 0..1 are in the window, 2..3 are
-- ahead and 4..7 are behind, as 0..15, 16..2047 and 2048..4095 are in the
-- design. Every link holds one packet in flight, so packets are reordered only
-- across the links. Software skips only sequences that the requester has
-- sent. The status register's result and discard count are not kept. A core
-- reset flushes both links and restarts the requester at sequence 0, and at
-- most one core reset happens in a run.

const
  SLOTS : 2;
  SEQ_COUNT : 8;
  HALF : 4;
  RESEND_DEPTH : 2;

  -- Set false to build the variants without the review rules.
  CHECK_EXPECTED_HEAD : true;
  CANCEL_ON_CORE_RESET : true;

type
  seq_t : 0..SEQ_COUNT-1;
  slot_t : 0..SLOTS-1;
  link_t : 0..1;
  skip_t : 1..SLOTS;

  packet_t : record
    valid : boolean;
    seq : seq_t;
  end;

  cfg_state_t : enum { CFG_IDLE, CFG_WAIT_ACK, CFG_WAIT_ACK_LOW };

var
  -- REQUESTER AND LINKS
  next_seq : seq_t;
  links : array [link_t] of packet_t;

  -- CONTEXT
  head : seq_t;
  present : array [slot_t] of boolean;
  stored_seq : array [slot_t] of seq_t;        -- header sequence held in the slot

  -- OUTPUT
  expected_release : seq_t;
  release_parity : boolean;                    -- toggles on every release

  -- WINDOW COMMAND
  cfg_state : cfg_state_t;
  cmd_req : boolean;
  cmd_ack : boolean;
  core_acked : boolean;
  cmd_expected : seq_t;
  cmd_skip : skip_t;
  cmd_force : boolean;
  cmd_actions : 0..2;                          -- times the current command acted

  -- CORE RESET
  core_in_reset : boolean;
  resets_left : 0..1;

function offset(seq : seq_t; base : seq_t) : seq_t;
begin
  return (seq + SEQ_COUNT - base) % SEQ_COUNT;
end;

procedure clear_link(l : link_t);
begin
  links[l].valid := false;
  undefine links[l].seq;
end;

procedure clear_store();
begin
  for i : slot_t do
    present[i] := false;
    undefine stored_seq[i];
  end;
end;

procedure clear_command();
begin
  undefine cmd_expected;
  undefine cmd_skip;
  undefine cmd_force;
end;

startstate "reset"
begin
  next_seq := 0;
  clear_link(0);
  clear_link(1);
  head := 0;
  clear_store();
  expected_release := 0;
  release_parity := false;
  cfg_state := CFG_IDLE;
  cmd_req := false;
  cmd_ack := false;
  core_acked := false;
  clear_command();
  cmd_actions := 0;
  core_in_reset := false;
  resets_left := 1;
end;

-- REQUESTER

-- The requester sends at most one sequence past the window, which the
-- receiver must drop as ahead.
ruleset l : link_t; both : boolean do
  rule "send new sequence"
    !core_in_reset & offset(next_seq, head) <= SLOTS
    & !links[l].valid & (!both | !links[1 - l].valid)
  ==>
  begin
    links[l].valid := true;
    links[l].seq := next_seq;
    if both then
      links[1 - l].valid := true;
      links[1 - l].seq := next_seq;
    end;
    next_seq := (next_seq + 1) % SEQ_COUNT;
  end;
end;

rule "lose new sequence"
  !core_in_reset & offset(next_seq, head) <= SLOTS
==>
begin
  next_seq := (next_seq + 1) % SEQ_COUNT;
end;

ruleset l : link_t; back : 1..RESEND_DEPTH do
  rule "resend old sequence"
    !core_in_reset & !links[l].valid
  ==>
  begin
    links[l].valid := true;
    links[l].seq := (next_seq + SEQ_COUNT - back) % SEQ_COUNT;
  end;
end;

-- RECEIVER

ruleset l : link_t do
  rule "receive packet"
    !core_in_reset & links[l].valid
  ==>
  var
    s : seq_t;
    slot : slot_t;
  begin
    s := links[l].seq;
    slot := s % SLOTS;
    if offset(s, head) < SLOTS then
      if !present[slot] then
        present[slot] := true;
        stored_seq[slot] := s;
      end;
    end;
    clear_link(l);
  end;
end;

rule "release head"
  !core_in_reset & present[head % SLOTS]
==>
var
  slot : slot_t;
begin
  slot := head % SLOTS;
  if stored_seq[slot] != expected_release then
    error "release out of order";
  end;
  present[slot] := false;
  undefine stored_seq[slot];
  head := (head + 1) % SEQ_COUNT;
  expected_release := (expected_release + 1) % SEQ_COUNT;
  release_parity := !release_parity;
end;

-- WINDOW COMMAND

-- Software has just read the head and asks to skip forward from it, over
-- sequences that the requester has sent.
ruleset skip : skip_t; force : boolean do
  rule "software writes window command"
    !core_in_reset & cfg_state = CFG_IDLE & offset(next_seq, head) >= skip
  ==>
  begin
    cmd_expected := head;
    cmd_skip := skip;
    cmd_force := force;
    cmd_req := true;
    cmd_actions := 0;
    cfg_state := CFG_WAIT_ACK;
  end;
end;

rule "core acts on window command"
  !core_in_reset & cmd_req & !core_acked
==>
var
  new_head : seq_t;
begin
  new_head := (cmd_expected + cmd_skip) % SEQ_COUNT;
  cmd_actions := cmd_actions + 1;
  if cmd_actions > 1 then
    error "window command acted twice";
  end;

  if cmd_force | cmd_expected = head | !CHECK_EXPECTED_HEAD then
    if !cmd_force & offset(new_head, head) >= HALF then
      error "window skip moved the head backwards";
    end;
    for i : slot_t do
      if present[i] & offset(stored_seq[i], new_head) >= SLOTS then
        present[i] := false;
        undefine stored_seq[i];
      end;
    end;
    head := new_head;
    expected_release := new_head;
  end;
  cmd_ack := true;
  core_acked := true;
end;

rule "core drops acknowledge"
  !core_in_reset & !cmd_req & core_acked
==>
begin
  cmd_ack := false;
  core_acked := false;
end;

rule "cfg sees acknowledge high"
  cmd_ack & cfg_state != CFG_WAIT_ACK_LOW
==>
begin
  switch cfg_state
    case CFG_WAIT_ACK:
      cmd_req := false;
      clear_command();
      cfg_state := CFG_WAIT_ACK_LOW;
    else
      error "acknowledge without a command";
  end;
end;

rule "cfg sees acknowledge low"
  !cmd_ack & cfg_state = CFG_WAIT_ACK_LOW
==>
begin
  cfg_state := CFG_IDLE;
end;

-- CORE RESET

-- A command that has already acted keeps its result. Only one still waiting
-- for the core is cancelled.
rule "core reset asserted"
  !core_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_in_reset := true;
  head := 0;
  clear_store();
  expected_release := 0;
  cmd_ack := false;
  core_acked := false;
  clear_link(0);
  clear_link(1);
  next_seq := 0;
  if CANCEL_ON_CORE_RESET then
    switch cfg_state
      case CFG_WAIT_ACK:
        cmd_req := false;
        clear_command();
        cfg_state := CFG_IDLE;
      case CFG_WAIT_ACK_LOW:
        cfg_state := CFG_IDLE;
    end;
  end;
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

-- PROPERTIES

invariant "stored packet sits in its own slot"
  forall i : slot_t do
    present[i] -> stored_seq[i] % SLOTS = i
  end;

invariant "stored packet lies inside the window"
  forall i : slot_t do
    present[i] -> offset(stored_seq[i], head) < SLOTS
  end;

invariant "idle slot holds no packet"
  forall i : slot_t do
    !present[i] -> isundefined(stored_seq[i])
  end;

invariant "acknowledge only for a raised command"
  cmd_ack -> core_acked;

-- Together these say that from every state some packet can still be released.
liveness "a release is reachable from even parity"
  release_parity;

liveness "a release is reachable from odd parity"
  !release_parity;

liveness "store and command drain"
  !core_in_reset & cfg_state = CFG_IDLE
  & forall i : slot_t do !present[i] end;
