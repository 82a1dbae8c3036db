// Drop, accept and marker event counters of one link.
module link_counters (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            drop_crc,
  input  logic            drop_sync,
  input  logic            drop_start,
  input  logic            drop_requester,
  input  logic            drop_window,
  input  logic            drop_stale,
  input  logic            drop_duplicate,
  input  logic            drop_aborted,
  input  logic            accept,
  input  logic            lone_marker,
  input  logic            deskew_lost,
  output logic [16*11-1:0] counts        // 16 bits each: drops 0..7, accepted, lone marker, deskew lost
);

  localparam int ACCEPTED = 8;

  logic [10:0] events;

  assign events = {deskew_lost, lone_marker, accept, drop_aborted, drop_duplicate, drop_stale, drop_window, drop_requester, drop_start, drop_sync, drop_crc};

  for (genvar index = 0; index < 11; index++) begin : g_count
    logic [15:0] count;
    logic        hold;

    // The accepted count wraps, every other count saturates.
    if (index == ACCEPTED) begin : g_wrap
      assign hold = 1'b0;
    end else begin : g_saturate
      assign hold = count == 16'hFFFF;
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        count <= 16'd0;
      end else if (events[index] & ~hold) begin
        count <= count + 16'd1;
      end
    end

    assign counts[16*index +: 16] = count;
  end

endmodule
