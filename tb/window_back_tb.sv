// Directed testbench of window commands that move a head back.
module window_back_tb;
  timeunit 1ps;
  timeprecision 1fs;

  // SPECIFICATION FIGURES
  localparam real CORE_PERIOD_PS = 941.176;
  localparam real RX_PERIOD_PS = 1204.706;
  localparam int  CONTEXTS = 32;
  localparam int  WINDOW = 16;
  localparam int  MARKER_SPACING = 1024;                 // blocks
  localparam int  FIRST_MARKER_WORD = 600;
  localparam real RESET_MIN_NS = 16.0;
  localparam int  WINDOW_ACT_CYCLES = 64;                // core cycles from the write response

  // REGISTER MAP
  localparam bit [11:0] REG_LINK_STATUS = 12'h008;
  localparam bit [11:0] REG_WINDOW_CMD = 12'h010;
  localparam bit [11:0] REG_WINDOW_STATUS = 12'h014;
  localparam bit [1:0]  OKAY = 2'd0;
  localparam int        RESULT_APPLIED = 1;
  localparam int        COUNT_ACCEPTED = 8;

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
  logic         out_ready = 1'b0;
  logic [575:0] out_data;
  logic [19:0]  scan_out;

  // Every lane runs on one clock with no skew, since lane timing is not under test here.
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
    .out_ready     (out_ready),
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
  // Edges are placed at absolute times, and cfg_clk rises with every second core_clk rise.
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

  // PACKETS
  // Every field follows from requester and sequence, so a release is checked without a record.
  function automatic bit [63:0] packet_header(int requester, int sequence_number);
    return {40'(requester * 4096 + sequence_number), 4'(sequence_number), 12'(sequence_number),
            8'(requester)};
  endfunction

  function automatic bit [511:0] packet_line(int requester, int sequence_number);
    bit [511:0] line;
    for (int j = 0; j < 64; j++)
      line[8 * j +: 8] = 8'((requester * 7 + sequence_number * 13 + j * 29 + sequence_number % 16) % 256);
    return line;
  endfunction

  function automatic bit [31:0] crc32(bit [7:0] bytes [80], int first, int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int index = first; index < first + count; index++) begin
      crc ^= 32'(bytes[index]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void packet_bytes(bit [63:0] header, bit [511:0] line, output bit [7:0] bytes [80]);
    bit [31:0] crc;
    bytes = '{default: 8'h00};
    bytes[0] = 8'h78;
    for (int j = 0; j < 8; j++)
      bytes[1 + j] = header[8 * j +: 8];
    for (int j = 0; j < 64; j++)
      bytes[9 + j] = line[8 * j +: 8];
    crc = crc32(bytes, 1, 72);
    for (int j = 0; j < 4; j++)
      bytes[73 + j] = crc[8 * j +: 8];
  endfunction

  // Known answer of the rob_rx plan (CRC), with opcode 2 in the line bytes.
  task automatic check_crc_known_answer();
    bit [7:0] bytes [80];
    bit [511:0] line;
    for (int j = 0; j < 64; j++)
      line[8 * j +: 8] = 8'((3 * 7 + 5 * 13 + j * 29 + 2) % 256);
    packet_bytes(64'h1234_5678_9A20_0503, line, bytes);
    if ({bytes[76], bytes[75], bytes[74], bytes[73]} != 32'hB87A_5609)
      fail("bench CRC of the known answer packet is not 0xB87A5609");
  endtask

  // LINK TRANSMITTERS
  // A link sends a marker word when one is due, else the next word of its
  // packet, else idles. Each lane keeps a queue of raw blocks, {payload, sync}.
  typedef struct packed {
    bit        scramble;
    bit [65:0] block;
  } lane_entry_t;

  lane_entry_t lane_queue [4][$];
  int          link_packets [2][$];                      // requester * 4096 + sequence
  bit [65:0]   link_blocks [2][10];
  int          link_step [2] = '{default: 5};            // next word of the packet, 5 when none
  longint      link_word [2] = '{default: 0};

  function automatic bit [65:0] idle_block();
    return {56'h0, 8'h1E, 2'b01};
  endfunction

  function automatic bit [65:0] marker_block(int link, int lane_in_link);
    bit [7:0] link_byte = 8'(link);
    bit [7:0] lane_byte = 8'(lane_in_link);
    return {~lane_byte, ~link_byte, lane_byte, link_byte, 8'h47, 8'h76, 8'h90, 8'h4B, 2'b01};
  endfunction

  function automatic void push_word(int link, bit [65:0] block_a, bit [65:0] block_b, bit scramble);
    lane_queue[2 * link].push_back('{scramble: scramble, block: block_a});
    lane_queue[2 * link + 1].push_back('{scramble: scramble, block: block_b});
  endfunction

  function automatic void link_fill(int link);
    longint word = link_word[link];
    link_word[link]++;

    if (word >= FIRST_MARKER_WORD && (word - FIRST_MARKER_WORD) % MARKER_SPACING == 0) begin
      push_word(link, marker_block(link, 0), marker_block(link, 1), 1'b0);
      return;
    end

    if (link_step[link] == 5 && link_packets[link].size() > 0) begin
      int key = link_packets[link].pop_front();
      bit [7:0] bytes [80];
      packet_bytes(packet_header(key / 4096, key % 4096), packet_line(key / 4096, key % 4096), bytes);
      for (int block = 0; block < 10; block++) begin
        for (int j = 0; j < 8; j++)
          link_blocks[link][block][2 + 8 * j +: 8] = bytes[8 * block + j];
        link_blocks[link][block][1:0] = (block == 0) ? 2'b01 : 2'b10;
      end
      link_step[link] = 0;
    end

    if (link_step[link] < 5) begin
      push_word(link, link_blocks[link][2 * link_step[link]], link_blocks[link][2 * link_step[link] + 1], 1'b1);
      link_step[link]++;
    end else
      push_word(link, idle_block(), idle_block(), 1'b1);
  endfunction

  function automatic void send_packet(int link, int requester, int sequence_number);
    link_packets[link].push_back(requester * 4096 + sequence_number % 4096);
  endfunction

  // LANES
  // The scrambler runs over every payload but a marker's. Blocks go out
  // through a 66 to 64 gearbox, bit 0 first.
  bit [57:0] scrambler_state [4];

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
      scrambler_state[lane] = 58'h2A5_F00D_1234_5678 ^ 58'(lane);
      forever begin
        @(negedge rx_clk);
        while (pending_count < 64) begin
          lane_entry_t entry;
          if (lane_queue[lane].size() == 0)
            link_fill(lane / 2);
          entry = lane_queue[lane].pop_front();
          if (entry.scramble)
            entry.block[65:2] = scramble(lane, entry.block[65:2]);
          pending[pending_count +: 66] = entry.block;
          pending_count += 66;
        end
        rx_data[lane] = pending[63:0];
        pending = pending >> 64;
        pending_count -= 64;
      end
    end
  end

  function automatic bit links_idle();
    for (int link = 0; link < 2; link++)
      if (link_packets[link].size() > 0 || link_step[link] < 5)
        return 1'b0;
    return 1'b1;
  endfunction

  // The front end, framer and store must also drain.
  task automatic wait_links_idle();
    while (!links_idle())
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
  endtask

  // AXI4-LITE MASTER
  // Inputs change on cfg_clk falling edges and the bus is sampled half a core
  // period later, before the rising edge that takes the handshake.
  localparam int AXI_TIMEOUT_CYCLES = 200;

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    response = 2'bxx;
    @(negedge cfg_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycle = 0; cycle < AXI_TIMEOUT_CYCLES; cycle++) begin
      bit address_taken;
      bit data_taken;
      bit response_taken;
      #(core_period_ps / 2.0);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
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
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    bit address_done = 1'b0;
    data = 'x;
    response = 2'bxx;
    @(negedge cfg_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = 0; cycle < AXI_TIMEOUT_CYCLES; cycle++) begin
      bit address_taken;
      bit data_taken;
      #(core_period_ps / 2.0);
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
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
  endtask

  // REGISTER HELPERS
  function automatic bit [11:0] counter_address(int link, int index);
    return 12'h100 + 12'(64 * link) + 12'(4 * index);
  endfunction

  function automatic bit [11:0] context_address(int context_index);
    return 12'h200 + 12'(4 * context_index);
  endfunction

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read 0x%03h: response %0d", address, response));
  endtask

  // Bitmap by slot of count sequences from first on.
  function automatic bit [15:0] slots(int first, int count);
    bit [15:0] bitmap = '0;
    for (int offset = 0; offset < count; offset++)
      bitmap[(first + offset) % WINDOW] = 1'b1;
    return bitmap;
  endfunction

  task automatic expect_context(int context_index, int head, bit [15:0] bitmap, string what);
    bit [31:0] data;
    read_register(context_address(context_index), data);
    if (data != {bitmap, 4'd0, 12'(head)})
      fail($sformatf("context %0d %s: head %0d bitmap 0x%04h, expected head %0d bitmap 0x%04h",
                     context_index, what, data[11:0], data[31:16], head % 4096, bitmap));
  endtask

  task automatic window_reset(int context_index, int new_head, int expected_head, int expected_discarded,
                              string what);
    bit [31:0] status;
    bit [1:0] response;
    int polls = 0;
    axi_write(REG_WINDOW_CMD, {12'(expected_head), 12'(new_head), 3'b000, 5'(context_index)}, response);
    if (response != OKAY)
      fail($sformatf("context %0d %s: window command refused, response %0d", context_index, what, response));
    forever begin
      read_register(REG_WINDOW_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > WINDOW_ACT_CYCLES / 4) begin
        fail($sformatf("context %0d %s: window command busy for over %0d core cycles", context_index, what,
                       WINDOW_ACT_CYCLES));
        break;
      end
    end
    if (status != {16'd0, 8'(expected_discarded), 5'd0, 2'(RESULT_APPLIED), 1'b0})
      fail($sformatf("context %0d %s: WINDOW_STATUS result %0d discarded %0d, expected applied and %0d",
                     context_index, what, status[2:1], status[15:8], expected_discarded));
  endtask

  // OUTPUT MONITOR
  // out_ready changes on falling edges, so a beat seen with both high transfers at the next rise.
  bit ready = 1'b0;
  bit [575:0] released [$];

  initial begin : output_monitor
    wait (clocks_on);
    forever begin
      @(negedge core_clk);
      out_ready = ready;
      #1;
      if (core_rst_n && out_valid === 1'b1 && out_ready)
        released.push_back(out_data);
    end
  end

  // BRING-UP
  task automatic bring_up();
    bit [31:0] status;
    #(RESET_MIN_NS * 1000.0 + 1000.0);
    rx_rst_n = '1;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int poll = 0; poll < 400; poll++) begin
      repeat (20) @(posedge cfg_clk);
      read_register(REG_LINK_STATUS, status);
      if (status[0] && status[16])
        break;
    end
    if (!(status[0] && status[16]))
      fail($sformatf("links not deskewed, LINK_STATUS 0x%08h", status));
  endtask

  // MOVES BACK
  // Context c moves back by (c mod 16) + 1 slots, from head 16 for contexts 0
  // to 15 and from head 4, across the sequence wrap, for contexts 16 to 31.
  // Sequences head + 1 to head + 15 wait behind the missing head, so a move
  // back by k keeps 15 - k of them, shifted by k slots in the held bitmap.
  localparam int SEQUENCES = 4096;
  localparam int HEAD_LOW = 16;
  localparam int HEAD_WRAP = 4;

  int start_head [CONTEXTS];
  int back [CONTEXTS];
  int moved_head [CONTEXTS];
  int kept [CONTEXTS];
  int sent [CONTEXTS];
  int expected_release [CONTEXTS][$];

  function automatic int sequence_of(int value);
    return ((value % SEQUENCES) + SEQUENCES) % SEQUENCES;
  endfunction

  function automatic void send(int context_index, int sequence_number);
    send_packet((sent[context_index] + context_index) % 2, context_index, sequence_of(sequence_number));
    sent[context_index]++;
  endfunction

  // RUN
  initial begin : main
    real period_ns;
    bit [31:0] data;
    int accepted;
    int total_sent;
    int total_released;

    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = period_ns * 1000.0;
    rx_period_ps = RX_PERIOD_PS * core_period_ps / CORE_PERIOD_PS;
    $display("window back: core period %.6f ps, lane period %.6f ps", core_period_ps, rx_period_ps);
    clocks_on = 1'b1;
    check_crc_known_answer();

    fork
      begin
        #(200.0 * core_period_ps * 1.0e3);
        fail("watchdog: run not finished after 200,000 core cycles");
        $finish;
      end
    join_none

    bring_up();
    ready = 1'b1;

    // starting heads, with the packets behind them
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      start_head[context_index] = (context_index < WINDOW) ? HEAD_LOW : HEAD_WRAP;
      back[context_index] = context_index % WINDOW + 1;
      moved_head[context_index] = sequence_of(start_head[context_index] - back[context_index]);
      kept[context_index] = (back[context_index] < WINDOW) ? WINDOW - 1 - back[context_index] : 0;
      sent[context_index] = 0;
      window_reset(context_index, start_head[context_index], 0, 0, "skip to its starting head");
    end
    for (int offset = 1; offset < WINDOW; offset++)
      for (int context_index = 0; context_index < CONTEXTS; context_index++)
        send(context_index, start_head[context_index] + offset);
    wait_links_idle();
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      expect_context(context_index, start_head[context_index], slots(start_head[context_index] + 1, WINDOW - 1),
                     "stored behind its head");

    // moves back: the kept packets keep their slots
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      automatic string what = $sformatf("moved back by %0d", back[context_index]);
      window_reset(context_index, moved_head[context_index], start_head[context_index],
                   WINDOW - 1 - kept[context_index], what);
      expect_context(context_index, moved_head[context_index],
                     slots(start_head[context_index] + 1, kept[context_index]), what);
    end

    // the new head up to the first kept packet, then the discarded ones again
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int value = start_head[context_index] - back[context_index]; value <= start_head[context_index] + WINDOW - 1;
           value++)
        expected_release[context_index].push_back(sequence_of(value));
      for (int value = start_head[context_index] - back[context_index];
           value <= start_head[context_index] && value < start_head[context_index] - back[context_index] + WINDOW;
           value++)
        send(context_index, value);
    end
    wait_links_idle();
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      expect_context(context_index, moved_head[context_index] + WINDOW, 16'h0000, "kept packets released");
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      for (int value = start_head[context_index] - back[context_index] + WINDOW;
           value < start_head[context_index] + WINDOW; value++)
        send(context_index, value);
    wait_links_idle();
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      expect_context(context_index, start_head[context_index] + WINDOW, 16'h0000, "at the end");

    // releases in order for each context, with their data
    total_released = released.size();
    foreach (released[index]) begin
      automatic int requester = int'(released[index][7:0]);
      automatic int sequence_number = int'(released[index][19:8]);
      if (requester >= CONTEXTS || expected_release[requester].size() == 0) begin
        fail($sformatf("release %0d: requester %0d sequence %0d not expected", index, requester, sequence_number));
        continue;
      end
      if (sequence_number != expected_release[requester][0] ||
          released[index] != {packet_line(requester, sequence_number), packet_header(requester, sequence_number)})
        fail($sformatf("release %0d: requester %0d sequence %0d, expected sequence %0d with its data", index,
                       requester, sequence_number, expected_release[requester][0]));
      void'(expected_release[requester].pop_front());
    end
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      if (expected_release[context_index].size() != 0)
        fail($sformatf("context %0d moved back by %0d: sequence %0d and %0d more never released", context_index,
                       back[context_index], expected_release[context_index][0],
                       expected_release[context_index].size() - 1));

    // Window discards count in no drop counter.
    accepted = 0;
    total_sent = 0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      total_sent += sent[context_index];
    for (int link = 0; link < 2; link++)
      for (int index = 0; index <= COUNT_ACCEPTED; index++) begin
        read_register(counter_address(link, index), data);
        if (index == COUNT_ACCEPTED)
          accepted += int'(data);
        else if (data != 0)
          fail($sformatf("link %0d: drop counter %0d reads %0d", link, index, data));
      end
    if (accepted != total_sent)
      fail($sformatf("%0d packets accepted, expected %0d", accepted, total_sent));

    $display("window back: %0d contexts, %0d packets sent, %0d accepted, %0d released", CONTEXTS, total_sent,
             accepted, total_released);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run window back", failures);
    $finish;
  end

endmodule
