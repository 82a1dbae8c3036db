// Reset synchronizer: asynchronous active-low pin to an active-high reset in the clock's own domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  // Plain flops, so the pin is sampled like any other signal and both edges of reset are synchronous
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n_async;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign reset = ~stage[2];

endmodule
