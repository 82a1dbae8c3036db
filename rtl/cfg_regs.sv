// AXI4-Lite register target for status, counters and the context window command.
module cfg_regs (
  input  logic         cfg_clk,
  input  logic         cfg_reset,
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic [3:0]   lane_locked,     // raw, one rx domain per bit
  input  logic [3:0]   marker_seen,
  input  logic [1:0]   link_deskewed,
  input  logic [1:0]   link_b_leads,
  input  logic [5:0]   link_skew,       // {link 1, link 0}
  input  logic [3:0]   overflow,
  input  logic [175:0] counts0,
  input  logic [175:0] counts1,

  output logic         cmd_req,
  output logic [4:0]   cmd_context,
  output logic [11:0]  cmd_head,
  output logic [11:0]  cmd_expected,
  output logic         cmd_force,
  input  logic         cmd_ack,
  input  logic [1:0]   cmd_result,
  input  logic [7:0]   cmd_discarded,

  output logic [4:0]   view_context,
  input  logic [11:0]  view_head,
  input  logic [15:0]  view_bitmap
);

  localparam logic [31:0] ID_VALUE = 32'h524F_4252;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h008;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW_CMD = 12'h010;
  localparam logic [11:0] ADDR_WINDOW_STATUS = 12'h014;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] RESULT_CANCELLED = 2'd3;

  // OVERFLOW STRETCH
  // An overflow pulse lasts one core cycle and can fall between cfg_clk
  // edges, so it is stretched to two core cycles before the cfg side sees it.
  logic [3:0] overflow_last;
  logic [3:0] overflow_stretched;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overflow_last <= 4'd0;
    end else begin
      overflow_last <= overflow;
    end
  end

  assign overflow_stretched = overflow | overflow_last;

  // LANE LOCK SYNCHRONIZERS
  logic [3:0] lane_locked_sync;

  sync_cell #(
    .WIDTH(4)
  ) u_lock_sync (
    .clk(cfg_clk),
    .d(lane_locked),
    .q(lane_locked_sync)
  );

  // AXI STATE
  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    WRITE_RESPONSE,
    READ,
    READ_DATA,
    READ_RESPONSE
  } axi_state_t;

  axi_state_t  state;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        b_valid;
  logic        r_valid;
  logic        aw_held;
  logic        w_held;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_addr;
  logic        write_now;
  logic        write_okay;
  logic        read_okay;
  logic [31:0] read_value;

  assign write_now = (state == WRITE) & aw_held & w_held;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
      b_valid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      r_valid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid | s_axi_wvalid) begin
            state <= WRITE;
            aw_ready <= 1'b1;
            w_ready <= 1'b1;
          end else if (s_axi_arvalid) begin
            state <= READ;
            ar_ready <= 1'b1;
          end
        end
        WRITE: begin
          if (s_axi_awvalid & aw_ready) begin
            aw_held <= 1'b1;
            aw_ready <= 1'b0;
          end
          if (s_axi_wvalid & w_ready) begin
            w_held <= 1'b1;
            w_ready <= 1'b0;
          end
          if (write_now) begin
            state <= WRITE_RESPONSE;
            aw_held <= 1'b0;
            w_held <= 1'b0;
            b_valid <= 1'b1;
            s_axi_bresp <= write_okay ? RESP_OKAY : RESP_SLVERR;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            b_valid <= 1'b0;
          end
        end
        READ: begin
          if (s_axi_arvalid) begin
            state <= READ_DATA;
            ar_ready <= 1'b0;
          end
        end
        READ_DATA: begin
          state <= READ_RESPONSE;
          s_axi_rdata <= read_value;
          s_axi_rresp <= read_okay ? RESP_OKAY : RESP_SLVERR;
          r_valid <= 1'b1;
        end
        default: begin
          if (s_axi_rready) begin
            state <= IDLE;
            r_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // The registered handshake outputs are masked by the reset itself, so no
  // transfer completes in the cycle in which cfg_reset rises.
  assign s_axi_awready = aw_ready & ~cfg_reset;
  assign s_axi_wready = w_ready & ~cfg_reset;
  assign s_axi_arready = ar_ready & ~cfg_reset;
  assign s_axi_bvalid = b_valid & ~cfg_reset;
  assign s_axi_rvalid = r_valid & ~cfg_reset;

  // AXI CAPTURE
  always_ff @(posedge cfg_clk) begin
    if (s_axi_awvalid & aw_ready) begin
      write_addr <= s_axi_awaddr;
    end
    if (s_axi_wvalid & w_ready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid & ar_ready) begin
      read_addr <= s_axi_araddr;
    end
  end

  // OVERFLOW FLAGS
  logic [3:0] overflow_flags;
  logic       overflow_write;
  logic [3:0] overflow_clear;

  assign overflow_write = write_now & (write_addr == ADDR_OVERFLOW);
  assign overflow_clear = (overflow_write & write_strobe[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      overflow_flags <= 4'd0;
    end else begin
      overflow_flags <= (overflow_flags & ~overflow_clear) | overflow_stretched;
    end
  end

  // WINDOW COMMAND
  // The command stays busy until the acknowledge has fallen again, so a new
  // request never meets the acknowledge of the one before. A core reset drops
  // a pending request before the core leaves reset, so it cannot act after it.
  logic       command_busy;
  logic       command_write;
  logic       command_start;
  logic [1:0] last_result;
  logic [7:0] last_discarded;

  assign command_busy = cmd_req | cmd_ack;
  assign command_write = write_now & (write_addr == ADDR_WINDOW_CMD);
  assign command_start = command_write & ~command_busy & ~core_reset & (write_strobe == 4'hF);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cmd_req <= 1'b0;
      last_result <= 2'd0;
      last_discarded <= 8'd0;
    end else if (cmd_req & core_reset) begin
      cmd_req <= 1'b0;
      last_result <= RESULT_CANCELLED;
      last_discarded <= 8'd0;
    end else if (cmd_req & cmd_ack) begin
      cmd_req <= 1'b0;
      last_result <= cmd_result;
      last_discarded <= cmd_discarded;
    end else if (command_start) begin
      cmd_req <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (command_start) begin
      cmd_context <= write_data[4:0];
      cmd_force <= write_data[7];
      cmd_head <= write_data[19:8];
      cmd_expected <= write_data[31:20];
    end
  end

  assign write_okay = overflow_write | command_start;

  // READ MUX
  logic [15:0] counter [2][16];
  logic        counter_hit;
  logic        context_hit;

  for (genvar index = 0; index < 16; index++) begin : g_counter
    if (index < 11) begin : g_used
      assign counter[0][index] = counts0[16*index +: 16];
      assign counter[1][index] = counts1[16*index +: 16];
    end else begin : g_unused
      assign counter[0][index] = 16'd0;
      assign counter[1][index] = 16'd0;
    end
  end

  assign view_context = read_addr[6:2];
  assign counter_hit = (read_addr[11:7] == 5'b00010) & (read_addr[5:2] < 4'd11) & (read_addr[1:0] == 2'd0);
  assign context_hit = (read_addr[11:7] == 5'b00100) & (read_addr[1:0] == 2'd0);

  always_comb begin
    read_value = 32'd0;
    read_okay = 1'b1;
    if (counter_hit) begin
      read_value = {16'd0, counter[read_addr[6]][read_addr[5:2]]};
    end else if (context_hit) begin
      read_value = {view_bitmap, 4'd0, view_head};
    end else begin
      case (read_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_LANE_STATUS: read_value = {24'd0, marker_seen, lane_locked_sync};
        ADDR_LINK_STATUS: read_value = {11'd0, link_skew[5:3], link_b_leads[1], link_deskewed[1], 11'd0, link_skew[2:0], link_b_leads[0], link_deskewed[0]};
        ADDR_OVERFLOW: read_value = {28'd0, overflow_flags};
        ADDR_WINDOW_STATUS: read_value = {16'd0, last_discarded, 5'd0, last_result, command_busy};
        default: read_okay = 1'b0;
      endcase
    end
  end

endmodule
