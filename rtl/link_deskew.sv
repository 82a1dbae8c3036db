// Link deskew: aligns the two lanes of a link on their alignment markers and removes marker words.
module link_deskew (
  input  logic         core_clk,
  input  logic         core_reset,
  // lane A
  input  logic         a_valid,
  input  logic [66:0]  a_data,
  input  logic         a_locked,
  input  logic         a_overflow,
  input  logic         a_restart,
  output logic         a_pop,
  // lane B
  input  logic         b_valid,
  input  logic [66:0]  b_data,
  input  logic         b_locked,
  input  logic         b_overflow,
  input  logic         b_restart,
  output logic         b_pop,
  // link words
  output logic         word_valid,
  output logic [131:0] word,
  // status
  output logic         deskewed,
  output logic         b_leads,
  output logic [2:0]   skew,
  output logic         lone_marker,
  output logic         deskew_lost,
  output logic         a_marker_seen,
  output logic         b_marker_seen
);

  logic a_marker;
  logic b_marker;
  logic both_locked;
  logic fault;
  logic pair;

  assign a_marker = a_valid & a_data[66];
  assign b_marker = b_valid & b_data[66];
  assign both_locked = a_locked & b_locked;
  assign fault = ~both_locked | a_overflow | b_overflow | a_restart | b_restart;
  assign pair = a_valid & b_valid;

  // ACQUISITION
  // Until both heads show a marker, a lane whose head is a marker is held and the other lane's
  // blocks are discarded and counted as skew.
  logic       acquire;
  logic       lone_last;   // the last marker word since acquisition was lone
  logic       lose;
  logic [2:0] skew_count;
  logic       b_first;

  assign acquire = both_locked & ~fault & ~deskewed & a_marker & b_marker;
  assign lose = deskewed & (fault | (pair & (a_marker ^ b_marker) & lone_last));

  always_comb begin
    if (deskewed && !fault) begin
      a_pop = pair;
      b_pop = pair;
    end else if (!both_locked) begin
      a_pop = a_valid;
      b_pop = b_valid;
    end else begin
      a_pop = a_valid & (~a_marker | b_marker);
      b_pop = b_valid & (~b_marker | a_marker);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || fault || deskewed) begin
      skew_count <= '0;
      b_first <= 1'b0;
    end else if (a_marker && !b_marker) begin
      b_first <= 1'b0;
      if (b_pop && skew_count != 3'd7) begin
        skew_count <= skew_count + 3'd1;
      end
    end else if (b_marker && !a_marker) begin
      b_first <= 1'b1;
      if (a_pop && skew_count != 3'd7) begin
        skew_count <= skew_count + 3'd1;
      end
    end else if (!a_marker && !b_marker) begin
      skew_count <= '0;
      b_first <= 1'b0;
    end
  end

  // DESKEW STATE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      deskewed <= 1'b0;
      lone_last <= 1'b0;
      b_leads <= 1'b0;
      skew <= '0;
    end else if (acquire) begin
      deskewed <= 1'b1;
      lone_last <= 1'b0;
      b_leads <= b_first;
      skew <= skew_count;
    end else if (lose) begin
      deskewed <= 1'b0;
      lone_last <= 1'b0;
    end else if (deskewed && pair && (a_marker || b_marker)) begin
      lone_last <= a_marker ^ b_marker;
    end
  end

  // STATUS PULSES
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lone_marker <= 1'b0;
      deskew_lost <= 1'b0;
    end else begin
      lone_marker <= deskewed & ~fault & pair & (a_marker ^ b_marker);
      deskew_lost <= lose;
    end
  end

  // MARKER SEEN
  always_ff @(posedge core_clk) begin
    if (core_reset || !a_locked) begin
      a_marker_seen <= 1'b0;
    end else if (a_pop && a_marker) begin
      a_marker_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !b_locked) begin
      b_marker_seen <= 1'b0;
    end else if (b_pop && b_marker) begin
      b_marker_seen <= 1'b1;
    end
  end

  // OUTPUT WORD
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= deskewed & ~fault & pair & ~a_marker & ~b_marker;
    end
  end

  // Loaded in every cycle, with no enable, to keep the pop decision off a 132-bit enable.
  // word_valid qualifies it.
  always_ff @(posedge core_clk) begin
    word <= {b_data[65:0], a_data[65:0]};
  end

endmodule
