// Directed testbench of the LOCK_LOST bits around the cycle in which a lane's
// lock returns (release 1.4).
//
// The bench list's runs clear LOCK_LOST at least four cfg_clk cycles away
// from any LANE_STATUS read, and the lock returns at a lane clock edge of no
// fixed phase to cfg_clk, so they cannot place a clearing write in the last
// cycle in which LANE_STATUS reads a lane unlocked. This bench makes every
// lock return happen in the same cfg_clk cycle of its episode: each episode
// starts at the same phase of the clocks' common period, resets every lane
// and restarts every lane's transmitter, so the lanes see the same bits at
// the same edges. Four episodes read LANE_STATUS in every cycle around the
// return, one cycle in four each, which finds the first cycle L that reads
// each lane locked. Later episodes then clear a lane's bit with a write that
// acts in cycle L + d, for d from -3 to +3, and read it once every lane is
// locked. By the rob_rx interface notes (Register target; Status and
// overflow), a read gives the value of the cycle after its address
// handshake, a write acts in the cycle after its later handshake, and the bit
// is set in every cycle in which LANE_STATUS reads the lane unlocked, so it
// reads 1 after a write in L - 3 to L - 1 and 0 after one in L to L + 3.
// Every episode ends with a clear while locked and a read of 0, so the next
// episode's loss falls between a read and the next clear: the reading
// episodes see it as 1 once the lanes are locked again, and in the clearing
// episodes a clear in L or later removes it, as the notes say.
module lock_lost_tb;
  timeunit 1ps;
  timeprecision 1fs;

  // SPECIFICATION FIGURES
  localparam real CORE_PERIOD_PS = 941.176;
  localparam real RX_PERIOD_PS = 1204.706;               // lane rate / 64, 1.28 core periods
  localparam real RESET_MIN_NS = 16.0;
  localparam int  COMMON_CFG_CYCLES = 16;                // 16 cfg, 32 core and 25 lane periods
  localparam int  RESET_CFG_CYCLES = 16;                 // lane reset length in an episode
  localparam int  EPISODE_CFG_CYCLES = 1600;             // every lane locks well within it
  localparam int  OFFSETS = 3;                           // clearing writes in L - 3 to L + 3

  // REGISTER MAP
  localparam bit [11:0] REG_LANE_STATUS = 12'h004;
  localparam bit [11:0] REG_OVERFLOW = 12'h00C;
  localparam bit [1:0]  OKAY = 2'd0;

  // DUT PORTS
  logic         rx_clk = 1'b0;
  logic [3:0]   rx_rst_n = '0;
  logic [63:0]  rx_data [4] = '{default: '0};
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         out_valid;
  logic [575:0] out_data;
  logic [19:0]  scan_out;

  // Every lane runs on one clock, so that each lane's lock returns at a fixed
  // phase to cfg_clk in every episode.
  rob_rx dut (
    .rx_clk0       (rx_clk),
    .rx_clk1       (rx_clk),
    .rx_clk2       (rx_clk),
    .rx_clk3       (rx_clk),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  // CLOCKS
  // Edges are placed at absolute times, and cfg_clk rises with every second
  // core_clk rise. Lane edges then keep at least 0.02 core periods from every
  // cfg_clk rise, and the pattern repeats every common period.
  real core_period_ps = CORE_PERIOD_PS;
  real rx_period_ps = RX_PERIOD_PS;
  bit  clocks_on = 1'b0;

  initial begin : core_clock
    longint half_periods;
    half_periods = 0;
    wait (clocks_on);
    forever begin
      half_periods++;
      #(real'(half_periods) * core_period_ps / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  initial begin : lane_clock
    longint half_periods;
    half_periods = 0;
    wait (clocks_on);
    forever begin
      half_periods++;
      #(real'(half_periods) * rx_period_ps / 2.0 - $realtime);
      rx_clk = ~rx_clk;
    end
  end

  // cfg_clk cycle count: cycle n runs from the n-th rising edge to the next,
  // so a handshake seen in cycle n is taken at the edge that ends it.
  int cycle = 0;

  initial begin : cycle_counter
    forever begin
      @(posedge cfg_clk);
      cycle++;
    end
  end

  // LANE TRANSMITTERS
  // Scrambled idle blocks through a 66 to 64 gearbox, bit 0 first, with a
  // scrambler seed of each lane's own, so the lanes lock in different cycles.
  // A restart empties the gearbox and seeds the scrambler again at the next
  // lane clock fall.
  bit [3:0] restart = '0;

  bit [57:0] scrambler_state [4];

  function automatic bit [57:0] scrambler_seed(int lane);
    return 58'h2A5_F00D_1234_5678 ^ (58'h1_0203_0405 * 58'(lane));
  endfunction

  function automatic bit [63:0] scramble(int lane, bit [63:0] data);
    bit [57:0] state = scrambler_state[lane];
    bit [63:0] result;
    for (int index = 0; index < 64; index++) begin
      result[index] = data[index] ^ state[38] ^ state[57];
      state = {state[56:0], result[index]};
    end
    scrambler_state[lane] = state;
    return result;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      bit [191:0] pending;
      int pending_count;
      pending = '0;
      pending_count = 0;
      scrambler_state[lane] = scrambler_seed(lane);
      forever begin
        @(negedge rx_clk);
        if (restart[lane]) begin
          restart[lane] = 1'b0;
          pending = '0;
          pending_count = 0;
          scrambler_state[lane] = scrambler_seed(lane);
        end
        while (pending_count < 64) begin
          pending[pending_count +: 66] = {scramble(lane, {56'h0, 8'h1E}), 2'b01};
          pending_count += 66;
        end
        rx_data[lane] = pending[63:0];
        pending = pending >> 64;
        pending_count -= 64;
      end
    end
  end

  // TIMED AXI4-LITE ACCESSES
  // Inputs change on cfg_clk falls and the bus is sampled a quarter of a
  // cfg_clk period later, inside the same cycle. Valid raised in cycle n - 2
  // meets the target idle, which raises ready in cycle n - 1, so the handshake
  // is in cycle n - 1 and the read samples, or the write acts, in cycle n. The
  // bench checks the handshake's cycle, so a slip of its own timing fails.
  localparam int AXI_TIMEOUT_CYCLES = 50;

  task automatic fall_of_cycle(int target, string what);
    if (cycle > target)
      fail($sformatf("%s: bench late, in cycle %0d for cycle %0d", what, cycle, target));
    while (cycle < target || cfg_clk)
      @(negedge cfg_clk);
  endtask

  task automatic read_at(int sample_cycle, bit [11:0] address, output bit [31:0] data);
    bit address_done = 1'b0;
    int handshake = -1;
    bit [1:0] response = 2'bxx;
    data = 'x;
    fall_of_cycle(sample_cycle - 2, $sformatf("read 0x%03h for cycle %0d", address, sample_cycle));
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES; count++) begin
      bit address_taken;
      bit data_taken;
      #(core_period_ps / 2.0);
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (address_taken)
        handshake = cycle;
      data_taken = address_done && s_axi_rvalid === 1'b1;
      if (data_taken) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken)
        break;
    end
    {s_axi_arvalid, s_axi_rready} = 2'b00;
    if ($isunknown(response) || $isunknown(data))
      fail($sformatf("read 0x%03h: no response or unknown data", address));
    else if (response != OKAY)
      fail($sformatf("read 0x%03h: response %0d", address, response));
    if (handshake + 1 != sample_cycle)
      fail($sformatf("read 0x%03h: address taken in cycle %0d, planned %0d", address, handshake,
                     sample_cycle - 1));
  endtask

  task automatic write_at(int act_cycle, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int handshake = -1;
    bit [1:0] response = 2'bxx;
    fall_of_cycle(act_cycle - 2, $sformatf("write 0x%03h for cycle %0d", address, act_cycle));
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES; count++) begin
      bit address_taken;
      bit data_taken;
      bit response_taken;
      #(core_period_ps / 2.0);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_taken || data_taken)
        handshake = cycle;
      response_taken = address_done && data_done && s_axi_bvalid === 1'b1;
      if (response_taken)
        response = s_axi_bresp;
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (response_taken)
        break;
    end
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready} = 3'b000;
    if ($isunknown(response))
      fail($sformatf("write 0x%03h: no response", address));
    else if (response != OKAY)
      fail($sformatf("write 0x%03h: response %0d", address, response));
    if (handshake + 1 != act_cycle)
      fail($sformatf("write 0x%03h: last handshake in cycle %0d, planned %0d", address, handshake,
                     act_cycle - 1));
  endtask

  // EPISODES
  // An episode starts in a cycle that is a multiple of the common period. In
  // its cycle 0 every lane reset is raised and every transmitter restarts;
  // the resets fall in cycle RESET_CFG_CYCLES. Offsets below count from the
  // episode's cycle 0.
  int episode_start = 0;

  task automatic start_episode();
    int start;
    start = ((cycle + 4) / COMMON_CFG_CYCLES + 1) * COMMON_CFG_CYCLES;
    fall_of_cycle(start, "episode start");
    episode_start = start;
    rx_rst_n = '0;
    restart = '1;
    fall_of_cycle(start + RESET_CFG_CYCLES, "lane reset release");
    rx_rst_n = '1;
  endtask

  // Ends the episode with every lane locked, its bits cleared by a write
  // while locked, and a read that shows them cleared.
  task automatic end_episode(int last_lock);
    bit [31:0] data;
    int act;
    act = episode_start + last_lock + 8;
    if (act < cycle + 3)
      act = cycle + 3;
    write_at(act, REG_OVERFLOW, 32'h0000_0F00, 4'b0010);
    read_at(act + 4, REG_OVERFLOW, data);
    if (data != 32'd0)
      fail($sformatf("episode at cycle %0d: OVERFLOW 0x%08h after a clear while locked, expected 0",
                     episode_start, data));
  endtask

  // RUN
  int first_locked [4];       // first offset that reads each lane locked
  int last_unlocked [4];      // last offset that reads it unlocked

  initial begin : main
    real period_ns;
    bit [31:0] data;
    int last_lock;

    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = period_ns * 1000.0;
    rx_period_ps = RX_PERIOD_PS * core_period_ps / CORE_PERIOD_PS;
    $display("lock lost: core period %.6f ps, lane period %.6f ps", core_period_ps, rx_period_ps);
    clocks_on = 1'b1;

    fork
      begin
        #(200.0 * core_period_ps * 1.0e3);
        fail("watchdog: run not finished after 200,000 core cycles");
        $finish;
      end
    join_none

    #(RESET_MIN_NS * 1000.0 + 1000.0);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    repeat (8) @(posedge cfg_clk);

    // FIRST LOCKED CYCLE
    // Four episodes read LANE_STATUS every fourth cycle, each from its own
    // phase, until every lane has read locked twice.
    first_locked = '{default: EPISODE_CFG_CYCLES};
    last_unlocked = '{default: -1};
    for (int phase = 0; phase < 4; phase++) begin
      int seen [4];
      start_episode();
      seen = '{default: 0};
      for (int offset = RESET_CFG_CYCLES + 4 + phase; offset < EPISODE_CFG_CYCLES; offset += 4) begin
        read_at(episode_start + offset, REG_LANE_STATUS, data);
        for (int lane = 0; lane < 4; lane++) begin
          if (data[lane]) begin
            seen[lane]++;
            if (offset < first_locked[lane])
              first_locked[lane] = offset;
          end else begin
            if (seen[lane] > 0)
              fail($sformatf("lane %0d reads unlocked at offset %0d after reading locked", lane, offset));
            if (offset > last_unlocked[lane])
              last_unlocked[lane] = offset;
          end
        end
        if (seen[0] >= 2 && seen[1] >= 2 && seen[2] >= 2 && seen[3] >= 2)
          break;
      end
      last_lock = 0;
      for (int lane = 0; lane < 4; lane++)
        last_lock = (first_locked[lane] > last_lock) ? first_locked[lane] : last_lock;
      // The reset's loss is seen after the lock returned, though the last
      // episode ended with the bits cleared and read 0.
      read_at(cycle + 3, REG_OVERFLOW, data);
      if (data != 32'h0000_0F00)
        fail($sformatf("episode at cycle %0d: OVERFLOW 0x%08h once locked again, expected 0x00000f00",
                       episode_start, data));
      end_episode(last_lock);
    end

    // The four phases read every cycle, and the episodes agree only if the
    // last cycle read unlocked is the one before the first read locked.
    last_lock = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("lock lost: lane %0d reads locked from offset %0d, unlocked up to %0d", lane,
               first_locked[lane], last_unlocked[lane]);
      if (first_locked[lane] >= EPISODE_CFG_CYCLES)
        fail($sformatf("lane %0d never reads locked", lane));
      else if (last_unlocked[lane] != first_locked[lane] - 1)
        fail($sformatf("lane %0d: last unlocked read at offset %0d, first locked at %0d; episodes differ",
                       lane, last_unlocked[lane], first_locked[lane]));
      if (first_locked[lane] > last_lock)
        last_lock = first_locked[lane];
    end

    // CLEARS AROUND THE FIRST LOCKED CYCLE
    for (int lane = 0; lane < 4; lane++) begin
      for (int delta = -OFFSETS; delta <= OFFSETS; delta++) begin
        bit [31:0] expected;
        start_episode();
        write_at(episode_start + first_locked[lane] + delta, REG_OVERFLOW, 32'h0000_0100 << lane, 4'b0010);
        expected = 32'h0000_0F00;
        expected[8 + lane] = (delta < 0);
        read_at(episode_start + last_lock + 8, REG_OVERFLOW, data);
        if (data != expected)
          fail($sformatf("lane %0d, clear acting %0d cycles from the first locked cycle: OVERFLOW 0x%08h, expected 0x%08h",
                         lane, delta, data, expected));
        end_episode(last_lock);
      end
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run lock lost", failures);
    $finish;
  end

endmodule
