// Head registers, weights, nominations and grant update of one input.
module mcs_head_stage
  import mcs_pkg::*;
#(
  parameter int INPUT = 0
)
(
  input  logic                             clk_slice,         // per-head clock gates are inside
  input  logic                             rst,
  input  logic                             clock_force,
  input  logic                             test_mode,
  input  logic [11:0]                      phase_onehot,
  input  logic [15:0]                      slot,
  input  config_t                          config_core,
  input  logic [NUM_CLASSES-1:0][5:0]      region_length,
  input  logic [NUM_CLASSES-1:0]           refill_en,
  input  descriptor_t                      refill_desc,
  input  logic [NUM_CLASSES-1:0]           direct_en,
  input  descriptor_t                      direct_desc,
  input  logic [15:0]                      backpressure,      // stable for the slot
  input  logic [15:0]                      taken,             // valid in phase 4
  input  logic [15:0]                      grant1,            // outputs granting this input in iteration 1, phases 4 to 8
  input  logic [15:0]                      grant2,            // iteration 2, phase 8
  output logic                             nominee_valid,     // registered at the ends of phases 1 and 5
  output logic [KEY_W-1:0]                 nominee_key,
  output logic [15:0]                      nominee_request,
  output logic [2:0]                       nominee_class,
  output logic                             release_now,       // phase 8, combinational
  output logic [NUM_CLASSES-1:0]           head_valid,
  output logic                             grant_load,        // phase 8, combinational: grant fields below are loaded
  output logic [15:0]                      grant_pointer,
  output logic [15:0]                      grant_served,
  output logic                             grant_last,
  output logic                             record_write,      // record below is written at the end of this phase
  output record_t                          record,
  output logic                             busy               // registered
);

  localparam int RECORD_PHASE = INPUT % 4;

  // Bit a * NUM_CLASSES + b of ahead is set when entry a is ahead of entry b. Ineligible entries never count,
  // even with unknown ranks.
  function automatic logic [NUM_CLASSES-1:0] pick_heaviest(
    input logic [NUM_CLASSES-1:0]             eligible,
    input logic [NUM_CLASSES*NUM_CLASSES-1:0] ahead
  );
    logic [NUM_CLASSES-1:0] picked;
    for (int a = 0; a < NUM_CLASSES; a++) begin
      picked[a] = eligible[a];
      for (int b = 0; b < NUM_CLASSES; b++) begin
        picked[a] = picked[a] && (!eligible[b] || ahead[a * NUM_CLASSES + b]);
      end
    end
    return picked;
  endfunction

  // Tree of greater and equal terms, because the carry chain of a subtractor is too slow for phases 1 and 5.
  function automatic logic rank_above(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = '0;
    equal = '1;
    greater[14:0] = a & ~b;
    equal[14:0] = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i + span < 16; i = i + 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return greater[0];
  endfunction

  function automatic logic [7:0] saturate_age(input logic [15:0] elapsed);
    return (elapsed[15:8] != 8'd0) ? 8'hFF : elapsed[7:0];
  endfunction

  logic [3:0] rotating_priority;

  assign rotating_priority = input_priority(4'(INPUT), slot);

  // HEAD STATE
  logic [NUM_CLASSES-1:0]       valid_q;
  logic [NUM_CLASSES-1:0][15:0] residue_q;
  logic [NUM_CLASSES-1:0][15:0] pointer_q;
  logic [NUM_CLASSES-1:0][15:0] stamp_q;
  logic [NUM_CLASSES-1:0][4:0]  served_q;
  logic [NUM_CLASSES-1:0][4:0]  fanout_q;

  assign head_valid = valid_q;

  // LOADED HEAD VALUES
  logic       window_end;
  logic [7:0] refill_age;
  logic [7:0] direct_age;
  logic [4:0] refill_fanout;
  logic [4:0] direct_fanout;

  // A head loaded at the end of phase 11 starts with the age of the next slot. A direct load is stamped with the
  // slot count of its own window, so its age is that step alone.
  assign window_end = phase_onehot[PHASE_WINDOW2];
  assign refill_age = saturate_age(slot - refill_desc.stamp + 16'(window_end));
  assign direct_age = 8'(window_end);
  assign refill_fanout = count_ones(refill_desc.destination);
  assign direct_fanout = count_ones(direct_desc.destination);

  // FREE DESTINATIONS
  logic [NUM_CLASSES-1:0] free_of_backpressure;
  logic [NUM_CLASSES-1:0] free_of_taken;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_free
    assign free_of_backpressure[c] = (residue_q[c] & ~backpressure) != 16'd0;
    assign free_of_taken[c] = (residue_q[c] & ~taken) != 16'd0;
  end

  // AGE
  logic [NUM_CLASSES-1:0][7:0] age_next;
  logic [NUM_CLASSES-1:0][7:0] age_q;
  config_t                     weight_config;
  logic                        age_enable;
  logic                        age_clk;

  // Ages step up at the slot boundary instead of being subtracted from the time stamps in phase 0, which
  // would not leave time for the weight sum.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_age
    logic [7:0] age_step;

    assign age_step = (age_q[c] == 8'hFF) ? 8'hFF : age_q[c] + 8'd1;
    assign age_next[c] = refill_en[c] ? refill_age
                       : direct_en[c] ? direct_age
                       : window_end   ? age_step
                       : age_q[c];
  end

  assign age_enable = (window_end && valid_q != '0) || refill_en != '0 || direct_en != '0 || clock_force;

  mcs_clock_gate u_age_gate (
    .clk         (clk_slice),
    .enable      (age_enable),
    .test_enable (test_mode),
    .gated_clk   (age_clk)
  );

  // The configuration crosses the die from the register block, so the weight sum uses a copy taken with the
  // ages at the slot boundary.
  always_ff @(posedge age_clk) begin
    age_q <= age_next;
    weight_config <= config_core;
  end

  // PHASE 0 WEIGHTS
  logic [NUM_CLASSES-1:0][WEIGHT_W-1:0] weight_next;
  logic [NUM_CLASSES-1:0][WEIGHT_W-1:0] weight_q;
  logic                                 weight_enable;
  logic                                 weight_clk;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_weight
    logic [11:0] sum;

    assign sum = (12'(age_q[c]) << weight_config.age_shift)
               + (12'(region_length[c]) << weight_config.length_shift)
               + (12'(fanout_q[c]) << weight_config.fanout_shift);
    // A head whose age has saturated takes the cap, so it ties with every other head at the cap and the
    // priority and the order of loading decide, instead of a length or fanout term keeping it below forever.
    assign weight_next[c] = (sum[11:10] != 2'd0 || age_q[c] == 8'hFF) ? 10'h3FF : sum[9:0];
  end

  assign weight_enable = (phase_onehot[PHASE_WEIGHT] && valid_q != '0) || clock_force;

  mcs_clock_gate u_weight_gate (
    .clk         (clk_slice),
    .enable      (weight_enable),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= weight_next;
  end

  // ORDER OF LOADING
  // Bit [a][b], for a above b, is set when head a was loaded before head b, so that it goes ahead on equal
  // ranks. A refill and a direct load at one edge put the refilled head first, because its descriptor was
  // queued earlier.
  logic [NUM_CLASSES-1:0][NUM_CLASSES-1:0] first_next;
  logic [NUM_CLASSES-1:0][NUM_CLASSES-1:0] first_q;
  logic [NUM_CLASSES-1:0]                  head_load;

  assign head_load = refill_en | direct_en;

  for (genvar a = 0; a < NUM_CLASSES; a++) begin : g_first
    for (genvar b = 0; b < NUM_CLASSES; b++) begin : g_pair
      if (a > b) begin : g_above
        assign first_next[a][b] = (head_load[a] && head_load[b]) ? refill_en[a]
                                : head_load[a]                  ? 1'b0
                                : head_load[b]                  ? 1'b1
                                : first_q[a][b];
      end else begin : g_other
        assign first_next[a][b] = 1'b0;
      end
    end
  end

  always_ff @(posedge age_clk) begin
    first_q <= first_next;
  end

  // PHASE 4 RE-SCORE OF LOSERS
  logic                        won_first;
  logic [NUM_CLASSES-1:0][3:0] score_q;
  logic [NUM_CLASSES-1:0]      second_eligible_q;
  logic                        rescore_enable;
  logic                        rescore_clk;

  assign won_first = grant1 != 16'd0;

  // The re-score registers are cleared in phase 0, so the first nomination uses the same rank and
  // eligibility terms as the second without a phase select.
  assign rescore_enable = ((phase_onehot[PHASE_WEIGHT] || (phase_onehot[PHASE_RESCORE] && !won_first))
                           && valid_q != '0)
                       || clock_force;

  mcs_clock_gate u_rescore_gate (
    .clk         (clk_slice),
    .enable      (rescore_enable),
    .test_enable (test_mode),
    .gated_clk   (rescore_clk)
  );

  always_ff @(posedge rescore_clk) begin
    if (rst) begin
      second_eligible_q <= '0;
    end else if (phase_onehot[PHASE_RESCORE]) begin
      second_eligible_q <= valid_q & free_of_taken;
    end else begin
      second_eligible_q <= '0;
    end
  end

  // An eligible head has a free destination, so at most 15 are taken and the score fits four bits.
  always_ff @(posedge rescore_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (phase_onehot[PHASE_RESCORE]) begin
        score_q[c] <= 4'(5'd15 - count_ones(residue_q[c] & taken));
      end else begin
        score_q[c] <= 4'd0;
      end
    end
  end

  // PHASES 1 AND 5 NOMINATION
  logic                               nominate_first;
  logic                               nominate_second;
  logic [NUM_CLASSES-1:0]             eligible;
  logic [NUM_CLASSES-1:0][13:0]       rank;
  logic [NUM_CLASSES*NUM_CLASSES-1:0] ahead;
  logic [NUM_CLASSES-1:0]             pick;

  assign nominate_first = phase_onehot[PHASE_NOMINATE1];
  assign nominate_second = phase_onehot[PHASE_NOMINATE2];

  // The re-score registers keep old values while the slice sleeps, so they count only for valid heads.
  assign eligible = valid_q & ((free_of_backpressure & {NUM_CLASSES{nominate_first}}) | second_eligible_q);

  // Equal ranks go to the head loaded first. The order bit is the lowest bit of the compare, so the tree
  // keeps its depth.
  for (genvar a = 0; a < NUM_CLASSES; a++) begin : g_rank
    assign rank[a] = {score_q[a], weight_q[a]};

    for (genvar b = 0; b < NUM_CLASSES; b++) begin : g_order
      if (a > b) begin : g_above
        assign ahead[a * NUM_CLASSES + b] = rank_above({rank[a], first_q[a][b]}, {rank[b], !first_q[a][b]});
      end else if (a < b) begin : g_below
        assign ahead[a * NUM_CLASSES + b] = rank_above({rank[a], !first_q[b][a]}, {rank[b], first_q[b][a]});
      end else begin : g_self
        assign ahead[a * NUM_CLASSES + b] = 1'b1;
      end
    end
  end

  assign pick = pick_heaviest(eligible, ahead);

  // NOMINEE REGISTERS
  logic [3:0]          picked_score;
  logic [WEIGHT_W-1:0] picked_weight;
  logic [15:0]         picked_residue;
  logic [2:0]          picked_class;
  logic                nominee_valid_next;
  logic [2:0]          nominee_class_next;
  logic [KEY_W-1:0]    nominee_key_next;
  logic [15:0]         blocked;
  logic [15:0]         nominee_request_next;
  logic                nominee_enable;
  logic                nominee_clk;

  always_comb begin
    picked_score = '0;
    picked_weight = '0;
    picked_residue = '0;
    picked_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      picked_score = picked_score | (score_q[c] & {4{pick[c]}});
      picked_weight = picked_weight | (weight_q[c] & {WEIGHT_W{pick[c]}});
      picked_residue = picked_residue | (residue_q[c] & {16{pick[c]}});
      picked_class = picked_class | (3'(c) & {3{pick[c]}});
    end
  end

  // nominee_class keeps the first nominee when it won, so from phase 6 it names the class that can be released
  always_comb begin
    nominee_valid_next = nominee_valid;
    nominee_class_next = nominee_class;
    if (nominate_first) begin
      nominee_valid_next = pick != '0;
      nominee_class_next = picked_class;
    end else if (nominate_second) begin
      nominee_valid_next = !won_first && pick != '0;
      if (!won_first) begin
        nominee_class_next = picked_class;
      end
    end
  end

  assign nominee_key_next = {nominate_first ? 4'hF : picked_score, picked_weight, rotating_priority};
  assign blocked = nominate_first ? backpressure : taken;
  assign nominee_request_next = picked_residue & ~blocked;

  assign nominee_enable = nominate_first || nominate_second || clock_force;

  mcs_clock_gate u_nominee_gate (
    .clk         (clk_slice),
    .enable      (nominee_enable),
    .test_enable (test_mode),
    .gated_clk   (nominee_clk)
  );

  always_ff @(posedge nominee_clk) begin
    if (rst) begin
      nominee_valid <= 1'b0;
      nominee_class <= 3'd0;
    end else begin
      nominee_valid <= nominee_valid_next;
      nominee_class <= nominee_class_next;
    end
  end

  always_ff @(posedge nominee_clk) begin
    nominee_key <= nominee_key_next;
    nominee_request <= nominee_request_next;
  end

  // HEAD READOUT
  logic [2:0]             record_class;
  logic [NUM_CLASSES-1:0] readout_select;
  logic                   readout_valid;
  logic [15:0]            readout_residue;
  logic [15:0]            readout_pointer;
  logic [15:0]            readout_stamp;
  logic [4:0]             readout_served;
  logic [4:0]             readout_fanout;

  // One multiplexer serves the record write-back in phases 0 to 7 and the grant in phase 8. Its one-hot select
  // is registered a cycle ahead, below, to keep the phase and class decode off the grant path.
  always_comb begin
    readout_valid = 1'b0;
    readout_residue = '0;
    readout_pointer = '0;
    readout_stamp = '0;
    readout_served = '0;
    readout_fanout = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (readout_select[c]) begin
        readout_valid = valid_q[c];
        readout_residue = residue_q[c];
        readout_pointer = pointer_q[c];
        readout_stamp = stamp_q[c];
        readout_served = served_q[c];
        readout_fanout = fanout_q[c];
      end
    end
  end

  // PHASE 8 GRANT UPDATE
  logic [15:0] served;
  logic        granted;
  logic [4:0]  served_count;
  logic [4:0]  served_total;
  logic [4:0]  fanout_left;
  logic        residue_empty;

  assign served = grant1 | grant2;
  assign granted = phase_onehot[PHASE_GRANT] && served != 16'd0;
  assign served_count = count_ones(served);
  assign served_total = readout_served + served_count;
  assign fanout_left = readout_fanout - served_count;
  assign residue_empty = (readout_residue & ~served) == 16'd0;

  assign grant_load = granted;
  assign grant_pointer = readout_pointer;
  assign grant_served = served;
  assign grant_last = residue_empty;
  assign release_now = granted && residue_empty;

  // HEAD REGISTERS
  logic [NUM_CLASSES-1:0] valid_next;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_head
    logic        head_update;
    logic        head_load;
    logic        head_enable;
    logic        head_clk;
    descriptor_t load_desc;
    logic        valid;
    logic [15:0] residue;
    logic [15:0] pointer;
    logic [15:0] stamp;
    logic [4:0]  served_copies;
    logic [4:0]  fanout;

    assign head_update = granted && readout_select[c];
    assign head_load = refill_en[c] || direct_en[c];
    assign head_enable = head_update || head_load || clock_force;
    assign load_desc = refill_en[c] ? refill_desc : direct_desc;
    assign valid_next[c] = head_load || (head_update ? !residue_empty : valid);

    mcs_clock_gate u_head_gate (
      .clk         (clk_slice),
      .enable      (head_enable),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_next[c];
      end
    end

    always_ff @(posedge head_clk) begin
      if (head_load) begin
        residue <= load_desc.destination;
        pointer <= load_desc.pointer;
        stamp <= load_desc.stamp;
        served_copies <= 5'd0;
        fanout <= refill_en[c] ? refill_fanout : direct_fanout;
      end else begin
        residue <= residue & ~served;
        served_copies <= served_total;
        fanout <= fanout_left;
      end
    end

    assign valid_q[c] = valid;
    assign residue_q[c] = residue;
    assign pointer_q[c] = pointer;
    assign stamp_q[c] = stamp;
    assign served_q[c] = served_copies;
    assign fanout_q[c] = fanout;
  end

  // RECORD WRITE-BACK
  logic       nominee_write;
  logic       direct_write;
  logic       direct_loaded;
  logic [2:0] direct_class;
  logic       dirty_nominee_q;
  logic       dirty_nominee_next;
  logic [2:0] nominee_record_class_q;
  logic [2:0] nominee_record_class_next;
  logic       dirty_direct_q;
  logic       dirty_direct_next;
  logic [2:0] direct_record_class_q;
  logic [2:0] direct_record_class_next;
  logic       record_enable;
  logic       record_clk;

  assign nominee_write = phase_onehot[RECORD_PHASE] && dirty_nominee_q;
  assign direct_write = phase_onehot[RECORD_PHASE + 4] && dirty_direct_q;
  assign record_write = nominee_write || direct_write;
  assign record_class = direct_write ? direct_record_class_q : nominee_record_class_q;

  assign direct_loaded = direct_en != '0;

  always_comb begin
    direct_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      direct_class = direct_class | (3'(c) & {3{direct_en[c]}});
    end
  end

  // An input has one hold register, so it makes at most one direct load per window, and the flag of the
  // previous window is written back in phases 4 to 7, before the next window opens.
  always_comb begin
    dirty_nominee_next = dirty_nominee_q;
    nominee_record_class_next = nominee_record_class_q;
    dirty_direct_next = dirty_direct_q;
    direct_record_class_next = direct_record_class_q;
    if (granted) begin
      dirty_nominee_next = 1'b1;
      nominee_record_class_next = nominee_class;
    end else if (nominee_write) begin
      dirty_nominee_next = 1'b0;
    end
    if (direct_loaded) begin
      dirty_direct_next = 1'b1;
      direct_record_class_next = direct_class;
    end else if (direct_write) begin
      dirty_direct_next = 1'b0;
    end
  end

  assign record_enable = granted || direct_loaded || record_write || clock_force;

  mcs_clock_gate u_record_gate (
    .clk         (clk_slice),
    .enable      (record_enable),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      dirty_nominee_q <= 1'b0;
      nominee_record_class_q <= 3'd0;
      dirty_direct_q <= 1'b0;
      direct_record_class_q <= 3'd0;
    end else begin
      dirty_nominee_q <= dirty_nominee_next;
      nominee_record_class_q <= nominee_record_class_next;
      dirty_direct_q <= dirty_direct_next;
      direct_record_class_q <= direct_record_class_next;
    end
  end

  // Nominee class is final from phase 6 and the record classes change only in phases 8 to 11, so each is
  // stable at the edge before the phase that reads it.
  always_ff @(posedge clk_slice) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (rst) begin
        readout_select[c] <= 1'b0;
      end else if (phase_onehot[PHASE_GRANT - 1]) begin
        readout_select[c] <= nominee_class == 3'(c);
      end else if (phase_onehot[RECORD_PHASE + 3]) begin
        readout_select[c] <= direct_record_class_q == 3'(c);
      end else begin
        readout_select[c] <= nominee_record_class_q == 3'(c);
      end
    end
  end

  // head registers are stable in phases 0 to 7
  assign record = {7'd0, readout_valid, record_class, readout_served, readout_stamp, readout_pointer, readout_residue};

  // BUSY
  // Taken from the next state, so busy is 0 exactly when the state that the slice clock stops on is empty.
  always_ff @(posedge clk_slice) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= valid_next != '0 || dirty_nominee_next || dirty_direct_next || nominee_valid_next;
    end
  end

  // CHECKS
  loads_in_window : assert property (@(posedge clk_slice) disable iff (rst)
    (refill_en == '0 && direct_en == '0) || phase_onehot[PHASE_WINDOW2:PHASE_WINDOW0] != 3'd0);
  one_iteration_wins : assert property (@(posedge clk_slice) disable iff (rst)
    !phase_onehot[PHASE_GRANT] || grant1 == 16'd0 || grant2 == 16'd0);
  served_from_residue : assert property (@(posedge clk_slice) disable iff (rst)
    !granted || (readout_valid && (served & ~readout_residue) == 16'd0));

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_checks
    valid_has_residue : assert property (@(posedge clk_slice) disable iff (rst)
      !valid_q[c] || residue_q[c] != 16'd0);
    one_load_source : assert property (@(posedge clk_slice) disable iff (rst)
      !(refill_en[c] && direct_en[c]));
  end

endmodule
