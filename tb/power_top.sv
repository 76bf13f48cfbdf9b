// Runs one bench test on a netlist and records switching activity up to the start or the end of its steady window.
`timescale 1ns/1ps

module power_top;

  snowdon_mcs_tb bench ();

  localparam int GEN_RATE = 2;         // the bench's line-rate generator
  localparam int SETTLE_CYCLES = 240;  // 20 slots before a partial-load window opens

  // STEADY WINDOWS
  // workload: the bench's own measurement window, between its FIGURE workload_start_ns and workload_end_ns
  // idle: the bench's asleep window
  // partial: the four line-rate inputs, from 20 slots after they start until they stop
  string test_name = "workload";
  int partial_cycles = 0;
  logic in_window;

  always @(posedge bench.clk) begin
    if (bench.generator[0] == GEN_RATE) partial_cycles <= partial_cycles + 1;
  end

  always @(*) begin
    case (test_name)
      "idle": in_window = bench.expect_asleep;
      "partial": in_window = bench.generator[0] == GEN_RATE && partial_cycles >= SETTLE_CYCLES;
      default: in_window = bench.measure_slots;
    endcase
  end

  // ACCEPTED RATE
  // Every input that the partial run drives at line rate (one descriptor offered every 18.432 cycles, 48.8 M cells/s
  // at 900 MHz) prints its accepted rate over the window as a FIGURE line, so that the run shows whether its inputs
  // are taken at line rate rather than assuming it.
  localparam real LINE_RATE_CYCLES = 18.432;
  int accepted_at_start [16];
  bit rate_input [16];
  longint copies_at_start;
  int held_at_start;
  longint window_cycles = 0;

  always @(posedge bench.clk) begin
    if (in_window === 1'b1) window_cycles <= window_cycles + 1;
  end

  task automatic open_rates();
    copies_at_start = bench.total_copies;
    held_at_start = bench.outstanding();
    for (int i = 0; i < 16; i++) begin
      accepted_at_start[i] = bench.accepted[i];
      rate_input[i] = bench.generator[i] == GEN_RATE;
    end
  endtask

  task automatic print_rates();
    int count;
    real rate;
    for (int i = 0; i < 16; i++) begin
      if (!rate_input[i]) continue;
      count = bench.accepted[i] - accepted_at_start[i];
      rate = real'(count) / real'(window_cycles);
      $display("FIGURE %s_accepted_per_cycle_input%0d %0.5f", test_name, i, rate);
      $display("input %0d accepted %0d descriptors in %0d cycles, %0.1f%% of the line rate", i, count,
               window_cycles, 100.0 * rate * LINE_RATE_CYCLES);
    end
    // The copies served per slot and the descriptors held in the queues at both ends of the window show whether
    // the scheduler keeps up with what it accepts.
    $display("%s: %0.2f copies served per slot; %0d descriptors held at the window's start, %0d at its end",
             test_name, 12.0 * real'(bench.total_copies - copies_at_start) / real'(window_cycles), held_at_start,
             bench.outstanding());
  endtask

  // ACTIVITY
  // Both runs dump from time 0, one to the window's start and one to its end; the difference is the window.
  string saif_file = "activity.saif";
  string stop_at = "end";
  real start_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("saif=%s", saif_file));
    void'($value$plusargs("stop=%s", stop_at));
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);

    wait (in_window === 1'b1);
    start_ns = $realtime;
    open_rates();
    if (stop_at == "start") begin
      $display("WINDOW %s start %0.3f ns, bench failures %0d", test_name, start_ns, bench.failures);
      $finish;
    end

    wait (in_window !== 1'b1);
    print_rates();
    $display("WINDOW %s start %0.3f ns end %0.3f ns, bench failures %0d", test_name, start_ns, $realtime,
             bench.failures);
    $finish;
  end

  // A window that never opens or closes fails instead of hanging.
  initial begin
    #200000;
    $display("WINDOW %s not closed by 200 us", test_name);
    $fatal(1, "power window time-out");
  end

endmodule
