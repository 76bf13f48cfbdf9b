// Testbench that shows register writes to core addresses other than CONFIG leave the weight units' CONFIG alone.
`timescale 1ns/1ps

module snowdon_mcs_regs_tb;

  localparam int SLOT_CYCLES = 12;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REG_TIMEOUT = 40;             // clk_reg cycles
  localparam int CONFIG_SETTLE = 16;           // clk_reg cycles, above the 12 that the core may take
  localparam int READY_TIMEOUT = 200;          // clk cycles

  // register map
  localparam logic [11:0] ADDR_CONFIG = 12'h001;
  localparam logic [11:0] ADDR_SLOT = 12'h003;
  localparam logic [11:0] ADDR_DROPS = 12'h010;
  localparam logic [11:0] ADDR_HEAD = 12'h100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0012;
  localparam logic [31:0] CONFIG_AGE = 32'h0000_0003;

  // weight contest
  localparam int OLDER = 2;
  localparam int YOUNGER = 3;
  localparam logic [15:0] OLDER_DESTINATION = 16'h0001;
  localparam logic [15:0] YOUNGER_DESTINATION = 16'hFFFF;
  localparam int OFFER_GAP_SLOTS = 5;
  localparam int AGE_GAP_MIN = 4;
  localparam int AGE_GAP_MAX = 6;
  localparam int YOUNGER_AGE_MAX = 16;
  localparam int SETTLE_SLOTS = 4;
  localparam int DECIDE_SLOTS = 4;
  localparam int DRAIN_SLOTS = 20;
  localparam int UNDECIDED = -1;

  // CLOCKS
  real period_ns = 1.111;
  real clk_high_ns = 0.556;
  real clk_low_ns = 0.555;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.2 || period_ns > 100.0) period_ns = 1.111;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The odd offset lets the clk_reg edges drift across the core cycle.
  initial begin
    #1.337;
    forever begin
      clk_reg = 1'b1;
      #2.0 clk_reg = 1'b0;
      #2.0;
    end
  end

  // DUT
  logic          rst_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic [15:0]   desc_valid = '0;
  logic [1023:0] desc_data = '0;
  logic [15:0]   desc_ready;
  logic [15:0]   grant_valid;
  logic [15:0]   grant_last;
  logic [255:0]  grant_ptr;
  logic [255:0]  grant_served;
  logic [79:0]   xbar_sel;
  logic [15:0]   out_bp = 16'hFFFF;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [31:0]   scan_out;

  snowdon_mcs dut (
    .clk          (clk),
    .clk_reg      (clk_reg),
    .rst_n        (rst_n),
    .rst_reg_n    (rst_reg_n),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .grant_valid  (grant_valid),
    .grant_last   (grant_last),
    .grant_ptr    (grant_ptr),
    .grant_served (grant_served),
    .xbar_sel     (xbar_sel),
    .out_bp       (out_bp),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  // RESULTS
  string test_name = "core_writes";
  int failures = 0;
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d problems in test %s", failures, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    failures++;
    $display("FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // GRANT MONITOR
  longint edge_count = 0;
  longint slot_origin = -1;                    // edge count in phase 0 of slot 0
  bit monitor_on = 1'b0;
  logic [15:0] bp_request = 16'hFFFF;
  logic [15:0] bp_next = 16'hFFFF;
  logic [15:0] bp_current = 16'hFFFF;          // sampled at the end of the last phase 11
  logic [15:0] residue [16];
  logic [15:0] pointer_of [16];
  int winner = UNDECIDED;

  always @(posedge clk) edge_count <= edge_count + 1;

  always @(posedge clk) begin
    if (!finished && edge_count > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: still running after %0d clk cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  function automatic int phase_now();
    if (slot_origin < 0 || edge_count < slot_origin) return -1;
    return int'((edge_count - slot_origin) % longint'(SLOT_CYCLES));
  endfunction

  function automatic void check_grants(int phase);
    logic [15:0] taken;
    logic [15:0] served;
    taken = '0;
    if ($isunknown(grant_valid)) begin
      fail($sformatf("grant_valid unknown (%b)", grant_valid));
      return;
    end
    if (grant_valid == 16'd0) return;
    if (phase != 9) fail($sformatf("grant_valid %h in phase %0d", grant_valid, phase));
    for (int i = 0; i < 16; i++) begin
      if (!grant_valid[i]) continue;
      served = grant_served[16 * i +: 16];
      if (residue[i] == 16'd0) begin
        fail($sformatf("input %0d granted (served %h) with no descriptor outstanding", i, served));
        continue;
      end
      if ($isunknown(served) || $isunknown(grant_last[i])) begin
        fail($sformatf("input %0d granted with unknown fields", i));
        continue;
      end
      if (grant_ptr[16 * i +: 16] !== pointer_of[i]) begin
        fail($sformatf("input %0d grant pointer %h, expected %h", i, grant_ptr[16 * i +: 16], pointer_of[i]));
      end
      if (served == 16'd0) fail($sformatf("input %0d granted with no output served", i));
      if ((served & ~residue[i]) != 16'd0) begin
        fail($sformatf("input %0d served %h outside its residue %h", i, served, residue[i]));
      end
      if ((served & bp_current) != 16'd0) begin
        fail($sformatf("input %0d served %h under backpressure %h", i, served, bp_current));
      end
      if ((served & taken) != 16'd0) fail($sformatf("outputs %h served twice in one slot", served & taken));
      taken = taken | served;
      residue[i] = residue[i] & ~served;
      if (grant_last[i] != (residue[i] == 16'd0)) begin
        fail($sformatf("input %0d grant_last %b with residue %h left", i, grant_last[i], residue[i]));
      end
      // Opening every output right after the contest slot lets the next slot drain both heads.
      if (served[0] && winner == UNDECIDED) begin
        winner = i;
        bp_request = 16'h0000;
      end
    end
  endfunction

  // The monitor alone drives out_bp, so the value recorded for phase 11 is the one the block samples.
  always @(negedge clk) begin
    int phase;
    phase = phase_now();
    if (phase == 0) bp_current = bp_next;
    if (monitor_on && !finished) check_grants(phase);
    out_bp = bp_request;
    if (phase == 11) bp_next = out_bp;
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    waited = 0;
    read_data = '0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h after %0d clk_reg cycles", address, REG_TIMEOUT));
    else read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, data);
    if (data !== expected) fail($sformatf("%s: address %h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic settle();
    repeat (CONFIG_SETTLE) @(negedge clk_reg);
  endtask

  // DESCRIPTORS
  logic [15:0] next_pointer = 16'h0100;

  function automatic logic [63:0] make_descriptor(logic [15:0] pointer, logic [15:0] destination);
    logic [63:0] data;
    data = {1'b0, 7'd0, 8'd0, 16'd0, destination, pointer};
    data[63] = ^data[62:0];
    return data;
  endfunction

  // Returns the edge count of the transfer edge.
  task automatic offer(input int port, input logic [63:0] data, output longint transfer_edge);
    int waited;
    waited = 0;
    transfer_edge = -1;
    @(negedge clk);
    desc_valid[port] = 1'b1;
    desc_data[64 * port +: 64] = data;
    while (desc_ready[port] !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (desc_ready[port] !== 1'b1) fail($sformatf("input %0d not ready after %0d cycles", port, READY_TIMEOUT));
    else transfer_edge = edge_count + 1;
    @(negedge clk);
    desc_valid[port] = 1'b0;
    desc_data[64 * port +: 64] = '0;
  endtask

  // WEIGHT CONTEST
  // Both heads are alone in their class, so length is 0. With the younger head a slots old and the older a + d:
  // CONFIG 0x12 sets 4(a + d) + 2 against 4a + 32, so the younger wins while 4d + 2 < 32 (d up to 7).
  // CONFIG 0x03 sets 8(a + d) + 1 against 8a + 16, so the older wins once 8d + 1 > 16 (d from 2).
  logic [31:0] core_config = CONFIG_RESET;

  function automatic int weight_of(logic [31:0] setting, int age, int length, int fanout);
    int weight;
    if (age >= 255) return 1023;
    weight = (age << setting[1:0]) + (length << setting[3:2]) + (fanout << setting[5:4]);
    return (weight > 1023) ? 1023 : weight;
  endfunction

  // Winner over every age gap that the offer timing allows, or UNDECIDED when the gap matters.
  function automatic int expected_winner(logic [31:0] setting);
    int found;
    int older_weight;
    int younger_weight;
    int this_winner;
    found = UNDECIDED;
    for (int gap = AGE_GAP_MIN; gap <= AGE_GAP_MAX; gap++) begin
      for (int age = 0; age <= YOUNGER_AGE_MAX; age++) begin
        older_weight = weight_of(setting, age + gap, 0, $countones(OLDER_DESTINATION));
        younger_weight = weight_of(setting, age, 0, $countones(YOUNGER_DESTINATION));
        if (older_weight == younger_weight) return UNDECIDED;
        this_winner = (older_weight > younger_weight) ? OLDER : YOUNGER;
        if (found != UNDECIDED && found != this_winner) return UNDECIDED;
        found = this_winner;
      end
    end
    return found;
  endfunction

  function automatic string role(int port);
    return (port == OLDER) ? "older" : "younger";
  endfunction

  task automatic contest(input string what, input int expected);
    longint older_edge;
    longint younger_edge;
    longint gap_cycles;
    longint deadline;

    if (expected_winner(core_config) != expected) begin
      fail($sformatf("%s: weights under CONFIG %h do not give the %s head the win", what, core_config,
                     role(expected)));
    end

    // both heads under full backpressure
    bp_request = 16'hFFFF;
    winner = UNDECIDED;
    residue[OLDER] = OLDER_DESTINATION;
    pointer_of[OLDER] = next_pointer;
    residue[YOUNGER] = YOUNGER_DESTINATION;
    pointer_of[YOUNGER] = next_pointer + 16'd1;
    next_pointer = next_pointer + 16'd2;
    offer(OLDER, make_descriptor(pointer_of[OLDER], OLDER_DESTINATION), older_edge);
    repeat (OFFER_GAP_SLOTS * SLOT_CYCLES - 1) @(negedge clk);
    offer(YOUNGER, make_descriptor(pointer_of[YOUNGER], YOUNGER_DESTINATION), younger_edge);
    gap_cycles = younger_edge - older_edge;
    if (gap_cycles < AGE_GAP_MIN * SLOT_CYCLES || gap_cycles > AGE_GAP_MAX * SLOT_CYCLES) begin
      fail($sformatf("%s: transfers %0d cycles apart, outside %0d to %0d slots", what, gap_cycles, AGE_GAP_MIN,
                     AGE_GAP_MAX));
    end
    repeat (SETTLE_SLOTS * SLOT_CYCLES) @(negedge clk);

    // open output 0
    bp_request = 16'hFFFE;
    deadline = edge_count + DECIDE_SLOTS * SLOT_CYCLES;
    while (winner == UNDECIDED && edge_count < deadline) @(negedge clk);
    if (winner == UNDECIDED) begin
      fail($sformatf("%s: output 0 not granted within %0d slots", what, DECIDE_SLOTS));
      bp_request = 16'h0000;
    end else if (winner != expected) begin
      fail($sformatf("%s: input %0d (%s) won output 0, expected input %0d (%s)", what, winner, role(winner),
                     expected, role(expected)));
    end else begin
      $display("%s: input %0d (%s) won output 0, transfers %0d cycles apart", what, winner, role(winner),
               gap_cycles);
    end

    // drain
    deadline = edge_count + DRAIN_SLOTS * SLOT_CYCLES;
    while ((residue[OLDER] != 16'd0 || residue[YOUNGER] != 16'd0) && edge_count < deadline) @(negedge clk);
    if (residue[OLDER] != 16'd0 || residue[YOUNGER] != 16'd0) begin
      fail($sformatf("%s: residues %h and %h left after %0d slots", what, residue[OLDER], residue[YOUNGER],
                     DRAIN_SLOTS));
      residue[OLDER] = 16'd0;
      residue[YOUNGER] = 16'd0;
    end
  endtask

  // TESTS
  task automatic test_core_writes();
    contest("step 1, reset CONFIG", YOUNGER);

    reg_write(ADDR_DROPS + 12'd2, CONFIG_AGE);
    settle();
    contest("step 2, DROPS 2 written with 0x03", YOUNGER);
    reg_expect(ADDR_DROPS + 12'd2, 32'd0, "DROPS 2 after its write");
    reg_expect(ADDR_CONFIG, core_config, "CONFIG after a DROPS write");

    reg_write(ADDR_SLOT, CONFIG_AGE);
    settle();
    contest("step 3, SLOT written with 0x03", YOUNGER);
    reg_expect(ADDR_CONFIG, core_config, "CONFIG after a SLOT write");

    reg_write(ADDR_HEAD, CONFIG_AGE);
    settle();
    contest("step 4, HEAD word written with 0x03", YOUNGER);
    reg_expect(ADDR_CONFIG, core_config, "CONFIG after a HEAD write");

    reg_write(ADDR_CONFIG, CONFIG_AGE);
    core_config = CONFIG_AGE;
    reg_expect(ADDR_CONFIG, CONFIG_AGE, "CONFIG after its write");
    settle();
    contest("step 5, CONFIG 0x03", OLDER);

    reg_write(ADDR_DROPS + 12'd2, CONFIG_RESET);
    reg_write(ADDR_SLOT, CONFIG_RESET);
    reg_write(ADDR_HEAD, CONFIG_RESET);
    settle();
    contest("step 6, DROPS 2, SLOT and HEAD written with 0x12", OLDER);
    reg_expect(ADDR_CONFIG, core_config, "CONFIG after DROPS, SLOT and HEAD writes");

    reg_write(ADDR_CONFIG, CONFIG_RESET);
    core_config = CONFIG_RESET;
    settle();
    contest("step 7, CONFIG 0x12", YOUNGER);
  endtask

  // START-UP
  // Both resets are held for 16 clk cycles, over the three clk_reg cycles that rst_reg_n needs.
  task automatic start_up();
    repeat (16) @(negedge clk);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    slot_origin = edge_count + 3;
    monitor_on = 1'b1;
  endtask

  // MAIN
  initial begin
    for (int i = 0; i < 16; i++) begin
      residue[i] = '0;
      pointer_of[i] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "core_writes": test_core_writes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
