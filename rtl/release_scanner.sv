// Release scanner: arrival bitmaps, heads, write check, round-robin pick and window command.
module release_scanner #(
  parameter int CREDITS = 5
) (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic [1:0]  wr_go,            // write register decided in this cycle
  input  logic [31:0] wr_select0,       // one-hot context of write register 0
  input  logic [11:0] wr_seq0,
  input  logic [31:0] wr_select1,
  input  logic [11:0] wr_seq1,
  output logic [1:0]  wr_accept,
  output logic [1:0]  wr_window,
  output logic [1:0]  wr_stale,
  output logic [1:0]  wr_duplicate,

  output logic [1:0]  read_group,       // one-hot, group read by the macros in this cycle
  output logic [7:0]  read_row,
  input  logic        credit_return,

  input  logic        cmd_req,
  input  logic [4:0]  cmd_context,
  input  logic [11:0] cmd_head,
  input  logic [11:0] cmd_expected,
  input  logic        cmd_force,
  output logic        cmd_ack,
  output logic [1:0]  cmd_result,
  output logic [7:0]  cmd_discarded,

  input  logic [4:0]  view_context,
  output logic [11:0] view_head,
  output logic [15:0] view_bitmap
);

  localparam int CONTEXTS = 32;
  localparam logic [1:0] RESULT_APPLIED = 2'd1;
  localparam logic [1:0] RESULT_NOT_APPLIED = 2'd2;

  // CONTEXT STATE
  // Each bitmap is kept rotated to its head: bit i is set when sequence
  // head + i is stored. Bit 0 alone then tells whether the context can be
  // picked, so no 16:1 select sits in the pick loop. A write sets bit
  // (seq - head) mod 16 and a pick shifts the bitmap down by one.
  logic [CONTEXTS-1:0][15:0] bitmap;
  logic [CONTEXTS-1:0][11:0] head;
  logic [CONTEXTS-1:0][15:0] bitmap_next;
  logic [CONTEXTS-1:0][11:0] head_next;

  // WRITE CHECK
  // The store keeps each write register's context one-hot, so the head and
  // bitmap selects are plain AND-OR trees. The window test compares the
  // upper sequence bits for equality instead of subtracting: the offset is
  // below 16 when seq[11:4] equals head[11:4], or equals head[11:4] + 1
  // where the low bits borrow. seq[11:4] - 1 comes straight from the write
  // register. The full difference only sorts drops into window and stale.
  logic [1:0][CONTEXTS-1:0] context_onehot;
  logic [1:0][11:0] check_seq;
  logic [1:0][11:0] offset;
  logic [1:0]       in_window;
  logic [1:0]       present;
  logic [1:0][15:0] offset_onehot;

  assign context_onehot[0] = wr_select0;
  assign context_onehot[1] = wr_select1;
  assign check_seq[0] = wr_seq0;
  assign check_seq[1] = wr_seq1;

  for (genvar link = 0; link < 2; link++) begin : g_check
    logic [11:0] context_head;
    logic [15:0] context_bitmap;
    logic [7:0]  seq_high_less;
    logic        borrow;

    always_comb begin
      context_head = 12'd0;
      context_bitmap = 16'd0;
      for (int index = 0; index < CONTEXTS; index++) begin
        context_head = context_head | (head[index] & {12{context_onehot[link][index]}});
        context_bitmap = context_bitmap | (bitmap[index] & {16{context_onehot[link][index]}});
      end
    end

    assign seq_high_less = check_seq[link][11:4] - 8'd1;
    assign borrow = check_seq[link][3:0] < context_head[3:0];
    assign offset[link] = check_seq[link] - context_head;
    assign in_window[link] = borrow ? (seq_high_less == context_head[11:4]) : (check_seq[link][11:4] == context_head[11:4]);
    assign offset_onehot[link] = 16'(1) << offset[link][3:0];
    assign present[link] = (context_bitmap & offset_onehot[link]) != 16'd0;
    assign wr_accept[link] = wr_go[link] & in_window[link] & ~present[link];
    assign wr_duplicate[link] = wr_go[link] & in_window[link] & present[link];
    assign wr_stale[link] = wr_go[link] & ~in_window[link] & offset[link][11];
    assign wr_window[link] = wr_go[link] & ~in_window[link] & ~offset[link][11];
  end

  // Two writes of one slot share a bank group, so they are never decided in
  // the same cycle, and the later one sees the earlier one's bit.
  logic [1:0][CONTEXTS-1:0][15:0] arrival_slot;

  for (genvar link = 0; link < 2; link++) begin : g_arrival
    for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
      assign arrival_slot[link][index] = {16{context_onehot[link][index]}} & offset_onehot[link];
    end
  end

  // WINDOW COMMAND
  // The command is taken in one cycle, and from the next its context's
  // picks are held, so its head stands still. The head is then copied,
  // compared and the realignment worked out, one step a cycle. The command
  // acts in the first cycle after that without a write decision for its
  // context, so no write is checked against one window and stored under the
  // other. A write that still waits is checked against the new window.
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_TAKEN = 2'd1;
  localparam logic [1:0] PHASE_COPIED = 2'd2;
  localparam logic [1:0] PHASE_READY = 2'd3;

  logic [1:0]          command_phase;
  logic [11:0]         command_head;
  logic [11:0]         command_expected;
  logic                command_force;
  logic [CONTEXTS-1:0] hold;
  logic [11:0]         held_head;
  logic [11:0]         copied_head;
  logic [15:0]         held_bitmap;
  logic [11:0]         command_delta;
  logic [15:0]         keep_next;
  logic                command_match;
  logic                shift_down;
  logic                shift_up;
  logic [3:0]          shift_amount;
  logic [15:0]         keep_mask;
  logic                command_write;
  logic                command_act;
  logic                command_apply;
  logic [15:0]         realigned;
  logic [15:0]         dropped;
  logic [4:0]          dropped_count;

  always_comb begin
    held_head = 12'd0;
    held_bitmap = 16'd0;
    for (int index = 0; index < CONTEXTS; index++) begin
      held_head = held_head | (head[index] & {12{hold[index]}});
      held_bitmap = held_bitmap | (bitmap[index] & {16{hold[index]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_phase <= PHASE_IDLE;
      hold <= '0;
    end else if (command_act) begin
      command_phase <= PHASE_IDLE;
      hold <= '0;
    end else if (command_phase != PHASE_IDLE) begin
      command_phase <= command_phase + 2'd1;
    end else if (cmd_req & ~cmd_ack) begin
      command_phase <= PHASE_TAKEN;
      hold <= CONTEXTS'(1) << cmd_context;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((command_phase == PHASE_IDLE) & cmd_req & ~cmd_ack) begin
      command_head <= cmd_head;
      command_expected <= cmd_expected;
      command_force <= cmd_force;
    end
    if (command_phase == PHASE_TAKEN) begin
      copied_head <= held_head;
    end
    if (command_phase == PHASE_COPIED) begin
      command_match <= command_force | (copied_head == command_expected);
      shift_down <= (command_delta[11:4] == 8'h00);
      shift_up <= (command_delta[11:4] == 8'hFF) & (command_delta[3:0] != 4'd0);
      shift_amount <= command_delta[11:4] == 8'h00 ? command_delta[3:0] : 4'd0 - command_delta[3:0];
      keep_mask <= keep_next;
    end
  end

  // Offsets that stay inside the window: at or above the move for a move
  // up, below 16 minus the move for a move down, none for a larger move.
  assign command_delta = command_head - copied_head;

  always_comb begin
    if (command_delta[11:4] == 8'h00) begin
      keep_next = 16'hFFFF << command_delta[3:0];
    end else if (command_delta[11:4] == 8'hFF && command_delta[3:0] != 4'd0) begin
      keep_next = 16'hFFFF >> (4'd0 - command_delta[3:0]);
    end else begin
      keep_next = 16'd0;
    end
  end

  assign command_write = (wr_go[0] & ((wr_select0 & hold) != '0)) | (wr_go[1] & ((wr_select1 & hold) != '0));
  assign command_act = (command_phase == PHASE_READY) & ~command_write;
  assign command_apply = command_act & command_match;

  always_comb begin
    if (shift_down) begin
      realigned = held_bitmap >> shift_amount;
    end else if (shift_up) begin
      realigned = held_bitmap << shift_amount;
    end else begin
      realigned = 16'd0;
    end
  end

  assign dropped = held_bitmap & ~keep_mask;

  always_comb begin
    dropped_count = 5'd0;
    for (int slot = 0; slot < 16; slot++) begin
      dropped_count = dropped_count + 5'(dropped[slot]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cmd_ack <= 1'b0;
      cmd_result <= 2'd0;
      cmd_discarded <= 8'd0;
    end else if (command_act) begin
      cmd_ack <= 1'b1;
      cmd_result <= command_match ? RESULT_APPLIED : RESULT_NOT_APPLIED;
      cmd_discarded <= command_match ? 8'(dropped_count) : 8'd0;
    end else if (~cmd_req) begin
      cmd_ack <= 1'b0;
    end
  end

  // ELIGIBILITY
  // pick_allowed[g] is registered: group g was not picked in the last cycle
  // and a credit is left.
  logic [1:0]          pick_allowed;
  logic [CONTEXTS-1:0] eligible;

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_eligible
    assign eligible[index] = bitmap[index][0] & pick_allowed[head[index][0]] & ~hold[index];
  end

  // ROUND-ROBIN PICK
  // A flat priority mask with two lowest-one searches on log-depth prefix
  // ORs, one over the masked and one over all eligible contexts, run side by
  // side. The same prefixes give the next mask, so nothing follows the grant
  // but its fan-out, and the one-hot grant drives every head and bitmap
  // update directly. This is shallower than a 4 x 8 two-level arbiter,
  // whose group pick must wait for the group ORs.
  logic [CONTEXTS-1:0] priority_mask;
  logic [CONTEXTS-1:0] masked;
  logic [CONTEXTS-1:0] grant_masked;
  logic [CONTEXTS-1:0] grant_any;
  logic [CONTEXTS-1:0] grant;
  logic [CONTEXTS-1:0] grant_above;
  logic                pick;

  function automatic logic [CONTEXTS-1:0] prefix_or(input logic [CONTEXTS-1:0] value);
    logic [CONTEXTS-1:0] result;
    result = value;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest_one(input logic [CONTEXTS-1:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  assign masked = eligible & priority_mask;
  assign grant_masked = lowest_one(masked);
  assign grant_any = lowest_one(eligible);
  assign grant = (masked != '0) ? grant_masked : grant_any;
  assign pick = (eligible != '0);
  assign grant_above = (masked != '0) ? prefix_or(masked) << 1 : prefix_or(eligible) << 1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      priority_mask <= '1;
    end else if (pick) begin
      priority_mask <= grant_above;
    end
  end

  // HEAD AND BITMAP UPDATE
  // The write accept comes last, so it enters at the final OR. A command
  // acts only without a write to its context, so the two never meet.
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_update
    logic        apply_here;
    logic [15:0] kept;
    logic [15:0] moved;
    logic [15:0] arrival0;
    logic [15:0] arrival1;

    assign apply_here = command_apply & hold[index];
    assign kept = apply_here ? realigned : bitmap[index];
    assign moved = grant[index] ? {1'b0, kept[15:1]} : kept;
    assign arrival0 = grant[index] ? {1'b0, arrival_slot[0][index][15:1]} : arrival_slot[0][index];
    assign arrival1 = grant[index] ? {1'b0, arrival_slot[1][index][15:1]} : arrival_slot[1][index];
    assign bitmap_next[index] = moved | ({16{wr_accept[0]}} & arrival0) | ({16{wr_accept[1]}} & arrival1);
    assign head_next[index] = grant[index] ? head[index] + 12'd1 : (apply_here ? command_head : head[index]);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bitmap <= '0;
      head <= '0;
    end else begin
      bitmap <= bitmap_next;
      head <= head_next;
    end
  end

  // READ REQUEST
  logic [1:0] read_next;
  logic [7:0] row_next;

  always_comb begin
    read_next = 2'd0;
    row_next = 8'd0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (grant[index]) begin
        read_next[head[index][0]] = 1'b1;
        row_next = row_next | {5'(index), head[index][3:1]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_group <= 2'd0;
    end else begin
      read_group <= read_next;
    end
  end

  always_ff @(posedge core_clk) begin
    read_row <= row_next;
  end

  // OUTPUT CREDITS
  logic [$clog2(CREDITS+1)-1:0] credits;
  logic [$clog2(CREDITS+1)-1:0] credits_next;

  always_comb begin
    credits_next = credits;
    if (pick & ~credit_return) begin
      credits_next = credits - 1'b1;
    end else if (~pick & credit_return) begin
      credits_next = credits + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credits <= CREDITS[$clog2(CREDITS+1)-1:0];
      pick_allowed <= 2'b11;
    end else begin
      credits <= credits_next;
      pick_allowed <= ~read_next & {2{credits_next != '0}};
    end
  end

  // CONTEXT VIEW
  // The view gives the bitmap by slot (bit s for sequence s mod 16).
  logic [11:0] viewed_head;
  logic [15:0] viewed_bitmap;

  assign viewed_head = head[view_context];
  assign viewed_bitmap = bitmap[view_context];
  assign view_head = viewed_head;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      view_bitmap[slot] = viewed_bitmap[4'(slot) - viewed_head[3:0]];
    end
  end

  // ASSERTIONS
  // read_next is the group read in the next cycle, so this forbids reads of one group in consecutive cycles.
  assert property (@(posedge core_clk) disable iff (core_reset) (read_next & read_group) == 2'b00);
  assert property (@(posedge core_clk) disable iff (core_reset) (grant & hold) == '0);
  assert property (@(posedge core_clk) disable iff (core_reset) !(pick && credits == '0));
  assert property (@(posedge core_clk) disable iff (core_reset) !(credit_return && credits == CREDITS[$clog2(CREDITS+1)-1:0] && !pick));

endmodule
