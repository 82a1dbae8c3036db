// Elastic buffer from a lane clock into core_clk, with Gray pointers and a restart handshake.
module elastic_buffer #(
  parameter int DEPTH = 8
) (
  // write side, lane clock
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic        wr_en,
  input  logic [66:0] wr_data,
  input  logic        wr_locked,
  // read side, core clock
  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [66:0] rd_data,
  output logic        rd_locked,
  output logic        rd_overflow,
  output logic        rd_restart,
  // clock gate test enable
  input  logic        scan_en
);

  // The pointers count 0 to 2*DEPTH-1 as {phase, address}. Their Gray code is the reflected code
  // of count + GRAY_OFFSET, a cycle from the middle of the code, so the wrap changes one bit too.
  localparam int PTR_BITS = $clog2(2 * DEPTH);
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int GRAY_OFFSET = ((1 << PTR_BITS) - 2 * DEPTH) / 2;

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(DEPTH - 1);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic phase, input logic [ADDR_BITS-1:0] address);
    logic [PTR_BITS-1:0] code;
    code = PTR_BITS'(phase) * PTR_BITS'(DEPTH) + PTR_BITS'(address) + PTR_BITS'(GRAY_OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] code;
    code[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      code[i] = code[i + 1] ^ gray[i];
    end
    return code - PTR_BITS'(GRAY_OFFSET);
  endfunction

  logic read_request;
  logic read_hold;

  // WRITE SIDE HANDSHAKE
  // write_flag tells the read side that the write side was reset. write_ack answers read_request
  // and clears the write pointer. Writes also wait while the read side holds, so nothing is
  // written while the core side is in reset.
  logic [1:0] read_state_sync;
  logic       request_sync;
  logic       hold_sync;
  logic       write_flag;
  logic       write_ack;
  logic       write_run;

  sync_cell #(.WIDTH(2)) u_read_state_sync (
    .clk (wr_clk),
    .d   ({read_request, read_hold}),
    .q   (read_state_sync)
  );

  assign request_sync = read_state_sync[1];
  assign hold_sync = read_state_sync[0];

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      write_flag <= 1'b1;
      write_ack <= 1'b0;
    end else if (request_sync) begin
      write_flag <= 1'b0;
      write_ack <= 1'b1;
    end else begin
      write_ack <= 1'b0;
    end
  end

  assign write_run = ~write_flag & ~write_ack & ~hold_sync;

  // WRITE POINTER
  logic [ADDR_BITS-1:0] write_address;
  logic                 write_phase;
  logic [PTR_BITS-1:0]  write_gray;
  logic [ADDR_BITS-1:0] write_address_next;
  logic                 write_phase_next;
  logic                 write_now;

  assign write_now = write_run & wr_en & ~wr_reset;

  always_comb begin
    if (write_address == LAST_ADDR) begin
      write_address_next = '0;
      write_phase_next = ~write_phase;
    end else begin
      write_address_next = write_address + ADDR_BITS'(1);
      write_phase_next = write_phase;
    end
  end

  // The pointer holds while the write side is in reset and clears only once the read side is
  // holding too, so the read side never sees it jump while it is still reading.
  always_ff @(posedge wr_clk) begin
    if (write_ack) begin
      write_address <= '0;
      write_phase <= 1'b0;
      write_gray <= to_gray(1'b0, '0);
    end else if (write_now) begin
      write_address <= write_address_next;
      write_phase <= write_phase_next;
      write_gray <= to_gray(write_phase_next, write_address_next);
    end
  end

  logic write_locked;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      write_locked <= 1'b0;
    end else begin
      write_locked <= wr_locked & write_run;
    end
  end

  // STORAGE
  // Each entry keeps the pointer phase it was written in, so a read can tell that the entry has
  // already been written again.
  logic [DEPTH-1:0][67:0] entry;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        gated_clk;
    logic [67:0] stored;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write_now && (write_address == ADDR_BITS'(k))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {write_phase, wr_data};
    end

    assign entry[k] = stored;
  end

  // READ SIDE HANDSHAKE
  // A core reset or a write side reset (write_flag) starts a four-phase exchange: wait until
  // write_ack is low, so that a late acknowledge of an earlier request is not taken, then raise
  // read_request until write_ack rises, then wait for write_ack to fall. The read side holds
  // throughout and pulses rd_restart when it resumes.
  logic read_release;
  logic flag_sync;
  logic ack_sync;

  sync_cell #(.WIDTH(2)) u_handshake_sync (
    .clk (rd_clk),
    .d   ({write_flag, write_ack}),
    .q   ({flag_sync, ack_sync})
  );

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      read_hold <= 1'b1;
      read_request <= 1'b0;
      read_release <= 1'b0;
      rd_restart <= 1'b0;
    end else begin
      rd_restart <= 1'b0;
      if (!read_hold) begin
        if (flag_sync) begin
          read_hold <= 1'b1;
        end
      end else if (read_release) begin
        if (!ack_sync) begin
          read_hold <= 1'b0;
          read_release <= 1'b0;
          rd_restart <= 1'b1;
        end
      end else if (read_request) begin
        if (ack_sync) begin
          read_request <= 1'b0;
          read_release <= 1'b1;
        end
      end else if (!ack_sync) begin
        read_request <= 1'b1;
      end
    end
  end

  logic hold_next;

  assign hold_next = rd_reset | (read_hold ? ~(read_release & ~ack_sync) : flag_sync);

  // POINTER AND LOCK INTO CORE CLOCK
  logic [PTR_BITS-1:0] write_gray_sync;
  logic                locked_sync;

  sync_cell #(.WIDTH(PTR_BITS)) u_pointer_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  sync_cell #(.WIDTH(1)) u_locked_sync (
    .clk (rd_clk),
    .d   (write_locked),
    .q   (locked_sync)
  );

  // Registered, so the deskew's fault term starts at a flop as well.
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_locked <= 1'b0;
    end else begin
      rd_locked <= locked_sync & ~hold_next;
    end
  end

  // STORAGE READ POINTER
  // The storage read pointer advances when an entry is copied into the skid register, not when
  // the deskew pops it.
  logic [ADDR_BITS-1:0] read_address;
  logic [DEPTH-1:0]     read_select;   // one-hot copy of read_address for the read mux
  logic                 read_phase;
  logic [PTR_BITS-1:0]  read_gray;
  logic [ADDR_BITS-1:0] read_address_next;
  logic                 read_phase_next;
  logic                 overflow_pending;
  logic                 overflow_next;
  logic                 filled;
  logic                 load;

  // filled leaves out rd_reset, which reaches every flop here late. A load in the first cycle of
  // a core reset is harmless because that edge clears the skid and the read pointer.
  assign filled = ~read_hold & ~overflow_pending & (write_gray_sync != read_gray);

  always_comb begin
    if (read_address == LAST_ADDR) begin
      read_address_next = '0;
      read_phase_next = ~read_phase;
    end else begin
      read_address_next = read_address + ADDR_BITS'(1);
      read_phase_next = read_phase;
    end
  end

  // READ MUX
  // An AND-OR on the one-hot select. Its output goes only into the skid entries, so the only
  // path from the lane clock's storage is storage, mux, core register.
  logic [67:0] read_word;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_word = read_word | (entry[k] & {68{read_select[k]}});
    end
  end

  // SKID REGISTER
  // Three entries in core_clk, written in turn from the read mux and read in turn by the deskew.
  // A load depends on skid_count alone, never on this cycle's pop, so the wide entry enables stay
  // off the loop through the deskew. Each entry keeps the phase that it was read with, so the
  // phase check and everything that the deskew decides work from core registers alone.
  localparam int SKID = 3;

  logic [SKID-1:0][67:0] skid;
  logic [SKID-1:0]       skid_phase;       // phase expected for each entry
  logic [SKID-1:0]       skid_write;       // one-hot slot of the next load
  logic [SKID-1:0]       skid_read;        // one-hot slot offered to the deskew, for the data
  logic [1:0]            read_slot;        // the same slot as a number, for the control bits
  logic [SKID-1:0]       skid_rewritten;
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic                  skid_ready;       // skid_count != 0, read side running, no overflow pending
  logic                  skid_clear;
  logic                  head_rewritten;
  logic                  pop;

  assign skid_clear = rd_reset | read_hold | overflow_pending;
  assign load = filled & (skid_count != 2'(SKID));

  // The marker bit and the phase check take the slot from read_slot, because the one-hot copy
  // drives 66 data bits and is slow, and both lie on the deskew's pop decision.
  always_comb begin
    for (int j = 0; j < SKID; j++) begin
      skid_rewritten[j] = skid[j][67] ^ skid_phase[j];
    end
  end

  // read_slot never reaches 3, which reads entry 0 here so that no index passes the end.
  always_comb begin
    case (read_slot)
      2'd1: head_rewritten = skid_rewritten[1];
      2'd2: head_rewritten = skid_rewritten[2];
      default: head_rewritten = skid_rewritten[0];
    endcase
  end

  always_comb begin
    rd_data = '0;
    for (int j = 0; j < SKID; j++) begin
      rd_data[65:0] = rd_data[65:0] | (skid[j][65:0] & {66{skid_read[j]}});
    end
    case (read_slot)
      2'd1: rd_data[66] = skid[1][66];
      2'd2: rd_data[66] = skid[2][66];
      default: rd_data[66] = skid[0][66];
    endcase
  end

  assign rd_valid = skid_ready & ~head_rewritten & ~rd_reset;
  assign pop = rd_pop & rd_valid;

  for (genvar j = 0; j < SKID; j++) begin : g_skid
    always_ff @(posedge rd_clk) begin
      if (load && skid_write[j]) begin
        skid[j] <= read_word;
        skid_phase[j] <= read_phase;
      end
    end
  end

  always_comb begin
    if (skid_clear) begin
      skid_count_next = '0;
    end else begin
      skid_count_next = skid_count + 2'(load) - 2'(pop);
    end
  end

  always_ff @(posedge rd_clk) begin
    skid_count <= skid_count_next;
    if (skid_clear) begin
      skid_write <= SKID'(1);
      skid_read <= SKID'(1);
      read_slot <= '0;
    end else begin
      if (load) begin
        skid_write <= {skid_write[SKID-2:0], skid_write[SKID-1]};
      end
      if (pop) begin
        skid_read <= {skid_read[SKID-2:0], skid_read[SKID-1]};
        read_slot <= (read_slot == 2'(SKID - 1)) ? 2'd0 : read_slot + 2'd1;
      end
    end
  end

  // skid_ready is the registered form of the first three terms of rd_valid, so that the loop
  // through the deskew's pop decision starts at a flop.
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      skid_ready <= 1'b0;
    end else begin
      skid_ready <= (skid_count_next != 2'd0) & ~hold_next & ~overflow_next;
    end
  end

  // OVERFLOW
  // An entry that the writer has rewritten before the copy carries the other phase and is never
  // offered. A rewrite that lands while the copy is taken can leave a mix of old and new bits, so
  // the synchronized write pointer is also compared with the read count of three edges before:
  // such a rewrite shows there as an occupancy above DEPTH two edges after the copy. Either case
  // empties the read side and moves the read pointer to the synchronized write pointer.
  logic [PTR_BITS-1:0]  write_count;
  logic [PTR_BITS-1:0]  read_count;
  logic [PTR_BITS-1:0]  read_count_delay [3];
  logic [PTR_BITS-1:0]  occupancy;
  logic                 write_count_upper;
  logic [ADDR_BITS-1:0] write_count_address;
  logic                 overflow_seen;

  assign write_count = from_gray(write_gray_sync);
  assign read_count = PTR_BITS'(read_phase) * PTR_BITS'(DEPTH) + PTR_BITS'(read_address);
  assign occupancy = (write_count >= read_count_delay[2]) ? (write_count - read_count_delay[2]) : (write_count + PTR_BITS'(2 * DEPTH) - read_count_delay[2]);
  assign write_count_upper = (write_count >= PTR_BITS'(DEPTH));
  assign write_count_address = write_count_upper ? ADDR_BITS'(write_count - PTR_BITS'(DEPTH)) : ADDR_BITS'(write_count);
  assign overflow_seen = (occupancy > PTR_BITS'(DEPTH)) | ((skid_count != 2'd0) & head_rewritten);

  assign overflow_next = ~rd_reset & ~read_hold & overflow_seen & ~overflow_pending;

  always_ff @(posedge rd_clk) begin
    overflow_pending <= overflow_next;
  end

  assign rd_overflow = overflow_pending;

  always_ff @(posedge rd_clk) begin
    if (rd_reset || read_hold) begin
      read_count_delay[0] <= '0;
      read_count_delay[1] <= '0;
      read_count_delay[2] <= '0;
    end else if (overflow_pending) begin
      read_count_delay[0] <= write_count;
      read_count_delay[1] <= write_count;
      read_count_delay[2] <= write_count;
    end else begin
      read_count_delay[0] <= read_count;
      read_count_delay[1] <= read_count_delay[0];
      read_count_delay[2] <= read_count_delay[1];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset || read_hold) begin
      read_address <= '0;
      read_select <= DEPTH'(1);
      read_phase <= 1'b0;
      read_gray <= to_gray(1'b0, '0);
    end else if (overflow_pending) begin
      read_address <= write_count_address;
      read_select <= DEPTH'(1) << write_count_address;
      read_phase <= write_count_upper;
      read_gray <= write_gray_sync;
    end else if (load) begin
      read_address <= read_address_next;
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_phase <= read_phase_next;
      read_gray <= to_gray(read_phase_next, read_address_next);
    end
  end

endmodule
