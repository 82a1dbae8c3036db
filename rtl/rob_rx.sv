// Reorder-tolerant receive stage of one fabric port: four lanes, two links, reorder store and registers.
module rob_rx #(
  parameter int EB_DEPTH = 10
) (
  input  logic          rx_clk0,
  input  logic          rx_clk1,
  input  logic          rx_clk2,
  input  logic          rx_clk3,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,
  input  logic [63:0]   rx_data0,
  input  logic [63:0]   rx_data1,
  input  logic [63:0]   rx_data2,
  input  logic [63:0]   rx_data3,

  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,

  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [575:0]  out_data,       // {line, header}

  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = 20'd0;

  // RESETS
  logic       core_reset;
  logic       cfg_reset;
  logic [3:0] rx_reset;

  reset_sync u_core_rst (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .reset(core_reset)
  );

  reset_sync u_cfg_rst (
    .clk(cfg_clk),
    .rst_n_async(cfg_rst_n),
    .reset(cfg_reset)
  );

  reset_sync u_rx_rst0 (
    .clk(rx_clk0),
    .rst_n_async(rx_rst_n0),
    .reset(rx_reset[0])
  );

  reset_sync u_rx_rst1 (
    .clk(rx_clk1),
    .rst_n_async(rx_rst_n1),
    .reset(rx_reset[1])
  );

  reset_sync u_rx_rst2 (
    .clk(rx_clk2),
    .rst_n_async(rx_rst_n2),
    .reset(rx_reset[2])
  );

  reset_sync u_rx_rst3 (
    .clk(rx_clk3),
    .rst_n_async(rx_rst_n3),
    .reset(rx_reset[3])
  );

  // LANE RECEIVE
  logic [3:0]  block_write;
  logic [66:0] block_data [4];          // {marker, sync, payload}
  logic [3:0]  lane_locked;

  lane_rx #(
    .LANE(0)
  ) u_lane0 (
    .rx_clk(rx_clk0),
    .rx_reset(rx_reset[0]),
    .rx_data(rx_data0),
    .blk_write(block_write[0]),
    .blk_data(block_data[0]),
    .locked(lane_locked[0])
  );

  lane_rx #(
    .LANE(1)
  ) u_lane1 (
    .rx_clk(rx_clk1),
    .rx_reset(rx_reset[1]),
    .rx_data(rx_data1),
    .blk_write(block_write[1]),
    .blk_data(block_data[1]),
    .locked(lane_locked[1])
  );

  lane_rx #(
    .LANE(2)
  ) u_lane2 (
    .rx_clk(rx_clk2),
    .rx_reset(rx_reset[2]),
    .rx_data(rx_data2),
    .blk_write(block_write[2]),
    .blk_data(block_data[2]),
    .locked(lane_locked[2])
  );

  lane_rx #(
    .LANE(3)
  ) u_lane3 (
    .rx_clk(rx_clk3),
    .rx_reset(rx_reset[3]),
    .rx_data(rx_data3),
    .blk_write(block_write[3]),
    .blk_data(block_data[3]),
    .locked(lane_locked[3])
  );

  // ELASTIC BUFFERS
  logic [3:0]  lane_pop;
  logic [3:0]  lane_valid;
  logic [66:0] lane_block [4];
  logic [3:0]  core_locked;
  logic [3:0]  overflow;
  logic [3:0]  restart;

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb0 (
    .wr_clk(rx_clk0),
    .wr_reset(rx_reset[0]),
    .wr_en(block_write[0]),
    .wr_data(block_data[0]),
    .wr_locked(lane_locked[0]),
    .rd_clk(core_clk),
    .rd_reset(core_reset),
    .rd_pop(lane_pop[0]),
    .rd_valid(lane_valid[0]),
    .rd_data(lane_block[0]),
    .rd_locked(core_locked[0]),
    .rd_overflow(overflow[0]),
    .rd_restart(restart[0]),
    .scan_en(scan_en)
  );

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb1 (
    .wr_clk(rx_clk1),
    .wr_reset(rx_reset[1]),
    .wr_en(block_write[1]),
    .wr_data(block_data[1]),
    .wr_locked(lane_locked[1]),
    .rd_clk(core_clk),
    .rd_reset(core_reset),
    .rd_pop(lane_pop[1]),
    .rd_valid(lane_valid[1]),
    .rd_data(lane_block[1]),
    .rd_locked(core_locked[1]),
    .rd_overflow(overflow[1]),
    .rd_restart(restart[1]),
    .scan_en(scan_en)
  );

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb2 (
    .wr_clk(rx_clk2),
    .wr_reset(rx_reset[2]),
    .wr_en(block_write[2]),
    .wr_data(block_data[2]),
    .wr_locked(lane_locked[2]),
    .rd_clk(core_clk),
    .rd_reset(core_reset),
    .rd_pop(lane_pop[2]),
    .rd_valid(lane_valid[2]),
    .rd_data(lane_block[2]),
    .rd_locked(core_locked[2]),
    .rd_overflow(overflow[2]),
    .rd_restart(restart[2]),
    .scan_en(scan_en)
  );

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb3 (
    .wr_clk(rx_clk3),
    .wr_reset(rx_reset[3]),
    .wr_en(block_write[3]),
    .wr_data(block_data[3]),
    .wr_locked(lane_locked[3]),
    .rd_clk(core_clk),
    .rd_reset(core_reset),
    .rd_pop(lane_pop[3]),
    .rd_valid(lane_valid[3]),
    .rd_data(lane_block[3]),
    .rd_locked(core_locked[3]),
    .rd_overflow(overflow[3]),
    .rd_restart(restart[3]),
    .scan_en(scan_en)
  );

  // DESKEW
  logic [1:0]   word_valid;
  logic [131:0] link_word [2];
  logic [1:0]   link_deskewed;
  logic [1:0]   link_b_leads;
  logic [2:0]   link_skew [2];
  logic [1:0]   lone_marker;
  logic [1:0]   deskew_lost;
  logic [3:0]   marker_seen;

  link_deskew u_deskew0 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .a_valid(lane_valid[0]),
    .a_data(lane_block[0]),
    .a_locked(core_locked[0]),
    .a_overflow(overflow[0]),
    .a_restart(restart[0]),
    .b_valid(lane_valid[1]),
    .b_data(lane_block[1]),
    .b_locked(core_locked[1]),
    .b_overflow(overflow[1]),
    .b_restart(restart[1]),
    .a_pop(lane_pop[0]),
    .b_pop(lane_pop[1]),
    .word_valid(word_valid[0]),
    .word(link_word[0]),
    .deskewed(link_deskewed[0]),
    .b_leads(link_b_leads[0]),
    .skew(link_skew[0]),
    .lone_marker(lone_marker[0]),
    .deskew_lost(deskew_lost[0]),
    .a_marker_seen(marker_seen[0]),
    .b_marker_seen(marker_seen[1])
  );

  link_deskew u_deskew1 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .a_valid(lane_valid[2]),
    .a_data(lane_block[2]),
    .a_locked(core_locked[2]),
    .a_overflow(overflow[2]),
    .a_restart(restart[2]),
    .b_valid(lane_valid[3]),
    .b_data(lane_block[3]),
    .b_locked(core_locked[3]),
    .b_overflow(overflow[3]),
    .b_restart(restart[3]),
    .a_pop(lane_pop[2]),
    .b_pop(lane_pop[3]),
    .word_valid(word_valid[1]),
    .word(link_word[1]),
    .deskewed(link_deskewed[1]),
    .b_leads(link_b_leads[1]),
    .skew(link_skew[1]),
    .lone_marker(lone_marker[1]),
    .deskew_lost(deskew_lost[1]),
    .a_marker_seen(marker_seen[2]),
    .b_marker_seen(marker_seen[3])
  );

  // FRAMERS
  logic [1:0]   pkt_valid;
  logic [575:0] pkt_data [2];
  logic [1:0]   drop_crc;
  logic [1:0]   drop_sync;
  logic [1:0]   drop_start;
  logic [1:0]   drop_requester;
  logic [1:0]   drop_aborted;

  link_framer #(
    .LINK(0)
  ) u_framer0 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .word_valid(word_valid[0]),
    .word(link_word[0]),
    .deskewed(link_deskewed[0]),
    .pkt_valid(pkt_valid[0]),
    .pkt_data(pkt_data[0]),
    .drop_crc(drop_crc[0]),
    .drop_sync(drop_sync[0]),
    .drop_start(drop_start[0]),
    .drop_requester(drop_requester[0]),
    .drop_aborted(drop_aborted[0])
  );

  link_framer #(
    .LINK(1)
  ) u_framer1 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .word_valid(word_valid[1]),
    .word(link_word[1]),
    .deskewed(link_deskewed[1]),
    .pkt_valid(pkt_valid[1]),
    .pkt_data(pkt_data[1]),
    .drop_crc(drop_crc[1]),
    .drop_sync(drop_sync[1]),
    .drop_start(drop_start[1]),
    .drop_requester(drop_requester[1]),
    .drop_aborted(drop_aborted[1])
  );

  // REORDER STORE
  logic [1:0]   accept;
  logic [1:0]   drop_window;
  logic [1:0]   drop_stale;
  logic [1:0]   drop_duplicate;
  logic         release_valid;
  logic [575:0] release_data;
  logic         credit_return;
  logic         cmd_req;
  logic [4:0]   cmd_context;
  logic [11:0]  cmd_head;
  logic [11:0]  cmd_expected;
  logic         cmd_force;
  logic         cmd_ack;
  logic [1:0]   cmd_result;
  logic [7:0]   cmd_discarded;
  logic [4:0]   view_context;
  logic [11:0]  view_head;
  logic [15:0]  view_bitmap;

  reorder_store u_store (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .pkt_valid(pkt_valid),
    .pkt_data0(pkt_data[0]),
    .pkt_data1(pkt_data[1]),
    .accept(accept),
    .drop_window(drop_window),
    .drop_stale(drop_stale),
    .drop_duplicate(drop_duplicate),
    .rd_valid(release_valid),
    .rd_data(release_data),
    .credit_return(credit_return),
    .cmd_req(cmd_req),
    .cmd_context(cmd_context),
    .cmd_head(cmd_head),
    .cmd_expected(cmd_expected),
    .cmd_force(cmd_force),
    .cmd_ack(cmd_ack),
    .cmd_result(cmd_result),
    .cmd_discarded(cmd_discarded),
    .view_context(view_context),
    .view_head(view_head),
    .view_bitmap(view_bitmap)
  );

  // OUTPUT STAGE
  output_stage u_out (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .wr_valid(release_valid),
    .wr_data(release_data),
    .credit_return(credit_return),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // COUNTERS
  logic [175:0] counts [2];

  link_counters u_count0 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .drop_crc(drop_crc[0]),
    .drop_sync(drop_sync[0]),
    .drop_start(drop_start[0]),
    .drop_requester(drop_requester[0]),
    .drop_window(drop_window[0]),
    .drop_stale(drop_stale[0]),
    .drop_duplicate(drop_duplicate[0]),
    .drop_aborted(drop_aborted[0]),
    .accept(accept[0]),
    .lone_marker(lone_marker[0]),
    .deskew_lost(deskew_lost[0]),
    .counts(counts[0])
  );

  link_counters u_count1 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .drop_crc(drop_crc[1]),
    .drop_sync(drop_sync[1]),
    .drop_start(drop_start[1]),
    .drop_requester(drop_requester[1]),
    .drop_window(drop_window[1]),
    .drop_stale(drop_stale[1]),
    .drop_duplicate(drop_duplicate[1]),
    .drop_aborted(drop_aborted[1]),
    .accept(accept[1]),
    .lone_marker(lone_marker[1]),
    .deskew_lost(deskew_lost[1]),
    .counts(counts[1])
  );

  // REGISTERS
  cfg_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .lane_locked(lane_locked),
    .marker_seen(marker_seen),
    .link_deskewed(link_deskewed),
    .link_b_leads(link_b_leads),
    .link_skew({link_skew[1], link_skew[0]}),
    .overflow(overflow),
    .counts0(counts[0]),
    .counts1(counts[1]),
    .cmd_req(cmd_req),
    .cmd_context(cmd_context),
    .cmd_head(cmd_head),
    .cmd_expected(cmd_expected),
    .cmd_force(cmd_force),
    .cmd_ack(cmd_ack),
    .cmd_result(cmd_result),
    .cmd_discarded(cmd_discarded),
    .view_context(view_context),
    .view_head(view_head),
    .view_bitmap(view_bitmap)
  );

endmodule
