// Self-checking top-level testbench of the multicast cell scheduler.
`timescale 1ns/1ps

module snowdon_mcs_tb;

  import mcs_pkg::NUM_CLASSES;

  localparam int INPUTS = 16;
  localparam int OUTPUTS = 16;
  localparam int SLOT_CYCLES = 12;
  localparam int DEPTH = 128 / NUM_CLASSES;
  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(NUM_CLASSES)};
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0012;
  localparam int MAX_FAILURES = 20;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_SLOT = 12'h003;
  localparam logic [11:0] ADDR_DROPS = 12'h010;
  localparam logic [11:0] ADDR_HEAD = 12'h100;

  // traffic generators
  localparam int GEN_OFF = 0;
  localparam int GEN_SATURATE = 1;
  localparam int GEN_RATE = 2;
  localparam int GEN_RANDOM = 3;

  // destination choices
  localparam int DIST_UNIFORM = 0;
  localparam int DIST_SELF = 1;
  localparam int DIST_SMALL = 2;
  localparam int DIST_FIXED = 3;

  // backpressure drive
  localparam int BP_PLAN = 0;
  localparam int BP_RANDOM = 1;

  // register access states
  localparam int REG_IDLE = 0;
  localparam int REG_WAIT = 1;
  localparam int REG_CLOSE = 2;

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

  // The register clock starts at an odd offset, so its edges drift across the core cycle.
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
  logic [15:0]   out_bp = '0;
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
  string test_name = "workload";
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
    if (failures <= MAX_FAILURES) $display("FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (failures >= MAX_FAILURES) finish_run();
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run reproducible whatever the simulator does with $urandom.
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % 32'(limit));
  endfunction

  // FANOUT CLASSES
  int class_low [8];

  function automatic void set_class_table();
    for (int c = 0; c < 8; c++) class_low[c] = 17;
    case (NUM_CLASSES)
      3: begin
        class_low[0] = 1; class_low[1] = 2; class_low[2] = 8;
      end
      5: begin
        class_low[0] = 1; class_low[1] = 2; class_low[2] = 4; class_low[3] = 8; class_low[4] = 12;
      end
      6: begin
        class_low[0] = 1; class_low[1] = 2; class_low[2] = 3; class_low[3] = 4; class_low[4] = 8;
        class_low[5] = 12;
      end
      default: begin
        class_low[0] = 1; class_low[1] = 2; class_low[2] = 4; class_low[3] = 8;
      end
    endcase
  endfunction

  function automatic int class_of(logic [15:0] destination);
    int fanout;
    int found;
    fanout = $countones(destination);
    found = -1;
    for (int c = 0; c < NUM_CLASSES; c++) if (class_low[c] <= fanout) found = c;
    return found;
  endfunction

  function automatic int class_high(int class_index);
    return (class_index == NUM_CLASSES - 1) ? 16 : class_low[class_index + 1] - 1;
  endfunction

  // DESCRIPTORS
  function automatic logic [15:0] bitmap_of_fanout(int fanout, logic [15:0] allowed);
    logic [15:0] bits;
    int placed;
    int output_index;
    bits = '0;
    placed = 0;
    while (placed < fanout && placed < $countones(allowed)) begin
      output_index = random_below(OUTPUTS);
      if (allowed[output_index] && !bits[output_index]) begin
        bits[output_index] = 1'b1;
        placed++;
      end
    end
    return bits;
  endfunction

  function automatic logic [15:0] uniform_bitmap();
    logic [31:0] word;
    do begin
      word = random_word();
    end while (word[15:0] == 16'd0);
    return word[15:0];
  endfunction

  function automatic logic [15:0] bitmap_of_class(int class_index);
    int fanout;
    fanout = class_low[class_index] + random_below(class_high(class_index) - class_low[class_index] + 1);
    return bitmap_of_fanout(fanout, 16'hFFFF);
  endfunction

  function automatic logic [63:0] make_descriptor(logic [15:0] pointer, logic [15:0] destination, bit bad_parity);
    logic [63:0] data;
    logic [31:0] word;
    word = random_word();
    data = {1'b0, 7'd0, word[23:16], word[15:0], destination, pointer};
    data[63] = ^data[62:0];
    if (bad_parity) data[63] = ~data[63];
    return data;
  endfunction

  // SOURCES
  typedef struct {
    logic [63:0] data;
    longint      at_cycle;
  } offer_t;

  offer_t offers [INPUTS][$];
  int generator [INPUTS];
  int distribution [INPUTS];
  real rate_next [INPUTS];
  real rate_cycles = 18.432;
  int burst_left [INPUTS];
  int gap_left [INPUTS];
  int burst_per_mille [INPUTS];
  int parity_per_mille = 0;
  int empty_per_mille = 0;
  logic [11:0] sequence_number [INPUTS];
  logic [15:0] fixed_destination [INPUTS];

  function automatic logic [15:0] next_pointer(int input_index);
    logic [15:0] pointer;
    pointer = {4'(input_index), sequence_number[input_index]};
    sequence_number[input_index] = sequence_number[input_index] + 12'd1;
    return pointer;
  endfunction

  function automatic void offer(int input_index, logic [63:0] data, longint at_cycle);
    offer_t entry;
    entry.data = data;
    entry.at_cycle = at_cycle;
    offers[input_index].push_back(entry);
  endfunction

  function automatic void offer_new(int input_index, logic [15:0] destination, bit bad_parity, longint at_cycle);
    offer(input_index, make_descriptor(next_pointer(input_index), destination, bad_parity), at_cycle);
  endfunction

  function automatic void generate_one(int input_index, longint now);
    logic [15:0] destination;
    bit bad_parity;
    case (distribution[input_index])
      DIST_SELF: destination = 16'd1 << input_index;
      DIST_SMALL: destination = bitmap_of_fanout(1 + random_below(3), 16'hFFFF);
      DIST_FIXED: destination = fixed_destination[input_index];
      default: destination = uniform_bitmap();
    endcase
    bad_parity = 1'b0;
    if (random_below(1000) < empty_per_mille) destination = 16'd0;
    else if (random_below(1000) < parity_per_mille) bad_parity = 1'b1;
    offer_new(input_index, destination, bad_parity, now);
  endfunction

  function automatic void run_generators(longint now);
    for (int i = 0; i < INPUTS; i++) begin
      case (generator[i])
        GEN_SATURATE: if (offers[i].size() == 0) generate_one(i, now);
        GEN_RATE: begin
          while (rate_next[i] <= real'(now)) begin
            generate_one(i, now);
            rate_next[i] = rate_next[i] + rate_cycles;
          end
        end
        GEN_RANDOM: begin
          if (burst_left[i] > 0) begin
            burst_left[i]--;
            if (offers[i].size() < 2 && random_below(1000) < burst_per_mille[i]) generate_one(i, now);
          end else if (gap_left[i] > 0) begin
            gap_left[i]--;
          end else begin
            burst_left[i] = 12 + random_below(240);
            gap_left[i] = random_below(160);
          end
        end
        default: ;
      endcase
    end
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [15:0] pointer;
    logic [15:0] destination;
    logic [15:0] remaining;
    int          class_index;
    bit          stamp_known;
    logic [15:0] stamp;
  } entry_t;

  entry_t book [INPUTS][$];
  int accepted [INPUTS];
  int parity_drops [INPUTS];
  int empty_drops [INPUTS];
  longint last_grant_cycle [INPUTS];
  longint total_accepted = 0;
  longint total_finished = 0;
  longint total_grants = 0;
  longint total_copies = 0;
  longint total_forgotten = 0;
  bit predict_stamps = 1'b0;

  function automatic int find_entry(int input_index, logic [15:0] pointer);
    for (int k = 0; k < book[input_index].size(); k++) begin
      if (book[input_index][k].pointer == pointer) return k;
    end
    return -1;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int i = 0; i < INPUTS; i++) total += book[i].size();
    return total;
  endfunction

  function automatic int waiting_offers();
    int total;
    total = 0;
    for (int i = 0; i < INPUTS; i++) total += offers[i].size();
    return total;
  endfunction

  function automatic void forget_all();
    for (int i = 0; i < INPUTS; i++) begin
      total_forgotten += book[i].size();
      book[i].delete();
      parity_drops[i] = 0;
      empty_drops[i] = 0;
    end
  endfunction

  // SLOT TIMING
  longint cycle = 0;           // rising edges of clk seen so far; cycle n runs from edge n to edge n+1
  longint cycle_now = 0;       // cycle handled by the last falling edge
  longint origin = -1;         // phase 0 of slot 0, or -1 while the core is in reset
  longint reset_edge = 1;      // edge that sampled rst_n low
  // Grant fields and selects are judged zero one edge after the valid bits. A core reset that finds the root
  // clock stopped reaches the grant port registers one edge late, as at power-up, and they hold the last grant.
  longint fields_quiet_edge = 5;
  bit rst_n_request = 1'b0;
  event cycle_done;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int phase_of(longint n);
    longint offset;
    if (origin < 0) return -1;
    offset = (n - origin) % SLOT_CYCLES;
    if (offset < 0) offset += SLOT_CYCLES;
    return int'(offset);
  endfunction

  function automatic longint slot_of(longint n);
    if (origin < 0) return -1;
    if (n >= origin) return (n - origin) / SLOT_CYCLES;
    return -((origin - n + SLOT_CYCLES - 1) / SLOT_CYCLES);
  endfunction

  function automatic longint cycle_of(longint slot, int phase);
    return origin + slot * SLOT_CYCLES + phase;
  endfunction

  function automatic longint next_cycle_with_phase(longint after, int phase);
    longint n;
    n = after + 1;
    while (phase_of(n) != phase) n++;
    return n;
  endfunction

  // Two-way shifting priority of an input in a slot.
  function automatic int input_priority(int input_index, longint slot);
    int rotated;
    rotated = (input_index - int'(slot % 16) + 16) % 16;
    return ((slot / 16) % 2 == 0) ? rotated : 15 - rotated;
  endfunction

  function automatic longint next_top_priority_slot(int input_index, longint from_slot);
    longint slot;
    slot = from_slot;
    while (input_priority(input_index, slot) != 15) slot++;
    return slot;
  endfunction

  // desc_ready clears at the second edge after the edge that samples rst_n low, grants and selects at the third.
  function automatic bit core_quiet(longint n, int edges);
    return n >= reset_edge + edges && (origin < 0 || n < origin);
  endfunction

  // BACKPRESSURE
  typedef struct {
    longint      slot;
    logic [15:0] mask;
  } bp_step_t;

  bp_step_t bp_plan [$];
  int bp_mode = BP_PLAN;
  logic [15:0] bp_mask_now = '0;
  logic [15:0] bp_next = '0;       // driven at the edge that ends phase 11
  logic [15:0] bp_current = '0;    // in force for the current slot
  int bp_set_per_mille = 0;
  int bp_clear_per_mille = 0;

  function automatic void plan_bp(longint slot, logic [15:0] mask);
    bp_step_t step;
    step.slot = slot;
    step.mask = mask;
    bp_plan.push_back(step);
  endfunction

  function automatic logic [15:0] drive_bp(longint n);
    logic [15:0] value;
    if (bp_mode == BP_RANDOM) begin
      value = out_bp;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (value[o] && random_below(1000) < bp_clear_per_mille) value[o] = 1'b0;
        else if (!value[o] && random_below(1000) < bp_set_per_mille) value[o] = 1'b1;
      end
      return value;
    end
    if (origin >= 0) begin
      while (bp_plan.size() > 0 && bp_plan[0].slot <= slot_of(n) + 1) begin
        bp_mask_now = bp_plan[0].mask;
        void'(bp_plan.pop_front());
      end
    end
    return bp_mask_now;
  endfunction

  // GRANT AND CROSSBAR CHECKS
  logic [79:0] xbar_hold = '0;
  bit xbar_hold_valid = 1'b0;
  bit expect_asleep = 1'b0;
  bit measure_slots = 1'b0;
  longint measure_last = -1;
  longint measure_gap_max = 0;
  longint measure_grant_slots = 0;
  longint measure_copies = 0;
  longint all_inputs_slots = 0;
  logic [15:0] sampled_ready = '0;
  logic [527:0] grant_fields_hold = '0;
  bit grant_fields_known = 1'b0;
  bit granted_since_reset = 1'b0;

  // expected grants of a replayed case
  typedef struct {
    longint      slot;
    int          input_index;
    logic [15:0] pointer;
    logic [15:0] served;
    bit          last;
  } expected_grant_t;

  expected_grant_t case_grants [$];
  bit case_active = 1'b0;
  longint case_start = 0;
  longint case_end = 0;

  function automatic logic [79:0] xbar_valid_bits(logic [79:0] value);
    logic [79:0] mask;
    mask = '0;
    for (int o = 0; o < OUTPUTS; o++) mask[5 * o + 4] = value[5 * o + 4];
    return mask;
  endfunction

  function automatic void check_case_grants(longint slot);
    bit matched [INPUTS];
    int input_index;
    for (int i = 0; i < INPUTS; i++) matched[i] = 1'b0;
    if (slot < case_start && grant_valid != 16'd0) fail($sformatf("grant in slot %0d before the case starts", slot));
    if (slot < case_start || slot > case_end) return;
    for (int k = 0; k < case_grants.size(); k++) begin
      if (case_grants[k].slot == slot) begin
        input_index = case_grants[k].input_index;
        matched[input_index] = 1'b1;
        if (!grant_valid[input_index]) begin
          fail($sformatf("slot %0d: expected grant of input %0d (pointer %h) missing", slot, input_index,
                         case_grants[k].pointer));
        end else if (grant_ptr[16 * input_index +: 16] != case_grants[k].pointer ||
                     grant_served[16 * input_index +: 16] != case_grants[k].served ||
                     grant_last[input_index] != case_grants[k].last) begin
          fail($sformatf("slot %0d input %0d: grant %h/%h/%0d, expected %h/%h/%0d", slot, input_index,
                         grant_ptr[16 * input_index +: 16], grant_served[16 * input_index +: 16],
                         grant_last[input_index], case_grants[k].pointer, case_grants[k].served,
                         case_grants[k].last));
        end
      end
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (grant_valid[i] && !matched[i]) begin
        fail($sformatf("slot %0d: unexpected grant of input %0d (pointer %h served %h)", slot, i,
                       grant_ptr[16 * i +: 16], grant_served[16 * i +: 16]));
      end
    end
  endfunction

  function automatic void check_grants(longint n);
    logic [15:0] used;
    logic [15:0] pointer;
    logic [15:0] served;
    logic [15:0] remaining;
    logic [79:0] expected;
    longint slot;
    int index;
    int copies;
    used = '0;
    expected = '0;
    copies = 0;
    slot = slot_of(n);
    if (case_active) check_case_grants(slot);
    for (int i = 0; i < INPUTS; i++) begin
      if (!grant_valid[i]) continue;
      pointer = grant_ptr[16 * i +: 16];
      served = grant_served[16 * i +: 16];
      index = find_entry(i, pointer);
      if (index < 0) begin
        fail($sformatf("slot %0d: input %0d granted pointer %h, which is not outstanding", slot, i, pointer));
        continue;
      end
      remaining = book[i][index].remaining;
      if (served == 16'd0) fail($sformatf("slot %0d: input %0d granted with an empty served bitmap", slot, i));
      if ((served & ~remaining) != 16'd0) begin
        fail($sformatf("slot %0d: input %0d pointer %h served %h outside its remaining %h", slot, i, pointer,
                       served, remaining));
      end
      if ((served & bp_current) != 16'd0) begin
        fail($sformatf("slot %0d: input %0d served %h on backpressured outputs %h", slot, i, served,
                       bp_current));
      end
      if ((served & used) != 16'd0) begin
        fail($sformatf("slot %0d: outputs %h granted to two inputs", slot, served & used));
      end
      for (int k = 0; k < index; k++) begin
        if (book[i][k].class_index == book[i][index].class_index) begin
          fail($sformatf("slot %0d: input %0d class %0d granted pointer %h ahead of older %h", slot, i,
                         book[i][index].class_index, pointer, book[i][k].pointer));
          break;
        end
      end
      remaining = remaining & ~served;
      if (grant_last[i] != (remaining == 16'd0)) begin
        fail($sformatf("slot %0d: input %0d pointer %h grant_last %0d with remaining %h", slot, i, pointer,
                       grant_last[i], remaining));
      end
      used = used | served;
      copies += $countones(served);
      for (int o = 0; o < OUTPUTS; o++) begin
        if (served[o]) expected[5 * o +: 5] = {1'b1, 4'(i)};
      end
      total_grants++;
      last_grant_cycle[i] = n;
      if (remaining == 16'd0) begin
        book[i].delete(index);
        total_finished++;
      end else begin
        book[i][index].remaining = remaining;
      end
    end
    total_copies += copies;
    if (grant_valid == 16'hFFFF) all_inputs_slots++;
    if (grant_valid != 16'd0) granted_since_reset = 1'b1;
    if (!granted_since_reset && xbar_sel != '0) fail($sformatf("slot %0d: xbar_sel %h before the first grant", slot,
                                                               xbar_sel));

    for (int o = 0; o < OUTPUTS; o++) begin
      if (xbar_sel[5 * o + 4] != expected[5 * o + 4]) begin
        fail($sformatf("slot %0d: xbar_sel valid of output %0d is %0d, served says %0d", slot, o,
                       xbar_sel[5 * o + 4], expected[5 * o + 4]));
      end else if (expected[5 * o + 4] && xbar_sel[5 * o +: 4] != expected[5 * o +: 4]) begin
        fail($sformatf("slot %0d: xbar_sel of output %0d selects input %0d, granted to %0d", slot, o,
                       xbar_sel[5 * o +: 4], expected[5 * o +: 4]));
      end
    end
    xbar_hold = xbar_sel;
    xbar_hold_valid = 1'b1;

    if (measure_slots && grant_valid != 16'd0) begin
      if (measure_last >= 0 && n - measure_last > measure_gap_max) measure_gap_max = n - measure_last;
      measure_last = n;
      measure_grant_slots++;
      measure_copies += copies;
    end
  endfunction

  // ACCEPTANCE
  function automatic void accept(int input_index, longint n);
    logic [63:0] data;
    entry_t entry;
    int phase;
    data = desc_data[64 * input_index +: 64];
    void'(offers[input_index].pop_front());
    accepted[input_index]++;
    total_accepted++;
    if (^data) begin
      if (parity_drops[input_index] < 65535) parity_drops[input_index]++;
      return;
    end
    if (data[31:16] == 16'd0) begin
      if (empty_drops[input_index] < 65535) empty_drops[input_index]++;
      return;
    end
    phase = phase_of(n);
    entry.pointer = data[15:0];
    entry.destination = data[31:16];
    entry.remaining = data[31:16];
    entry.class_index = class_of(data[31:16]);
    // Valid only for a direct load into an empty head with empty capture and hold registers.
    entry.stamp_known = predict_stamps;
    entry.stamp = 16'(slot_of(n) + ((phase <= 9) ? 0 : 1));
    book[input_index].push_back(entry);
  endfunction

  // CORE CYCLE
  // Every falling edge of clk samples the outputs, checks them and drives the inputs for the next rising edge.
  task automatic core_cycle();
    longint n;
    int phase;
    logic [15:0] bp_value;
    logic [32:0] fields;
    n = cycle;
    cycle_now = n;

    if (!rst_n && n == reset_edge + 3) begin
      forget_all();
      origin = -1;
      xbar_hold_valid = 1'b0;
      grant_fields_hold = '0;
      grant_fields_known = 1'b1;
      granted_since_reset = 1'b0;
    end
    phase = phase_of(n);

    if (core_quiet(n, 2) && desc_ready != 16'd0) begin
      fail($sformatf("desc_ready %h in cycle %0d after rst_n was sampled low", desc_ready, n - reset_edge));
    end
    if (core_quiet(n, 3)) begin
      if (grant_valid != 16'd0) begin
        fail($sformatf("grant_valid %h in cycle %0d after rst_n was sampled low", grant_valid, n - reset_edge));
      end
      if (xbar_valid_bits(xbar_sel) != '0) begin
        fail($sformatf("xbar_sel valid in cycle %0d after rst_n was sampled low", n - reset_edge));
      end
      if (n >= fields_quiet_edge) begin
        if (grant_last != 16'd0 || grant_ptr != '0 || grant_served != '0) begin
          fail($sformatf("grant fields not zero in cycle %0d after rst_n was sampled low", n - reset_edge));
        end
        if (xbar_sel != '0) fail($sformatf("xbar_sel %h in cycle %0d after rst_n was sampled low", xbar_sel,
                                           n - reset_edge));
      end
    end else if (origin >= 0 && n >= origin) begin
      // Pointer, served and last hold from one grant of an input to its next.
      for (int i = 0; i < INPUTS; i++) begin
        fields = {grant_last[i], grant_ptr[16 * i +: 16], grant_served[16 * i +: 16]};
        if (grant_fields_known && !(phase == 9 && grant_valid[i]) && fields != grant_fields_hold[33 * i +: 33]) begin
          fail($sformatf("grant fields of input %0d changed in phase %0d without a grant", i, phase));
        end
        grant_fields_hold[33 * i +: 33] = fields;
      end
      grant_fields_known = 1'b1;
      if (phase == 9) begin
        check_grants(n);
      end else begin
        if (grant_valid != 16'd0) fail($sformatf("grant_valid %h in phase %0d", grant_valid, phase));
        if (xbar_hold_valid) begin
          if (xbar_sel != xbar_hold) fail($sformatf("xbar_sel changed in phase %0d", phase));
        end else if (xbar_sel != '0) begin
          fail($sformatf("xbar_sel %h before the first grant slot", xbar_sel));
        end
      end
    end
    if (expect_asleep && desc_ready != 16'd0) fail($sformatf("desc_ready %h while idle", desc_ready));
    if (phase == 0) bp_current = bp_next;
    sampled_ready = desc_ready;

    if (rst_n != rst_n_request) begin
      if (!rst_n_request) begin
        reset_edge = n + 1;
        fields_quiet_edge = reset_edge + 4;
      end else begin
        origin = n + 3;
        bp_next = '0;
        bp_current = '0;
      end
      rst_n = rst_n_request;
    end
    phase = phase_of(n);

    bp_value = drive_bp(n);
    out_bp = bp_value;
    if (phase == 11) bp_next = bp_value;

    run_generators(n);
    for (int i = 0; i < INPUTS; i++) begin
      if (offers[i].size() > 0 && offers[i][0].at_cycle <= n) begin
        desc_valid[i] = 1'b1;
        desc_data[64 * i +: 64] = offers[i][0].data;
      end else begin
        desc_valid[i] = 1'b0;
      end
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (desc_valid[i] && desc_ready[i]) accept(i, n);
    end
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      core_cycle();
      -> cycle_done;
    end
  end

  // REGISTER PORT
  longint reg_cycle = 0;
  longint reg_reset_edge = 1;
  longint reg_release_edge = -1;
  longint reg_tolerate_until = 2;     // outputs are not judged before the register reset has acted
  bit rst_reg_n_request = 1'b0;
  int reg_state = REG_IDLE;
  int reg_waited = 0;
  bit reg_pending = 1'b0;
  bit reg_abort = 1'b0;
  bit pending_write = 1'b0;
  logic [11:0] pending_address = '0;
  logic [31:0] pending_data = '0;
  logic [31:0] reg_result = '0;
  longint reg_issued = 0;
  longint reg_completed = 0;
  longint reg_start_slot = 0;
  longint reg_end_slot = 0;

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  function automatic bit reg_quiet(longint rc);
    return rc >= reg_reset_edge + 2 && (reg_release_edge < reg_reset_edge || rc < reg_release_edge + 2);
  endfunction

  function automatic longint core_slot_now();
    longint slot;
    slot = slot_of(cycle);
    return (slot < 0) ? 0 : slot;
  endfunction

  task automatic reg_cycle_step();
    longint rc;
    rc = reg_cycle;
    if (reg_ack && reg_quiet(rc)) fail("reg_ack during register reset");
    case (reg_state)
      REG_WAIT: begin
        if (reg_abort) begin
          reg_req = 1'b0;
          reg_state = REG_IDLE;
          reg_abort = 1'b0;
          reg_tolerate_until = rc + 2;
          reg_completed++;
        end else if (reg_ack) begin
          reg_result = reg_rdata;
          reg_end_slot = core_slot_now();
          reg_state = REG_CLOSE;
        end else begin
          reg_waited++;
          if (reg_waited > 400) begin
            fail($sformatf("no reg_ack for address %h after 400 cycles", reg_addr));
            reg_req = 1'b0;
            reg_state = REG_IDLE;
            reg_completed++;
          end
        end
      end
      REG_CLOSE: begin
        if (reg_ack) fail("reg_ack high for two cycles");
        reg_req = 1'b0;
        reg_state = REG_IDLE;
        reg_completed++;
      end
      default: begin
        if (reg_ack && rc > reg_tolerate_until) fail("reg_ack without a request");
      end
    endcase

    if (rst_reg_n != rst_reg_n_request) begin
      if (!rst_reg_n_request) reg_reset_edge = rc + 1;
      else reg_release_edge = rc + 1;
      rst_reg_n = rst_reg_n_request;
    end

    if (reg_state == REG_IDLE && reg_pending) begin
      reg_pending = 1'b0;
      reg_req = 1'b1;
      reg_we = pending_write;
      reg_addr = pending_address;
      reg_wdata = pending_data;
      reg_waited = 0;
      reg_start_slot = core_slot_now();
      reg_state = REG_WAIT;
    end
  endtask

  always @(negedge clk_reg) begin
    if (!finished) reg_cycle_step();
  end

  // Hands one access to the register process and returns its number without waiting for it.
  function automatic longint reg_start(bit write, logic [11:0] address, logic [31:0] data);
    reg_issued++;
    pending_write = write;
    pending_address = address;
    pending_data = data;
    reg_pending = 1'b1;
    return reg_issued;
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    longint ticket;
    ticket = reg_start(write, address, data);
    wait (reg_completed >= ticket);
    read_data = reg_result;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: address %h read %h, expected %h", what, address, data, expected));
  endtask

  // The slot count read must lie between the slots in which the access started and completed.
  task automatic reg_expect_slot(input string what);
    logic [31:0] data;
    reg_read(ADDR_SLOT, data);
    if (data[31:16] != 16'd0 || data[15:0] < 16'(reg_start_slot) || data[15:0] > 16'(reg_end_slot)) begin
      fail($sformatf("%s: SLOT read %h outside slots %0d to %0d", what, data, reg_start_slot, reg_end_slot));
    end else begin
      $display("%s: SLOT %0d, access from slot %0d to %0d", what, data, reg_start_slot, reg_end_slot);
    end
  endtask

  // Drives a write onto the idle port with reg_req low, which must not start an access.
  task automatic reg_idle_bus(input logic [11:0] address, input logic [31:0] data, input int cycles);
    wait (reg_state == REG_IDLE && !reg_pending);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    repeat (cycles) @(negedge clk_reg);
  endtask

  // TEST HELPERS
  longint deadline_cycle = 100000;

  always @(cycle_done) begin
    if (cycle_now > deadline_cycle) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle_now));
      finish_run();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until_cycle(longint n);
    while (cycle_now < n) @(cycle_done);
  endtask

  task automatic wait_slots(int count);
    wait_cycles(count * SLOT_CYCLES);
  endtask

  function automatic longint slot_now();
    return slot_of(cycle_now);
  endfunction

  function automatic void all_generators(int mode, int choice);
    for (int i = 0; i < INPUTS; i++) begin
      generator[i] = mode;
      distribution[i] = choice;
    end
  endfunction

  // Waits until every offered descriptor has transferred and every accepted one is fully granted.
  task automatic drain(int max_slots, string what);
    longint limit;
    all_generators(GEN_OFF, DIST_UNIFORM);
    limit = cycle_now + longint'(max_slots) * SLOT_CYCLES;
    while ((outstanding() > 0 || waiting_offers() > 0) && cycle_now < limit) @(cycle_done);
    if (outstanding() > 0 || waiting_offers() > 0) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (book[i].size() > 0 || offers[i].size() > 0) begin
          fail($sformatf("%s: input %0d still holds %0d descriptors and %0d offers after %0d slots", what, i,
                         book[i].size(), offers[i].size(), max_slots));
        end
      end
    end
  endtask

  task automatic core_reset(int cycles);
    rst_n_request = 1'b0;
    wait_cycles((cycles < 3) ? 3 : cycles);
    rst_n_request = 1'b1;
    @(cycle_done);
  endtask

  task automatic start_up();
    wait_cycles(12);
    rst_reg_n_request = 1'b1;
    wait_cycles(4);
    rst_n_request = 1'b1;
    wait_cycles(2);
    wait_until_cycle(origin + 4 * NUM_CLASSES + 2 * SLOT_CYCLES);
  endtask

  function automatic void show_totals();
    if (finished) return;
    $display("totals: %0d cycles, %0d accepted, %0d finished, %0d grants, %0d copies, %0d forgotten, %0d open",
             cycle_now, total_accepted, total_finished, total_grants, total_copies, total_forgotten, outstanding());
  endfunction

  // Reads the head records of the given inputs and compares them with the oldest outstanding entry per class.
  task automatic check_head_records(input logic [15:0] inputs, input int classes, input bit all_empty,
                                    input string what);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [11:0] address;
    int index;
    logic [15:0] residue;
    logic [4:0] copies;
    for (int i = 0; i < INPUTS; i++) begin
      if (!inputs[i]) continue;
      for (int c = 0; c < classes; c++) begin
        address = ADDR_HEAD + 12'(2 * (8 * i + c));
        reg_read(address, word0);
        reg_read(address + 12'd1, word1);
        index = -1;
        for (int k = 0; k < book[i].size(); k++) begin
          if (book[i][k].class_index == c) begin
            index = k;
            break;
          end
        end
        if (c >= NUM_CLASSES || all_empty) begin
          if (word0 != 32'd0 || word1 != 32'd0) begin
            fail($sformatf("%s: HEAD %0d (input %0d class %0d) reads %h %h, expected zero", what, 8 * i + c, i, c,
                           word0, word1));
          end
        end else if (index < 0) begin
          if (word1[24] || word0[15:0] != 16'd0) begin
            fail($sformatf("%s: HEAD input %0d class %0d reads %h %h with no outstanding descriptor", what, i, c,
                           word0, word1));
          end
        end else begin
          residue = book[i][index].remaining;
          copies = 5'($countones(book[i][index].destination) - $countones(residue));
          if (word0 != {book[i][index].pointer, residue} || word1[31:25] != 7'd0 || !word1[24] ||
              word1[23:21] != 3'(c) || word1[20:16] != copies ||
              (book[i][index].stamp_known && word1[15:0] != book[i][index].stamp)) begin
            fail($sformatf("%s: HEAD input %0d class %0d reads %h %h, expected pointer %h residue %h copies %0d%s",
                           what, i, c, word0, word1, book[i][index].pointer, residue, copies,
                           book[i][index].stamp_known ? $sformatf(" stamp %h", book[i][index].stamp) : ""));
          end
        end
      end
    end
  endtask

  task automatic check_drops(input string what);
    logic [31:0] data;
    for (int i = 0; i < INPUTS; i++) begin
      reg_read(ADDR_DROPS + 12'(i), data);
      if (data != {16'(empty_drops[i]), 16'(parity_drops[i])}) begin
        fail($sformatf("%s: DROPS %0d reads %h, expected %0d empty and %0d parity", what, i, data, empty_drops[i],
                       parity_drops[i]));
      end
    end
  endtask

  // TESTS
  task automatic test_workload();
    longint steady_start;
    all_generators(GEN_SATURATE, DIST_UNIFORM);
    wait_slots(20);
    steady_start = cycle_now;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    measure_slots = 1'b1;
    wait_slots(250);
    measure_slots = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (measure_grant_slots < 2) begin
      fail("no steady grants under saturation, so slot_cycles was not measured");
    end else begin
      $display("workload: %0d slots with grants in %0d cycles, %0d copies, %.2f copies per slot",
               measure_grant_slots, cycle_now - steady_start, measure_copies,
               real'(measure_copies) / real'(measure_grant_slots));
      $display("FIGURE slot_cycles %0d", measure_gap_max);
      if (measure_gap_max != SLOT_CYCLES) fail($sformatf("slots with grants %0d cycles apart under saturation",
                                                         measure_gap_max));
      if (measure_grant_slots < 249) fail($sformatf("only %0d of 250 saturated slots had grants",
                                                    measure_grant_slots));
    end
    drain(1600, "workload");
  endtask

  task automatic test_idle();
    wait_slots(2);
    expect_asleep = 1'b1;
    wait_cycles(3000);
    expect_asleep = 1'b0;
    if (total_grants != 0) fail("grants without traffic");
  endtask

  task automatic test_partial();
    for (int k = 0; k < 4; k++) begin
      generator[5 * k] = GEN_RATE;
      distribution[5 * k] = DIST_UNIFORM;
      rate_next[5 * k] = real'(cycle_now) + 1.0 + real'(random_below(18));
    end
    wait_slots(250);
    $display("partial: %0d accepted, %0d still offered at the sources", total_accepted, waiting_offers());
    for (int k = 0; k < 4; k++) generator[5 * k] = GEN_OFF;
    drain(600, "partial");
  endtask

  task automatic test_latency();
    longint start;
    longint worst;
    longint latency;
    int worst_input;
    int worst_phase;
    worst = 0;
    worst_input = 0;
    worst_phase = 0;
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      for (int i = 0; i < INPUTS; i++) begin
        wait_slots(3);
        if (sampled_ready != 16'd0) fail($sformatf("latency probe: desc_ready %h before the probe", sampled_ready));
        start = next_cycle_with_phase(cycle_now, phase);
        offer_new(i, 16'd1 << ((i + phase) % OUTPUTS), 1'b0, start);
        last_grant_cycle[i] = -1;
        while ((offers[i].size() > 0 || book[i].size() > 0) && cycle_now < start + 200) @(cycle_done);
        if (last_grant_cycle[i] < start) begin
          fail($sformatf("latency probe of input %0d in phase %0d got no grant", i, phase));
          continue;
        end
        latency = last_grant_cycle[i] - start;
        if (latency > worst) begin
          worst = latency;
          worst_input = i;
          worst_phase = phase;
        end
      end
    end
    $display("latency: worst %0d cycles for input %0d arriving in phase %0d", worst, worst_input, worst_phase);
    $display("FIGURE first_grant_cycles %0d", worst);
    if (worst > 30) fail($sformatf("first grant after %0d cycles, above 30", worst));
  endtask

  task automatic test_reset_core();
    longint ticket;
    logic [31:0] data;
    all_generators(GEN_SATURATE, DIST_UNIFORM);
    wait_slots(30);

    // short pulse in mid-traffic
    core_reset(4);
    wait_slots(30);

    // long pulse with register accesses meanwhile, the first one in flight as the reset starts
    ticket = reg_start(1'b0, ADDR_SLOT, 32'd0);
    wait_cycles(3);
    rst_n_request = 1'b0;
    wait (reg_completed >= ticket);
    wait_cycles(40);
    reg_expect(ADDR_ID, ID_VALUE, "ID in core reset");
    reg_expect(ADDR_SLOT, 32'd0, "SLOT in core reset");
    reg_expect(ADDR_STATUS, 32'd3, "STATUS after a read in core reset");
    reg_idle_bus(ADDR_STATUS, 32'hFFFF_FFFF, 6);
    reg_expect(ADDR_STATUS, 32'd3, "STATUS after a STATUS write on the bus without reg_req");
    reg_write(ADDR_STATUS, 32'd2);
    reg_expect(ADDR_STATUS, 32'd1, "STATUS after clearing READ_IN_RESET");
    reg_write(ADDR_DROPS, 32'd0);
    reg_expect(ADDR_DROPS + 12'd1, 32'd0, "DROPS in core reset");
    reg_write(ADDR_STATUS, 32'd2);
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG in core reset");
    // The register side sees the core in reset until CORE_IN_RESET falls, so a core read in the first clk_reg
    // cycle after rst_n rises is a read in reset, and the first one after CORE_IN_RESET falls is served.
    rst_n_request = 1'b1;
    @(cycle_done);
    reg_expect(ADDR_SLOT, 32'd0, "first core read after rst_n rises");
    reg_read(ADDR_STATUS, data);
    if (!data[1]) fail($sformatf("a core read right after rst_n rose did not set READ_IN_RESET (STATUS %h)", data));
    reg_write(ADDR_STATUS, 32'd2);
    for (int poll = 0; poll < 20 && data[0]; poll++) reg_read(ADDR_STATUS, data);
    if (data[0]) fail("CORE_IN_RESET still set 20 reads after rst_n rose");
    reg_expect_slot("first core read after CORE_IN_RESET falls");
    reg_read(ADDR_STATUS, data);
    if (data[1]) fail($sformatf("the first core read after CORE_IN_RESET fell was a read in reset (STATUS %h)", data));
    wait_slots(4);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after core reset");
    wait_slots(30);
    drain(1600, "core reset in traffic");

    // reset while asleep, with descriptors offered during it
    wait_slots(4);
    expect_asleep = 1'b1;
    wait_slots(1);
    expect_asleep = 1'b0;
    rst_n_request = 1'b0;
    wait_cycles(2);
    for (int i = 0; i < INPUTS; i++) offer_new(i, uniform_bitmap(), 1'b0, cycle_now + 1);
    wait_cycles(20);
    rst_n_request = 1'b1;
    @(cycle_done);
    drain(200, "core reset while asleep");
    if (total_forgotten == 0) fail("no accepted descriptor was discarded by the core resets");
  endtask

  task automatic test_reset_reg();
    all_generators(GEN_SATURATE, DIST_UNIFORM);
    reg_write(ADDR_CONFIG, 32'h0000_0025);
    reg_expect(ADDR_CONFIG, 32'h0000_0025, "CONFIG written");
    wait_slots(20);

    // Reset with a HEAD read of input 15 in flight, whose pointer bits would show in the SLOT read if replayed.
    void'(reg_start(1'b0, ADDR_HEAD + 12'(2 * (8 * 15 + 2)), 32'd0));
    repeat (3) @(negedge clk_reg);
    reg_abort = 1'b1;
    rst_reg_n_request = 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_reg_n_request = 1'b1;
    reg_expect_slot("first core read after register reset");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after register reset");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after register reset");
    repeat (40) @(negedge clk_reg);

    // reset while the register side is idle, so only the forced gate enables let the reset through
    reg_write(ADDR_CONFIG, 32'h0000_002A);
    repeat (10) @(negedge clk_reg);
    rst_reg_n_request = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n_request = 1'b1;
    repeat (4) @(negedge clk_reg);
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after an idle register reset");
    repeat (10) @(negedge clk_reg);

    // second reset, then a CONFIG write in the first cycle
    rst_reg_n_request = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n_request = 1'b1;
    reg_write(ADDR_CONFIG, 32'h0000_0039);
    reg_expect(ADDR_CONFIG, 32'h0000_0039, "CONFIG written after register reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after register reset");
    repeat (40) @(negedge clk_reg);
    wait_slots(20);
    drain(1600, "register reset in traffic");
    if (total_forgotten != 0) fail("descriptors were lost in a register reset");

    // the core keeps its CONFIG through a register reset
    reg_write(ADDR_CONFIG, 32'h0000_0003);
    repeat (16) @(negedge clk_reg);
    rst_reg_n_request = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n_request = 1'b1;
    repeat (4) @(negedge clk_reg);
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a register reset with CONFIG 0x03 in the core");
    repeat (16) @(negedge clk_reg);
    weight_contest("core CONFIG after a register reset", 1'b1);
  endtask

  function automatic bit all_filled(int expected_fill);
    for (int i = 0; i < INPUTS; i++) begin
      if (accepted[i] < expected_fill) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_errors();
    longint first_slot;
    longint release_slot;
    int expected_fill;
    logic [15:0] destination;
    logic [15:0] blocked_pointer;

    // drops mixed into traffic
    parity_per_mille = 60;
    empty_per_mille = 40;
    for (int i = 0; i < INPUTS; i++) begin
      generator[i] = GEN_RANDOM;
      distribution[i] = (i % 2 == 0) ? DIST_SMALL : DIST_UNIFORM;
      burst_per_mille[i] = 300;
    end
    wait_slots(100);
    drain(1200, "drops in traffic");
    parity_per_mille = 0;
    empty_per_mille = 0;
    check_drops("drops in traffic");

    // every region of every input filled behind blocked heads
    first_slot = slot_now() + 2;
    plan_bp(first_slot, 16'hFFFF);
    expected_fill = NUM_CLASSES * (DEPTH + 1) + 2;
    for (int i = 0; i < INPUTS; i++) begin
      accepted[i] = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int k = 0; k <= DEPTH; k++) offer_new(i, bitmap_of_class(c), 1'b0, cycle_of(first_slot + 1, 0));
      end
      for (int k = 0; k < 3; k++) offer_new(i, bitmap_of_class(0), 1'b0, cycle_of(first_slot + 1, 0));
    end
    while (!all_filled(expected_fill) && slot_now() < first_slot + 2 * expected_fill + 20) @(cycle_done);
    wait_slots(8);
    for (int i = 0; i < INPUTS; i++) begin
      if (accepted[i] != expected_fill) begin
        fail($sformatf("input %0d accepted %0d descriptors against full regions, expected %0d", i, accepted[i],
                       expected_fill));
      end
      if (sampled_ready[i]) fail($sformatf("input %0d still ready with every region full", i));
    end
    release_slot = slot_now() + 2;
    plan_bp(release_slot, 16'h0000);
    drain(4000, "full regions");

    // long backpressure on output 0 while other heads of input 2 keep their outputs
    release_slot = slot_now() + 2;
    plan_bp(release_slot, 16'h0001);
    plan_bp(release_slot + 200, 16'h0000);
    blocked_pointer = next_pointer(2);
    offer(2, make_descriptor(blocked_pointer, 16'h0001, 1'b0), cycle_of(release_slot, 0));
    for (int k = 0; k < 120; k++) begin
      destination = bitmap_of_fanout(2 + random_below(4), 16'h003E);
      offer_new(2, destination, 1'b0, cycle_of(release_slot + 2 + longint'(k), random_below(SLOT_CYCLES)));
    end
    for (int k = 0; k < 40; k++) begin
      offer_new(3, uniform_bitmap(), 1'b0, cycle_of(release_slot + 4 * longint'(k), random_below(SLOT_CYCLES)));
    end
    wait_until_cycle(cycle_of(release_slot + 190, 0));
    if (offers[2].size() != 0 || book[2].size() != 1 || book[2][0].pointer != blocked_pointer) begin
      fail($sformatf("input 2 holds %0d descriptors and %0d offers behind a head blocked on output 0",
                     book[2].size(), offers[2].size()));
    end
    drain(400, "long backpressure");
    check_drops("after the error cases");
  endtask

  // Input 2 holds a fanout-1 head five slots older than the fanout-16 head of input 3, and both want output 0
  // alone. With ages of 11 and 6 slots the default CONFIG and CONFIG 0x30 favour the younger head, CONFIG 0x03 the
  // older one, so the winner shows which CONFIG the weight units use.
  task automatic weight_contest(input string what, input bit older_wins);
    longint load_slot;
    logic [15:0] older;
    logic [15:0] younger;
    int index;
    load_slot = slot_now() + 2;
    plan_bp(load_slot, 16'hFFFF);
    plan_bp(load_slot + 12, 16'hFFFE);
    plan_bp(load_slot + 13, 16'hFFFF);
    older = next_pointer(2);
    younger = next_pointer(3);
    offer(2, make_descriptor(older, 16'h0001, 1'b0), cycle_of(load_slot + 1, 0));
    offer(3, make_descriptor(younger, 16'hFFFF, 1'b0), cycle_of(load_slot + 6, 0));
    wait_until_cycle(cycle_of(load_slot + 12, 10));
    index = find_entry(3, younger);
    if (older_wins && (find_entry(2, older) >= 0 || index < 0 || book[3][index].remaining != 16'hFFFF)) begin
      fail($sformatf("%s: the older head of input 2 did not win output 0", what));
    end
    if (!older_wins && (find_entry(2, older) < 0 || index < 0 || book[3][index].remaining != 16'hFFFE)) begin
      fail($sformatf("%s: the younger head of input 3 did not win output 0", what));
    end
    plan_bp(slot_now() + 2, 16'h0000);
    drain(100, what);
  endtask

  task automatic config_contest(input logic [31:0] config_value, input bit older_wins);
    reg_write(ADDR_CONFIG, config_value);
    repeat (16) @(negedge clk_reg);
    weight_contest($sformatf("CONFIG %h", config_value), older_wins);
  endtask

  // The read starts in the cycle after the write's acknowledge, while the core is still taking the new CONFIG.
  task automatic config_write_then_read(input logic [31:0] config_value);
    longint ticket;
    void'(reg_start(1'b1, ADDR_CONFIG, config_value));
    wait (!reg_pending);
    ticket = reg_start(1'b0, ADDR_CONFIG, 32'd0);
    wait (reg_completed >= ticket);
    if (reg_result != (config_value & 32'h0000_003F)) begin
      fail($sformatf("CONFIG read %h right after writing %h", reg_result, config_value));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first;
    longint load_slot;
    // every head record is empty after reset, classes at or above K included
    for (int record = 0; record < 8 * INPUTS; record++) begin
      reg_expect(ADDR_HEAD + 12'(2 * record), 32'd0, $sformatf("HEAD %0d word 0 after reset", record));
      reg_expect(ADDR_HEAD + 12'(2 * record + 1), 32'd0, $sformatf("HEAD %0d word 1 after reset", record));
    end

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG reset value");
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONFIG, 32'h0000_003F, "CONFIG all ones");
    reg_write(ADDR_CONFIG, 32'h0000_0000);
    reg_expect(ADDR_CONFIG, 32'h0000_0000, "CONFIG zero");
    reg_write(ADDR_CONFIG, CONFIG_RESET);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");

    // unused addresses
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_write(12'h0FF, 32'hFFFF_FFFF);
    reg_write(12'hFFF, 32'hFFFF_FFFF);
    reg_expect(12'h004, 32'd0, "unused address");
    reg_expect(12'h00F, 32'd0, "unused address");
    reg_expect(12'h020, 32'd0, "unused address");
    reg_expect(12'h0FF, 32'd0, "unused address");
    reg_expect(12'h200, 32'd0, "unused address");
    reg_expect(12'hFFF, 32'd0, "unused address");

    // slot count
    reg_expect_slot("SLOT");
    reg_read(ADDR_SLOT, first);
    wait_slots(20);
    reg_read(ADDR_SLOT, data);
    if (data[15:0] - first[15:0] < 16'd20 || data[15:0] - first[15:0] > 16'd30) begin
      fail($sformatf("SLOT went from %0d to %0d over 20 slots", first[15:0], data[15:0]));
    end

    // empty records after reset
    check_head_records(16'h8421, 8, 1'b1, "records after reset");

    // drop counters
    offer_new(3, 16'h0101, 1'b1, cycle_now + 1);
    offer_new(3, 16'h0202, 1'b1, cycle_now + 1);
    offer_new(4, 16'h0000, 1'b0, cycle_now + 1);
    offer_new(4, 16'h0000, 1'b0, cycle_now + 1);
    offer_new(4, 16'h0000, 1'b0, cycle_now + 1);
    offer_new(5, 16'h0000, 1'b0, cycle_now + 1);
    offer_new(5, 16'h8000, 1'b1, cycle_now + 1);
    wait_slots(4);
    reg_expect(ADDR_DROPS + 12'd3, 32'h0000_0002, "DROPS 3");
    reg_expect(ADDR_DROPS + 12'd4, 32'h0003_0000, "DROPS 4");
    reg_expect(ADDR_DROPS + 12'd5, 32'h0001_0001, "DROPS 5");
    check_drops("DROPS");
    reg_write(ADDR_DROPS + 12'd3, 32'd0);
    reg_write(ADDR_DROPS + 12'd4, 32'h1234_5678);
    reg_write(ADDR_DROPS + 12'd5, 32'hFFFF_FFFF);
    for (int i = 3; i <= 5; i++) begin
      parity_drops[i] = 0;
      empty_drops[i] = 0;
    end
    check_drops("DROPS after clearing");

    // live heads under full backpressure, one descriptor per class and input
    load_slot = slot_now() + 2;
    plan_bp(load_slot, 16'hFFFF);
    predict_stamps = 1'b1;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int i = 0; i < INPUTS; i++) begin
        offer_new(i, bitmap_of_class(c), 1'b0, cycle_of(load_slot + 1 + 2 * c, (i + 5 * c) % SLOT_CYCLES));
      end
    end
    wait_until_cycle(cycle_of(load_slot + 2 * NUM_CLASSES + 3, 0));
    predict_stamps = 1'b0;
    check_head_records(16'hFFFF, NUM_CLASSES, 1'b0, "heads loaded");

    // one slot with outputs 0 to 7 open leaves partly served heads
    load_slot = slot_now() + 2;
    plan_bp(load_slot, 16'hFF00);
    plan_bp(load_slot + 1, 16'hFFFF);
    wait_until_cycle(cycle_of(load_slot + 3, 0));
    check_head_records(16'hFFFF, NUM_CLASSES, 1'b0, "heads after one open slot");

    load_slot = slot_now() + 2;
    plan_bp(load_slot, 16'h0000);
    drain(600, "registers");
    wait_slots(3);
    check_head_records(16'h8421, NUM_CLASSES, 1'b0, "records after draining");

    // a direct load in the window of the slot in which class 0 of the same input is granted
    load_slot = slot_now() + 2;
    plan_bp(load_slot, 16'hFFFF);
    plan_bp(load_slot + 3, 16'h0000);
    plan_bp(load_slot + 4, 16'hFFFF);
    predict_stamps = 1'b1;
    for (int i = 0; i < INPUTS; i++) begin
      offer_new(i, 16'd1 << i, 1'b0, cycle_of(load_slot + 1, 0));
      offer_new(i, bitmap_of_class(1 + i % (NUM_CLASSES - 1)), 1'b0, cycle_of(load_slot + 3, 0));
    end
    wait_until_cycle(cycle_of(load_slot + 6, 0));
    predict_stamps = 1'b0;
    check_head_records(16'hFFFF, NUM_CLASSES, 1'b0, "records after a grant and a direct load in one slot");
    plan_bp(slot_now() + 2, 16'h0000);
    drain(600, "grant and direct load");

    // CONFIG written while the core runs reaches the weights
    config_contest(CONFIG_RESET, 1'b0);
    config_contest(32'h0000_0003, 1'b1);
    config_contest(32'h0000_0030, 1'b0);

    // CONFIG write with a read right behind it
    reg_write(ADDR_CONFIG, 32'h0000_0003);
    repeat (16) @(negedge clk_reg);
    config_write_then_read(CONFIG_RESET);
    repeat (16) @(negedge clk_reg);
    weight_contest("CONFIG 00000012 with a read behind it", 1'b0);

    // slot count and time stamp past slot 8192
    load_slot = 8192 + 2;
    wait_until_cycle(cycle_of(load_slot - 2, 0));
    plan_bp(load_slot, 16'hFFFF);
    predict_stamps = 1'b1;
    offer_new(6, 16'h0040, 1'b0, cycle_of(load_slot + 1, 0));
    wait_until_cycle(cycle_of(load_slot + 3, 0));
    predict_stamps = 1'b0;
    reg_expect_slot("SLOT after slot 8192");
    check_head_records(16'h0040, NUM_CLASSES, 1'b0, "record stamped after slot 8192");
    plan_bp(slot_now() + 2, 16'h0000);
  endtask

  task automatic test_random();
    int segments;
    int length;
    segments = 6;
    for (int s = 0; s < segments; s++) begin
      for (int i = 0; i < INPUTS; i++) begin
        generator[i] = (random_below(4) == 0) ? GEN_OFF : GEN_RANDOM;
        distribution[i] = random_below(3);
        burst_per_mille[i] = 100 + random_below(900);
        burst_left[i] = 0;
        gap_left[i] = random_below(100);
      end
      parity_per_mille = random_below(30);
      empty_per_mille = random_below(30);
      bp_mode = BP_RANDOM;
      bp_set_per_mille = random_below(60);
      bp_clear_per_mille = 50 + random_below(300);
      length = 40 + random_below(50);
      wait_slots(length);
      if (random_below(2) == 0) begin
        bp_mode = BP_PLAN;
        bp_mask_now = '0;
        drain(1500, $sformatf("random segment %0d", s));
        wait_slots(3 + random_below(4));
        wait_cycles(random_below(SLOT_CYCLES));
      end
    end
    bp_mode = BP_PLAN;
    bp_mask_now = '0;
    parity_per_mille = 0;
    empty_per_mille = 0;
    drain(1500, "random");
    check_drops("random");
  endtask

  task automatic test_arrival();
    longint release_slot;
    logic [15:0] head_pointer [INPUTS];

    // uncontested fanout-1 traffic: every input is served in every slot
    all_generators(GEN_SATURATE, DIST_SELF);
    wait_slots(10);
    all_inputs_slots = 0;
    wait_slots(30);
    if (all_inputs_slots < 30) fail($sformatf("every input was granted in only %0d of 30 slots", all_inputs_slots));
    drain(200, "uncontested traffic");

    // arrival in every phase of the slot in which its class head is released
    for (int queued = 0; queued < 2; queued++) begin
      for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
        release_slot = slot_now() + 6;
        plan_bp(slot_now() + 1, 16'hFFFF);
        plan_bp(release_slot, 16'h0000);
        for (int i = 0; i < INPUTS; i++) begin
          // Half of the inputs keep one descriptor queued behind the head, the other half an empty region.
          head_pointer[i] = next_pointer(i);
          offer(i, make_descriptor(head_pointer[i], 16'd1 << i, 1'b0), cycle_of(slot_now() + 2, 0));
          if ((i >= 8) != (queued == 1)) offer_new(i, 16'd1 << i, 1'b0, cycle_of(slot_now() + 2, 0));
          offer_new(i, 16'd1 << i, 1'b0, cycle_of(release_slot, phase));
        end
        wait_until_cycle(cycle_of(release_slot, 0) - 1);
        for (int i = 0; i < INPUTS; i++) begin
          if (offers[i].size() != 1) fail($sformatf("input %0d did not take its first descriptors before slot %0d",
                                                     i, release_slot));
        end
        wait_until_cycle(cycle_of(release_slot, 9));
        for (int i = 0; i < INPUTS; i++) begin
          if (find_entry(i, head_pointer[i]) >= 0) fail($sformatf("input %0d head not released in slot %0d", i,
                                                                  release_slot));
        end
        drain(20, $sformatf("arrival in phase %0d", phase));
      end
    end
  endtask

  // Every input but 5 keeps a full region of broadcasts, whose heads all sit at the cap. A fanout-1 head of input 5
  // reaches the cap 255 slots after it is queued and must then win output 9 no later than the first slot in which
  // input 5 has priority 15.
  task automatic test_waiting_inputs();
    int late_input;
    int index;
    logic [15:0] late_pointer;
    longint queued_slot;
    longint bound_slot;
    longint granted_slot;
    late_input = 5;

    // broadcasts until every head is at the cap
    for (int i = 0; i < INPUTS; i++) begin
      if (i == late_input) continue;
      generator[i] = GEN_SATURATE;
      distribution[i] = DIST_FIXED;
      fixed_destination[i] = 16'hFFFF;
    end
    wait_slots(700);

    // late head loaded directly
    late_pointer = next_pointer(late_input);
    offer(late_input, make_descriptor(late_pointer, 16'h0200, 1'b0), cycle_of(slot_now() + 1, 0));
    while (offers[late_input].size() > 0) @(cycle_done);
    index = find_entry(late_input, late_pointer);
    book[late_input][index].stamp_known = 1'b1;
    queued_slot = longint'(book[late_input][index].stamp);
    bound_slot = next_top_priority_slot(late_input, queued_slot + 255);
    wait_slots(3);
    check_head_records(16'd1 << late_input, 1, 1'b0, "late head loaded");

    // grant no later than the bound
    granted_slot = -1;
    while (granted_slot < 0 && cycle_now < cycle_of(bound_slot, 10)) begin
      @(cycle_done);
      if (find_entry(late_input, late_pointer) < 0) granted_slot = slot_now();
    end
    if (granted_slot < 0) begin
      fail($sformatf("input %0d head queued in slot %0d was not granted by slot %0d, %s", late_input, queued_slot,
                     bound_slot, "the first slot at the cap in which its input has priority 15 and its residue has a destination free of backpressure"));
    end else begin
      $display("waiting_inputs: head queued in slot %0d, granted in slot %0d, bound slot %0d", queued_slot,
               granted_slot, bound_slot);
    end

    wait_until_cycle(cycle_of(queued_slot + 2000, 0));
    drain(1600, "broadcasts");
  endtask

  // One input keeps a class of wide heads refilled to its full depth D, so a fanout-2 head of another class of the
  // same input is nominated only at the cap, 255 slots after it is queued. At K = 3 the stream goes to outputs 8 to
  // 15 under CONFIG 0x0C, and its heads weigh about D + (D << 3) + 8 = 386, while the fanout-2 head would stop at
  // 255 + 2 without the cap. At the other K the stream goes to 14 outputs under CONFIG 0x3C, and its heads weigh
  // about D + (D << 3) + (14 << 3), 301 at K = 6, against at most 255 + (2 << 3) = 271 for the fanout-2 head.
  task automatic test_waiting_classes();
    int stream_input;
    int small_class;
    bit full_region;
    logic [31:0] config_value;
    logic [15:0] stream_destination;
    logic [15:0] small_pointer;
    logic [31:0] word1;
    longint first_slot;
    longint release_slot;
    longint queued_slot;
    longint bound_slot;
    longint last_slot;
    longint granted_slot;
    string bound_rule;
    stream_input = 6;
    small_class = class_of(16'h0003);
    full_region = NUM_CLASSES == 3;
    config_value = full_region ? 32'h0000_000C : 32'h0000_003C;
    stream_destination = full_region ? 16'hFF00 : 16'hFFFC;
    bound_rule = {"the first slot at the cap in which its input has priority 15 and its residue has a destination ",
                  "free of backpressure"};
    reg_write(ADDR_CONFIG, config_value);
    repeat (16) @(negedge clk_reg);

    // stream head blocked on output 8
    first_slot = slot_now() + 2;
    plan_bp(first_slot, 16'h0100);
    for (int k = 0; k < DEPTH + 2; k++) begin
      offer_new(stream_input, stream_destination, 1'b0, cycle_of(first_slot + 1, 0));
    end
    if (full_region) begin
      // region and hold register full
      while (offers[stream_input].size() > 0 && slot_now() < first_slot + 2 * DEPTH + 20) @(cycle_done);
      wait_slots(2);
      if (offers[stream_input].size() > 0 || !sampled_ready[stream_input] || book[stream_input].size() != DEPTH + 2)
      begin
        fail($sformatf("input %0d did not fill its region and hold register behind output 8", stream_input));
      end
    end else begin
      // region, hold and capture registers full
      small_pointer = next_pointer(stream_input);
      offer(stream_input, make_descriptor(small_pointer, 16'h0003, 1'b0), cycle_of(first_slot + 1, 0));
      generator[stream_input] = GEN_SATURATE;
      distribution[stream_input] = DIST_FIXED;
      fixed_destination[stream_input] = stream_destination;
      while (find_entry(stream_input, small_pointer) < 0 && slot_now() < first_slot + 2 * DEPTH + 20) @(cycle_done);
      wait_slots(2);
      if (find_entry(stream_input, small_pointer) < 0 || sampled_ready[stream_input]) begin
        fail($sformatf("input %0d did not fill its region, hold and capture registers behind output 8",
                       stream_input));
      end
    end

    // stream released; the small head is loaded in the window of the release slot or the next
    release_slot = slot_now() + 2;
    plan_bp(release_slot, 16'h0000);
    if (full_region) begin
      small_pointer = next_pointer(stream_input);
      offer(stream_input, make_descriptor(small_pointer, 16'h0003, 1'b0), cycle_of(release_slot, 0));
      generator[stream_input] = GEN_SATURATE;
      distribution[stream_input] = DIST_FIXED;
      fixed_destination[stream_input] = stream_destination;
    end
    wait_until_cycle(cycle_of(release_slot + 3, 0));
    reg_read(ADDR_HEAD + 12'(2 * (8 * stream_input + small_class) + 1), word1);
    queued_slot = longint'(word1[15:0]);
    if (!word1[24] || word1[23:21] != 3'(small_class) || queued_slot < release_slot || queued_slot > release_slot + 1)
    begin
      fail($sformatf("HEAD input %0d class %0d word 1 reads %h after the release in slot %0d", stream_input,
                     small_class, word1, release_slot));
      queued_slot = release_slot + 1;
    end
    bound_slot = next_top_priority_slot(stream_input, queued_slot + 255);

    // grant at the cap, no later than the bound
    // The stream keeps running past the bound, so a late grant is told apart from none.
    last_slot = queued_slot + 2000;
    granted_slot = -1;
    while (granted_slot < 0 && cycle_now < cycle_of(last_slot, 10)) begin
      @(cycle_done);
      if (find_entry(stream_input, small_pointer) < 0) granted_slot = slot_now();
    end
    if (granted_slot < 0) begin
      fail($sformatf("input %0d class %0d head queued in slot %0d was not granted by slot %0d, bound slot %0d, %s",
                     stream_input, small_class, queued_slot, last_slot, bound_slot, bound_rule));
    end else if (granted_slot < queued_slot + 255) begin
      fail($sformatf("input %0d class %0d head queued in slot %0d was granted in slot %0d, before the cap",
                     stream_input, small_class, queued_slot, granted_slot));
    end else if (granted_slot > bound_slot) begin
      fail($sformatf("input %0d class %0d head queued in slot %0d was granted in slot %0d, after bound slot %0d, %s",
                     stream_input, small_class, queued_slot, granted_slot, bound_slot, bound_rule));
    end else begin
      $display("waiting_classes: head queued in slot %0d, granted in slot %0d, bound slot %0d", queued_slot,
               granted_slot, bound_slot);
    end
    drain(600, "class stream");
    reg_write(ADDR_CONFIG, CONFIG_RESET);
    repeat (16) @(negedge clk_reg);
  endtask

  // Input 3 fills its class-0 region and hold register behind a head blocked on output 12. A bad descriptor then
  // needs no room in the hold register, so it is dropped at once and the capture register takes the next.
  task automatic test_drop_while_held();
    int held_input;
    longint first_slot;
    longint limit;
    longint taken_cycle;
    held_input = 3;
    reg_write(ADDR_DROPS + 12'(held_input), 32'd0);
    parity_drops[held_input] = 0;
    empty_drops[held_input] = 0;

    // region and hold register filled
    first_slot = slot_now() + 2;
    plan_bp(first_slot, 16'h1000);
    for (int k = 0; k < DEPTH + 2; k++) offer_new(held_input, 16'h1000, 1'b0, cycle_of(first_slot + 1, 0));
    while (offers[held_input].size() > 0 && slot_now() < first_slot + 2 * DEPTH + 20) @(cycle_done);
    wait_cycles(30);
    if (offers[held_input].size() > 0 || !sampled_ready[held_input]) begin
      fail($sformatf("input %0d did not take %0d descriptors or is not ready with only its hold register full",
                     held_input, DEPTH + 2));
    end

    // first bad descriptor
    offer_new(held_input, 16'h1000, 1'b1, cycle_now + 1);
    limit = cycle_now + 40;
    while (offers[held_input].size() > 0 && cycle_now < limit) @(cycle_done);
    taken_cycle = cycle_now + 1;
    wait_cycles(1);
    while (!sampled_ready[held_input] && cycle_now < taken_cycle + 4) @(cycle_done);
    if (!sampled_ready[held_input]) begin
      fail($sformatf("input %0d not ready 4 cycles after a bad descriptor was taken with the hold register full",
                     held_input));
    end
    reg_expect(ADDR_DROPS + 12'(held_input), 32'h0000_0001, "DROPS with the hold register full");

    // five more behind it
    for (int k = 0; k < 5; k++) offer_new(held_input, 16'h1000, 1'b1, cycle_now + 1);
    limit = cycle_now + 60;
    while (offers[held_input].size() > 0 && cycle_now < limit) @(cycle_done);
    if (offers[held_input].size() > 0) begin
      fail($sformatf("input %0d left %0d bad descriptors untaken with the hold register full", held_input,
                     offers[held_input].size()));
    end
    reg_expect(ADDR_DROPS + 12'(held_input), 32'h0000_0006, "DROPS after six bad descriptors");
    if (book[held_input].size() != DEPTH + 2) begin
      fail($sformatf("input %0d holds %0d descriptors behind output 12, expected %0d", held_input,
                     book[held_input].size(), DEPTH + 2));
    end

    plan_bp(slot_now() + 2, 16'h0000);
    drain(400, "drop while held");
    check_drops("drop while held");
  endtask

  // CASE REPLAY
  task automatic run_case(input string path);
    int fd;
    int count;
    longint kind;
    longint slot;
    longint a;
    longint b;
    longint c;
    longint d;
    longint start_slot;
    longint end_slot;
    longint case_classes;
    logic [31:0] config_value;
    offer_t arrival;
    int arrival_input [$];
    offer_t arrival_list [$];
    bp_step_t mask_list [$];
    expected_grant_t grant;
    int drops_input [$];
    logic [31:0] drops_value [$];
    int record_index [$];
    logic [31:0] record_word0 [$];
    logic [31:0] record_word1 [$];
    logic [31:0] data;
    int lines;

    fd = $fopen(path, "r");
    if (fd == 0) fd = $fopen({"tests/cases/", path}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s cannot be opened", path));
      return;
    end
    start_slot = -1;
    end_slot = -1;
    case_classes = -1;
    config_value = CONFIG_RESET;
    case_grants.delete();
    lines = 0;
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h", kind, slot, a, b, c, d);
      if (count <= 0) break;
      lines++;
      if (count != 6) begin
        fail($sformatf("case %s: record %0d has %0d fields", path, lines, count));
        break;
      end
      case (kind)
        5: begin
          start_slot = a;
          end_slot = b;
          case_classes = c;
        end
        7: config_value = 32'(a);
        1: begin
          arrival.data = 64'(b);
          arrival.at_cycle = slot * SLOT_CYCLES + c;
          arrival_input.push_back(int'(a));
          arrival_list.push_back(arrival);
        end
        2: begin
          mask_list.push_back('{slot: slot, mask: 16'(a)});
        end
        3: begin
          grant.slot = slot;
          grant.input_index = int'(a);
          grant.pointer = 16'(b);
          grant.served = 16'(c);
          grant.last = d[0];
          case_grants.push_back(grant);
        end
        6: begin
          drops_input.push_back(int'(a));
          drops_value.push_back({16'(c), 16'(b)});
        end
        8: begin
          record_index.push_back(int'(a));
          record_word0.push_back(32'(b));
          record_word1.push_back(32'(c));
        end
        default: fail($sformatf("case %s: record %0d has unknown type %0d", path, lines, kind));
      endcase
    end
    $fclose(fd);
    if (lines == 0 || start_slot < 0) begin
      fail($sformatf("case %s has no start record", path));
      return;
    end
    if (case_classes != NUM_CLASSES) begin
      fail($sformatf("case %s was made for %0d classes, the design has %0d", path, case_classes, NUM_CLASSES));
      return;
    end

    // Both resets, then CONFIG written while the core is still in reset, so it applies from slot 0.
    for (int i = 0; i < INPUTS; i++) offers[i].delete();
    bp_plan.delete();
    bp_mask_now = '0;
    rst_n_request = 1'b0;
    rst_reg_n_request = 1'b0;
    wait_cycles(16);
    rst_reg_n_request = 1'b1;
    wait_cycles(12);
    reg_write(ADDR_CONFIG, config_value);
    rst_n_request = 1'b1;
    wait_cycles(2);

    for (int k = 0; k < arrival_list.size(); k++) begin
      arrival = arrival_list[k];
      arrival.at_cycle = origin + arrival.at_cycle;
      if (arrival.at_cycle <= cycle_now) fail($sformatf("case %s: arrival at slot %0d is already past", path,
                                                        (arrival.at_cycle - origin) / SLOT_CYCLES));
      offers[arrival_input[k]].push_back(arrival);
    end
    for (int k = 0; k < mask_list.size(); k++) plan_bp(mask_list[k].slot, mask_list[k].mask);
    case_start = start_slot;
    case_end = end_slot;
    case_active = 1'b1;
    wait_until_cycle(cycle_of(end_slot + 1, 0));
    case_active = 1'b0;

    for (int k = 0; k < drops_input.size(); k++) begin
      reg_read(ADDR_DROPS + 12'(drops_input[k]), data);
      if (data != drops_value[k]) fail($sformatf("case %s: DROPS %0d reads %h, expected %h", path, drops_input[k],
                                                 data, drops_value[k]));
    end
    for (int k = 0; k < record_index.size(); k++) begin
      reg_read(ADDR_HEAD + 12'(2 * record_index[k]), data);
      if (data != record_word0[k]) fail($sformatf("case %s: HEAD %0d word 0 reads %h, expected %h", path,
                                                  record_index[k], data, record_word0[k]));
      reg_read(ADDR_HEAD + 12'(2 * record_index[k] + 1), data);
      if (data != record_word1[k]) fail($sformatf("case %s: HEAD %0d word 1 reads %h, expected %h", path,
                                                  record_index[k], data, record_word1[k]));
    end
    $display("case %s: slots %0d to %0d, %0d grants expected", path, start_slot, end_slot, case_grants.size());
  endtask

  task automatic test_cases();
    int list;
    int count;
    int cases;
    string path;
    list = $fopen("tests/cases/list.txt", "r");
    if (list == 0) begin
      fail("tests/cases/list.txt cannot be opened");
      return;
    end
    cases = 0;
    while (!$feof(list)) begin
      count = $fscanf(list, "%s", path);
      if (count != 1) break;
      cases++;
      run_case(path);
    end
    $fclose(list);
    if (cases == 0) fail("tests/cases/list.txt names no case");
    $display("cases: %0d replayed", cases);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "errors": test_errors();
      "registers": test_registers();
      "cases": test_cases();
      "random": test_random();
      "arrival": test_arrival();
      "waiting_inputs": test_waiting_inputs();
      "waiting_classes": test_waiting_classes();
      "drop_while_held": test_drop_while_held();
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (name != "cases") begin
      drain(400, "end of test");
      if (outstanding() != 0) fail($sformatf("%0d descriptors never finished", outstanding()));
    end
  endtask

  // MAIN
  initial begin
    int seed;
    int first;
    set_class_table();
    for (int i = 0; i < INPUTS; i++) begin
      generator[i] = GEN_OFF;
      distribution[i] = DIST_UNIFORM;
      rate_next[i] = 0.0;
      burst_left[i] = 0;
      gap_left[i] = 0;
      burst_per_mille[i] = 0;
      sequence_number[i] = '0;
      fixed_destination[i] = 16'hFFFF;
      accepted[i] = 0;
      parity_drops[i] = 0;
      empty_drops[i] = 0;
      last_grant_cycle[i] = -1;
      offers[i].delete();
      book[i].delete();
    end
    bp_plan.delete();
    case_grants.delete();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    case (test_name)
      "latency": deadline_cycle = 40000;
      "registers": deadline_cycle = 130000;
      "cases": deadline_cycle = 200000;
      default: deadline_cycle = 60000;
    endcase
    void'($value$plusargs("deadline=%d", deadline_cycle));

    // Tests joined by '+' run one after another in the same run.
    start_up();
    first = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        run_test(test_name.substr(first, k - 1));
        first = k + 1;
      end
    end
    show_totals();
    finish_run();
  end

endmodule
