// CRC-32 register update over a whole number of bytes in one cycle.
module crc32_step #(
  parameter int BYTES = 16
) (
  input  logic [31:0]        crc_in,
  input  logic [8*BYTES-1:0] data,   // first byte in bits 7:0, bit 0 first
  output logic [31:0]        crc_out
);

  localparam int WIDTH = 8 * BYTES;
  localparam logic [31:0] POLY = 32'hEDB88320;

  typedef logic [WIDTH+31:0] term_t;          // {data, crc_in}
  typedef logic [31:0][WIDTH+31:0] matrix_t;

  // TAP MATRIX
  // The serial update is run once on symbols instead of values: state[k] holds
  // the set of inputs whose XOR gives register bit k. Each output bit then
  // becomes one balanced XOR reduction instead of a chain of WIDTH shifts.
  function automatic matrix_t tap_matrix();
    matrix_t state;
    term_t feedback;
    term_t one;
    one = 1;
    for (int k = 0; k < 32; k++) begin
      state[k] = one << k;
    end
    for (int i = 0; i < WIDTH; i++) begin
      feedback = state[0] ^ (one << (32 + i));
      for (int k = 0; k < 31; k++) begin
        state[k] = POLY[k] ? (state[k+1] ^ feedback) : state[k+1];
      end
      state[31] = POLY[31] ? feedback : '0;
    end
    return state;
  endfunction

  localparam matrix_t TAPS = tap_matrix();

  // XOR TREES
  term_t terms;

  assign terms = {data, crc_in};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    assign crc_out[bit_index] = ^(terms & TAPS[bit_index]);
  end

endmodule
