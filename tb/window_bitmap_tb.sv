// Directed testbench of the window command over every slot of every context.
module window_bitmap_tb;
  timeunit 1ps;
  timeprecision 1fs;

  // SPECIFICATION FIGURES
  localparam real CORE_PERIOD_PS = 941.176;
  localparam real RX_PERIOD_PS = 1204.706;
  localparam int  CONTEXTS = 32;
  localparam int  WINDOW = 16;
  localparam int  CREDITS = 5;                           // output FIFO entries
  localparam int  MARKER_SPACING = 1024;                 // blocks
  localparam int  FIRST_MARKER_WORD = 600;
  localparam real RESET_MIN_NS = 16.0;
  localparam int  WINDOW_ACT_CYCLES = 64;                // core cycles from the write response
  localparam int  FILLER = 0;                            // context whose packets fill the FIFO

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

  // WINDOW OVER ONE CONTEXT
  // Picks stop once the FIFO is full, so every slot of the window can hold a
  // packet, the one at the head too. Each command is checked by its discarded
  // count and by the head and bitmap that it leaves, so every bit of the held
  // context's bitmap is seen both empty and stored.
  task automatic check_context(int context_index, int head);
    expect_context(context_index, head, 16'h0000, "before its packets");
    window_reset(context_index, head, head, 0, "empty, head kept");
    expect_context(context_index, head, 16'h0000, "empty, head kept");

    for (int offset = 0; offset < WINDOW; offset++)
      send_packet(offset % 2, context_index, head + offset);
    wait_links_idle();
    expect_context(context_index, head, 16'hFFFF, "full window");
    window_reset(context_index, head, head, 0, "full, head kept");
    expect_context(context_index, head, 16'hFFFF, "full, head kept");

    window_reset(context_index, (head + 8) % 4096, head, 8, "full, moved by 8");
    expect_context(context_index, head + 8, slots(head + 8, 8), "full, moved by 8");

    window_reset(context_index, (head + 24) % 4096, (head + 8) % 4096, 8, "half full, moved by 16");
    expect_context(context_index, head + 24, 16'h0000, "half full, moved by 16");
  endtask

  // RUN
  initial begin : main
    real period_ns;
    bit [31:0] data;
    int accepted;

    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = period_ns * 1000.0;
    rx_period_ps = RX_PERIOD_PS * core_period_ps / CORE_PERIOD_PS;
    $display("window bitmap: core period %.6f ps, lane period %.6f ps", core_period_ps, rx_period_ps);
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

    // FIFO filled with out_ready low
    for (int sequence_number = 0; sequence_number < CREDITS; sequence_number++)
      send_packet(sequence_number % 2, FILLER, sequence_number);
    wait_links_idle();
    expect_context(FILLER, CREDITS, 16'h0000, "after the FIFO filled");

    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      check_context(context_index, (context_index == FILLER) ? CREDITS : 0);

    // Window discards count in no drop counter.
    accepted = 0;
    for (int link = 0; link < 2; link++)
      for (int index = 0; index <= COUNT_ACCEPTED; index++) begin
        read_register(counter_address(link, index), data);
        if (index == COUNT_ACCEPTED)
          accepted += int'(data);
        else if (data != 0)
          fail($sformatf("link %0d: drop counter %0d reads %0d", link, index, data));
      end
    if (accepted != CREDITS + CONTEXTS * WINDOW)
      fail($sformatf("%0d packets accepted, expected %0d", accepted, CREDITS + CONTEXTS * WINDOW));

    // Only the FIFO's packets leave, in order, since every window was emptied.
    if (released.size() != 0)
      fail($sformatf("%0d packets released with out_ready low", released.size()));
    ready = 1'b1;
    repeat (500) @(posedge core_clk);
    foreach (released[index]) begin
      bit [575:0] expected;
      expected = {packet_line(FILLER, index), packet_header(FILLER, index)};
      if (index >= CREDITS || released[index] != expected)
        fail($sformatf("release %0d: requester %0d sequence %0d, expected requester %0d sequence %0d%s", index,
                       released[index][7:0], released[index][19:8], FILLER, index,
                       (index < CREDITS) ? " with its data" : " and no more"));
    end
    if (released.size() < CREDITS)
      fail($sformatf("%0d of the FIFO's %0d packets released", released.size(), CREDITS));
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      expect_context(context_index, ((context_index == FILLER) ? CREDITS : 0) + 24, 16'h0000, "at the end");

    $display("window bitmap: %0d contexts, %0d packets accepted, %0d released", CONTEXTS, accepted,
             released.size());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run window bitmap", failures);
    $finish;
  end

endmodule
