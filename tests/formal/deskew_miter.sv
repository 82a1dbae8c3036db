// Miter of link_deskew against a changed copy, fed the lane inputs that elastic_buffer is proved to give.
`ifdef MUTANT7
  `define CHANGED_DESKEW link_deskew_m7
`else
  `define CHANGED_DESKEW link_deskew
`endif

module deskew_miter (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        a_valid,
  input  logic [66:0] a_data,
  input  logic        a_locked,
  input  logic        a_overflow,
  input  logic        a_restart,
  input  logic        b_valid,
  input  logic [66:0] b_data,
  input  logic        b_locked,
  input  logic        b_overflow,
  input  logic        b_restart
);

  // OUTPUTS, ORIGINAL [0] AND CHANGED [1]
  logic         a_pop [2];
  logic         b_pop [2];
  logic         word_valid [2];
  logic [131:0] word [2];
  logic         deskewed [2];
  logic         b_leads [2];
  logic [2:0]   skew [2];
  logic         lone_marker [2];
  logic         deskew_lost [2];
  logic         a_marker_seen [2];
  logic         b_marker_seen [2];

  link_deskew u_original (
    .core_clk, .core_reset,
    .a_valid, .a_data, .a_locked, .a_overflow, .a_restart,
    .b_valid, .b_data, .b_locked, .b_overflow, .b_restart,
    .a_pop(a_pop[0]), .b_pop(b_pop[0]), .word_valid(word_valid[0]), .word(word[0]),
    .deskewed(deskewed[0]), .b_leads(b_leads[0]), .skew(skew[0]), .lone_marker(lone_marker[0]),
    .deskew_lost(deskew_lost[0]), .a_marker_seen(a_marker_seen[0]), .b_marker_seen(b_marker_seen[0])
  );

  // CHANGED COPY
  // Mutant 99 is rd_restart of u_eb2 stuck at 0, which only drives a_restart of u_deskew1.
  logic changed_a_restart;
  logic changed_b_restart;
`ifdef MUTANT99
  assign changed_a_restart = 1'b0;
`else
  assign changed_a_restart = a_restart;
`endif
`ifdef RESTART_B
  assign changed_b_restart = 1'b0;
`else
  assign changed_b_restart = b_restart;
`endif

  `CHANGED_DESKEW u_changed (
    .core_clk, .core_reset,
    .a_valid, .a_data, .a_locked, .a_overflow, .a_restart(changed_a_restart),
    .b_valid, .b_data, .b_locked, .b_overflow, .b_restart(changed_b_restart),
    .a_pop(a_pop[1]), .b_pop(b_pop[1]), .word_valid(word_valid[1]), .word(word[1]),
    .deskewed(deskewed[1]), .b_leads(b_leads[1]), .skew(skew[1]), .lone_marker(lone_marker[1]),
    .deskew_lost(deskew_lost[1]), .a_marker_seen(a_marker_seen[1]), .b_marker_seen(b_marker_seen[1])
  );

  // RESET FIRST
  logic started = 1'b0;
  always @(posedge core_clk) started <= 1'b1;
  always @* if (!started) assume (core_reset);

  // LANE INPUTS
  // Each assumption is one of the properties that buffer_properties proves on elastic_buffer.
  // The hold of a head is taken from the original copy's pop, which both copies must match.
  logic        past_a_restart;
  logic        past_b_restart;
  logic        past_a_locked;
  logic        past_b_locked;
  logic        past_a_hold;
  logic        past_b_hold;
  logic [66:0] past_a_data;
  logic [66:0] past_b_data;
  always @(posedge core_clk) begin
    past_a_restart <= a_restart;
    past_b_restart <= b_restart;
    past_a_locked <= a_locked;
    past_b_locked <= b_locked;
    past_a_hold <= a_valid & ~a_pop[0];
    past_b_hold <= b_valid & ~b_pop[0];
    past_a_data <= a_data;
    past_b_data <= b_data;
  end

  always @* if (started) begin
    if (a_restart) assume (!a_valid && !past_a_locked);
    if (b_restart) assume (!b_valid && !past_b_locked);
`ifndef FREE_AFTER_RESTART
    if (past_a_restart) assume (!a_valid);
`endif
    if (past_b_restart) assume (!b_valid);
    if (past_a_hold) assume ((a_valid && a_data == past_a_data) || a_overflow || !a_locked || core_reset);
`ifndef FREE_B_HEAD
    if (past_b_hold) assume ((b_valid && b_data == past_b_data) || b_overflow || !b_locked || core_reset);
`endif
  end

`ifdef COVER
  // REACHABILITY
  // Covers wait one cycle more than the assertions, so that the past values they read were
  // taken after the first reset.
  logic settled = 1'b0;
  logic a_restarted = 1'b0;
  logic b_restarted = 1'b0;
  always @(posedge core_clk) begin
    settled <= started;
    if (started && a_restart) a_restarted <= 1'b1;
    if (started && b_restart) b_restarted <= 1'b1;
  end

  always @* if (settled) begin
    cover (deskewed[0] && b_leads[0] && skew[0] == 3'd3);
    cover (a_restarted && deskewed[0] && !b_leads[0] && skew[0] == 3'd2);
    cover (b_restarted && word_valid[0]);
    cover (past_b_hold && b_valid && b_data[66] && !deskewed[0]);
  end
`endif

  // SAME OUTPUTS
  always @* if (started) begin
    assert (a_pop[0] == a_pop[1]);
    assert (b_pop[0] == b_pop[1]);
    assert (word_valid[0] == word_valid[1]);
    assert (word[0] == word[1]);
    assert (deskewed[0] == deskewed[1]);
    assert (b_leads[0] == b_leads[1]);
    assert (skew[0] == skew[1]);
    assert (lone_marker[0] == lone_marker[1]);
    assert (deskew_lost[0] == deskew_lost[1]);
    assert (a_marker_seen[0] == a_marker_seen[1]);
    assert (b_marker_seen[0] == b_marker_seen[1]);
  end

endmodule
