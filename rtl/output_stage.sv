// Output stage: release FIFO with credits back to the scanner.
module output_stage #(
  parameter int DEPTH = 5
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [575:0] wr_data,
  output logic         credit_return,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [575:0] out_data
);

  // POINTERS
  // One-hot pointers, so the head select is a plain AND-OR and out_ready
  // reaches only the read pointer and the count.
  logic [DEPTH-1:0]           write_slot;
  logic [DEPTH-1:0]           read_slot;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [$clog2(DEPTH+1)-1:0] count_next;
  logic                       not_empty;
  logic                       pop;

  // The flop alone would show a valid entry in the first cycle of a core
  // reset, so the reset also masks out_valid.
  assign out_valid = not_empty & ~core_reset;
  assign pop = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (wr_valid & ~pop) begin
      count_next = count + 1'b1;
    end else if (~wr_valid & pop) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
      not_empty <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (wr_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count_next;
      not_empty <= count_next != '0;
      credit_return <= pop;
    end
  end

  // ENTRIES
  logic [575:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [575:0] stored;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (wr_valid & write_slot[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entry[index] = stored;
  end

  // HEAD SELECT
  always_comb begin
    out_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      out_data = out_data | (entry[index] & {576{read_slot[index]}});
    end
  end

  // ASSERTIONS
  assert property (@(posedge core_clk) disable iff (core_reset) !(wr_valid && count == DEPTH[$clog2(DEPTH+1)-1:0]));

endmodule
