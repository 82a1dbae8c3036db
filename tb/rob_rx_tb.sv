// Self-checking top-level testbench of the rob_rx receive stage.
module rob_rx_tb;
  timeunit 1ps;
  timeprecision 1fs;

  // SPECIFICATION FIGURES
  localparam real CORE_PERIOD_PS = 941.176;
  localparam real RX_PERIOD_PS = 1204.706;               // lane rate / 64
  localparam real PPM_TOLERANCE = 1.0;
  localparam int  CONTEXTS = 32;
  localparam int  WINDOW = 16;
  localparam int  FABRIC_MARKER_SPACING = 16384;
  localparam int  BENCH_MARKER_SPACING = 1024;           // least spacing allowed
  localparam int  FIRST_MARKER_WORD = 600;               // lock comes within a few hundred blocks
  localparam int  SKEW_TOLERANCE = 6;                    // blocks, at EB_DEPTH 10
  localparam int  OVERFLOW_SKEW = 11;                    // EB_DEPTH + 1 blocks
  localparam real OVERFLOW_CERTAIN = 8.5;                // blocks, EB_DEPTH - 1.5
  localparam int  WINDOW_ACT_CYCLES = 64;                // core cycles from the write response
  localparam real RESET_MIN_NS = 16.0;
  localparam int  RESET_ACT_EDGES = 5;                   // pin to synchronized reset, then one clocked edge

  // Front end (rob_rx plan, Front-end latency): the word holding a block's
  // last bit is sampled at E0, the buffer entry is written at E0+3, and the
  // word is in the deskew output register at the fourth core edge after that.
  localparam int  FRONT_RX_CYCLES = 3;
  localparam int  FRONT_CORE_EDGES = 4;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_LANE_STATUS = 12'h004;
  localparam bit [11:0] REG_LINK_STATUS = 12'h008;
  localparam bit [11:0] REG_OVERFLOW = 12'h00C;
  localparam bit [11:0] REG_WINDOW_CMD = 12'h010;
  localparam bit [11:0] REG_WINDOW_STATUS = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h524F_4252;
  localparam bit [1:0]  OKAY = 2'd0;
  localparam bit [1:0]  SLVERR = 2'd2;
  localparam bit [1:0]  NO_RESPONSE = 2'd3;              // bench marker, never on the bus

  localparam int DROP_CRC = 0;
  localparam int DROP_SYNC = 1;
  localparam int DROP_START = 2;
  localparam int DROP_REQUESTER = 3;
  localparam int DROP_WINDOW = 4;
  localparam int DROP_STALE = 5;
  localparam int DROP_DUPLICATE = 6;
  localparam int DROP_ABORTED = 7;
  localparam int COUNT_ACCEPTED = 8;
  localparam int COUNT_LONE_MARKER = 9;
  localparam int COUNT_DESKEW_LOST = 10;

  localparam int RESULT_NONE = 0;
  localparam int RESULT_APPLIED = 1;
  localparam int RESULT_NOT_APPLIED = 2;
  localparam int RESULT_CANCELLED = 3;

  function automatic bit [11:0] counter_address(int link, int index);
    return 12'h100 + 12'(64 * link) + 12'(4 * index);
  endfunction

  function automatic bit [11:0] context_address(int context_index);
    return 12'h200 + 12'(4 * context_index);
  endfunction

  // PACKET FAULTS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_SYNC = 2;
  localparam int FAULT_START = 3;

  // DUT PORTS
  logic [3:0]   rx_clk = '0;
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
  logic         out_ready = 1'b0;
  logic [575:0] out_data;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  rob_rx dut (
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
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
    .out_ready     (out_ready),
    .out_data      (out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  real   core_period_ps = CORE_PERIOD_PS;
  real   lane_ppm [4] = '{default: 0.0};
  real   lane_phase_ps [4] = '{default: 0.0};
  real   link_skew [2] = '{default: 0.0};               // blocks, positive when lane B is late
  int    lane_delay_blocks [4] = '{default: 0};
  int    lane_bit_offset [4] = '{default: 0};
  int    marker_spacing = BENCH_MARKER_SPACING;
  int    marker_first [2] = '{default: FIRST_MARKER_WORD};
  real   watchdog_us = 60.0;
  bit    settings_done = 1'b0;

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same traffic on every simulator.
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic real random_real();
    return real'(random64() >> 11) / 9007199254740992.0;
  endfunction

  // CLOCKS
  // Every edge is placed at an absolute time from the clock's start, rounded
  // to the femtosecond, so no rounding error accumulates in the mean period.
  initial begin : core_clock
    longint half_periods;
    half_periods = 0;
    wait (settings_done);
    forever begin
      half_periods++;
      #(real'(half_periods) * core_period_ps / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  function automatic real lane_period(int lane);
    return RX_PERIOD_PS / (1.0 + lane_ppm[lane] * 1.0e-6);
  endfunction

  // Both lanes of a link carry the far end's rate, so they change together.
  function automatic void set_link_ppm(int link, real ppm);
    lane_ppm[2 * link] = ppm;
    lane_ppm[2 * link + 1] = ppm;
  endfunction

  // A new lane_ppm takes effect at the lane's next edge, which becomes the
  // base of the new edge grid, so the phase stays continuous.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      longint half_periods;
      realtime base_time;
      real period;
      half_periods = 0;
      wait (settings_done);
      base_time = lane_phase_ps[lane];
      period = lane_period(lane);
      forever begin
        half_periods++;
        #(base_time + real'(half_periods) * period / 2.0 - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
        if (lane_period(lane) != period) begin
          close_lane_segment(lane, period);
          base_time = $realtime;
          half_periods = 0;
          period = lane_period(lane);
        end
      end
    end
  end

  // CLOCK MEASUREMENT
  // Index 0 core_clk, 1 cfg_clk, 2 to 5 rx_clk0 to rx_clk3.
  realtime first_rise [6] = '{default: 0.0};
  realtime last_rise [6] = '{default: 0.0};
  longint  rises [6] = '{default: 0};
  realtime core_rise_time = 0.0;
  longint  core_cycle = 0;
  int      core_low_edges = 0;
  int      core_high_edges = 0;
  int      cfg_low_edges = 0;
  int      cfg_high_edges = 0;

  function automatic void note_rise(int index);
    if (rises[index] == 0)
      first_rise[index] = $realtime;
    last_rise[index] = $realtime;
    rises[index]++;
  endfunction

  always @(posedge core_clk) begin
    note_rise(0);
    core_rise_time = $realtime;
    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges > 2)
        core_low_edges = 0;
    end
  end

  always @(posedge cfg_clk) begin
    note_rise(1);
    if ($realtime != core_rise_time)
      fail("cfg_clk rising edge not aligned with a core_clk rising edge");
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
      if (cfg_high_edges > 2)
        cfg_low_edges = 0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_measure
    always @(posedge rx_clk[lane])
      note_rise(2 + lane);
  end

  function automatic void check_period(int index, real expected);
    string names [6] = '{"core_clk", "cfg_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"};
    real measured;
    real error_ppm;
    if (rises[index] < 100) begin
      fail($sformatf("%s: only %0d rising edges seen at %.6f ps", names[index], rises[index], expected));
      return;
    end
    measured = (last_rise[index] - first_rise[index]) / real'(rises[index] - 1);
    error_ppm = (measured / expected - 1.0) * 1.0e6;
    $display("clock %-8s mean period %.6f ps over %0d cycles, setting %.6f ps, error %.4f ppm",
             names[index], measured, rises[index] - 1, expected, error_ppm);
    if (error_ppm > PPM_TOLERANCE || error_ppm < -PPM_TOLERANCE)
      fail($sformatf("%s mean period off its setting by %.4f ppm", names[index], error_ppm));
  endfunction

  // A lane clock is measured in segments of one frequency.
  function automatic void close_lane_segment(int lane, real period);
    check_period(2 + lane, period);
    rises[2 + lane] = 0;
  endfunction

  task automatic check_clock_periods();
    check_period(0, core_period_ps);
    check_period(1, 2.0 * core_period_ps);
    for (int lane = 0; lane < 4; lane++)
      check_period(2 + lane, lane_period(lane));
  endtask

  // PACKETS
  bit [63:0]  packet_header [int];
  bit [511:0] packet_line [int];
  int         packet_fault [int];
  int         packet_link [int];
  int         packet_by_key [int];                  // requester * 4096 + sequence, last intact copy
  realtime    packet_last_sample [int];             // sampling edge of the later lane's last block
  int         packet_lanes_sampled [int];
  int         packet_first_valid [int];
  int         packet_count = 0;

  function automatic int packet_key(bit [63:0] header);
    return int'(header[7:0]) * 4096 + int'(header[19:8]);
  endfunction

  function automatic bit [31:0] crc32(bit [7:0] bytes [], int first, int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int index = first; index < first + count; index++) begin
      crc ^= 32'(bytes[index]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic bit [63:0] make_header(int requester, int sequence_number, int opcode,
                                            bit [39:0] address);
    bit [63:0] header;
    header[7:0] = 8'(requester);
    header[19:8] = 12'(sequence_number);
    header[23:20] = 4'(opcode);
    header[63:24] = address;
    return header;
  endfunction

  function automatic bit [511:0] case_line(int requester, int sequence_number, int opcode);
    bit [511:0] line;
    for (int j = 0; j < 64; j++)
      line[8 * j +: 8] = 8'((requester * 7 + sequence_number * 13 + j * 29 + opcode) % 256);
    return line;
  endfunction

  function automatic int new_packet(bit [63:0] header, bit [511:0] line, int fault, int link);
    int id = packet_count;
    packet_count++;
    packet_header[id] = header;
    packet_line[id] = line;
    packet_fault[id] = fault;
    packet_link[id] = link;
    packet_lanes_sampled[id] = 0;
    packet_first_valid[id] = -1;
    if (fault == FAULT_NONE)
      packet_by_key[packet_key(header)] = id;
    return id;
  endfunction

  function automatic void packet_bytes(int id, output bit [7:0] bytes [80]);
    bit [7:0] crc_input [] = new[73];
    bit [31:0] crc;
    bytes[0] = 8'h78;
    for (int j = 0; j < 8; j++)
      bytes[1 + j] = packet_header[id][8 * j +: 8];
    for (int j = 0; j < 64; j++)
      bytes[9 + j] = packet_line[id][8 * j +: 8];
    for (int j = 0; j < 73; j++)
      crc_input[j] = bytes[j];
    crc = crc32(crc_input, 1, 72);
    if (packet_fault[id] == FAULT_CRC)
      crc ^= 32'h0000_0100;
    for (int j = 0; j < 4; j++)
      bytes[73 + j] = crc[8 * j +: 8];
    for (int j = 77; j < 80; j++)
      bytes[j] = 8'h00;
  endfunction

  // Ten raw blocks A0 B0 A1 B1 ... A4 B4, each {payload, sync[1], sync[0]}.
  function automatic void packet_blocks(int id, output bit [65:0] blocks [10]);
    bit [7:0] bytes [80];
    packet_bytes(id, bytes);
    for (int block = 0; block < 10; block++) begin
      for (int j = 0; j < 8; j++)
        blocks[block][2 + 8 * j +: 8] = bytes[8 * block + j];
      blocks[block][1:0] = (block == 0) ? 2'b01 : 2'b10;
    end
    if (packet_fault[id] == FAULT_SYNC)
      blocks[5][1:0] = 2'b11;
  endfunction

  function automatic bit [65:0] idle_block();
    return {56'h0, 8'h1E, 2'b01};
  endfunction

  function automatic bit [65:0] marker_block(int link, int lane_in_link);
    bit [7:0] link_byte = 8'(link);
    bit [7:0] lane_byte = 8'(lane_in_link);
    return {~lane_byte, ~link_byte, lane_byte, link_byte, 8'h47, 8'h76, 8'h90, 8'h4B, 2'b01};
  endfunction

  // Known answers of the rob_rx plan (CRC).
  task automatic check_crc_known_answers();
    bit [7:0] text [] = new[9];
    bit [7:0] bytes [80];
    int id;
    for (int j = 0; j < 9; j++)
      text[j] = 8'h31 + 8'(j);
    if (crc32(text, 0, 9) != 32'hCBF4_3926)
      fail("bench CRC-32 of \"123456789\" is not 0xCBF43926");
    id = new_packet(make_header(3, 5, 2, 40'h12_3456_789A), case_line(3, 5, 2), FAULT_NONE, 0);
    packet_bytes(id, bytes);
    if (packet_header[id] != 64'h1234_5678_9A20_0503 ||
        {bytes[76], bytes[75], bytes[74], bytes[73]} != 32'hB87A_5609)
      fail("bench packet known answer (requester 3, sequence 5) wrong");
    packet_by_key.delete();
  endtask

  // LINK TRANSMITTERS
  // A lane queue holds raw blocks. The lane scrambles each one as it sends it.
  typedef struct packed {
    bit        scramble;
    bit [65:0] block;
    int        tag;                                   // packet id on its last block, else -1
  } lane_entry_t;

  typedef struct packed {
    bit is_packet;
    int value;                                        // packet id or idle words
  } link_item_t;

  lane_entry_t lane_queue [4][$];
  link_item_t  link_items [2][$];
  bit [65:0]   link_packet_blocks [2][10];
  int          link_packet_id [2] = '{default: -1};
  int          link_packet_word [2] = '{default: 0};
  int          link_packet_words [2] = '{default: 0};
  int          link_idle_left [2] = '{default: 0};
  longint      link_word_index [2] = '{default: 0};
  bit          link_busy [2] = '{default: 1'b0};
  bit          link_clear_of_markers [2] = '{default: 1'b0};
  int          link_markers_sent [2] = '{default: 0};
  bit          generator_on = 1'b0;
  bit          generator_split = 1'b0;                // link 0 carries requesters 0-15, link 1 16-31

  function automatic bit marker_due(int link, longint word);
    return word >= longint'(marker_first[link]) &&
           (word - longint'(marker_first[link])) % longint'(marker_spacing) == 0;
  endfunction

  function automatic bit marker_near(int link, longint word);
    for (longint distance = -1; distance <= 5; distance++)
      if (marker_due(link, word + distance))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void push_word(int link, bit [65:0] block_a, bit [65:0] block_b, bit scramble,
                                    int tag);
    lane_queue[2 * link].push_back('{scramble: scramble, block: block_a, tag: tag});
    lane_queue[2 * link + 1].push_back('{scramble: scramble, block: block_b, tag: tag});
  endfunction

  function automatic void link_fill(int link);
    longint word = link_word_index[link];
    link_word_index[link]++;

    if (marker_due(link, word)) begin
      push_word(link, marker_block(link, 0), marker_block(link, 1), 1'b0, -1);
      link_markers_sent[link]++;
      return;
    end

    if (link_packet_id[link] >= 0) begin
      int step = link_packet_word[link];
      int id = link_packet_id[link];
      bit last = (step == link_packet_words[link] - 1);
      push_word(link, link_packet_blocks[link][2 * step], link_packet_blocks[link][2 * step + 1],
                1'b1, last ? id : -1);
      link_packet_word[link]++;
      if (last)
        link_packet_id[link] = -1;
      return;
    end

    if (link_idle_left[link] > 0) begin
      link_idle_left[link]--;
      push_word(link, idle_block(), idle_block(), 1'b1, -1);
      return;
    end

    if (link_items[link].size() == 0 && generator_on)
      generate_traffic(link);

    // With markers kept clear, no packet holds a marker word or the word after one.
    if (link_items[link].size() > 0 && link_items[link][0].is_packet && link_clear_of_markers[link] &&
        marker_near(link, word)) begin
      push_word(link, idle_block(), idle_block(), 1'b1, -1);
      return;
    end

    while (link_items[link].size() > 0) begin
      link_item_t item = link_items[link].pop_front();
      if (item.is_packet) begin
        int id = item.value;
        bit [65:0] blocks [10];
        packet_blocks(id, blocks);
        link_packet_blocks[link] = blocks;
        link_packet_words[link] = (packet_fault[id] == FAULT_START) ? 2 : 5;
        push_word(link, blocks[0], blocks[1], 1'b1, -1);
        link_packet_id[link] = id;
        link_packet_word[link] = 1;
        link_busy[link] = 1'b1;
        return;
      end
      if (item.value > 0) begin
        link_idle_left[link] = item.value - 1;
        push_word(link, idle_block(), idle_block(), 1'b1, -1);
        link_busy[link] = 1'b1;
        return;
      end
    end
    link_busy[link] = 1'b0;
    push_word(link, idle_block(), idle_block(), 1'b1, -1);
  endfunction

  function automatic bit links_idle();
    for (int link = 0; link < 2; link++)
      if (link_busy[link] || link_items[link].size() > 0 || link_packet_id[link] >= 0 ||
          link_idle_left[link] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Blocks already queued on the lanes and the front end must also drain.
  task automatic wait_links_idle();
    while (!links_idle())
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
  endtask

  function automatic void flush_links();
    for (int link = 0; link < 2; link++) begin
      link_items[link].delete();
      link_idle_left[link] = 0;
    end
  endfunction

  // LANES
  bit [57:0] scrambler_state [4];
  int        bad_sync_blocks [4] = '{default: 0};
  int        slip_bits [4] = '{default: 0};
  bit        corrupt_next_marker [4] = '{default: 1'b0};
  bit [65:0] marker_flip [4] = '{default: '0};         // bits inverted in the next marker

  // The late lane gets whole idle blocks and junk bits ahead of its stream,
  // chosen against both lanes' clock phases and the early lane's junk bits, so
  // that its blocks reach the pins link_skew block times after the early
  // lane's. The residue is under half a bit.
  function automatic void place_lanes(int link);
    real skew = link_skew[link];
    int early = (skew >= 0.0) ? 2 * link : 2 * link + 1;
    int late = (skew >= 0.0) ? 2 * link + 1 : 2 * link;
    real magnitude = (skew >= 0.0) ? skew : -skew;
    real bits;
    int total;
    lane_bit_offset[early] = random_below(66);
    lane_delay_blocks[early] = 0;
    bits = real'(lane_bit_offset[early]) + magnitude * 66.0 +
           (lane_phase_ps[early] - lane_phase_ps[late]) / lane_period(early) * 64.0;
    if (bits < 0.0) begin
      lane_bit_offset[early] += 66;
      bits += 66.0;
    end
    total = int'($floor(bits + 0.5));
    lane_delay_blocks[late] = total / 66;
    lane_bit_offset[late] = total % 66;
  endfunction

  // Mid-run skew change: idle blocks, and junk bits for a fraction of a block,
  // go ahead of the lane that must fall behind. Used only while the link is idle.
  function automatic void step_skew(int link, real new_skew);
    real change = new_skew - link_skew[link];
    int lane = (change >= 0.0) ? 2 * link + 1 : 2 * link;
    int bits = int'($floor((change >= 0.0 ? change : -change) * 66.0 + 0.5));
    for (int index = 0; index < bits / 66; index++)
      lane_queue[lane].push_front('{scramble: 1'b1, block: idle_block(), tag: -1});
    slip_bits[lane] += bits % 66;
    link_skew[link] = new_skew;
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

  function automatic void note_last_block_sampled(int id);
    if (!packet_lanes_sampled.exists(id))
      return;
    packet_lanes_sampled[id]++;
    packet_last_sample[id] = $realtime;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      bit [319:0] pending;
      int pending_count;
      int tag_ids [$];
      int tag_ends [$];
      int sampled [$];
      pending = '0;
      pending_count = 0;
      wait (settings_done);
      scrambler_state[lane] = 58'(random64());
      pending[63:0] = random64();
      pending[127:64] = random64();
      pending_count = lane_bit_offset[lane];
      for (int index = 0; index < lane_delay_blocks[lane]; index++)
        lane_queue[lane].push_back('{scramble: 1'b1, block: idle_block(), tag: -1});
      forever begin
        @(negedge rx_clk[lane]);
        while (slip_bits[lane] > 0 && pending_count < 192) begin
          pending[pending_count] = random64() % 2 == 1;
          pending_count++;
          slip_bits[lane]--;
        end
        while (pending_count < 64) begin
          lane_entry_t entry;
          bit [65:0] block;
          if (lane_queue[lane].size() == 0)
            link_fill(lane / 2);
          entry = lane_queue[lane].pop_front();
          block = entry.block;
          if (entry.scramble)
            block[65:2] = scramble(lane, block[65:2]);
          else if (corrupt_next_marker[lane]) begin
            block[10] = ~block[10];
            corrupt_next_marker[lane] = 1'b0;
          end else if (marker_flip[lane] != '0) begin
            block ^= marker_flip[lane];
            marker_flip[lane] = '0;
          end
          if (bad_sync_blocks[lane] > 0) begin
            block[1:0] = 2'b00;
            bad_sync_blocks[lane]--;
          end
          pending[pending_count +: 66] = block;
          pending_count += 66;
          if (entry.tag >= 0) begin
            tag_ids.push_back(entry.tag);
            tag_ends.push_back(pending_count - 1);
          end
        end
        rx_data[lane] = pending[63:0];
        pending = pending >> 64;
        pending_count -= 64;
        sampled.delete();
        while (tag_ends.size() > 0 && tag_ends[0] < 64) begin
          sampled.push_back(tag_ids.pop_front());
          void'(tag_ends.pop_front());
        end
        foreach (tag_ends[index])
          tag_ends[index] -= 64;
        @(posedge rx_clk[lane]);
        foreach (sampled[index])
          note_last_block_sampled(sampled[index]);
      end
    end
  end

  // AXI4-LITE MASTER
  // Inputs change on cfg_clk falling edges and the bus is sampled half a core
  // period later, before the rising edge that takes the handshake. A cfg reset
  // drops the transaction and gives NO_RESPONSE.
  localparam int AXI_TIMEOUT_CYCLES = 200;
  localparam int AXI_RESPONSE_CYCLES = 4;
  bit axi_busy = 1'b0;
  bit axi_allow_reset = 1'b0;

  task automatic axi_claim();
    while (axi_busy)
      @(negedge cfg_clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_sample_point();
    #(core_period_ps / 2.0);
  endtask

  function automatic void axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    bit address_done = 1'b0;
    int cycles = 0;
    int waiting = 0;
    data = '0;
    response = NO_RESPONSE;
    axi_claim();
    @(negedge cfg_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      bit address_taken;
      bit data_taken;
      axi_sample_point();
      if (!cfg_rst_n) begin
        if (!axi_allow_reset)
          fail($sformatf("read 0x%03h: cfg reset during the access", address));
        axi_drop();
        break;
      end
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      data_taken = s_axi_rvalid === 1'b1;
      if (data_taken) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (!address_done)
          fail($sformatf("read 0x%03h: data before the address was taken", address));
      end
      if (address_done && !data_taken) begin
        waiting++;
        if (waiting == AXI_RESPONSE_CYCLES + 1)
          fail($sformatf("read 0x%03h: no response within %0d cycles", address, AXI_RESPONSE_CYCLES));
      end
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken)
        break;
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("read 0x%03h: no handshake", address));
        axi_drop();
        break;
      end
    end
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
    if (response != NO_RESPONSE && ($isunknown(data) || $isunknown(response)))
      fail($sformatf("read 0x%03h: unknown data or response", address));
  endtask

  // order 0: address and data together, 1: address two cycles ahead, 2: data two cycles ahead
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input int order,
                           output bit [1:0] response, input bit [3:0] strobes = 4'hF);
    int address_delay = (order == 2) ? 2 : 0;
    int data_delay = (order == 1) ? 2 : 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;
    int waiting = 0;
    response = NO_RESPONSE;
    axi_claim();
    @(negedge cfg_clk);
    s_axi_bready = 1'b1;
    forever begin
      bit address_taken;
      bit data_taken;
      bit response_taken;
      if (!address_done && !s_axi_awvalid && cycles == address_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && !s_axi_wvalid && cycles == data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_wvalid = 1'b1;
      end
      axi_sample_point();
      if (!cfg_rst_n) begin
        if (!axi_allow_reset)
          fail($sformatf("write 0x%03h: cfg reset during the access", address));
        axi_drop();
        break;
      end
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      if (response_taken) begin
        response = s_axi_bresp;
        if (!address_done || !data_done)
          fail($sformatf("write 0x%03h: response before address and data were taken", address));
      end
      if (address_done && data_done && !response_taken) begin
        waiting++;
        if (waiting == AXI_RESPONSE_CYCLES + 1)
          fail($sformatf("write 0x%03h: no response within %0d cycles", address, AXI_RESPONSE_CYCLES));
      end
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
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write 0x%03h: no handshake", address));
        axi_drop();
        break;
      end
    end
    s_axi_bready = 1'b0;
    axi_busy = 1'b0;
    if (response != NO_RESPONSE && $isunknown(response))
      fail($sformatf("write 0x%03h: unknown response", address));
  endtask

  // Write and read raised in the same cycle; the write must be served first.
  task automatic axi_write_and_read(input bit [11:0] write_address, input bit [31:0] write_data,
                                    input bit [11:0] read_address, output bit [1:0] write_response,
                                    output bit [31:0] read_data, output bit [1:0] read_response);
    int cycles = 0;
    bit write_done = 1'b0;
    bit read_done = 1'b0;
    write_response = NO_RESPONSE;
    read_response = NO_RESPONSE;
    read_data = '0;
    axi_claim();
    @(negedge cfg_clk);
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!(write_done && read_done) && cycles < AXI_TIMEOUT_CYCLES) begin
      bit address_taken;
      bit data_taken;
      bit read_address_taken;
      bit response_taken;
      bit read_taken;
      axi_sample_point();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      read_address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      read_taken = s_axi_rvalid === 1'b1;
      if (read_taken) begin
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        if (!write_done && !response_taken)
          fail("write and read together: the read was answered before the write");
      end
      if (response_taken)
        write_response = s_axi_bresp;
      @(negedge cfg_clk);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (read_address_taken)
        s_axi_arvalid = 1'b0;
      if (response_taken) begin
        s_axi_bready = 1'b0;
        write_done = 1'b1;
      end
      if (read_taken) begin
        s_axi_rready = 1'b0;
        read_done = 1'b1;
      end
      cycles++;
    end
    if (!(write_done && read_done)) begin
      fail("write and read together: not both answered");
      axi_drop();
    end
    axi_busy = 1'b0;
  endtask

  // Two writes to one address, the second raised in the cycle in which the
  // first response is taken.
  task automatic axi_write_back_to_back(input bit [11:0] address, input bit [31:0] first_data,
                                        input bit [31:0] second_data, output bit [1:0] first_response,
                                        output bit [1:0] second_response);
    bit [1:0] responses [2] = '{NO_RESPONSE, NO_RESPONSE};
    axi_claim();
    @(negedge cfg_clk);
    for (int index = 0; index < 2; index++) begin
      int cycles = 0;
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = (index == 0) ? first_data : second_data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      while (cycles < AXI_TIMEOUT_CYCLES) begin
        bit address_taken;
        bit data_taken;
        bit response_taken;
        axi_sample_point();
        address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
        data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
        response_taken = s_axi_bvalid === 1'b1;
        if (response_taken)
          responses[index] = s_axi_bresp;
        @(negedge cfg_clk);
        if (address_taken)
          s_axi_awvalid = 1'b0;
        if (data_taken)
          s_axi_wvalid = 1'b0;
        if (response_taken)
          break;
        cycles++;
      end
      if (responses[index] == NO_RESPONSE) begin
        fail("back-to-back write: no response");
        axi_drop();
      end
    end
    s_axi_bready = 1'b0;
    axi_busy = 1'b0;
    first_response = responses[0];
    second_response = responses[1];
  endtask

  // REGISTER HELPERS
  task automatic read_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF,
                             bit [1:0] expected_response = OKAY);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response)
      fail($sformatf("read 0x%03h: response %0d, expected %0d", address, response, expected_response));
    if ((data & mask) != (expected & mask))
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                     expected, mask));
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data, int order = 0,
                              bit [1:0] expected_response = OKAY);
    bit [1:0] response;
    axi_write(address, data, order, response);
    if (response != expected_response)
      fail($sformatf("write 0x%03h: response %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read 0x%03h: response %0d", address, response));
  endtask

  function automatic bit [31:0] window_command(int context_index, int new_head, int expected_head,
                                               bit force_apply);
    return {12'(expected_head), 12'(new_head), force_apply, 2'b00, 5'(context_index)};
  endfunction

  task automatic wait_window_done(output int result, output int discarded);
    bit [31:0] status;
    int polls = 0;
    forever begin
      read_register(REG_WINDOW_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > WINDOW_ACT_CYCLES / 4) begin
        fail($sformatf("window command busy for over %0d core cycles", WINDOW_ACT_CYCLES));
        break;
      end
    end
    if (status[31:16] != 0 || status[7:3] != 0)
      fail($sformatf("WINDOW_STATUS 0x%08h: unnamed bits set", status));
    result = int'(status[2:1]);
    discarded = int'(status[15:8]);
  endtask

  task automatic window_reset(int context_index, int new_head, int expected_head, bit force_apply,
                              output int result, output int discarded);
    write_expect(REG_WINDOW_CMD, window_command(context_index, new_head, expected_head, force_apply));
    wait_window_done(result, discarded);
  endtask

  task automatic set_head(int context_index, int new_head);
    int result;
    int discarded;
    window_reset(context_index, new_head, 0, 1'b1, result, discarded);
    if (result != RESULT_APPLIED)
      fail($sformatf("forced window command on context %0d: result %0d", context_index, result));
  endtask

  task automatic read_counters(output int counts [2][11]);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 11; index++) begin
        bit [31:0] data;
        read_register(counter_address(link, index), data);
        if (data[31:16] != 0)
          fail($sformatf("counter %0d of link %0d: upper bits 0x%04h", index, link, data[31:16]));
        counts[link][index] = int'(data[15:0]);
      end
  endtask

  task automatic read_context(int context_index, output int head, output bit [15:0] bitmap);
    bit [31:0] data;
    read_register(context_address(context_index), data);
    if (data[15:12] != 0)
      fail($sformatf("CONTEXT %0d: unnamed bits 0x%08h", context_index, data));
    head = int'(data[11:0]);
    bitmap = data[31:16];
  endtask

  task automatic wait_deskewed(real limit_us);
    bit [31:0] status;
    realtime limit = $realtime + limit_us * 1.0e6;
    forever begin
      read_register(REG_LINK_STATUS, status);
      if (status[0] && status[16])
        break;
      if ($realtime > limit) begin
        fail($sformatf("links not deskewed after %.1f us, LINK_STATUS 0x%08h", limit_us, status));
        break;
      end
      repeat (20) @(posedge cfg_clk);
    end
  endtask

  // OUTPUT SCOREBOARD
  // out_ready changes on falling edges and the outputs are read just after,
  // so a beat seen with both high transfers at the next rising edge.
  localparam int ORDER_STRICT = 0;                    // exactly the expected list
  localparam int ORDER_LOSSY = 1;                     // a subsequence of it

  int     expected_release [CONTEXTS][$];
  int     order_mode [CONTEXTS] = '{default: ORDER_STRICT};
  int     released_per_requester [CONTEXTS] = '{default: 0};
  int     misordered_per_requester [CONTEXTS] = '{default: 0};
  int     corrupted_per_requester [CONTEXTS] = '{default: 0};
  int     sent_per_requester [CONTEXTS] = '{default: 0};
  int     next_sequence [CONTEXTS] = '{default: 0};
  int     released_total = 0;
  int     sent_total = 0;
  longint last_release_edge = 0;
  longint release_edges [$];                          // filled only while logging
  bit     log_release_edges = 1'b0;
  bit     checking = 1'b0;
  bit     ready_low = 1'b0;
  int     ready_percent = 100;
  bit     head_new = 1'b1;
  bit     held_valid = 1'b0;
  bit [575:0] held_data = '0;

  function automatic void clear_scoreboard();
    for (int requester = 0; requester < CONTEXTS; requester++) begin
      expected_release[requester].delete();
      order_mode[requester] = ORDER_STRICT;
      released_per_requester[requester] = 0;
      misordered_per_requester[requester] = 0;
      corrupted_per_requester[requester] = 0;
      sent_per_requester[requester] = 0;
      next_sequence[requester] = 0;
    end
    packet_by_key.delete();
    released_total = 0;
    sent_total = 0;
    head_new = 1'b1;
  endfunction

  function automatic void set_order_mode(int first, int last, int mode);
    for (int requester = first; requester <= last; requester++)
      order_mode[requester] = mode;
  endfunction

  function automatic void check_release(bit [575:0] data, longint edge_number);
    int requester = int'(data[7:0]);
    int sequence_number = int'(data[19:8]);
    int key = packet_key(data[63:0]);
    int id;
    released_total++;
    last_release_edge = edge_number;
    if (log_release_edges)
      release_edges.push_back(edge_number);
    if (requester >= CONTEXTS) begin
      fail($sformatf("released requester %0d out of range", requester));
      return;
    end
    released_per_requester[requester]++;
    if (!packet_by_key.exists(key)) begin
      fail($sformatf("released requester %0d sequence %0d, never sent intact", requester,
                     sequence_number));
      return;
    end
    id = packet_by_key[key];
    if (data != {packet_line[id], packet_header[id]}) begin
      corrupted_per_requester[requester]++;
      fail($sformatf("requester %0d sequence %0d released with wrong data", requester, sequence_number));
    end
    if (order_mode[requester] == ORDER_STRICT) begin
      if (expected_release[requester].size() == 0) begin
        misordered_per_requester[requester]++;
        fail($sformatf("requester %0d sequence %0d released, none expected", requester, sequence_number));
      end else if (expected_release[requester][0] != sequence_number) begin
        misordered_per_requester[requester]++;
        fail($sformatf("requester %0d released sequence %0d, expected %0d", requester, sequence_number,
                       expected_release[requester][0]));
      end else
        void'(expected_release[requester].pop_front());
    end else begin
      while (expected_release[requester].size() > 0 &&
             expected_release[requester][0] != sequence_number)
        void'(expected_release[requester].pop_front());
      if (expected_release[requester].size() == 0) begin
        misordered_per_requester[requester]++;
        fail($sformatf("requester %0d sequence %0d released out of order or twice", requester,
                       sequence_number));
      end else
        void'(expected_release[requester].pop_front());
    end
  endfunction

  function automatic void note_first_valid(bit [575:0] data, longint edge_number);
    int key = packet_key(data[63:0]);
    if (data[7:0] < CONTEXTS && packet_by_key.exists(key))
      if (packet_first_valid[packet_by_key[key]] < 0)
        packet_first_valid[packet_by_key[key]] = int'(edge_number);
  endfunction

  initial begin : output_monitor
    wait (settings_done);
    forever begin
      @(negedge core_clk);
      out_ready = !ready_low && (ready_percent >= 100 || random_below(100) < ready_percent);
      #1;
      if (core_low_edges >= RESET_ACT_EDGES) begin
        if (out_valid !== 1'b0)
          fail("out_valid not low while the core is in reset");
        held_valid = 1'b0;
        head_new = 1'b1;
      end else if (checking) begin
        if ($isunknown(out_valid))
          fail("out_valid unknown");
        if (held_valid && core_rst_n && (out_valid !== 1'b1 || out_data != held_data))
          fail("out_valid or out_data changed before the transfer");
        held_valid = 1'b0;
        if (out_valid === 1'b1) begin
          if (head_new)
            note_first_valid(out_data, core_cycle);
          head_new = 1'b0;
          if (out_ready) begin
            check_release(out_data, core_cycle + 1);
            head_new = 1'b1;
          end else begin
            held_valid = 1'b1;
            held_data = out_data;
          end
        end
      end
    end
  end

  initial begin : register_port_monitor
    wait (settings_done);
    forever begin
      @(negedge cfg_clk);
      if (cfg_low_edges >= RESET_ACT_EDGES &&
          {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid output not low while cfg is in reset");
    end
  end

  // TRAFFIC
  function automatic int send_packet(int link, int requester, int sequence_number, int opcode,
                                     bit [39:0] address, bit [511:0] line, int fault);
    int id = new_packet(make_header(requester, sequence_number, opcode, address), line, fault, link);
    link_items[link].push_back('{is_packet: 1'b1, value: id});
    if (fault == FAULT_NONE && requester < CONTEXTS) begin
      sent_per_requester[requester]++;
      sent_total++;
    end
    return id;
  endfunction

  // The next sequence of a requester, expected in order.
  function automatic int send_next(int link, int requester);
    int sequence_number = next_sequence[requester];
    next_sequence[requester] = (sequence_number + 1) % 4096;
    expected_release[requester].push_back(sequence_number);
    return send_packet(link, requester, sequence_number, random_below(16), 40'(random64()),
                       random_line(), FAULT_NONE);
  endfunction

  function automatic void send_idle(int link, int words);
    link_items[link].push_back('{is_packet: 1'b0, value: words});
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int index = 0; index < 8; index++)
      line[64 * index +: 64] = random64();
    return line;
  endfunction

  // Sprayed traffic: a new packet goes to a random link, or to the asking link
  // when the other one already holds two. A requester with WINDOW packets not
  // yet released gets no more, as its sender would have no credit.
  function automatic void generate_traffic(int asking_link);
    int attempts = 0;
    while (link_items[asking_link].size() == 0 && attempts < 4) begin
      int eligible [$];
      int requester;
      int link;
      int first = 0;
      int last = CONTEXTS - 1;
      attempts++;
      if (generator_split) begin
        first = asking_link * CONTEXTS / 2;
        last = first + CONTEXTS / 2 - 1;
      end
      for (int index = first; index <= last; index++)
        if (sent_per_requester[index] - released_per_requester[index] < WINDOW)
          eligible.push_back(index);
      if (eligible.size() == 0)
        return;
      requester = eligible[random_below(eligible.size())];
      link = generator_split ? asking_link : random_below(2);
      if (link != asking_link && link_items[link].size() >= 2)
        link = asking_link;
      void'(send_next(link, requester));
    end
  endfunction

  task automatic wait_released(int count, int cycles, string what);
    int waited = 0;
    while (released_total < count && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (released_total < count)
      fail($sformatf("%s: %0d of %0d packets released after %0d cycles", what, released_total, count,
                     cycles));
  endtask

  task automatic wait_quiet(int quiet_cycles);
    int last = released_total;
    int quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      if (released_total != last) begin
        last = released_total;
        quiet = 0;
      end else
        quiet++;
    end
  endtask

  task automatic stop_traffic();
    generator_on = 1'b0;
    wait_links_idle();
    wait_quiet(200);
  endtask

  task automatic check_all_released(string what, int first = 0, int last = CONTEXTS - 1);
    for (int requester = first; requester <= last; requester++)
      if (order_mode[requester] == ORDER_STRICT && expected_release[requester].size() > 0)
        fail($sformatf("%s: requester %0d still waits for sequence %0d (%0d missing)", what, requester,
                       expected_release[requester][0], expected_release[requester].size()));
  endtask

  // RESETS
  task automatic release_after(input realtime delay_ps, input int which);
    #(delay_ps);
    case (which)
      0: core_rst_n = 1'b1;
      1: cfg_rst_n = 1'b1;
      default: rx_rst_n[which - 2] = 1'b1;
    endcase
  endtask

  // Each reset pin is released at its own random moment after the minimum length.
  task automatic release_resets_from_start();
    fork
      release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 0);
      release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 1);
      release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 2);
      release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 3);
      release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 4);
      release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 5);
    join
    repeat (RESET_ACT_EDGES) @(posedge core_clk);
    checking = 1'b1;
  endtask

  task automatic bring_up(real deskew_limit_us = 4.0);
    release_resets_from_start();
    wait_deskewed(deskew_limit_us);
  endtask

  // Pins are pulled low together and held for length_ns. Bit 0 core, 1 cfg,
  // 2 to 5 the lanes.
  task automatic pulse_resets(bit [5:0] which, real length_ns);
    if (which[0])
      core_rst_n = 1'b0;
    if (which[1])
      cfg_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (which[2 + lane])
        rx_rst_n[lane] = 1'b0;
    #(length_ns * 1000.0);
    if (which[0])
      core_rst_n = 1'b1;
    if (which[1])
      cfg_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (which[2 + lane])
        rx_rst_n[lane] = 1'b1;
  endtask

  // A core reset loses every stored packet: the senders restart at sequence 0.
  // It neither sets nor clears an OVERFLOW bit, also while the buffers restart.
  task automatic core_reset_and_recover(real length_ns = RESET_MIN_NS);
    bit [31:0] overflow_before;
    bit [31:0] overflow_after;
    stop_traffic();
    read_register(REG_OVERFLOW, overflow_before);
    pulse_resets(6'b000001, length_ns);
    repeat (RESET_ACT_EDGES) @(posedge core_clk);
    clear_scoreboard();
    wait_deskewed(4.0);
    read_register(REG_OVERFLOW, overflow_after);
    if (overflow_after != overflow_before)
      fail($sformatf("OVERFLOW 0x%08h before a core reset and 0x%08h after it", overflow_before,
                     overflow_after));
  endtask

  // RUN CONFIGURATION
  task automatic configure_run();
    case (test_name)
      "workload": begin
        lane_ppm = '{200.0, 200.0, -200.0, -200.0};
        link_skew = '{2.0, -3.0};
        marker_spacing = FABRIC_MARKER_SPACING;
        watchdog_us = 30.0;
      end
      "latency": begin
        lane_ppm = '{100.0, 100.0, -100.0, -100.0};
        link_skew = '{1.5, -0.5};
        watchdog_us = 20.0;
      end
      "registers": begin
        lane_ppm = '{-200.0, -200.0, 200.0, 200.0};
        link_skew = '{2.0, -3.0};
        watchdog_us = 20.0;
      end
      "handoff": begin
        lane_ppm = '{200.0, 200.0, -200.0, -200.0};
        link_skew = '{0.0, 0.0};
        watchdog_us = 100.0;
      end
      "tolerance": begin
        lane_ppm = '{200.0, 200.0, -200.0, -200.0};
        link_skew = '{real'(SKEW_TOLERANCE) - 1.0, 0.5 - real'(SKEW_TOLERANCE)};
        watchdog_us = 100.0;
      end
      "overflow": begin
        lane_ppm = '{-200.0, -200.0, 200.0, 200.0};
        link_skew = '{1.0, -1.0};
        watchdog_us = 150.0;
      end
      "errors": begin
        lane_ppm = '{100.0, 100.0, -100.0, -100.0};
        link_skew = '{1.5, -2.0};
        link_clear_of_markers = '{1'b1, 1'b1};
        watchdog_us = 80.0;
      end
      "cases": begin
        lane_ppm = '{50.0, 50.0, -50.0, -50.0};
        link_skew = '{1.0, -1.0};
        watchdog_us = 150.0;
      end
      "window": begin
        lane_ppm = '{-100.0, -100.0, 100.0, 100.0};
        link_skew = '{0.5, -2.5};
        watchdog_us = 80.0;
      end
      "backpressure": begin
        lane_ppm = '{200.0, 200.0, -200.0, -200.0};
        link_skew = '{3.0, -1.0};
        watchdog_us = 40.0;
      end
      "store": begin
        lane_ppm = '{-50.0, -50.0, 150.0, 150.0};
        link_skew = '{-1.0, 2.5};
        watchdog_us = 60.0;
      end
      "saturation": begin
        lane_ppm = '{100.0, 100.0, -100.0, -100.0};
        link_skew = '{1.0, -2.0};
        watchdog_us = 800.0;
      end
      "resets": begin
        lane_ppm = '{200.0, 200.0, -200.0, -200.0};
        link_skew = '{2.0, -1.0};
        watchdog_us = 150.0;
      end
      default: ;
    endcase
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "registers": test_registers();
      "handoff": test_handoff();
      "tolerance": test_tolerance();
      "overflow": test_overflow();
      "errors": test_errors();
      "cases": test_cases();
      "window": test_window();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "store": test_store();
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // COMMON CHECKS
  task automatic counters_delta(input int earlier [2][11], output int delta [2][11]);
    int now [2][11];
    read_counters(now);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 11; index++)
        delta[link][index] = now[link][index] - earlier[link][index];
  endtask

  task automatic expect_no_drops(int delta [2][11], string what);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 8; index++)
        if (delta[link][index] != 0)
          fail($sformatf("%s: %0d drops of reason %0d on link %0d", what, delta[link][index], index,
                         link));
  endtask

  task automatic run_traffic(int cycles, string what);
    generator_on = 1'b1;
    repeat (cycles) @(posedge core_clk);
    stop_traffic();
    check_all_released(what);
  endtask

  // Waits until a link has lost deskew (DESKEW_LOST above the count given)
  // and acquired it again.
  task automatic wait_reacquired(int link, int lost_before, real limit_us, string what);
    bit [31:0] data;
    realtime limit = $realtime + limit_us * 1.0e6;
    forever begin
      read_register(counter_address(link, COUNT_DESKEW_LOST), data);
      if (int'(data[15:0]) > lost_before)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: link %0d never lost deskew", what, link));
        return;
      end
      repeat (10) @(posedge cfg_clk);
    end
    forever begin
      read_register(REG_LINK_STATUS, data);
      if (data[16 * link])
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: link %0d not deskewed again", what, link));
        return;
      end
      repeat (10) @(posedge cfg_clk);
    end
  endtask

  // After losses, a forced window command per requester moves its head to the
  // next sequence the sender will use, and the requester is checked strictly again.
  task automatic resynchronize(int first, int last);
    for (int requester = first; requester <= last; requester++) begin
      set_head(requester, next_sequence[requester]);
      expected_release[requester].delete();
      order_mode[requester] = ORDER_STRICT;
      released_per_requester[requester] = sent_per_requester[requester];
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int window_cycles = 10000;
    int released_before;
    int outstanding;
    longint drain_start;
    int stored;
    int waited;

    bring_up(4.0);
    generator_on = 1'b1;
    wait_released(1, 2000, "workload start");
    repeat (1000) @(posedge core_clk);

    released_before = released_total;
    repeat (window_cycles) @(posedge core_clk);
    $display("workload: %0d packets released in %0d core cycles of steady traffic",
             released_total - released_before, window_cycles);
    $display("FIGURE sustained_pkts_per_kcycle %.1f",
             real'(released_total - released_before) * 1000.0 / real'(window_cycles));

    // fill the store with the output held off
    ready_low = 1'b1;
    waited = 0;
    while (sent_total - released_total < CONTEXTS * WINDOW && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    generator_on = 1'b0;
    wait_links_idle();
    repeat (100) @(posedge core_clk);
    outstanding = sent_total - released_total;
    stored = 0;
    for (int index = 0; index < CONTEXTS; index++) begin
      int head;
      bit [15:0] bitmap;
      read_context(index, head, bitmap);
      stored += $countones(bitmap);
    end
    $display("workload: %0d packets outstanding, %0d of them in the store", outstanding, stored);
    if (outstanding != CONTEXTS * WINDOW)
      fail($sformatf("store fill reached %0d packets, expected %0d", outstanding, CONTEXTS * WINDOW));

    // drain, counted from the first to the last transfer
    @(negedge core_clk);
    drain_start = core_cycle + 1;
    ready_low = 1'b0;
    wait_released(sent_total, 4000, "drain");
    $display("workload: %0d packets drained in %0d core cycles", outstanding,
             last_release_edge - drain_start + 1);
    $display("FIGURE drain_pkts_per_kcycle %.1f",
             real'(outstanding) * 1000.0 / real'(last_release_edge - drain_start + 1));
    check_all_released("workload");
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // LATENCY
  // Core rising edge k is at (2k - 1) x period / 2; the first one strictly
  // after a moment is counted as the synchronizer's first edge.
  function automatic int first_core_edge_after(realtime moment);
    return int'($floor(moment / core_period_ps + 0.5)) + 1;
  endfunction

  task automatic test_latency();
    int worst = -1;
    int best = 1000;
    real port_worst = 0.0;
    real port_best = 1000.0;
    int ids [$];
    bring_up(4.0);
    for (int index = 0; index < 60; index++) begin
      int requester = index % 3;
      ids.push_back(send_next(random_below(2), requester));
      wait_released(released_total + 1, 400, "latency packet");
      repeat (random_below(12)) @(posedge core_clk);
    end
    foreach (ids[index]) begin
      int id = ids[index];
      realtime written;
      int cycle_zero;
      int latency;
      real port;
      if (packet_lanes_sampled[id] != 2 || packet_first_valid[id] < 0) begin
        fail($sformatf("latency packet %0d not traced (lanes %0d, first valid %0d)", id,
                       packet_lanes_sampled[id], packet_first_valid[id]));
        continue;
      end
      written = packet_last_sample[id] + real'(FRONT_RX_CYCLES) * lane_period(2 * packet_link[id]);
      cycle_zero = first_core_edge_after(written) + FRONT_CORE_EDGES - 1;
      latency = packet_first_valid[id] - cycle_zero;
      if (latency > worst)
        worst = latency;
      if (latency < best)
        best = latency;
      port = ((real'(packet_first_valid[id]) - 0.5) * core_period_ps - packet_last_sample[id]) /
             core_period_ps;
      if (port > port_worst)
        port_worst = port;
      if (port < port_best)
        port_best = port;
    end
    check_all_released("latency");
    $display("latency: %0d packets, %0d to %0d core cycles after the deskew output register", ids.size(),
             best, worst);
    $display("latency: %.2f to %.2f core periods from the sampling edge of the last block to out_valid",
             port_best, port_worst);
    $display("FIGURE release_latency_cycles %0d", worst);
  endtask

  // REGISTERS
  task automatic test_registers();
    int counts [2][11];
    int result;
    int discarded;
    bit [31:0] data;
    bit [31:0] read_data;
    bit [1:0] response;
    bit [1:0] read_response;

    bring_up(4.0);

    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_LANE_STATUS, 32'h0000_00FF);
    // link 0: lane B two blocks late; link 1: lane A three blocks late
    read_register(REG_LINK_STATUS, data);
    $display("registers: LINK_STATUS 0x%08h", data);
    if (data[1:0] != 2'b01 || data[17:16] != 2'b11 || (data & 32'hFFE0_FFE0) != 0)
      fail($sformatf("LINK_STATUS 0x%08h, expected link 0 deskewed with A leading, link 1 with B leading",
                     data));
    if (data[4:2] < 1 || data[4:2] > 3 || data[20:18] < 2 || data[20:18] > 4)
      fail($sformatf("LINK_STATUS skew fields %0d and %0d, lanes set 2 and 3 blocks apart", data[4:2],
                     data[20:18]));
    read_expect(REG_OVERFLOW, 0);
    read_expect(REG_WINDOW_STATUS, 0);
    read_counters(counts);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 11; index++)
        if (counts[link][index] != 0)
          fail($sformatf("counter %0d of link %0d is %0d after reset", index, link, counts[link][index]));
    for (int index = 0; index < CONTEXTS; index++)
      read_expect(context_address(index), 0);

    // accepted per link, heads and bitmaps
    for (int index = 0; index < 3; index++)
      void'(send_next(0, 5));
    for (int index = 0; index < 5; index++)
      void'(send_next(1, 9));
    wait_released(8, 2000, "register traffic");
    read_expect(counter_address(0, COUNT_ACCEPTED), 3);
    read_expect(counter_address(1, COUNT_ACCEPTED), 5);
    read_expect(context_address(5), 3);
    read_expect(context_address(9), 5);

    // a packet held behind a missing sequence shows in the bitmap by slot
    expected_release[9].push_back(5);
    expected_release[9].push_back(6);
    void'(send_packet(1, 9, 6, 3, 40'h1, random_line(), FAULT_NONE));
    wait_links_idle();
    read_expect(context_address(9), 32'h0040_0005);
    void'(send_packet(0, 9, 5, 3, 40'h2, random_line(), FAULT_NONE));
    next_sequence[9] = 7;
    wait_released(10, 2000, "register traffic");
    read_expect(context_address(9), 7);

    // window command: applied, refused on the expected head, forced
    window_reset(20, 100, 0, 1'b0, result, discarded);
    if (result != RESULT_APPLIED || discarded != 0)
      fail($sformatf("window command on context 20: result %0d, discarded %0d", result, discarded));
    read_expect(context_address(20), 100);
    window_reset(20, 200, 99, 1'b0, result, discarded);
    if (result != RESULT_NOT_APPLIED || discarded != 0)
      fail($sformatf("window command with a wrong expected head: result %0d", result));
    read_expect(REG_WINDOW_STATUS, RESULT_NOT_APPLIED << 1);
    read_expect(context_address(20), 100);
    window_reset(20, 4000, 99, 1'b1, result, discarded);
    if (result != RESULT_APPLIED)
      fail($sformatf("forced window command: result %0d", result));
    read_expect(context_address(20), 4000);
    window_reset(20, 0, 4000, 1'b0, result, discarded);
    read_expect(context_address(20), 0);

    // a window command with a strobe low is refused
    axi_write(REG_WINDOW_CMD, window_command(20, 55, 0, 1'b1), 0, response, 4'b0111);
    if (response != SLVERR)
      fail($sformatf("window command with strobe 3 low: response %0d", response));
    read_expect(REG_WINDOW_STATUS, RESULT_APPLIED << 1);
    read_expect(context_address(20), 0);

    // overflow flags are write-one-to-clear and idle here
    write_expect(REG_OVERFLOW, 32'hFFFF_FFFF);
    read_expect(REG_OVERFLOW, 0);

    // read-only registers refuse writes and keep their value
    write_expect(REG_ID, 32'h0, 0, SLVERR);
    read_expect(REG_ID, ID_VALUE);
    write_expect(counter_address(1, COUNT_ACCEPTED), 32'h0, 1, SLVERR);
    read_expect(counter_address(1, COUNT_ACCEPTED), 6);
    write_expect(context_address(9), 32'h0, 2, SLVERR);
    read_expect(context_address(9), 7);
    write_expect(REG_LINK_STATUS, 32'h0, 0, SLVERR);
    read_expect(REG_LINK_STATUS, 32'h0003_0001, 32'h0003_0003);
    write_expect(REG_LANE_STATUS, 32'h0, 0, SLVERR);
    write_expect(REG_WINDOW_STATUS, 32'h0, 0, SLVERR);
    read_expect(REG_WINDOW_STATUS, RESULT_APPLIED << 1);
    write_expect(counter_address(0, DROP_CRC), 32'h5, 0, SLVERR);
    read_expect(counter_address(0, DROP_CRC), 0);
    read_expect(REG_WINDOW_CMD, 0, 32'hFFFF_FFFF, SLVERR);

    // unused and unaligned addresses
    begin
      bit [11:0] unused [] = '{12'h018, 12'h0FC, 12'h12C, 12'h13C, 12'h16C, 12'h17C, 12'h180,
                               12'h1FC, 12'h280, 12'h2FC, 12'h800, 12'hFFC, 12'h001, 12'h002,
                               12'h003, 12'h011, 12'h121, 12'h203};
      foreach (unused[index]) begin
        read_expect(unused[index], 0, 32'hFFFF_FFFF, SLVERR);
        write_expect(unused[index], 32'hFFFF_FFFF, index % 3, SLVERR);
      end
    end
    read_expect(context_address(0), 0);
    read_expect(REG_WINDOW_STATUS, RESULT_APPLIED << 1);

    // all three write orders on a register with an effect
    for (int order = 0; order < 3; order++) begin
      write_expect(REG_WINDOW_CMD, window_command(30, 10 * (order + 1), 10 * order, 1'b0), order);
      wait_window_done(result, discarded);
      if (result != RESULT_APPLIED)
        fail($sformatf("window command in write order %0d: result %0d", order, result));
      read_expect(context_address(30), 10 * (order + 1));
    end

    // write and read raised together: the write is served first
    window_reset(31, 1, 7, 1'b0, result, discarded);
    axi_write_and_read(REG_WINDOW_CMD, window_command(31, 9, 0, 1'b0), REG_WINDOW_STATUS, response,
                       read_data, read_response);
    if (response != OKAY || read_response != OKAY)
      fail($sformatf("write and read together: responses %0d and %0d", response, read_response));
    if (!read_data[0] && read_data[2:1] != RESULT_APPLIED)
      fail($sformatf("write and read together: WINDOW_STATUS 0x%08h shows the earlier command", read_data));
    wait_window_done(result, discarded);
    read_expect(context_address(31), 9);
    for (int index = 0; index < CONTEXTS; index++)
      if (index != 5 && index != 9 && index != 30 && index != 31)
        read_expect(context_address(index), 0);

    read_counters(counts);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 8; index++)
        if (counts[link][index] != 0)
          fail($sformatf("drop counter %0d of link %0d is %0d", index, link, counts[link][index]));
    if (counts[0][COUNT_ACCEPTED] != 4 || counts[1][COUNT_ACCEPTED] != 6)
      fail($sformatf("accepted counts %0d and %0d, expected 4 and 6", counts[0][COUNT_ACCEPTED],
                     counts[1][COUNT_ACCEPTED]));
    if (counts[0][COUNT_LONE_MARKER] != 0 || counts[1][COUNT_LONE_MARKER] != 0 ||
        counts[0][COUNT_DESKEW_LOST] != 0 || counts[1][COUNT_DESKEW_LOST] != 0)
      fail("lone marker or deskew lost counted on a clean link");
    check_all_released("registers");
  endtask

  // SKEW
  // Each step changes the skew of both links while they are idle, waits until
  // each has lost and regained deskew, then runs sprayed full-rate traffic.
  // The lanes run 200 ppm off core_clk, so the lane-to-core phase sweeps a
  // whole core period in about 190 ns and every step sees all phases.
  int traffic_counts [2][11] = '{default: '{default: 0}};   // counter deltas under traffic

  task automatic skew_step_check(real skew_0, real skew_1, int cycles);
    int earlier [2][11];
    int delta [2][11];
    bit [31:0] status;
    real skews [2] = '{skew_0, skew_1};
    read_counters(earlier);
    for (int link = 0; link < 2; link++)
      if (skews[link] != link_skew[link]) begin
        step_skew(link, skews[link]);
        wait_reacquired(link, earlier[link][COUNT_DESKEW_LOST], 8.0, "skew step");
      end
    read_register(REG_LINK_STATUS, status);
    for (int link = 0; link < 2; link++) begin
      bit [15:0] field = status[16 * link +: 16];
      int measured = int'(field[4:2]);
      real magnitude = skews[link] >= 0.0 ? skews[link] : -skews[link];
      $display("skew: link %0d at %.2f blocks and %.0f ppm, LINK_STATUS b_leads %0d skew %0d", link,
               skews[link], lane_ppm[2 * link], field[1], measured);
      if (!field[0])
        fail($sformatf("skew %.2f: link %0d not deskewed", skews[link], link));
      // the reading may be one block off the whole-block skew on either side
      if (real'(measured) < $floor(magnitude) - 1.0 || real'(measured) > $ceil(magnitude) + 1.0)
        fail($sformatf("skew %.2f: link %0d reports %0d blocks", skews[link], link, measured));
      // with a reading of 0 either lane may have shown its marker first
      if (measured > 0 && field[1] != (skews[link] < 0.0))
        fail($sformatf("skew %.2f: link %0d reports b_leads %0d with skew %0d", skews[link], link,
                       field[1], measured));
    end
    read_counters(earlier);
    run_traffic(cycles, $sformatf("skew %.2f and %.2f", skew_0, skew_1));
    counters_delta(earlier, delta);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 11; index++)
        traffic_counts[link][index] += delta[link][index];
    expect_no_drops(delta, $sformatf("skew %.2f and %.2f", skew_0, skew_1));
    for (int link = 0; link < 2; link++)
      if (delta[link][COUNT_DESKEW_LOST] != 0 || delta[link][COUNT_LONE_MARKER] != 0)
        fail($sformatf("skew %.2f and %.2f: link %0d lost deskew or saw a lone marker under traffic",
                       skew_0, skew_1, link));
    read_expect(REG_OVERFLOW, 0);
  endtask

  // Per-requester result table. The drop reason of a packet is counted per
  // link, so the reasons come from the link counters under traffic.
  task automatic report_requesters(string what);
    int lost_total = 0;
    int misordered_total = 0;
    int corrupted_total = 0;
    int sent_sum = 0;
    int released_sum = 0;
    $display("%s: requester   sent  released  dropped  out_of_order  corrupted", what);
    for (int requester = 0; requester < CONTEXTS; requester++) begin
      int lost = sent_per_requester[requester] - released_per_requester[requester];
      $display("%s: %9d %6d %9d %8d %13d %10d", what, requester, sent_per_requester[requester],
               released_per_requester[requester], lost, misordered_per_requester[requester],
               corrupted_per_requester[requester]);
      sent_sum += sent_per_requester[requester];
      released_sum += released_per_requester[requester];
      lost_total += lost;
      misordered_total += misordered_per_requester[requester];
      corrupted_total += corrupted_per_requester[requester];
      if (sent_per_requester[requester] == 0)
        fail($sformatf("%s: requester %0d sent nothing", what, requester));
      if (lost != 0)
        fail($sformatf("%s: requester %0d lost %0d packets", what, requester, lost));
      if (misordered_per_requester[requester] != 0 || corrupted_per_requester[requester] != 0)
        fail($sformatf("%s: requester %0d released %0d packets out of order and %0d corrupted", what,
                       requester, misordered_per_requester[requester], corrupted_per_requester[requester]));
    end
    $display("%s: link  crc  sync  start  requester  window  stale  duplicate  aborted  accepted", what);
    for (int link = 0; link < 2; link++)
      $display("%s: %4d %4d %5d %6d %10d %7d %6d %10d %8d %9d", what, link, traffic_counts[link][DROP_CRC],
               traffic_counts[link][DROP_SYNC], traffic_counts[link][DROP_START],
               traffic_counts[link][DROP_REQUESTER], traffic_counts[link][DROP_WINDOW],
               traffic_counts[link][DROP_STALE], traffic_counts[link][DROP_DUPLICATE],
               traffic_counts[link][DROP_ABORTED], traffic_counts[link][COUNT_ACCEPTED]);
    if (traffic_counts[0][COUNT_ACCEPTED] + traffic_counts[1][COUNT_ACCEPTED] != released_sum)
      fail($sformatf("%s: %0d accepted under traffic, %0d released", what,
                     traffic_counts[0][COUNT_ACCEPTED] + traffic_counts[1][COUNT_ACCEPTED],
                     released_sum));
    $display("%s: %0d requesters, %0d packets sent, %0d released, %0d dropped, %0d out of order, %0d corrupted",
             what, CONTEXTS, sent_sum, released_sum, lost_total, misordered_total,
             corrupted_total);
  endtask

  // Halfway through the steps both links change the sign of their lane offset.
  task automatic run_skew_steps(string what, real skews_0 [$], real skews_1 [$]);
    bring_up(4.0);
    foreach (skews_0[step]) begin
      if (step == skews_0.size() / 2) begin
        set_link_ppm(0, -lane_ppm[0]);
        set_link_ppm(1, -lane_ppm[2]);
      end
      skew_step_check(skews_0[step], skews_1[step], 1500);
    end
    report_requesters(what);
  endtask

  // HAND-OFF
  // Each link runs at +200 ppm and then at -200 ppm, with its skew stepped
  // from 0 to 4 blocks either way, whole and fractional, while both links
  // spray packets of all 32 requesters.
  task automatic test_handoff();
    run_skew_steps("handoff", '{0.0, 1.0, -2.0, 3.0, -4.0, 4.0, -3.0, 2.0, -1.0, 0.0},
                   '{0.0, -1.5, 2.5, -3.5, 4.0, -4.0, 3.5, -2.5, 1.5, 0.0});
  endtask

  // TOLERANCE
  // Five and six blocks either way on each link, at both signs of the lane
  // offset: no loss and no flag.
  task automatic test_tolerance();
    real top = real'(SKEW_TOLERANCE);
    run_skew_steps("tolerance", '{top - 1.0, 0.5 - top, top, -top, top - 1.0, -top, top, 1.0 - top},
                   '{0.5 - top, top, 1.0 - top, top - 0.5, -top, top - 1.0, 0.5 - top, top});
  endtask

  // OVERFLOW
  // Beyond the tolerance a link either runs without loss or flags the loss,
  // with an OVERFLOW bit, a deskew loss or a link that was not deskewed when
  // the traffic began, and no packet may leave corrupted or out of order.
  // From OVERFLOW_CERTAIN blocks the leading lane overflows. Link 0 carries
  // requesters 0 to 15 and link 1 16 to 31, so a loss is charged to its link.
  localparam int OVERFLOW_SETTLE_CYCLES = 2800;          // two marker periods

  task automatic overflow_step(real skew_0, real skew_1, int cycles);
    real skews [2] = '{skew_0, skew_1};
    int earlier [2][11];
    int delta [2][11];
    int released_before [CONTEXTS];
    int sent_before [CONTEXTS];
    bit [31:0] status_before;
    bit [31:0] status;
    bit [31:0] overflow;

    // step while idle and let the links lose and try to regain deskew
    for (int link = 0; link < 2; link++)
      step_skew(link, skews[link]);
    repeat (OVERFLOW_SETTLE_CYCLES) @(posedge core_clk);
    write_expect(REG_OVERFLOW, 32'h0000_000F);
    read_counters(earlier);
    read_register(REG_LINK_STATUS, status_before);

    // traffic
    set_order_mode(0, CONTEXTS - 1, ORDER_LOSSY);
    for (int requester = 0; requester < CONTEXTS; requester++) begin
      sent_before[requester] = sent_per_requester[requester];
      released_before[requester] = released_per_requester[requester];
    end
    generator_on = 1'b1;
    repeat (cycles) @(posedge core_clk);
    stop_traffic();
    counters_delta(earlier, delta);
    read_register(REG_LINK_STATUS, status);
    read_register(REG_OVERFLOW, overflow);
    if (overflow[31:4] != 0)
      fail($sformatf("OVERFLOW 0x%08h: unnamed bits set", overflow));

    // every loss flagged
    for (int link = 0; link < 2; link++) begin
      int sent = 0;
      int released = 0;
      int lost;
      int leading = (skews[link] >= 0.0) ? 2 * link : 2 * link + 1;
      real magnitude = (skews[link] >= 0.0) ? skews[link] : -skews[link];
      bit [1:0] lanes = overflow[2 * link +: 2];
      bit flagged = lanes != 0 || delta[link][COUNT_DESKEW_LOST] != 0 || !status_before[16 * link];
      for (int requester = 16 * link; requester < 16 * link + 16; requester++) begin
        sent += sent_per_requester[requester] - sent_before[requester];
        released += released_per_requester[requester] - released_before[requester];
      end
      lost = sent - released;
      $display("overflow: link %0d at %6.2f blocks and %4.0f ppm: sent %4d, released %4d, lost %4d, OVERFLOW lanes %b, deskew lost %0d, aborted %0d, deskewed at start %0d, at end %0d",
               link, skews[link], lane_ppm[2 * link], sent, released, lost, lanes,
               delta[link][COUNT_DESKEW_LOST], delta[link][DROP_ABORTED], status_before[16 * link],
               status[16 * link]);
      if (lost > 0 && !flagged)
        fail($sformatf("skew %.2f: link %0d lost %0d packets with no overflow and no deskew loss", skews[link],
                       link, lost));
      // The copy into the skid is never torn in simulation, so a rewritten
      // block never reaches the framer and no loss may show as one of these.
      if (delta[link][DROP_CRC] != 0 || delta[link][DROP_SYNC] != 0 || delta[link][DROP_START] != 0)
        fail($sformatf("skew %.2f: link %0d dropped %0d as crc, %0d as sync and %0d as start", skews[link],
                       link, delta[link][DROP_CRC], delta[link][DROP_SYNC], delta[link][DROP_START]));
      if (magnitude >= OVERFLOW_CERTAIN && !overflow[leading])
        fail($sformatf("skew %.2f: leading lane %0d of link %0d did not overflow", skews[link], leading, link));
    end
    for (int requester = 0; requester < CONTEXTS; requester++)
      if (sent_per_requester[requester] != released_per_requester[requester])
        resynchronize(requester, requester);
    set_order_mode(0, CONTEXTS - 1, ORDER_STRICT);
  endtask

  task automatic test_overflow();
    int earlier [2][11];
    int delta [2][11];
    bit [31:0] overflow;
    bit [1:0] response;

    real skews [$] = '{real'(SKEW_TOLERANCE + 1), real'(SKEW_TOLERANCE + 2), OVERFLOW_CERTAIN,
                       OVERFLOW_CERTAIN + 0.25, OVERFLOW_CERTAIN + 0.5, real'(OVERFLOW_SKEW - 1),
                       real'(OVERFLOW_SKEW)};

    bring_up(4.0);
    generator_split = 1'b1;
    foreach (skews[step])
      overflow_step(skews[step], -skews[step], 2500);
    set_link_ppm(0, 200.0);
    set_link_ppm(1, -200.0);
    foreach (skews[step])
      overflow_step(-skews[step], skews[step], 2500);

    // back inside the tolerance; a core reset keeps the flags, a write of ones clears them
    step_skew(0, 1.0);
    step_skew(1, -1.0);
    repeat (4000) @(posedge core_clk);
    core_reset_and_recover();
    read_register(REG_OVERFLOW, overflow);
    if (overflow[3:0] == 0)
      fail("OVERFLOW cleared by a core reset");
    // strobe 0 low: no bit clears
    axi_write(REG_OVERFLOW, 32'h0000_00FF, 0, response, 4'b1110);
    read_expect(REG_OVERFLOW, overflow);
    write_expect(REG_OVERFLOW, 32'h0000_0001);
    read_expect(REG_OVERFLOW, overflow & 32'hE);
    write_expect(REG_OVERFLOW, 32'h0000_000F);
    read_expect(REG_OVERFLOW, 0);
    generator_split = 1'b0;
    read_counters(earlier);
    run_traffic(2000, "after overflow");
    counters_delta(earlier, delta);
    expect_no_drops(delta, "after overflow");
    read_expect(REG_OVERFLOW, 0);
  endtask

  // ERRORS
  task automatic wait_mid_packet(int link);
    while (!(link_packet_id[link] >= 0 && link_packet_word[link] == 2))
      @(posedge core_clk);
  endtask

  task automatic wait_markers(int link, int count);
    int target = link_markers_sent[link] + count;
    while (link_markers_sent[link] < target)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
  endtask

  task automatic wait_markers_both(int count);
    int target [2];
    for (int link = 0; link < 2; link++)
      target[link] = link_markers_sent[link] + count;
    while (link_markers_sent[0] < target[0] || link_markers_sent[1] < target[1])
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
  endtask

  function automatic bit [65:0] two_payload_bits();
    int first = random_below(64);
    int second = (first + 1 + random_below(63)) % 64;
    bit [65:0] mask = '0;
    mask[2 + first] = 1'b1;
    mask[2 + second] = 1'b1;
    return mask;
  endfunction

  task automatic test_errors();
    int earlier [2][11];
    int delta [2][11];
    bit [31:0] status;

    bring_up(4.0);
    generator_split = 1'b1;

    // a corrupted marker on one lane of each link, traffic running: no loss
    read_counters(earlier);
    generator_on = 1'b1;
    repeat (200) @(posedge core_clk);
    corrupt_next_marker[0] = 1'b1;
    corrupt_next_marker[3] = 1'b1;
    wait_markers(0, 2);
    wait_markers(1, 2);
    stop_traffic();
    check_all_released("corrupted marker");
    counters_delta(earlier, delta);
    expect_no_drops(delta, "corrupted marker");
    for (int link = 0; link < 2; link++)
      if (delta[link][COUNT_LONE_MARKER] != 1 || delta[link][COUNT_DESKEW_LOST] != 0)
        fail($sformatf("corrupted marker on link %0d: %0d lone markers, %0d deskew losses", link,
                       delta[link][COUNT_LONE_MARKER], delta[link][COUNT_DESKEW_LOST]));

    // two lone markers in a row on link 0 lose deskew once; link 1 goes on
    read_counters(earlier);
    set_order_mode(0, 15, ORDER_LOSSY);
    generator_on = 1'b1;
    corrupt_next_marker[1] = 1'b1;
    wait_markers(0, 1);
    corrupt_next_marker[1] = 1'b1;
    wait_reacquired(0, earlier[0][COUNT_DESKEW_LOST], 6.0, "two lone markers");
    stop_traffic();
    counters_delta(earlier, delta);
    $display("errors: two lone markers: lone %0d, deskew lost %0d, aborted %0d", delta[0][COUNT_LONE_MARKER],
             delta[0][COUNT_DESKEW_LOST], delta[0][DROP_ABORTED]);
    if (delta[0][COUNT_LONE_MARKER] != 2 || delta[0][COUNT_DESKEW_LOST] != 1)
      fail($sformatf("two lone markers: %0d lone markers, %0d deskew losses", delta[0][COUNT_LONE_MARKER],
                     delta[0][COUNT_DESKEW_LOST]));
    if (delta[1][COUNT_DESKEW_LOST] != 0 || delta[1][COUNT_LONE_MARKER] != 0)
      fail("two lone markers on link 0 disturbed link 1");
    check_all_released("two lone markers", 16, 31);
    resynchronize(0, 15);

    // lock loss in mid-packet on lane 2 (link 1)
    read_counters(earlier);
    set_order_mode(16, 31, ORDER_LOSSY);
    generator_on = 1'b1;
    repeat (300) @(posedge core_clk);
    wait_mid_packet(1);
    bad_sync_blocks[2] = 24;
    wait_reacquired(1, earlier[1][COUNT_DESKEW_LOST], 8.0, "lock loss");
    stop_traffic();
    counters_delta(earlier, delta);
    $display("errors: lock loss on lane 2: sync %0d, aborted %0d, crc %0d, start %0d, deskew lost %0d",
             delta[1][DROP_SYNC], delta[1][DROP_ABORTED], delta[1][DROP_CRC], delta[1][DROP_START],
             delta[1][COUNT_DESKEW_LOST]);
    if (delta[1][DROP_SYNC] + delta[1][DROP_ABORTED] < 1 || delta[1][COUNT_DESKEW_LOST] != 1)
      fail("lock loss in mid-packet: packet not dropped or deskew loss not counted once");
    if (delta[0][COUNT_DESKEW_LOST] != 0)
      fail("lock loss on lane 2 disturbed link 0");
    check_all_released("lock loss", 0, 15);
    read_expect(REG_LANE_STATUS, 32'hFF);
    resynchronize(16, 31);

    // one-bit slip in mid-packet on lane 1 (link 0)
    read_counters(earlier);
    set_order_mode(0, 15, ORDER_LOSSY);
    generator_on = 1'b1;
    repeat (300) @(posedge core_clk);
    wait_mid_packet(0);
    slip_bits[1] = 1;
    wait_reacquired(0, earlier[0][COUNT_DESKEW_LOST], 8.0, "slip");
    stop_traffic();
    counters_delta(earlier, delta);
    $display("errors: slip on lane 1: sync %0d, aborted %0d, crc %0d, start %0d, deskew lost %0d",
             delta[0][DROP_SYNC], delta[0][DROP_ABORTED], delta[0][DROP_CRC], delta[0][DROP_START],
             delta[0][COUNT_DESKEW_LOST]);
    if (delta[0][DROP_SYNC] + delta[0][DROP_ABORTED] + delta[0][DROP_CRC] < 1 ||
        delta[0][COUNT_DESKEW_LOST] != 1)
      fail("slip in mid-packet: packet not dropped or deskew loss not counted once");
    check_all_released("slip", 16, 31);
    read_expect(REG_LANE_STATUS, 32'hFF);
    resynchronize(0, 15);

    // duplicates on both links 0 to 4 core cycles apart: one release, one drop
    generator_split = 1'b0;
    read_counters(earlier);
    for (int trial = 0; trial < 32; trial++) begin
      int requester = trial;
      int first = trial % 2;
      int gap = (trial / 2) % 4;
      int sequence_number = next_sequence[requester];
      int id;
      bit [511:0] line = random_line();
      bit [39:0] address = 40'(random64());
      // trials 0 to 15 send the pair behind a gap, so the first copy waits in the store
      int pair_sequence = (trial < 16) ? sequence_number + 1 : sequence_number;
      expected_release[requester].push_back(sequence_number);
      if (trial < 16)
        expected_release[requester].push_back(sequence_number + 1);
      id = send_packet(first, requester, pair_sequence, 4, address, line, FAULT_NONE);
      send_idle(1 - first, gap);
      id = send_packet(1 - first, requester, pair_sequence, 4, address, line, FAULT_NONE);
      sent_per_requester[requester]--;
      sent_total--;
      wait_links_idle();
      if (trial < 16) begin
        id = send_packet(first, requester, sequence_number, 4, 40'(random64()), random_line(), FAULT_NONE);
        next_sequence[requester] = sequence_number + 2;
      end else
        next_sequence[requester] = sequence_number + 1;
    end
    wait_links_idle();
    wait_quiet(200);
    check_all_released("duplicates");
    counters_delta(earlier, delta);
    $display("errors: 32 duplicate pairs: duplicate %0d + %0d, stale %0d + %0d", delta[0][DROP_DUPLICATE],
             delta[1][DROP_DUPLICATE], delta[0][DROP_STALE], delta[1][DROP_STALE]);
    if (delta[0][DROP_DUPLICATE] + delta[1][DROP_DUPLICATE] + delta[0][DROP_STALE] +
        delta[1][DROP_STALE] != 32)
      fail("duplicate pairs: drops do not add up to one per pair");
    if (delta[0][DROP_DUPLICATE] + delta[1][DROP_DUPLICATE] < 16)
      fail("duplicate pairs behind a gap: fewer than 16 dropped as duplicate");
    if (delta[0][COUNT_ACCEPTED] + delta[1][COUNT_ACCEPTED] != 48)
      fail($sformatf("duplicate pairs: %0d accepted, expected 48",
                     delta[0][COUNT_ACCEPTED] + delta[1][COUNT_ACCEPTED]));

    // markers two bits off, one lane at a time, with packets running through
    // them: each is a lone marker and leaves the descrambler alone, so the
    // block after it is intact and no packet is lost
    link_clear_of_markers = '{1'b0, 1'b0};
    generator_split = 1'b1;
    read_counters(earlier);
    generator_on = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      for (int link = 0; link < 2; link++)
        marker_flip[2 * link + trial % 2] = two_payload_bits();
      wait_markers_both(1);
      // a clean marker between two bad ones, or deskew is lost
      wait_markers_both(1);
    end
    stop_traffic();
    check_all_released("markers two bits off");
    counters_delta(earlier, delta);
    $display("errors: markers two bits off: lone %0d and %0d, deskew lost %0d and %0d, released %0d",
             delta[0][COUNT_LONE_MARKER], delta[1][COUNT_LONE_MARKER], delta[0][COUNT_DESKEW_LOST],
             delta[1][COUNT_DESKEW_LOST], delta[0][COUNT_ACCEPTED] + delta[1][COUNT_ACCEPTED]);
    expect_no_drops(delta, "markers two bits off");
    for (int link = 0; link < 2; link++)
      if (delta[link][COUNT_LONE_MARKER] != 4 || delta[link][COUNT_DESKEW_LOST] != 0)
        fail($sformatf("markers two bits off on link %0d: %0d lone markers, %0d deskew losses", link,
                       delta[link][COUNT_LONE_MARKER], delta[link][COUNT_DESKEW_LOST]));

    // bursts of 15, 12 and 9 bad sync headers on every lane, links idle:
    // fewer than 16 in any 64-block window, so every lane keeps its lock
    read_counters(earlier);
    wait_markers_both(1);
    for (int trial = 0; trial < 3; trial++) begin
      for (int lane = 0; lane < 4; lane++)
        bad_sync_blocks[lane] = 15 - 3 * trial;
      // more than 64 blocks between bursts, so no window holds two
      repeat (200) @(posedge core_clk);
    end
    read_expect(REG_LANE_STATUS, 32'hFF);
    counters_delta(earlier, delta);
    expect_no_drops(delta, "bad sync bursts");
    for (int link = 0; link < 2; link++)
      if (delta[link][COUNT_DESKEW_LOST] != 0 || delta[link][COUNT_LONE_MARKER] != 0)
        fail($sformatf("bad sync bursts under 16: link %0d lost deskew %0d times", link,
                       delta[link][COUNT_DESKEW_LOST]));
  endtask

  // CASES
  // Each case of tests/cases starts after a core reset and is checked against
  // the expected file that the reference model wrote next to it.
  string case_names [] = '{"crc_known_answer", "known_answer", "in_order", "errors", "drop_reasons",
                           "start_cut", "requester_range", "duplicate", "window_bounds", "window",
                           "window_skip"};

  function automatic int reason_index(string name);
    string names [8] = '{"crc", "sync", "start", "requester", "window", "stale", "duplicate", "aborted"};
    foreach (names[index])
      if (names[index] == name)
        return index;
    return -1;
  endfunction

  function automatic string strip_comment(string line);
    for (int index = 0; index < line.len(); index++)
      if (line.getc(index) == "#")
        return line.substr(0, index - 1);
    return line;
  endfunction

  function automatic bit blank(string line);
    for (int index = 0; index < line.len(); index++)
      if (!(line.getc(index) inside {" ", "\t", "\n", "\r"}))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic case_drain(string name);
    wait_links_idle();
    wait_quiet(300);
  endtask

  task automatic run_case(string directory, string name);
    int file;
    string line;
    string keyword;
    int expected_drops [8] = '{default: 0};
    int expected_accepted = 0;
    int window_results [$];
    int window_discards [$];
    int counts [2][11];
    int line_number;
    bit pending_traffic = 1'b0;
    int commands = 0;

    clear_scoreboard();

    // expected file
    file = $fopen({directory, "/", name, ".expect"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no expected file", name));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      int first;
      int second;
      string text;
      line_number++;
      line = strip_comment(line);
      if (blank(line))
        continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "release" && $sscanf(line, "%s %d %d", keyword, first, second) == 3 &&
          first >= 0 && first < CONTEXTS)
        expected_release[first].push_back(second);
      else if (keyword == "drops" && $sscanf(line, "%s %s %d", keyword, text, first) == 3 &&
               reason_index(text) >= 0)
        expected_drops[reason_index(text)] = first;
      else if (keyword == "accepted" && $sscanf(line, "%s %d", keyword, first) == 2)
        expected_accepted = first;
      else if (keyword == "window" && $sscanf(line, "%s %s %d", keyword, text, first) == 3 &&
               (text == "applied" || text == "not_applied")) begin
        window_results.push_back(text == "applied" ? RESULT_APPLIED : RESULT_NOT_APPLIED);
        window_discards.push_back(first);
      end else
        fail($sformatf("case %s: expected file line %0d not understood: %s", name, line_number, line));
    end
    $fclose(file);

    // case file
    file = $fopen({directory, "/", name, ".case"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no case file", name));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      int link;
      int requester;
      int sequence_number;
      int opcode;
      int words;
      int force_apply;
      bit [63:0] address;
      string fault_name;
      line_number++;
      line = strip_comment(line);
      if (blank(line))
        continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "packet" && $sscanf(line, "%s %d %d %d %d %h %s", keyword, link, requester,
                                         sequence_number, opcode, address, fault_name) == 7 &&
          link inside {0, 1} && fault_name inside {"none", "crc", "sync", "start"}) begin
        int fault = (fault_name == "crc") ? FAULT_CRC : (fault_name == "sync") ? FAULT_SYNC :
                    (fault_name == "start") ? FAULT_START : FAULT_NONE;
        void'(send_packet(link, requester, sequence_number, opcode, address[39:0],
                          case_line(requester, sequence_number, opcode), fault));
        pending_traffic = 1'b1;
      end else if (keyword == "idle" && $sscanf(line, "%s %d %d", keyword, link, words) == 3 &&
                   link inside {0, 1}) begin
        send_idle(link, words);
        pending_traffic = 1'b1;
      end else if (keyword == "drain") begin
        case_drain(name);
        pending_traffic = 1'b0;
      end else if (keyword == "window" && $sscanf(line, "%s %d %d %d %d", keyword, requester,
                                                  sequence_number, words, force_apply) == 5) begin
        int result;
        int discarded;
        if (pending_traffic)
          fail($sformatf("case %s line %0d: window command not right after a drain", name, line_number));
        window_reset(requester, sequence_number, words, force_apply != 0, result, discarded);
        if (commands >= window_results.size())
          fail($sformatf("case %s: window command %0d has no expected result", name, commands));
        else if (result != window_results[commands] || discarded != window_discards[commands])
          fail($sformatf("case %s: window command %0d gave result %0d discarding %0d, expected %0d and %0d",
                         name, commands, result, discarded, window_results[commands],
                         window_discards[commands]));
        commands++;
      end else
        fail($sformatf("case %s: line %0d not understood: %s", name, line_number, line));
    end
    $fclose(file);
    case_drain(name);
    if (commands != window_results.size())
      fail($sformatf("case %s: %0d window commands run, %0d expected", name, commands, window_results.size()));

    // releases and counters
    check_all_released({"case ", name});
    read_counters(counts);
    for (int reason = 0; reason < 8; reason++) begin
      int total = counts[0][reason] + counts[1][reason];
      if (reason == DROP_STALE || reason == DROP_DUPLICATE)
        continue;
      if (total != expected_drops[reason])
        fail($sformatf("case %s: %0d drops of reason %0d, expected %0d", name, total, reason,
                       expected_drops[reason]));
    end
    // a duplicate pair's drop may be counted as either reason (rob_rx plan, Figures)
    if (counts[0][DROP_STALE] + counts[1][DROP_STALE] + counts[0][DROP_DUPLICATE] +
        counts[1][DROP_DUPLICATE] != expected_drops[DROP_STALE] + expected_drops[DROP_DUPLICATE])
      fail($sformatf("case %s: %0d stale and duplicate drops, expected %0d", name,
                     counts[0][DROP_STALE] + counts[1][DROP_STALE] + counts[0][DROP_DUPLICATE] +
                     counts[1][DROP_DUPLICATE], expected_drops[DROP_STALE] + expected_drops[DROP_DUPLICATE]));
    if (counts[0][COUNT_ACCEPTED] + counts[1][COUNT_ACCEPTED] != expected_accepted)
      fail($sformatf("case %s: %0d accepted, expected %0d", name,
                     counts[0][COUNT_ACCEPTED] + counts[1][COUNT_ACCEPTED], expected_accepted));
    $display("case %s: %0d released, %0d accepted, %0d window commands", name, released_total,
             counts[0][COUNT_ACCEPTED] + counts[1][COUNT_ACCEPTED], commands);
  endtask

  task automatic test_cases();
    string directory = "tests/cases";
    if ($value$plusargs("cases=%s", directory))
      ;
    bring_up(4.0);
    foreach (case_names[index]) begin
      if (index > 0)
        core_reset_and_recover();
      run_case(directory, case_names[index]);
    end
  endtask

  // WINDOW
  task automatic test_window();
    int earlier [2][11];
    int delta [2][11];
    int result;
    int discarded;
    int head;
    bit [15:0] bitmap;
    int applied_count = 0;
    int refused_count = 0;

    bring_up(4.0);

    // a late packet meets a skip over it (expected head 5, new head 6); the
    // packet and a competing write of the same group on the other link are
    // swept across the command
    for (int trial = 0; trial < 14; trial++) begin
      int target = trial;
      int other = trial + 16;
      int offset = 3 * trial - 24;
      set_head(target, 5);
      for (int sequence_number = 6; sequence_number <= 9; sequence_number++)
        void'(send_packet(0, target, sequence_number, 1, 40'h5, random_line(), FAULT_NONE));
      wait_links_idle();
      read_counters(earlier);
      set_order_mode(target, target, ORDER_LOSSY);
      for (int sequence_number = 5; sequence_number <= 9; sequence_number++)
        expected_release[target].push_back(sequence_number);
      fork
        begin
          if (offset > 0)
            repeat (offset) @(posedge core_clk);
          write_expect(REG_WINDOW_CMD, window_command(target, 6, 5, 1'b0));
        end
        begin
          if (offset < 0)
            repeat (-offset) @(posedge core_clk);
          void'(send_packet(1, target, 5, 1, 40'h5, random_line(), FAULT_NONE));
          void'(send_next(0, other));
          void'(send_next(0, other));
        end
      join
      wait_window_done(result, discarded);
      wait_links_idle();
      wait_quiet(100);
      counters_delta(earlier, delta);
      if (result == RESULT_APPLIED) begin
        applied_count++;
        if (released_per_requester[target] != 4 || expected_release[target].size() != 0)
          fail($sformatf("late packet trial %0d: applied, but %0d packets released", trial,
                         released_per_requester[target]));
        if (discarded + delta[0][DROP_STALE] + delta[1][DROP_STALE] != 1)
          fail($sformatf("late packet trial %0d: applied, discarded %0d and %0d stale", trial, discarded,
                         delta[0][DROP_STALE] + delta[1][DROP_STALE]));
      end else if (result == RESULT_NOT_APPLIED) begin
        refused_count++;
        if (released_per_requester[target] != 5 || discarded != 0)
          fail($sformatf("late packet trial %0d: not applied, but %0d released and %0d discarded", trial,
                         released_per_requester[target], discarded));
      end else
        fail($sformatf("late packet trial %0d: result %0d", trial, result));
      // the real packet 21 must follow, not be taken for a duplicate of 5
      order_mode[target] = ORDER_STRICT;
      next_sequence[target] = 10;
      for (int index = 0; index < 12; index++)
        void'(send_next(1, target));
      wait_links_idle();
      wait_quiet(100);
      check_all_released("after a late packet", target, target);
    end
    $display("window: late packet swept across a skip: %0d applied, %0d not applied", applied_count,
             refused_count);
    if (applied_count == 0 || refused_count == 0)
      fail("late packet sweep did not reach both outcomes");

    // a pick in flight: the command expects head 1, so it applies only when
    // exactly packet 0 has been picked when it acts. The FIFO is first filled
    // with another context's packets, and the write is swept across the rise
    // of out_ready.
    applied_count = 0;
    refused_count = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int target = trial % 12;
      int filler = 31;
      int offset = trial - 12;
      clear_scoreboard();
      for (int context_index = 0; context_index < CONTEXTS; context_index++)
        set_head(context_index, 0);
      ready_low = 1'b1;
      for (int index = 0; index < 8; index++)
        void'(send_next(0, filler));
      wait_links_idle();
      for (int index = 0; index < 8; index++)
        void'(send_next(1, target));
      wait_links_idle();
      set_order_mode(target, target, ORDER_LOSSY);
      fork
        begin
          if (offset < 0)
            repeat (-offset) @(posedge core_clk);
          @(negedge core_clk);
          ready_low = 1'b0;
        end
        begin
          if (offset > 0)
            repeat (offset) @(posedge core_clk);
          write_expect(REG_WINDOW_CMD, window_command(target, 3, 1, 1'b0));
        end
      join
      wait_window_done(result, discarded);
      wait_quiet(100);
      if (result == RESULT_APPLIED) begin
        applied_count++;
        if (released_per_requester[target] != 6 || discarded != 2)
          fail($sformatf("pick in flight trial %0d: applied, %0d released, %0d discarded", trial,
                         released_per_requester[target], discarded));
      end else begin
        refused_count++;
        if (result != RESULT_NOT_APPLIED || released_per_requester[target] != 8 || discarded != 0)
          fail($sformatf("pick in flight trial %0d: result %0d, %0d released, %0d discarded", trial, result,
                         released_per_requester[target], discarded));
      end
      check_all_released("pick in flight", filler, filler);
    end
    $display("window: command against picks in flight: %0d applied, %0d not applied", applied_count,
             refused_count);

    // skip over a sequence lost to a CRC error: the packets behind it come out in order
    clear_scoreboard();
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      set_head(context_index, 0);
    void'(send_packet(0, 12, 0, 1, 40'h9, random_line(), FAULT_CRC));
    next_sequence[12] = 1;
    for (int index = 0; index < 5; index++)
      void'(send_next(index % 2, 12));
    wait_links_idle();
    wait_quiet(100);
    read_context(12, head, bitmap);
    if (head != 0 || bitmap != 16'h003E || released_per_requester[12] != 0)
      fail($sformatf("lost sequence: head %0d bitmap 0x%04h before the skip", head, bitmap));
    window_reset(12, 1, 0, 1'b0, result, discarded);
    if (result != RESULT_APPLIED || discarded != 0)
      fail($sformatf("skip over a lost sequence: result %0d, discarded %0d", result, discarded));
    wait_quiet(100);
    check_all_released("skip over a lost sequence", 12, 12);

    // the skip raced by the late packet itself: it is released first, so the
    // skip finds a moved head and is not applied; a late copy is then stale
    read_counters(earlier);
    set_head(13, 5);
    next_sequence[13] = 6;
    for (int index = 0; index < 3; index++)
      void'(send_next(0, 13));
    wait_links_idle();
    expected_release[13].push_front(5);
    void'(send_packet(1, 13, 5, 1, 40'h7, random_line(), FAULT_NONE));
    wait_links_idle();
    wait_quiet(100);
    window_reset(13, 6, 5, 1'b0, result, discarded);
    if (result != RESULT_NOT_APPLIED || discarded != 0)
      fail($sformatf("skip after the late packet came: result %0d, discarded %0d", result, discarded));
    read_context(13, head, bitmap);
    if (head != 9 || bitmap != 0)
      fail($sformatf("skip after the late packet came: head %0d bitmap 0x%04h, expected 9 and 0", head,
                     bitmap));
    void'(send_packet(0, 13, 6, 1, 40'h7, random_line(), FAULT_NONE));
    wait_links_idle();
    wait_quiet(100);
    counters_delta(earlier, delta);
    if (delta[0][DROP_STALE] != 1)
      fail($sformatf("late copy of sequence 6: %0d stale drops", delta[0][DROP_STALE]));
    check_all_released("expected head missed", 13, 13);

    // a second command while one is busy is refused and changes nothing
    begin
      bit [1:0] first_response;
      bit [1:0] second_response;
      int second_refused = 0;
      for (int trial = 0; trial < 6; trial++) begin
        set_head(14, 0);
        axi_write_back_to_back(REG_WINDOW_CMD, window_command(14, 100, 0, 1'b0),
                               window_command(14, 200 + trial, 100, 1'b0), first_response,
                               second_response);
        wait_window_done(result, discarded);
        read_context(14, head, bitmap);
        if (first_response != OKAY)
          fail($sformatf("first of two commands refused (trial %0d)", trial));
        if (second_response == SLVERR) begin
          second_refused++;
          if (head != 100 || result != RESULT_APPLIED)
            fail($sformatf("refused second command took effect: head %0d, result %0d", head, result));
        end else if (second_response == OKAY) begin
          if (head != 200 + trial)
            fail($sformatf("accepted second command: head %0d, expected %0d", head, 200 + trial));
        end else
          fail($sformatf("second command: response %0d", second_response));
      end
      // The command normally acts before a second write can be taken, so a
      // refusal is reported but not required.
      $display("window: second command refused while busy in %0d of 6 trials", second_refused);
    end
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int earlier [2][11];
    int delta [2][11];
    int extra = 0;

    bring_up(4.0);
    read_counters(earlier);

    // out_ready low for 6000 cycles: the store fills up to each window
    ready_low = 1'b1;
    generator_on = 1'b1;
    repeat (3000) @(posedge core_clk);
    generator_on = 1'b0;
    wait_links_idle();
    // packets beyond the window of four requesters are dropped as window
    for (int requester = 0; requester < 4; requester++)
      for (int index = 0; index < 4; index++) begin
        void'(send_packet(requester % 2, requester, next_sequence[requester] + WINDOW + index, 2,
                          40'h3, random_line(), FAULT_NONE));
        sent_per_requester[requester]--;
        sent_total--;
        extra++;
      end
    wait_links_idle();
    repeat (3000) @(posedge core_clk);
    if (released_total != 0)
      fail($sformatf("%0d packets released with out_ready low", released_total));
    @(negedge core_clk);
    ready_low = 1'b0;
    wait_released(sent_total, 3000, "backpressure drain");
    wait_quiet(100);
    check_all_released("backpressure");
    counters_delta(earlier, delta);
    if (delta[0][DROP_WINDOW] + delta[1][DROP_WINDOW] != extra)
      fail($sformatf("backpressure: %0d window drops, expected %0d", delta[0][DROP_WINDOW] +
                     delta[1][DROP_WINDOW], extra));
    delta[0][DROP_WINDOW] = 0;
    delta[1][DROP_WINDOW] = 0;
    expect_no_drops(delta, "backpressure");

    // out_ready random at 30% with full traffic, then at 90%
    read_counters(earlier);
    ready_percent = 30;
    run_traffic(4000, "random out_ready 30%");
    ready_percent = 90;
    run_traffic(2000, "random out_ready 90%");
    ready_percent = 100;
    counters_delta(earlier, delta);
    expect_no_drops(delta, "random out_ready");
  endtask

  // STORE
  // Each round fills slots head + 1 to head + 15 of every context over one
  // link while the head is missing, so every copy sent afterwards on the other
  // link must meet a present slot. The heads then come one context at a time
  // with out_ready high, and each context's 16 packets must leave at one a
  // cycle, which needs picks of alternate groups in consecutive cycles.
  localparam int STORE_DRAIN_SLACK = 3;               // cycles over WINDOW for the first picks

  task automatic test_store();
    int earlier [2][11];
    int delta [2][11];
    int head [CONTEXTS];
    int slowest = 0;

    bring_up(4.0);
    for (int round = 0; round < 2; round++) begin
      int first_link = round;
      int other_link = 1 - round;
      int copy_ids [$];
      int released_before = released_total;

      read_counters(earlier);
      for (int requester = 0; requester < CONTEXTS; requester++) begin
        head[requester] = next_sequence[requester];
        for (int offset = 0; offset < WINDOW; offset++)
          expected_release[requester].push_back((head[requester] + offset) % 4096);
        next_sequence[requester] = (head[requester] + WINDOW) % 4096;
      end

      // first copies
      for (int offset = 1; offset < WINDOW; offset++)
        for (int requester = 0; requester < CONTEXTS; requester++)
          copy_ids.push_back(send_packet(first_link, requester, (head[requester] + offset) % 4096,
                                         random_below(16), 40'(random64()), random_line(), FAULT_NONE));
      wait_links_idle();

      // second copies, the same packets on the other link
      foreach (copy_ids[index]) begin
        int id = copy_ids[index];
        void'(send_packet(other_link, int'(packet_header[id][7:0]), int'(packet_header[id][19:8]),
                          int'(packet_header[id][23:20]), packet_header[id][63:24], packet_line[id],
                          FAULT_NONE));
        sent_per_requester[packet_header[id][7:0]]--;
        sent_total--;
      end
      wait_links_idle();
      wait_quiet(100);
      if (released_total != released_before)
        fail($sformatf("store round %0d: %0d packets released with every head missing", round,
                       released_total - released_before));
      counters_delta(earlier, delta);
      $display("store: round %0d, accepted %0d on link %0d, duplicate %0d on link %0d", round,
               delta[first_link][COUNT_ACCEPTED], first_link, delta[other_link][DROP_DUPLICATE], other_link);
      if (delta[first_link][COUNT_ACCEPTED] != CONTEXTS * (WINDOW - 1) ||
          delta[other_link][DROP_DUPLICATE] != CONTEXTS * (WINDOW - 1) ||
          delta[other_link][COUNT_ACCEPTED] != 0 || delta[first_link][DROP_DUPLICATE] != 0)
        fail($sformatf("store round %0d: accepted %0d and %0d, duplicate %0d and %0d on links 0 and 1",
                       round, delta[0][COUNT_ACCEPTED], delta[1][COUNT_ACCEPTED], delta[0][DROP_DUPLICATE],
                       delta[1][DROP_DUPLICATE]));
      delta[other_link][DROP_DUPLICATE] = 0;
      expect_no_drops(delta, $sformatf("store round %0d", round));
      for (int requester = 0; requester < CONTEXTS; requester++)
        read_expect(context_address(requester),
                    {~(16'd1 << (head[requester] % WINDOW)), 4'd0, 12'(head[requester])});

      // each head alone: its context drains back to back
      for (int requester = 0; requester < CONTEXTS; requester++) begin
        int released_start = released_total;
        int waited = 0;
        longint drain_cycles;
        ready_low = 1'b1;
        expected_release[requester].delete();
        for (int offset = 0; offset < WINDOW; offset++)
          expected_release[requester].push_back((head[requester] + offset) % 4096);
        void'(send_packet(requester % 2, requester, head[requester], random_below(16), 40'(random64()),
                          random_line(), FAULT_NONE));
        wait_links_idle();
        release_edges.delete();
        log_release_edges = 1'b1;
        @(negedge core_clk);
        ready_low = 1'b0;
        while (released_total < released_start + WINDOW && waited < 300) begin
          @(posedge core_clk);
          waited++;
        end
        log_release_edges = 1'b0;
        if (release_edges.size() != WINDOW) begin
          fail($sformatf("store round %0d: context %0d released %0d of %0d packets", round, requester,
                         release_edges.size(), WINDOW));
          continue;
        end
        drain_cycles = release_edges[WINDOW - 1] - release_edges[0] + 1;
        if (drain_cycles > slowest)
          slowest = int'(drain_cycles);
        if (drain_cycles > WINDOW + STORE_DRAIN_SLACK)
          fail($sformatf("store round %0d: context %0d took %0d cycles for its %0d packets", round,
                         requester, drain_cycles, WINDOW));
      end
      wait_quiet(100);
      check_all_released($sformatf("store round %0d", round));
    end
    $display("store: one context's %0d packets leave in at most %0d cycles", WINDOW, slowest);
  endtask

  // SATURATION
  // Bad-CRC packets on link 0 take its crc counter up to 0xFFFF, where it
  // stays, while good packets on link 1 take its accepted counter through the
  // wrap. Each count is read with the links idle, so it must be exact.
  localparam int SATURATION_BELOW = 16'hFF00 + 20;     // past 0xFEFF, short of 0xFFFF
  localparam int SATURATION_PAST = 16'hFFFF + 400;

  function automatic void send_bad_crc(int link, int count);
    int id = new_packet(make_header(1, 0, 0, 40'h0), random_line(), FAULT_CRC, link);
    for (int index = 0; index < count; index++)
      link_items[link].push_back('{is_packet: 1'b1, value: id});
  endfunction

  task automatic check_saturation(int bad_sent, string what);
    int counts [2][11];
    int accepted = 0;
    for (int requester = CONTEXTS / 2; requester < CONTEXTS; requester++)
      accepted += released_per_requester[requester];
    read_counters(counts);
    $display("saturation: %s: link 0 crc %0d after %0d bad packets, link 1 accepted %0d after %0d packets",
             what, counts[0][DROP_CRC], bad_sent, counts[1][COUNT_ACCEPTED], accepted);
    if (counts[0][DROP_CRC] != ((bad_sent > 16'hFFFF) ? 16'hFFFF : bad_sent))
      fail($sformatf("%s: link 0 crc counter %0d after %0d bad packets", what, counts[0][DROP_CRC], bad_sent));
    if (counts[1][COUNT_ACCEPTED] != accepted % 65536)
      fail($sformatf("%s: link 1 accepted counter %0d after %0d packets", what, counts[1][COUNT_ACCEPTED],
                     accepted));
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 8; index++)
        if (index != DROP_CRC && counts[link][index] != 0)
          fail($sformatf("%s: %0d drops of reason %0d on link %0d", what, counts[link][index], index, link));
  endtask

  task automatic test_saturation();
    bring_up(4.0);
    generator_split = 1'b1;
    send_bad_crc(0, SATURATION_BELOW);
    generator_on = 1'b1;
    while (link_items[0].size() > 0)
      @(posedge core_clk);
    stop_traffic();
    check_saturation(SATURATION_BELOW, "below the limit");
    send_bad_crc(0, SATURATION_PAST - SATURATION_BELOW);
    generator_on = 1'b1;
    while (link_items[0].size() > 0)
      @(posedge core_clk);
    stop_traffic();
    check_saturation(SATURATION_PAST, "past the limit");
    check_all_released("saturation");
  endtask

  // RESETS
  task automatic check_clean_state(string what);
    int counts [2][11];
    read_counters(counts);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 8; index++)
        if (counts[link][index] != 0)
          fail($sformatf("%s: counter %0d of link %0d is %0d", what, index, link, counts[link][index]));
    for (int index = 0; index < CONTEXTS; index++)
      read_expect(context_address(index), 0);
  endtask

  task automatic test_resets();
    int earlier [2][11];
    int delta [2][11];
    int result;
    int discarded;
    int head;
    bit [15:0] bitmap;
    bit [31:0] data;
    bit [1:0] response;

    bring_up(4.0);

    // cfg reset alone in mid-traffic, with a read in progress that the master
    // drops; a read in the first cycle after the pin rises
    read_counters(earlier);
    generator_on = 1'b1;
    repeat (500) @(posedge core_clk);
    axi_allow_reset = 1'b1;
    fork
      axi_read(REG_ID, data, response);
      begin
        repeat (2) @(posedge cfg_clk);
        #(random_real() * core_period_ps);
        pulse_resets(6'b000010, RESET_MIN_NS);
      end
    join
    axi_allow_reset = 1'b0;
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_WINDOW_STATUS, 0);
    repeat (500) @(posedge core_clk);
    stop_traffic();
    check_all_released("cfg reset in mid-traffic");
    counters_delta(earlier, delta);
    expect_no_drops(delta, "cfg reset in mid-traffic");
    if (delta[0][COUNT_ACCEPTED] + delta[1][COUNT_ACCEPTED] != released_total)
      fail($sformatf("cfg reset in mid-traffic: %0d accepted, %0d released",
                     delta[0][COUNT_ACCEPTED] + delta[1][COUNT_ACCEPTED], released_total));

    // core reset alone in mid-traffic; registers are served during it
    generator_on = 1'b1;
    repeat (700) @(posedge core_clk);
    fork
      pulse_resets(6'b000001, 3.0 * RESET_MIN_NS);
      begin
        repeat (8) @(posedge core_clk);
        read_expect(counter_address(1, COUNT_ACCEPTED), 0);
        write_expect(REG_WINDOW_CMD, window_command(3, 7, 0, 1'b1), 0, SLVERR);
        read_expect(context_address(3), 0);
      end
    join
    generator_on = 1'b0;
    flush_links();
    clear_scoreboard();
    read_expect(counter_address(0, COUNT_ACCEPTED), 0);
    wait_links_idle();
    check_clean_state("after a core reset");
    wait_deskewed(4.0);
    read_expect(REG_OVERFLOW, 0);
    run_traffic(1500, "after a core reset");

    // lane 3 reset alone in mid-traffic: link 0 goes on, link 1 recovers
    generator_split = 1'b1;
    read_counters(earlier);
    set_order_mode(16, 31, ORDER_LOSSY);
    generator_on = 1'b1;
    repeat (400) @(posedge core_clk);
    fork
      pulse_resets(6'b100000, 4.0 * RESET_MIN_NS);
      begin
        repeat (20) @(posedge cfg_clk);
        read_expect(REG_LANE_STATUS, 32'h0000_0077);
      end
    join
    wait_reacquired(1, earlier[1][COUNT_DESKEW_LOST], 6.0, "lane 3 reset");
    stop_traffic();
    counters_delta(earlier, delta);
    $display("resets: lane 3 reset in mid-traffic: aborted %0d, sync %0d, deskew lost %0d",
             delta[1][DROP_ABORTED], delta[1][DROP_SYNC], delta[1][COUNT_DESKEW_LOST]);
    if (delta[1][COUNT_DESKEW_LOST] != 1 || delta[0][COUNT_DESKEW_LOST] != 0)
      fail("lane 3 reset: deskew losses not exactly one on link 1");
    if (delta[1][DROP_ABORTED] > 1 || delta[0][DROP_ABORTED] != 0)
      fail("lane 3 reset: more than the packet in progress aborted");
    check_all_released("lane 3 reset", 0, 15);
    resynchronize(16, 31);
    run_traffic(1000, "after a lane reset");

    // every reset at once, at the minimum length, from a state with traffic
    generator_on = 1'b1;
    repeat (600) @(posedge core_clk);
    pulse_resets(6'b111111, RESET_MIN_NS);
    generator_on = 1'b0;
    flush_links();
    clear_scoreboard();
    wait_links_idle();
    check_clean_state("after all resets");
    read_expect(REG_WINDOW_STATUS, 0);
    read_expect(REG_OVERFLOW, 0);
    wait_deskewed(6.0);
    generator_split = 1'b0;
    run_traffic(1000, "after all resets");

    // lane 0 reset released across the cycles of the buffer restart handshake
    for (int trial = 0; trial < 6; trial++) begin
      read_counters(earlier);
      generator_split = 1'b1;
      set_order_mode(0, 15, ORDER_LOSSY);
      generator_on = 1'b1;
      repeat (200) @(posedge core_clk);
      pulse_resets(6'b000100, RESET_MIN_NS + real'(trial) * 1.37 * lane_period(0) / 1000.0);
      wait_reacquired(0, earlier[0][COUNT_DESKEW_LOST], 6.0, "lane 0 reset sweep");
      stop_traffic();
      check_all_released("lane 0 reset sweep", 16, 31);
      resynchronize(0, 15);
      run_traffic(400, "after a lane 0 reset");
    end
    generator_split = 1'b0;

    // core reset released across the cycles of the same handshake
    for (int trial = 0; trial < 4; trial++) begin
      core_reset_and_recover(RESET_MIN_NS + real'(trial) * 1.37 * core_period_ps / 1000.0);
      run_traffic(400, "after a core reset sweep");
    end

    // core reset in each cycle of a window command: cancelled or done, never after
    begin
      int cancelled = 0;
      int refused = 0;
      int done = 0;
      for (int trial = 0; trial < 12; trial++) begin
        set_head(7, 0);
        fork
          begin
            axi_write(REG_WINDOW_CMD, window_command(7, 100 + trial, 0, 1'b0), 0, response);
          end
          begin
            repeat (trial) @(posedge core_clk);
            pulse_resets(6'b000001, RESET_MIN_NS);
          end
        join
        repeat (RESET_ACT_EDGES) @(posedge core_clk);
        wait_window_done(result, discarded);
        if (response == SLVERR)
          refused++;
        else if (result == RESULT_CANCELLED)
          cancelled++;
        else if (result == RESULT_APPLIED)
          done++;
        else
          fail($sformatf("core reset during a window command: response %0d, result %0d", response, result));
        repeat (200) @(posedge core_clk);
        read_context(7, head, bitmap);
        if (head != 0)
          fail($sformatf("window command acted after the core reset (trial %0d): head %0d", trial, head));
        if (response == SLVERR && result == RESULT_CANCELLED)
          fail("refused window command reported as cancelled");
      end
      $display("resets: core reset across a window command: %0d refused, %0d cancelled, %0d done first",
               refused, cancelled, done);
      if (cancelled == 0)
        fail("no core reset met a pending window command");
      clear_scoreboard();
      wait_deskewed(4.0);
      read_expect(REG_OVERFLOW, 0);
    end

    // cfg reset in each cycle of a window command write
    for (int trial = 0; trial < 8; trial++) begin
      int old_head;
      set_head(9, 40);
      axi_allow_reset = 1'b1;
      fork
        axi_write(REG_WINDOW_CMD, window_command(9, 50 + trial, 40, 1'b0), trial % 3, response);
        begin
          repeat (trial) @(posedge cfg_clk);
          pulse_resets(6'b000010, RESET_MIN_NS);
        end
      join
      axi_allow_reset = 1'b0;
      read_expect(REG_WINDOW_STATUS, 0);
      read_context(9, old_head, bitmap);
      repeat (100) @(posedge core_clk);
      read_context(9, head, bitmap);
      if ((head != 40 && head != 50 + trial) || head != old_head)
        fail($sformatf("cfg reset during a window write (trial %0d): head %0d then %0d", trial, old_head,
                       head));
    end
    set_head(9, next_sequence[9]);
    run_traffic(600, "after the reset sweeps");
  endtask

  // RUN
  initial begin : main
    real period_ns;
    real skew;
    int seed;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = period_ns * 1000.0;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    void'(random64());

    configure_run();
    if ($value$plusargs("skew0=%f", skew))
      link_skew[0] = skew;
    if ($value$plusargs("skew1=%f", skew))
      link_skew[1] = skew;
    for (int lane = 0; lane < 4; lane++)
      lane_phase_ps[lane] = random_real() * RX_PERIOD_PS;
    place_lanes(0);
    place_lanes(1);
    $display("run %s: core period %.6f ps, lanes at %.0f %.0f %.0f %.0f ppm, skew %.2f and %.2f blocks, marker spacing %0d",
             test_name, core_period_ps, lane_ppm[0], lane_ppm[1], lane_ppm[2], lane_ppm[3],
             link_skew[0], link_skew[1], marker_spacing);
    settings_done = 1'b1;
    check_crc_known_answers();

    fork
      begin
        #(watchdog_us * 1.0e6);
        fail($sformatf("watchdog: run %s not finished after %.1f us", test_name, watchdog_us));
        $finish;
      end
    join_none

    run_test();

    check_clock_periods();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    $finish;
  end

endmodule
