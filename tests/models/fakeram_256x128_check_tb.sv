// Random check of the fakeram_256x128 model against two fakeram_256x64 models side by side.
module fakeram_256x128_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEFAULT_CYCLES = 20000;
  localparam int REPORTED_MISMATCHES = 10;
  localparam int MIN_EVENTS = 100;                       // of each stimulus class
  localparam int LONG_IDLE = 4;                          // cycles

  // MODELS
  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  wire  [127:0] wide_rdata;
  wire  [63:0]  low_rdata;
  wire  [63:0]  high_rdata;

  fakeram_256x128 u_wide (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (wide_rdata)
  );

  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (low_rdata)
  );

  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (high_rdata)
  );

  always #0.5 clk = ~clk;

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED_MISMATCHES)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // STIMULUS CLASSES
  typedef enum int {MIXED, READ_BURST, WRITE_BURST, WRITE_THEN_READ, READ_THEN_IDLE, IDLE_RUN, PHASE_KINDS} phase_t;

  int reads = 0;
  int writes = 0;
  int idle_cycles = 0;
  int read_after_write_same = 0;                         // read of the address written one cycle before
  int back_to_back_reads = 0;
  int back_to_back_writes = 0;
  int write_after_read = 0;
  int long_idle_runs = 0;
  int shown_cycles = 0;                                  // cycles after a read
  int complement_cycles = 0;

  logic       last_ce = 1'b0;
  logic       last_we = 1'b0;
  logic [7:0] last_addr = '0;
  int         idle_length = 0;

  function automatic logic [7:0] pick_address();
    logic [7:0] hot [4] = '{8'h00, 8'h01, 8'h80, 8'hFF};
    if ($urandom_range(1, 0) == 1)
      return hot[$urandom_range(3, 0)];
    return 8'($urandom());
  endfunction

  function automatic logic [127:0] pick_data();
    case ($urandom_range(7, 0))
      0: return '0;
      1: return '1;
      2: return {64{2'b01}};
      3: return {64'h0, $urandom(), $urandom()};
      4: return {$urandom(), $urandom(), 64'h0};
      default: return {$urandom(), $urandom(), $urandom(), $urandom()};
    endcase
  endfunction

  task automatic drive(logic chip_enable, logic write_enable, logic [7:0] address);
    ce = chip_enable;
    we = write_enable;
    addr = address;
    wdata = pick_data();
  endtask

  // Inputs other than ce stay random in idle cycles, since the models must ignore them.
  task automatic drive_idle();
    drive(1'b0, 1'($urandom()), pick_address());
  endtask

  // COMPARISON AND COUNTS
  task automatic check_cycle(int cycle);
    logic [127:0] expected;
    expected = {high_rdata, low_rdata};
    if (wide_rdata !== expected)
      fail($sformatf("cycle %0d: rd_out %h, expected %h (last edge ce %b we %b addr %h)",
                     cycle, wide_rdata, expected, ce, we, addr));
    if (u_low.read_done)
      shown_cycles++;
    else
      complement_cycles++;
  endtask

  task automatic count_access();
    if (ce && !we) begin
      reads++;
      if (last_ce && last_we && last_addr == addr)
        read_after_write_same++;
      if (last_ce && !last_we)
        back_to_back_reads++;
    end
    if (ce && we) begin
      writes++;
      if (last_ce && last_we)
        back_to_back_writes++;
      if (last_ce && !last_we)
        write_after_read++;
    end
    if (!ce) begin
      idle_cycles++;
      idle_length++;
      if (idle_length == LONG_IDLE)
        long_idle_runs++;
    end else begin
      idle_length = 0;
    end
  endtask

  task automatic require(int count, string name);
    if (count < MIN_EVENTS)
      fail($sformatf("stimulus: %0d %s, at least %0d needed", count, name, MIN_EVENTS));
  endtask

  // RUN
  initial begin
    int cycles;
    int cycle;
    phase_t phase;
    int length;
    logic [7:0] address;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = DEFAULT_CYCLES;
    cycle = 0;

    while (cycle < cycles) begin
      phase = phase_t'($urandom_range(PHASE_KINDS - 1, 0));
      length = $urandom_range(16, 1);
      for (int step = 0; step < length; step++) begin
        @(negedge clk);
        check_cycle(cycle);
        last_ce = ce;
        last_we = we;
        last_addr = addr;
        case (phase)
          MIXED: begin
            if ($urandom_range(3, 0) == 0)
              drive_idle();
            else
              drive(1'b1, 1'($urandom()), pick_address());
          end
          READ_BURST:
            drive(1'b1, 1'b0, pick_address());
          WRITE_BURST:
            drive(1'b1, 1'b1, pick_address());
          WRITE_THEN_READ: begin
            if (step % 2 == 0) begin
              address = pick_address();
              drive(1'b1, 1'b1, address);
            end else begin
              drive(1'b1, 1'b0, address);
            end
          end
          READ_THEN_IDLE: begin
            if (step == 0)
              drive(1'b1, 1'b0, pick_address());
            else
              drive_idle();
          end
          default:
            drive_idle();
        endcase
        count_access();
        cycle++;
      end
    end

    @(negedge clk);
    check_cycle(cycle);
    require(reads, "reads");
    require(writes, "writes");
    require(idle_cycles, "idle cycles");
    require(read_after_write_same, "reads of the address written the cycle before");
    require(back_to_back_reads, "back-to-back reads");
    require(back_to_back_writes, "back-to-back writes");
    require(write_after_read, "writes right after a read");
    require(long_idle_runs, "idle runs of four cycles or more");
    require(shown_cycles, "cycles showing a read");
    require(complement_cycles, "cycles showing the complement");

    $display("model check: %0d cycles, %0d reads, %0d writes, %0d idle, %0d reads after a write to the same address",
             cycle, reads, writes, idle_cycles, read_after_write_same);
    $display("model check: %0d back-to-back reads, %0d back-to-back writes, %0d writes after a read, %0d long idle runs",
             back_to_back_reads, back_to_back_writes, write_after_read, long_idle_runs);
    $display("model check: %0d cycles showing a read, %0d showing the complement", shown_cycles, complement_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in the model check", failures);
    $finish;
  end

endmodule
