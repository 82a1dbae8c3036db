// Read-side properties of elastic_buffer at EB_DEPTH 10 that the deskew miter takes as assumptions.
module buffer_properties (
  input  logic        wr_clk,
  input  logic        wr_reset_in,
  input  logic        wr_en_in,
  input  logic [66:0] wr_data_in,
  input  logic        wr_locked_in,
  input  logic        rd_clk,
  input  logic        rd_reset_in,
  input  logic        rd_pop_in
);

  // INPUT REGISTERS
  // Every input changes just after an edge of its own clock, as the registers that drive it in
  // the block do.
  logic        wr_reset = 1'b1;
  logic        wr_en;
  logic [66:0] wr_data;
  logic        wr_locked;
  logic        rd_reset = 1'b1;
  logic        rd_pop;
  always @(posedge wr_clk) begin
    wr_reset <= wr_reset_in;
    wr_en <= wr_en_in;
    wr_data <= wr_data_in;
    wr_locked <= wr_locked_in;
  end
  always @(posedge rd_clk) begin
    rd_reset <= rd_reset_in;
    rd_pop <= rd_pop_in;
  end

  logic        rd_valid;
  logic [66:0] rd_data;
  logic        rd_locked;
  logic        rd_overflow;
  logic        rd_restart;

  elastic_buffer #(.DEPTH(10)) dut (
    .wr_clk, .wr_reset, .wr_en, .wr_data, .wr_locked,
    .rd_clk, .rd_reset, .rd_pop, .rd_valid, .rd_data, .rd_locked, .rd_overflow, .rd_restart,
    .scan_en(1'b0)
  );

`ifndef FREE_CLOCKS
  // CLOCK RATIO
  // The lane clock is 1.28 core periods within 400 ppm, so there are never three core edges
  // without a lane edge between them, and never two lane edges without a core edge.
  logic       wr_toggle = 1'b0;
  logic       rd_toggle = 1'b0;
  logic       wr_toggle_seen = 1'b0;
  logic       rd_toggle_seen = 1'b0;
  logic [1:0] rd_run = 2'd0;
  logic [1:0] wr_run = 2'd0;
  always @(posedge wr_clk) begin
    wr_toggle <= ~wr_toggle;
    rd_toggle_seen <= rd_toggle;
    wr_run <= (rd_toggle != rd_toggle_seen) ? 2'd1 : ((wr_run == 2'd3) ? 2'd3 : wr_run + 2'd1);
  end
  always @(posedge rd_clk) begin
    rd_toggle <= ~rd_toggle;
    wr_toggle_seen <= wr_toggle;
    rd_run <= (wr_toggle != wr_toggle_seen) ? 2'd1 : ((rd_run == 2'd3) ? 2'd3 : rd_run + 2'd1);
  end
  always @* begin
    assume (rd_run <= 2'd2);
    assume (wr_run <= 2'd1);
  end
`endif

  // FIRST RESET
  // Both sides start in reset and hold it until each clock has ticked four times, which flushes
  // every synchronizer as the 16 ns minimum does.
  logic [2:0] rd_edges = 3'd0;
  logic [2:0] wr_edges = 3'd0;
  always @(posedge rd_clk) if (rd_edges != 3'd7) rd_edges <= rd_edges + 3'd1;
  always @(posedge wr_clk) if (wr_edges != 3'd7) wr_edges <= wr_edges + 3'd1;
  always @* if (rd_edges < 3'd4 || wr_edges < 3'd4) assume (rd_reset_in && wr_reset_in);

  // RESET LENGTH
  // Every reset lasts the specification's 16 ns, which is 17 core_clk and 13 rx_clk cycles, less
  // one for the phase of the synchronizer that ends it.
  logic [4:0] rd_reset_edges = 5'd0;
  logic [4:0] wr_reset_edges = 5'd0;
  always @(posedge rd_clk) rd_reset_edges <= rd_reset ? ((rd_reset_edges == 5'd31) ? 5'd31 : rd_reset_edges + 5'd1) : 5'd0;
  always @(posedge wr_clk) wr_reset_edges <= wr_reset ? ((wr_reset_edges == 5'd31) ? 5'd31 : wr_reset_edges + 5'd1) : 5'd0;
  always @* if (rd_reset && rd_reset_edges < 5'd15) assume (rd_reset_in);
  always @* if (wr_reset && wr_reset_edges < 5'd11) assume (wr_reset_in);

  // PROPERTIES
  logic        past_restart;
  logic        past_locked;
  logic        past_valid;
  logic        past_pop;
  logic [66:0] past_data;
  always @(posedge rd_clk) begin
    past_restart <= rd_restart;
    past_locked <= rd_locked;
    past_valid <= rd_valid;
    past_pop <= rd_pop;
    past_data <= rd_data;
  end

  always @(posedge rd_clk) if (rd_edges >= 3'd6) begin
`ifdef RESTART_EMPTY
    if (rd_restart) assert (!rd_valid);
`endif
`ifdef AFTER_RESTART_EMPTY
    if (past_restart) assert (!rd_valid);
`endif
`ifdef RESTART_UNLOCKED
    if (rd_restart) assert (!past_locked);
`endif
`ifdef HEAD_HOLDS
    if (past_valid && !past_pop) assert ((rd_valid && rd_data == past_data) || rd_overflow || !rd_locked || rd_reset);
`endif
`ifdef COVER
    cover (past_restart);
    cover (past_valid && !past_pop && rd_locked && !rd_reset);
`endif
  end

endmodule
