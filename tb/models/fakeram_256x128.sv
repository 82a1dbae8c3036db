// Behavioural model of the fakeram_256x128 SRAM macro with its LEF pin names.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic [127:0] read_word;
  logic         read_done;

  initial begin
    for (int row = 0; row < 256; row++) begin
      memory[row] = '0;
    end
    read_word = '0;
    read_done = 1'b0;
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_word <= memory[addr_in];
    end
    read_done <= ce_in && !we_in;
  end

  // READ PORT
  // Outside the cycle after a read the output shows the complement of the
  // last word read, so a capture in the wrong cycle gives wrong data.
  assign rd_out = read_done ? read_word : ~read_word;

endmodule
