// Link framer: finds packets in deskewed link words, checks them and hands them to the store.
module link_framer #(
  parameter int LINK = 0
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [131:0] word,            // {lane B sync+payload, lane A sync+payload}
  input  logic         deskewed,
  output logic         pkt_valid,
  output logic [575:0] pkt_data,        // {line, header}
  output logic         drop_crc,
  output logic         drop_sync,
  output logic         drop_start,
  output logic         drop_requester,
  output logic         drop_aborted
);

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_START = 8'h78;

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_MAGIC = 32'hDEBB20E3;  // register after a good message and its CRC

  function automatic logic [31:0] after_zero_bits(logic [31:0] state, int count);
    for (int i = 0; i < count; i++) begin
      state = state[0] ? ((state >> 1) ^ CRC_POLY) : (state >> 1);
    end
    return state;
  endfunction

  // Word 0 enters with the all-ones preset ahead of byte 1. The data tree also
  // counts the start type in byte 0, so its share is taken out again here.
  localparam logic [31:0] CRC_WORD0 = after_zero_bits(32'hFFFFFFFF, 120) ^ after_zero_bits({24'd0, TYPE_START}, 128);

  // The check tree leaves out bytes 77..79, so a good packet ends with the
  // residue carried through three zero bytes.
  localparam logic [31:0] CRC_RESIDUE = after_zero_bits(CRC_MAGIC, 24);

  // INPUT REGISTER
  logic         in_valid;
  logic         in_deskewed;
  logic [131:0] in_word;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      in_deskewed <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_deskewed <= deskewed;
    end
  end

  always_ff @(posedge core_clk) begin
    in_word <= word;
  end

  // WORD DECODE
  logic [1:0]  a_sync;
  logic [1:0]  b_sync;
  logic [63:0] a_payload;
  logic [63:0] b_payload;
  logic [2:0]  position;                // words of the current packet taken, 0 when idle
  logic        active;
  logic        take;
  logic        start_word;
  logic        next_word;
  logic        data_word;
  logic        sync_error;
  logic        last_word;
  logic        abort;

  assign a_sync = in_word[65:64];
  assign a_payload = in_word[63:0];
  assign b_sync = in_word[131:130];
  assign b_payload = in_word[129:66];

  assign active = position != 3'd0;
  assign take = in_valid & in_deskewed;
  assign start_word = take & (a_sync == SYNC_CONTROL) & (a_payload[7:0] == TYPE_START);
  assign next_word = take & active & ~start_word;
  assign data_word = (a_sync == SYNC_DATA) & (b_sync == SYNC_DATA);
  assign sync_error = (start_word & (b_sync != SYNC_DATA)) | (next_word & ~data_word);
  assign last_word = next_word & data_word & (position == 3'd4);
  assign abort = active & ~in_deskewed;

  // PACKET POSITION
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      position <= 3'd0;
    end else if (abort | sync_error | last_word) begin
      position <= 3'd0;
    end else if (start_word) begin
      position <= 3'd1;
    end else if (next_word) begin
      position <= position + 3'd1;
    end
  end

  // CRC
  // The update is split into the register's share, the share of bytes 0..12
  // and the share of bytes 13..15, so the check in the last word sees neither
  // the preset mux nor the pad bytes.
  logic [31:0] crc_state;
  logic [31:0] state_part;
  logic [31:0] main_part;
  logic [31:0] pad_part;
  logic [31:0] crc_next;
  logic        crc_good;

  crc32_step #(
    .BYTES(16)
  ) u_crc_state (
    .crc_in(crc_state),
    .data(128'd0),
    .crc_out(state_part)
  );

  crc32_step #(
    .BYTES(16)
  ) u_crc_main (
    .crc_in(32'd0),
    .data({24'd0, b_payload[39:0], a_payload}),
    .crc_out(main_part)
  );

  crc32_step #(
    .BYTES(16)
  ) u_crc_pad (
    .crc_in(32'd0),
    .data({b_payload[63:40], 104'd0}),
    .crc_out(pad_part)
  );

  assign crc_next = (start_word ? CRC_WORD0 : state_part) ^ main_part ^ pad_part;
  assign crc_good = (state_part ^ main_part) == CRC_RESIDUE;

  always_ff @(posedge core_clk) begin
    if (start_word | next_word) begin
      crc_state <= crc_next;
    end
  end

  // ASSEMBLY REGISTERS
  // Each word slot loads once per packet behind its own clock gate.
  logic [3:0]   load_word;
  logic [3:0]   word_clk;
  logic [119:0] word0_bytes;            // packet bytes 1..15
  logic [127:0] word1_bytes;            // packet bytes 16..31
  logic [127:0] word2_bytes;
  logic [127:0] word3_bytes;

  assign load_word[0] = start_word & (b_sync == SYNC_DATA);
  assign load_word[1] = next_word & data_word & (position == 3'd1);
  assign load_word[2] = next_word & data_word & (position == 3'd2);
  assign load_word[3] = next_word & data_word & (position == 3'd3);

  for (genvar slot = 0; slot < 4; slot++) begin : g_gate
    clock_gate u_gate (
      .clk(core_clk),
      .enable(load_word[slot]),
      .test_enable(scan_en),
      .gated_clk(word_clk[slot])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    word0_bytes <= {b_payload, a_payload[63:8]};
  end

  always_ff @(posedge word_clk[1]) begin
    word1_bytes <= {b_payload, a_payload};
  end

  always_ff @(posedge word_clk[2]) begin
    word2_bytes <= {b_payload, a_payload};
  end

  always_ff @(posedge word_clk[3]) begin
    word3_bytes <= {b_payload, a_payload};
  end

  // PACKET OUT
  logic requester_bad;

  assign requester_bad = word0_bytes[7:5] != 3'd0;

  assign pkt_valid = last_word & crc_good & ~requester_bad;
  assign pkt_data = {b_payload[7:0], a_payload, word3_bytes, word2_bytes, word1_bytes, word0_bytes};

  // DROPS
  assign drop_crc = last_word & ~crc_good;
  assign drop_sync = sync_error;
  assign drop_start = start_word & active;
  assign drop_requester = last_word & crc_good & requester_bad;
  assign drop_aborted = abort;

endmodule
