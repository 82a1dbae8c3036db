// Lane receive path: gearbox, block lock, alignment marker detect and descrambler.
module lane_rx #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic [63:0] rx_data,
  output logic        blk_write,
  output logic [66:0] blk_data,
  output logic        locked
);

  localparam int LINK = LANE / 2;
  localparam int LANE_IN_LINK = LANE % 2;

  // Raw block bit 0 is sync[0], bit 1 is sync[1], bits 65:2 are payload[63:0]
  localparam logic [7:0] LINK_BYTE = 8'(LINK);
  localparam logic [7:0] LANE_BYTE = 8'(LANE_IN_LINK);
  localparam logic [63:0] MARKER_PAYLOAD = {~LANE_BYTE, ~LINK_BYTE, LANE_BYTE, LINK_BYTE, 8'h47, 8'h76, 8'h90, 8'h4B};
  localparam logic [65:0] MARKER_BLOCK = {MARKER_PAYLOAD, 2'b01};

  // INPUT REGISTER
  logic [63:0] word_now;
  logic [63:0] word_last;
  logic [1:0]  word_tail;

  always_ff @(posedge rx_clk) begin
    word_now <= rx_data;
    word_last <= word_now;
    word_tail <= word_last[63:62];
  end

  // GEARBOX
  // The window holds the two newest words and the last two bits before them, oldest bit at 0.
  // A block starts at bit offset. Extraction keeps offset between 1 and 64, so every block is
  // taken in the cycle in which its last bit arrives.
  logic [129:0] window;
  logic [65:0]  cut;
  logic [6:0]   offset;
  logic [6:0]   offset_next;
  logic         extract;
  logic         slip;

  assign window = {word_now, word_last, word_tail};
  assign cut = 66'(window >> offset);
  assign extract = (offset <= 7'd64);

  always_comb begin
    if (extract) begin
      offset_next = offset + 7'd2 + 7'(slip);
    end else begin
      offset_next = offset - 7'd64 + 7'(slip);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      offset <= 7'd2;
    end else begin
      offset <= offset_next;
    end
  end

  // RAW BLOCK REGISTER
  logic [65:0] raw_block;
  logic        raw_valid;

  always_ff @(posedge rx_clk) begin
    raw_block <= cut;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= extract;
    end
  end

  // BLOCK LOCK
  // A slip changes the offset one cycle after the judged block, so the block already in flight
  // was cut at the old offset and is not judged (slip_wait).
  logic       slip_wait;
  logic       judge;
  logic       header_good;
  logic [5:0] good_count;   // good headers in a row while hunting
  logic [5:0] block_count;  // blocks in the current window while locked
  logic [3:0] bad_count;    // bad headers in the current window
  logic       lose_lock;

  assign judge = raw_valid & ~slip_wait;
  assign header_good = raw_block[0] ^ raw_block[1];
  assign lose_lock = locked & judge & ~header_good & (bad_count == 4'd15);
  assign slip = judge & ~header_good & (~locked | lose_lock);

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      slip_wait <= 1'b0;
    end else begin
      slip_wait <= slip;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      locked <= 1'b0;
      good_count <= '0;
      block_count <= '0;
      bad_count <= '0;
    end else if (judge) begin
      if (!locked) begin
        if (!header_good) begin
          good_count <= '0;
        end else if (good_count == 6'd63) begin
          locked <= 1'b1;
          good_count <= '0;
          block_count <= '0;
          bad_count <= '0;
        end else begin
          good_count <= good_count + 6'd1;
        end
      end else if (lose_lock) begin
        locked <= 1'b0;
        good_count <= '0;
      end else if (block_count == 6'd63) begin
        block_count <= '0;
        bad_count <= '0;
      end else begin
        block_count <= block_count + 6'd1;
        bad_count <= bad_count + 4'(!header_good);
      end
    end
  end

  // MARKER DETECT
  // A block within NEAR_BITS bit errors of this lane's marker leaves the descrambler state alone,
  // so a marker hit by a bit error does not spoil the next block. A scrambled block falls that
  // close with probability 2212 / 2^66 = 3.0e-17, about once in 1.3 years of one lane's blocks,
  // and each such event costs the next block. At 4 bits it would be 1.0e-14, about once a day
  // and a half per lane, more often than a line error rate of 1e-12 hits a marker.
  localparam int NEAR_BITS = 2;
  localparam int GROUPS = 3;    // 22 bits each

  logic                   is_marker;
  logic [65:0]            marker_difference;
  logic [GROUPS-1:0][1:0] group_errors;   // errors per group, 3 meaning three or more
  logic [3:0]             marker_errors;
  logic                   near_marker;

  assign is_marker = (raw_block == MARKER_BLOCK);
  assign marker_difference = raw_block ^ MARKER_BLOCK;

  // The count is split over two cycles. Saturated counts of three groups are registered with the
  // block, and their sum is taken in the next block's cycle, where it only selects the
  // descrambler state.
  logic [GROUPS-1:0][1:0] group_count;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int b = 0; b < 22; b++) begin
        if (marker_difference[22 * g + b] && group_count[g] != 2'd3) begin
          group_count[g] = group_count[g] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (raw_valid) begin
      group_errors <= group_count;
    end
  end

  always_comb begin
    marker_errors = '0;
    for (int g = 0; g < GROUPS; g++) begin
      marker_errors = marker_errors + 4'(group_errors[g]);
    end
  end

  assign near_marker = (marker_errors <= 4'(NEAR_BITS));

  // DESCRAMBLER
  // payload_last is the last block as received and state_held the state in use before it. The
  // state for this block is payload_last unless the last block was near a marker.
  logic [63:0]  payload;
  logic [63:0]  payload_last;
  logic [63:0]  state_held;
  logic [63:0]  state;
  logic [127:0] stream;
  logic [63:0]  descrambled;

  assign payload = raw_block[65:2];
  assign state = near_marker ? state_held : payload_last;
  assign stream = {payload, state};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled[i] = stream[64 + i] ^ stream[64 + i - 39] ^ stream[64 + i - 58];
    end
  end

  always_ff @(posedge rx_clk) begin
    if (raw_valid) begin
      payload_last <= payload;
      state_held <= state;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      blk_write <= 1'b0;
    end else begin
      blk_write <= raw_valid & locked;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (raw_valid) begin
      if (is_marker) begin
        blk_data <= {1'b1, raw_block[1], raw_block[0], payload};
      end else begin
        blk_data <= {1'b0, raw_block[1], raw_block[0], descrambled};
      end
    end
  end

endmodule
