// Four-state check that the control outputs of rob_rx are known after its resets.
module reset_xcheck_tb;
  timeunit 1ps;
  timeprecision 1fs;

  // CLOCKS AND RESETS
  localparam real CORE_PERIOD_PS = 941.176;
  localparam real RX_PERIOD_PS [4] = '{1204.465, 1204.706, 1204.947, 1204.585};  // within 200 ppm
  localparam real RX_PHASE_PS [4] = '{130.0, 410.0, 690.0, 970.0};
  localparam real RESET_PS = 16000.0;                    // the specification's minimum
  localparam int  CHECK_CORE_CYCLES = 800;
  localparam int  SETTLE_CFG_CYCLES = 16;
  localparam int  HANDSHAKE_LIMIT = 64;                  // cfg cycles
  localparam int  REPORTED_UNKNOWNS = 4;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_OVERFLOW = 12'h00C;
  localparam bit [11:0] REG_UNMAPPED = 12'h0F0;
  localparam bit [31:0] ID_VALUE = 32'h524F_4252;
  localparam bit [1:0]  OKAY = 2'd0;
  localparam bit [1:0]  SLVERR = 2'd2;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic        reset_n = 1'b0;
  logic [63:0] rx_data [4] = '{default: '0};

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;

  wire         awready;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  wire         out_valid;
  wire  [575:0] out_data;
  wire  [19:0] scan_out;

  // cfg_clk is core_clk divided by two, with its rising edges on core_clk's.
  initial begin
    forever begin
      #(CORE_PERIOD_PS / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD_PS / 2.0);
      core_clk = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(RX_PHASE_PS[lane]);
      forever begin
        rx_clk[lane] = 1'b1;
        #(RX_PERIOD_PS[lane] / 2.0);
        rx_clk[lane] = 1'b0;
        #(RX_PERIOD_PS[lane] / 2.0);
      end
    end

    always @(negedge rx_clk[lane]) begin
      rx_data[lane] <= {$urandom, $urandom};
    end
  end

  // The design's assertions are off until the reset pins are released,
  // because their disable conditions are unknown until the synchronized
  // resets rise at the third edge.
  initial begin
    $assertoff(0, dut);
    #(RESET_PS);
    reset_n = 1'b1;
    $asserton(0, dut);
  end

  // DESIGN
  // The RTL run passes the build's buffer depth, and a netlist has its own.
`ifdef ROB_RX_EB_DEPTH
  rob_rx #(.EB_DEPTH(`ROB_RX_EB_DEPTH)) dut (
`else
  rob_rx dut (
`endif
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (reset_n),
    .rx_rst_n1      (reset_n),
    .rx_rst_n2      (reset_n),
    .rx_rst_n3      (reset_n),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .core_clk       (core_clk),
    .core_rst_n     (reset_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (reset_n),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // UNKNOWN CHECK
  // Every output is sampled at the falling edge of its clock in every cycle
  // from the release of the reset pins. Response and data buses count only
  // while their valid is high.
  localparam int OUTPUTS = 11;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"out_valid", "out_data", "scan_out", "s_axi_awready",
      "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
      "s_axi_rdata"};

  bit checking = 1'b0;

  // A routed netlist's chains end on scan flops without a reset, so its
  // scan_out is unknown until the first shift. +skip_scan_out leaves it out.
  bit skip_scan_out = $test$plusargs("skip_scan_out");
  int checked [OUTPUTS] = '{default: 0};
  int unknown [OUTPUTS] = '{default: 0};
  int core_cycles = 0;
  int cfg_cycles = 0;

  function automatic void sample(int index, bit known);
    checked[index]++;
    if (!known) begin
      unknown[index]++;
      if (unknown[index] <= REPORTED_UNKNOWNS) begin
        $display("%t: %s is unknown", $realtime, OUTPUT_NAME[index]);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      sample(0, !$isunknown(out_valid));
      if (out_valid === 1'b1) begin
        sample(1, !$isunknown(out_data));
      end
      if (!skip_scan_out) begin
        sample(2, !$isunknown(scan_out));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_cycles++;
      sample(3, !$isunknown(awready));
      sample(4, !$isunknown(wready));
      sample(5, !$isunknown(bvalid));
      if (bvalid === 1'b1) begin
        sample(6, !$isunknown(bresp));
      end
      sample(7, !$isunknown(arready));
      sample(8, !$isunknown(rvalid));
      if (rvalid === 1'b1) begin
        sample(9, !$isunknown(rresp));
        sample(10, !$isunknown(rdata));
      end
    end
  end

  // REGISTER ACCESS
  int access_errors = 0;

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [1:0] response);
    int waited;

    @(posedge cfg_clk);
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= 4'hF;
    wvalid <= 1'b1;
    waited = 0;
    while ((awvalid || wvalid) && waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      if (awready === 1'b1) begin
        awvalid <= 1'b0;
      end
      if (wready === 1'b1) begin
        wvalid <= 1'b0;
      end
      waited++;
    end
    bready <= 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    bready <= 1'b0;
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      access_errors++;
      $display("%t: write of 0x%03h got no response", $realtime, address);
    end else if (bresp !== response) begin
      access_errors++;
      $display("%t: write of 0x%03h answered %b, expected %b", $realtime, address, bresp, response);
    end
  endtask

  task automatic axi_read(input bit [11:0] address, input bit [1:0] response);
    int waited;

    @(posedge cfg_clk);
    araddr <= address;
    arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    arvalid <= 1'b0;
    rready <= 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    rready <= 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      access_errors++;
      $display("%t: read of 0x%03h got no response", $realtime, address);
    end else if (rresp !== response) begin
      access_errors++;
      $display("%t: read of 0x%03h answered %b, expected %b", $realtime, address, rresp, response);
    end else if (address == REG_ID && rdata !== ID_VALUE) begin
      access_errors++;
      $display("%t: ID reads 0x%08h", $realtime, rdata);
    end
  endtask

  // Every register that the map defines is read once, so that each read
  // path is seen with a known value after reset.
  task automatic read_register_map();
    for (bit [11:0] address = 12'h000; address <= 12'h014; address += 12'h004) begin
      if (address != 12'h010) begin
        axi_read(address, OKAY);
      end
    end
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < 11; index++) begin
        axi_read(12'h100 + 12'(64 * link) + 12'(4 * index), OKAY);
      end
    end
    for (int context_index = 0; context_index < 32; context_index++) begin
      axi_read(12'h200 + 12'(4 * context_index), OKAY);
    end
  endtask

  // SEQUENCE
  initial begin
    int failed;

    $timeformat(-9, 3, " ns", 12);
    wait (reset_n);
    @(posedge core_clk);
    checking = 1'b1;

    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    axi_read(REG_ID, OKAY);
    axi_write(REG_OVERFLOW, 32'h0000_000F, OKAY);
    axi_write(REG_UNMAPPED, 32'h0000_0001, SLVERR);
    axi_read(REG_UNMAPPED, SLVERR);
    read_register_map();
    wait (core_cycles >= CHECK_CORE_CYCLES);

    // RESULT
    checking = 1'b0;
    failed = 0;
    $display("         output cycles  unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%15s %6d  %7d", OUTPUT_NAME[index], checked[index], unknown[index]);
      if (unknown[index] != 0) begin
        failed++;
        $error("%s is unknown in %0d of %0d checked cycles", OUTPUT_NAME[index], unknown[index], checked[index]);
      end
    end
    if (checked[6] == 0 || checked[9] == 0) begin
      failed++;
      $error("no write or read response was seen");
    end
    if (access_errors != 0) begin
      failed++;
      $error("%0d register accesses failed", access_errors);
    end
    if (skip_scan_out) begin
      $display("scan_out not checked (+skip_scan_out)");
    end
    $display("reset x-check: %0d core and %0d cfg cycles after reset, %0d outputs, %0d failed",
             core_cycles, cfg_cycles, skip_scan_out ? OUTPUTS - 1 : OUTPUTS, failed);
    $finish;
  end

  initial begin
    #(RESET_PS + 4.0 * CHECK_CORE_CYCLES * CORE_PERIOD_PS);
    $fatal(1, "reset x-check: time-out after %0d core cycles", core_cycles);
  end

endmodule
