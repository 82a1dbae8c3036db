// Reorder store: write registers, two bank groups of SRAM macros and the release scanner.
module reorder_store (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [1:0]   pkt_valid,
  input  logic [575:0] pkt_data0,       // {line, header}
  input  logic [575:0] pkt_data1,
  output logic [1:0]   accept,
  output logic [1:0]   drop_window,
  output logic [1:0]   drop_stale,
  output logic [1:0]   drop_duplicate,

  output logic         rd_valid,
  output logic [575:0] rd_data,
  input  logic         credit_return,

  input  logic         cmd_req,
  input  logic [4:0]   cmd_context,
  input  logic [11:0]  cmd_head,
  input  logic [11:0]  cmd_expected,
  input  logic         cmd_force,
  output logic         cmd_ack,
  output logic [1:0]   cmd_result,
  output logic [7:0]   cmd_discarded,

  input  logic [4:0]   view_context,
  output logic [11:0]  view_head,
  output logic [15:0]  view_bitmap
);

  // WRITE REGISTERS
  // Each framer's packet waits here for its bank group. The framers never
  // stall: a write waits at most three cycles and the next packet of the
  // same framer comes five or more cycles after the last.
  logic         write_clk0;
  logic         write_clk1;
  logic [575:0] write_data0;
  logic [575:0] write_data1;
  logic [31:0]  write_select0;          // requester one-hot
  logic [31:0]  write_select1;
  logic [1:0]   write_pending;
  logic [1:0]   write_go;

  clock_gate u_write_gate0 (
    .clk         (core_clk),
    .enable      (pkt_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clk0)
  );

  clock_gate u_write_gate1 (
    .clk         (core_clk),
    .enable      (pkt_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clk1)
  );

  always_ff @(posedge write_clk0) begin
    write_data0 <= pkt_data0;
    write_select0 <= 32'(1) << pkt_data0[4:0];
  end

  always_ff @(posedge write_clk1) begin
    write_data1 <= pkt_data1;
    write_select1 <= 32'(1) << pkt_data1[4:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pending <= 2'b00;
    end else begin
      write_pending <= pkt_valid | (write_pending & ~write_go);
    end
  end

  // Header fields: requester [4:0], sequence [19:8], so group = seq[0] = bit 8.
  logic [4:0]  write_context0;
  logic [4:0]  write_context1;
  logic [11:0] write_seq0;
  logic [11:0] write_seq1;
  logic [7:0]  write_row0;
  logic [7:0]  write_row1;
  logic        write_group0;
  logic        write_group1;

  assign write_context0 = write_data0[4:0];
  assign write_context1 = write_data1[4:0];
  assign write_seq0 = write_data0[19:8];
  assign write_seq1 = write_data1[19:8];
  assign write_group0 = write_seq0[0];
  assign write_group1 = write_seq1[0];
  assign write_row0 = {write_context0, write_seq0[3:1]};
  assign write_row1 = {write_context1, write_seq1[3:1]};

  // WRITE SCHEDULE
  // A write takes any cycle in which its group is not read. Link 0 goes
  // first when both wait for the same group.
  logic [1:0] read_group;
  logic [7:0] read_row;
  logic       group_free0;
  logic       group_free1;

  assign group_free0 = write_group0 ? ~read_group[1] : ~read_group[0];
  assign group_free1 = write_group1 ? ~read_group[1] : ~read_group[0];
  assign write_go[0] = write_pending[0] & group_free0;
  assign write_go[1] = write_pending[1] & group_free1 & ~(write_pending[0] & (write_group0 == write_group1));

  // RELEASE SCANNER
  logic [1:0] write_accept;
  logic [1:0] write_window;
  logic [1:0] write_stale;
  logic [1:0] write_duplicate;

  release_scanner u_scanner (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .wr_go         (write_go),
    .wr_select0    (write_select0),
    .wr_seq0       (write_seq0),
    .wr_select1    (write_select1),
    .wr_seq1       (write_seq1),
    .wr_accept     (write_accept),
    .wr_window     (write_window),
    .wr_stale      (write_stale),
    .wr_duplicate  (write_duplicate),
    .read_group    (read_group),
    .read_row      (read_row),
    .credit_return (credit_return),
    .cmd_req       (cmd_req),
    .cmd_context   (cmd_context),
    .cmd_head      (cmd_head),
    .cmd_expected  (cmd_expected),
    .cmd_force     (cmd_force),
    .cmd_ack       (cmd_ack),
    .cmd_result    (cmd_result),
    .cmd_discarded (cmd_discarded),
    .view_context  (view_context),
    .view_head     (view_head),
    .view_bitmap   (view_bitmap)
  );

  // The decision pulses go to the counters a cycle after the write, which
  // keeps the check logic off the wires to them.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      accept <= 2'b00;
      drop_window <= 2'b00;
      drop_stale <= 2'b00;
      drop_duplicate <= 2'b00;
    end else begin
      accept <= write_accept;
      drop_window <= write_window;
      drop_stale <= write_stale;
      drop_duplicate <= write_duplicate;
    end
  end

  // MACRO PORTS
  // A rejected packet must not be written, because seq + 16 and seq - 16
  // share the row of a stored packet. Only we waits for the check: ce
  // follows the schedule, so a rejected write becomes a read that nothing
  // captures, and the late accept drives one pin instead of two.
  logic [1:0]       write_enable;
  logic [1:0]       write_link1;
  logic [1:0]       macro_ce;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][575:0] macro_wdata;

  for (genvar group = 0; group < 2; group++) begin : g_port
    logic use0;
    logic use1;

    assign use0 = write_go[0] & (write_group0 == 1'(group));
    assign use1 = write_go[1] & (write_group1 == 1'(group));
    assign write_link1[group] = use1;
    assign write_enable[group] = (use0 & write_accept[0]) | (use1 & write_accept[1]);
    assign macro_ce[group] = read_group[group] | use0 | use1;
    assign macro_addr[group] = read_group[group] ? read_row : (use1 ? write_row1 : write_row0);
    assign macro_wdata[group] = write_link1[group] ? write_data1 : write_data0;
  end

  // MACROS
  logic [255:0] g0_line_lo_rdata;
  logic [255:0] g0_line_hi_rdata;
  logic [63:0]  g0_header_rdata;
  logic [255:0] g1_line_lo_rdata;
  logic [255:0] g1_line_hi_rdata;
  logic [63:0]  g1_header_rdata;

  sram_256x256 g0_line_lo (
    .clk   (core_clk),
    .ce    (macro_ce[0]),
    .we    (write_enable[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0][319:64]),
    .rdata (g0_line_lo_rdata)
  );

  sram_256x256 g0_line_hi (
    .clk   (core_clk),
    .ce    (macro_ce[0]),
    .we    (write_enable[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0][575:320]),
    .rdata (g0_line_hi_rdata)
  );

  sram_256x64 g0_header (
    .clk   (core_clk),
    .ce    (macro_ce[0]),
    .we    (write_enable[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0][63:0]),
    .rdata (g0_header_rdata)
  );

  sram_256x256 g1_line_lo (
    .clk   (core_clk),
    .ce    (macro_ce[1]),
    .we    (write_enable[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1][319:64]),
    .rdata (g1_line_lo_rdata)
  );

  sram_256x256 g1_line_hi (
    .clk   (core_clk),
    .ce    (macro_ce[1]),
    .we    (write_enable[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1][575:320]),
    .rdata (g1_line_hi_rdata)
  );

  sram_256x64 g1_header (
    .clk   (core_clk),
    .ce    (macro_ce[1]),
    .we    (write_enable[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1][63:0]),
    .rdata (g1_header_rdata)
  );

  // READ CAPTURE
  // Macro data is valid only in the cycle after the read. It passes the
  // group mux unregistered and is captured by the output FIFO.
  logic capture_group;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rd_valid <= 1'b0;
      capture_group <= 1'b0;
    end else begin
      rd_valid <= read_group != 2'b00;
      capture_group <= read_group[1];
    end
  end

  assign rd_data = capture_group ? {g1_line_hi_rdata, g1_line_lo_rdata, g1_header_rdata} : {g0_line_hi_rdata, g0_line_lo_rdata, g0_header_rdata};

  // ASSERTIONS
  assert property (@(posedge core_clk) disable iff (core_reset) !(pkt_valid[0] && write_pending[0] && !write_go[0]));
  assert property (@(posedge core_clk) disable iff (core_reset) !(pkt_valid[1] && write_pending[1] && !write_go[1]));
  assert property (@(posedge core_clk) disable iff (core_reset) !(read_group[0] && write_enable[0]));
  assert property (@(posedge core_clk) disable iff (core_reset) !(read_group[1] && write_enable[1]));
  assert property (@(posedge core_clk) disable iff (core_reset) read_group != 2'b11);

endmodule
