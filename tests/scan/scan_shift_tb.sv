// Scan shift testbench for the stitched rob_rx netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  // SHIFT CLOCKS
  // All six clocks run at the shift rate, each with its own phase. A flop of
  // another domain inside a chain then passes data within the chain's cycle,
  // so the chain shows one flop fewer and the wrong polarity.
  localparam int      CLOCKS = 6;
  localparam realtime PERIOD = 5.0ns;
  localparam realtime FIRST_EDGE = 1.0ns;
  localparam realtime PHASE_STEP = 0.6ns;
  localparam string   CLOCK_NAME [CLOCKS] = '{"rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "core_clk", "cfg_clk"};

  // The pattern is twice the longest chain, so every chain shows more than a
  // full length of it at scan_out.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int SHIFT_CYCLES = 2 * LONGEST + 16;
  localparam int REPORTED_ERRORS = 4;

  logic [CLOCKS-1:0]      clock = '0;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;
  wire  [CHAIN_COUNT-1:0] first_flop;
  wire  [CHAIN_COUNT-1:0] last_flop;
  wire  [575:0]           out_data;
  wire  [31:0]            rdata;
  wire  [1:0]             bresp;
  wire  [1:0]             rresp;
  wire                    unused_valid;
  wire  [4:0]             unused_handshake;

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    initial begin
      #(FIRST_EDGE + index * PHASE_STEP);
      forever begin
        clock[index] = 1'b1;
        #(PERIOD / 2);
        clock[index] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // DESIGN
  rob_rx dut (
    .rx_clk0        (clock[0]),
    .rx_clk1        (clock[1]),
    .rx_clk2        (clock[2]),
    .rx_clk3        (clock[3]),
    .core_clk       (clock[4]),
    .cfg_clk        (clock[5]),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .rx_data0       (64'd0),
    .rx_data1       (64'd0),
    .rx_data2       (64'd0),
    .rx_data3       (64'd0),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (unused_handshake[0]),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (unused_handshake[1]),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (unused_handshake[2]),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (unused_handshake[3]),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (unused_handshake[4]),
    .s_axi_rready   (1'b0),
    .out_valid      (unused_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_probes.svh"

  // SHIFT AND COMPARE
  // Each chain gets its own random pattern on its own clock. The value in at
  // edge n is seen at the first flop after edge n and at scan_out after edge
  // n + length - 1, with the polarity that the flops and inverters give.
  int errors [CHAIN_COUNT] = '{default: 0};
  int finished = 0;

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    bit   pattern [SHIFT_CYCLES];
    logic seen [SHIFT_CYCLES];

    initial begin
      int   length;
      int   clock_index;
      logic expected;

      length = CHAIN_LENGTH[chain];
      clock_index = CHAIN_CLOCK[chain];
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[cycle] = 1'($urandom);
      end
      scan_in[chain] = pattern[0];

      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        @(negedge clock[clock_index]);
        seen[cycle] = scan_out[chain];

        expected = pattern[cycle] ^ FIRST_INVERTS[chain];
        if (first_flop[chain] !== expected) begin
          note_error(chain, $sformatf("first flop QN is %b after edge %0d, expected %b", first_flop[chain], cycle + 1, expected));
        end
        if (cycle >= length - 1) begin
          expected = pattern[cycle - length + 1] ^ LAST_INVERTS[chain];
          if (last_flop[chain] !== expected) begin
            note_error(chain, $sformatf("last flop QN is %b after edge %0d, expected %b", last_flop[chain], cycle + 1, expected));
          end
          expected = pattern[cycle - length + 1] ^ CHAIN_INVERTS[chain];
          if (seen[cycle] !== expected) begin
            note_error(chain, $sformatf("scan_out is %b after edge %0d, expected %b", seen[cycle], cycle + 1, expected));
          end
        end

        if (cycle + 1 < SHIFT_CYCLES) begin
          scan_in[chain] = pattern[cycle + 1];
        end
      end

      if (errors[chain] != 0) begin
        measure();
      end
      finished++;
    end

    // Finds the shift length and polarity that scan_out shows, for the report.
    task automatic measure();
      for (int length = 1; length < SHIFT_CYCLES - 16; length++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit aligned = 1'b1;
          for (int cycle = length - 1; cycle < SHIFT_CYCLES && aligned; cycle++) begin
            aligned = seen[cycle] === (pattern[cycle - length + 1] ^ 1'(polarity));
          end
          if (aligned) begin
            $display("chain %0d: scan_out shows %0d flops, %s, the report gives %0d", chain, length,
                     polarity ? "inverting" : "not inverting", CHAIN_LENGTH[chain]);
            return;
          end
        end
      end
      $display("chain %0d: scan_out matches no shift length of the pattern", chain);
    endtask
  end

  function automatic void note_error(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= REPORTED_ERRORS) begin
      $display("chain %0d (%s, %0d flops): %s", chain, CLOCK_NAME[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain], message);
    end
  endfunction

  // RESULT
  initial begin
    int failed;

    $timeformat(-9, 3, " ns", 12);
    wait (finished == CHAIN_COUNT);
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $error("chain %0d: %0d failed checks in %0d shift cycles", chain, errors[chain], SHIFT_CYCLES);
      end
    end
    $display("scan shift: %0d chains, %0d shift cycles each, %0d passed, %0d failed",
             CHAIN_COUNT, SHIFT_CYCLES, CHAIN_COUNT - failed, failed);
    $finish;
  end

  initial begin
    #(FIRST_EDGE + CLOCKS * PHASE_STEP + (SHIFT_CYCLES + 10) * PERIOD);
    $fatal(1, "scan shift: time-out, %0d of %0d chains finished", finished, CHAIN_COUNT);
  end

endmodule
