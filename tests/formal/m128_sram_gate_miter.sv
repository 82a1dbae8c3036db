// Miter of the two-macro line memory wrapper against two 256 x 128 macro models on the free clock.
`ifdef GATE0_CE_ONLY
  `define GATED_WRAPPER sram_256x256_gate0_ce_only
`elsif GATE1_CE_ONLY
  `define GATED_WRAPPER sram_256x256_gate1_ce_only
`elsif PENDING_ZERO
  `define GATED_WRAPPER sram_256x256_pending0
`else
  `define GATED_WRAPPER sram_256x256
`endif

// One bit per macro, bit 0 for u_ram0 and bit 1 for u_ram1.
`ifndef CHECKED_MACROS
  `define CHECKED_MACROS 3
`endif
`ifndef FREE_START_MACROS
  `define FREE_START_MACROS 0
`endif

module m128_sram_gate_miter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata
);

  localparam bit [1:0] CHECKED = `CHECKED_MACROS;
  localparam bit [1:0] FREE_START = `FREE_START_MACROS;

  // GATED WRAPPER AND FREE MACROS
  logic [255:0] gated_rdata;
  logic [255:0] free_rdata;

  `GATED_WRAPPER u_gated (
    .clk, .scan_en, .ce, .we, .addr, .wdata,
    .rdata (gated_rdata)
  );

  fakeram_256x128 u_free0 (
    .clk,
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (free_rdata[127:0])
  );

  fakeram_256x128 u_free1 (
    .clk,
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:128]),
    .rd_out  (free_rdata[255:128])
  );

  // START STATE
  // The data of every macro starts at the model's own zeros. The read flags and read_pending start
  // free, and a gated macro may show a finished read only with read_pending set, because an idle
  // first cycle does not clock it while the free macro clears its flag on that edge. A macro named
  // in FREE_START_MACROS loses that assumption.
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  always @* if (!started && !FREE_START[0] && u_gated.u_ram0.read_done) assume (u_gated.read_pending);
  always @* if (!started && !FREE_START[1] && u_gated.u_ram1.read_done) assume (u_gated.read_pending);

  // SAME OUTPUT
  // The first and last data bit of each macro are compared. Within a macro every bit is the same
  // slice under that macro's gate, and the gates read no data, so these bits stand for the others
  // and also pin the wrapper's slice boundaries to the free macros'.
  always @* if (started && CHECKED[0]) assert (gated_rdata[0] == free_rdata[0]);
  always @* if (started && CHECKED[0]) assert (gated_rdata[127] == free_rdata[127]);
  always @* if (started && CHECKED[1]) assert (gated_rdata[128] == free_rdata[128]);
  always @* if (started && CHECKED[1]) assert (gated_rdata[255] == free_rdata[255]);

`ifdef COVER
  // READ THEN IDLE
  logic read_seen = 1'b0;
  logic idle_after_read = 1'b0;
  always @(posedge clk) begin
    read_seen <= ce & ~we & ~scan_en;
    idle_after_read <= read_seen & ~ce & ~scan_en;
  end

  always @* cover (idle_after_read && gated_rdata[0] == ~u_free0.read_word[0]);
  always @* cover (idle_after_read && gated_rdata[128] == ~u_free1.read_word[0]);
`endif

endmodule
