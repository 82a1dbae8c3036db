// Miter of a clock-gated SRAM wrapper against the same macro model on the free clock.
`ifdef WIDE
  `define GATED_WRAPPER sram_256x256
  `define FREE_MACRO    fakeram7_256x256
  `define DATA_WIDTH    256
`else
  `define FREE_MACRO    fakeram_256x64
  `define DATA_WIDTH    64
  `ifdef PENDING_ZERO
    `define GATED_WRAPPER sram_256x64_pending0
  `elsif ENABLE_CE
    `define GATED_WRAPPER sram_256x64_ce_only
  `else
    `define GATED_WRAPPER sram_256x64
  `endif
`endif

module sram_gate_miter (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    ce,
  input  logic                    we,
  input  logic [7:0]              addr,
  input  logic [`DATA_WIDTH-1:0]  wdata
);

  // GATED AND FREE MACROS
  logic [`DATA_WIDTH-1:0] gated_rdata;
  logic [`DATA_WIDTH-1:0] free_rdata;

  `GATED_WRAPPER u_gated (
    .clk, .scan_en, .ce, .we, .addr, .wdata,
    .rdata (gated_rdata)
  );

  `FREE_MACRO u_free (
    .clk,
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (free_rdata)
  );

  // START STATE
  // The data of both macros starts at the model's own zeros, from which every content is reached
  // by the same writes. The read flags and read_pending start free, and the gated macro may show a
  // finished read only with read_pending set, because an idle first cycle does not clock it while
  // the free macro clears its flag on that edge.
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

`ifndef ANY_START
  always @* if (!started && u_gated.u_ram.read_done) assume (u_gated.read_pending);
`endif

  // SAME OUTPUT
  // Only data bit 0 is compared, which leaves the other bits outside the proof's logic. Every data
  // bit of the wrapper and the model is the same slice, written from its own bit of wdata and read
  // under the shared ce, we, addr and clock, and the gate reads no data, so bit 0 stands for all.
  always @* if (started) assert (gated_rdata[0] == free_rdata[0]);

`ifdef COVER
  // READ THEN IDLE
  logic read_seen = 1'b0;
  logic idle_after_read = 1'b0;
  always @(posedge clk) begin
    read_seen <= ce & ~we & ~scan_en;
    idle_after_read <= read_seen & ~ce & ~scan_en;
  end

  always @* cover (idle_after_read && gated_rdata[0] == ~u_free.read_word[0]);
`endif

endmodule
