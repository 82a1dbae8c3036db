// Figures that the rob_rx testbench derives from its clock periods, printed once a run's settings are made.
module bench_figures;
  localparam int KINDS = 5;                              // event kinds of the restart run, 1 to 4 used

  function automatic void figure_real(string name, real value);
    $display("bench figure %s %.12f", name, value);
  endfunction

  function automatic void figure_int(string name, int value);
    $display("bench figure %s %0d", name, value);
  endfunction

  initial begin
    real scale;
    real nominal_ps;
    real watchdog_us;
    int  reset_cycles;
    int  restart_words;

    wait (rob_rx_tb.settings_done);

    // SCALE AND NOMINAL LANE PERIOD
    // BENCH_SCALED marks release 1.4's chain, which derives the lane period, the lane reset and the
    // restart lead from the core period. Release 1.2's bench has them written as constants.
`ifdef BENCH_SCALED
    scale = rob_rx_tb.period_scale;
    nominal_ps = rob_rx_tb.rx_period_ps;
    restart_words = rob_rx_tb.core_restart_words();
`else
    scale = 1.0;
    nominal_ps = rob_rx_tb.RX_PERIOD_PS;
    restart_words = rob_rx_tb.CORE_RESTART_WORDS;
`endif
    watchdog_us = rob_rx_tb.watchdog_us * scale;
    $display("bench figure period_scale_bits %016h", $realtobits(scale));
    figure_real("core_period_ps", rob_rx_tb.core_period_ps);
    figure_real("time_scale", scale);
    figure_real("lane_period_nominal_ps", nominal_ps);
    figure_int("marker_spacing", rob_rx_tb.marker_spacing);

    // PER LANE
    for (int lane = 0; lane < 4; lane++) begin
`ifdef BENCH_SCALED
      reset_cycles = rob_rx_tb.lane_reset_cycles(lane);
`else
      reset_cycles = rob_rx_tb.LANE_RESET_CYCLES;
`endif
      figure_real($sformatf("lane%0d_period_ps", lane), rob_rx_tb.lane_period(lane));
      figure_real($sformatf("lane%0d_block_ps", lane), rob_rx_tb.block_period(lane));
      figure_real($sformatf("lane%0d_phase_ps", lane), rob_rx_tb.lane_phase_ps[lane]);
      figure_int($sformatf("lane%0d_delay_blocks", lane), rob_rx_tb.lane_delay_blocks[lane]);
      figure_int($sformatf("lane%0d_bit_offset", lane), rob_rx_tb.lane_bit_offset[lane]);
      figure_int($sformatf("lane%0d_reset_cycles", lane), reset_cycles);
      figure_real($sformatf("lane%0d_reset_ns", lane), real'(reset_cycles) * rob_rx_tb.lane_period(lane) / 1000.0);
      figure_real($sformatf("lane%0d_deskew_pipeline_ns", lane), rob_rx_tb.deskew_pipeline_ns(lane));
    end

    // RESTART
    figure_real("core_reset_ns", rob_rx_tb.RESET_MIN_NS);
    figure_int("core_restart_words", restart_words);
    for (int kind = 1; kind < KINDS; kind++)
      figure_real($sformatf("deskew_bound_ns_kind%0d", kind), rob_rx_tb.deskew_bound_ns(kind));

    // WATCHDOG
    figure_real("watchdog_us", watchdog_us);

    // Only the settings are read, so the run ends here.
    $display("bench figures done");
    $finish;
  end
endmodule

bind rob_rx_tb bench_figures figures();
