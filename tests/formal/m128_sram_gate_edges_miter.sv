// Clock edge check of the two-macro line memory wrapper in function mode.
module m128_sram_gate_edges_miter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata
);

  logic [255:0] rdata;

  sram_256x256 u_gated (
    .clk, .scan_en, .ce, .we, .addr, .wdata, .rdata
  );

  // FUNCTION MODE
  always @* assume (!scan_en);

  // EXPECTED GATE ENABLE
  // The enable is rebuilt from the ports. read_pending has no reset, so the check starts at the
  // second core edge, the first one with a known pending read.
  logic read_expected;   // read in the last core cycle
  logic enabled;         // the current core cycle has an access or follows a read
  logic started = 1'b0;
  logic checked = 1'b0;

  always @(posedge clk) begin
    read_expected <= ce & ~we;
    enabled <= ce | read_expected;
    started <= 1'b1;
    checked <= started;
  end

  // MACRO CLOCK EDGES
  // The edges at each macro clock pin are counted, and the count is kept at every falling core
  // edge. Between two falling edges the count must not move while clk is low and must have moved
  // by exactly one while clk is high if the cycle is enabled, and by none otherwise. The counts
  // wrap, which is harmless because they can move by at most one in a solver step.
  logic [1:0] macro_edges [2];
  logic [1:0] edges_at_fall [2];

  always @(posedge u_gated.u_ram0.clk) macro_edges[0] <= macro_edges[0] + 2'd1;
  always @(posedge u_gated.u_ram1.clk) macro_edges[1] <= macro_edges[1] + 2'd1;

  always @(negedge clk) begin
    edges_at_fall[0] <= macro_edges[0];
    edges_at_fall[1] <= macro_edges[1];
  end

  always @* if (checked) begin
    assert (macro_edges[0] == edges_at_fall[0] + {1'b0, clk & enabled});
    assert (macro_edges[1] == edges_at_fall[1] + {1'b0, clk & enabled});
  end

`ifdef COVER
  // IDLE AND PENDING CYCLES
  logic access;

  always @(posedge clk) access <= ce;

  always @* cover (checked && clk && !enabled);
  always @* cover (checked && clk && enabled && !access);
`endif

endmodule
