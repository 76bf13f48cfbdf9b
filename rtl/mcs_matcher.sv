// Per-output compare trees of both iterations, taken mask and crossbar selects.
module mcs_matcher
  import mcs_pkg::*;
(
  input  logic                               clk_root,        // stage and port gates are inside
  input  logic                               rst,
  input  logic                               clock_force,
  input  logic                               test_mode,
  input  logic                               active,          // any slice busy (registered)
  input  logic [11:0]                        phase_onehot,
  input  logic [15:0]                        out_bp,
  input  logic [NUM_INPUTS-1:0]              nominee_valid,
  input  logic [NUM_INPUTS-1:0][KEY_W-1:0]   nominee_key,
  input  logic [NUM_INPUTS-1:0][15:0]        nominee_request,
  output logic [15:0]                        backpressure,
  output logic [15:0]                        taken,
  output logic [NUM_INPUTS-1:0][15:0]        grant1,          // [input][output]
  output logic [NUM_INPUTS-1:0][15:0]        grant2,
  output logic [79:0]                        xbar_sel,
  output logic                               xbar_busy        // a select is valid (registered)
);

  localparam int GROUPS = NUM_INPUTS / 4;

  // Bit 4 * a + b of ahead is set when entry a is ahead of entry b. Invalid entries never count, even with
  // unknown keys.
  function automatic logic [3:0] pick_first(
    input logic [3:0]  valid,
    input logic [15:0] ahead
  );
    logic [3:0] picked;
    for (int a = 0; a < 4; a++) begin
      picked[a] = valid[a];
      for (int b = 0; b < 4; b++) begin
        picked[a] = picked[a] && (!valid[b] || ahead[4 * a + b]);
      end
    end
    return picked;
  endfunction

  // Tree of greater and equal terms, because the carry chain of a subtractor is too slow for two levels in one
  // phase.
  function automatic logic key_above(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = '0;
    equal = '1;
    greater[KEY_W-1:0] = a & ~b;
    equal[KEY_W-1:0] = ~(a ^ b);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i + span < 32; i = i + 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return greater[0];
  endfunction

  // BACKPRESSURE
  logic backpressure_enable;
  logic backpressure_clk;

  assign backpressure_enable = phase_onehot[PHASE_WINDOW2] || clock_force;

  mcs_clock_gate u_backpressure_gate (
    .clk         (clk_root),
    .enable      (backpressure_enable),
    .test_enable (test_mode),
    .gated_clk   (backpressure_clk)
  );

  always_ff @(posedge backpressure_clk) begin
    if (rst) begin
      backpressure <= 16'd0;
    end else if (phase_onehot[PHASE_WINDOW2]) begin
      backpressure <= out_bp;
    end
  end

  // PHASES 2 AND 6 TREE LEVELS 1 AND 2
  logic [15:0][GROUPS-1:0]            candidate_valid_next;
  logic [15:0][GROUPS-1:0][KEY_W-1:0] candidate_key_next;
  logic [15:0][GROUPS-1:0][1:0]       candidate_index_next;

  // Keys do not depend on the output, so each group of four inputs orders its keys once for all outputs.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [15:0] ahead;

    for (genvar a = 0; a < 4; a++) begin : g_first
      for (genvar b = 0; b < 4; b++) begin : g_second
        if (a > b) begin : g_above
          assign ahead[4 * a + b] = key_above(nominee_key[4 * g + a], nominee_key[4 * g + b]);
        end else if (a < b) begin : g_below
          assign ahead[4 * a + b] = !key_above(nominee_key[4 * g + b], nominee_key[4 * g + a]);
        end else begin : g_self
          assign ahead[4 * a + b] = 1'b1;
        end
      end
    end

    for (genvar o = 0; o < 16; o++) begin : g_output
      logic [3:0]       request;
      logic [3:0]       pick;
      logic [KEY_W-1:0] key;
      logic [1:0]       index;

      for (genvar a = 0; a < 4; a++) begin : g_member
        assign request[a] = nominee_valid[4 * g + a] && nominee_request[4 * g + a][o];
      end

      assign pick = pick_first(request, ahead);

      always_comb begin
        key = '0;
        index = '0;
        for (int a = 0; a < 4; a++) begin
          key = key | (nominee_key[4 * g + a] & {KEY_W{pick[a]}});
          index = index | (2'(a) & {2{pick[a]}});
        end
      end

      assign candidate_valid_next[o][g] = request != 4'd0;
      assign candidate_key_next[o][g] = key;
      assign candidate_index_next[o][g] = index;
    end
  end

  // CANDIDATE REGISTERS
  // Each output and group has its own gate, which stays closed while no nominee requests that entry. A closed
  // entry keeps an old key and index, and every use of them is masked by the valid bit.
  logic [15:0][GROUPS-1:0]            candidate_valid_q;
  logic [15:0][GROUPS-1:0][KEY_W-1:0] candidate_key_q;
  logic [15:0][GROUPS-1:0][1:0]       candidate_index_q;
  logic                               candidate_phase;

  assign candidate_phase = phase_onehot[PHASE_TREE1_LOW] || phase_onehot[PHASE_TREE2_LOW];

  for (genvar o = 0; o < 16; o++) begin : g_candidate_output
    for (genvar g = 0; g < GROUPS; g++) begin : g_candidate_group
      logic candidate_enable;
      logic candidate_clk;

      // The entry also loads once after its last requester leaves, so no valid bit survives into a later slot.
      assign candidate_enable = (candidate_phase && (candidate_valid_next[o][g] || candidate_valid_q[o][g]))
                             || clock_force;

      mcs_clock_gate u_candidate_gate (
        .clk         (clk_root),
        .enable      (candidate_enable),
        .test_enable (test_mode),
        .gated_clk   (candidate_clk)
      );

      always_ff @(posedge candidate_clk) begin
        if (rst) begin
          candidate_valid_q[o][g] <= 1'b0;
        end else begin
          candidate_valid_q[o][g] <= candidate_valid_next[o][g];
        end
      end

      always_ff @(posedge candidate_clk) begin
        candidate_key_q[o][g] <= candidate_key_next[o][g];
        candidate_index_q[o][g] <= candidate_index_next[o][g];
      end
    end
  end

  // PHASES 3 AND 7 TREE LEVELS 3 AND 4
  logic [15:0]      winner_valid_next;
  logic [15:0][3:0] winner_index_next;

  for (genvar o = 0; o < 16; o++) begin : g_final
    logic [1:0]            pair_valid;
    logic [1:0][KEY_W-1:0] pair_key;
    logic [1:0][2:0]       pair_index;
    logic                  upper_wins;

    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic high_wins;

      assign high_wins = candidate_valid_q[o][2 * p + 1]
                      && (!candidate_valid_q[o][2 * p]
                          || key_above(candidate_key_q[o][2 * p + 1], candidate_key_q[o][2 * p]));
      assign pair_valid[p] = candidate_valid_q[o][2 * p] || candidate_valid_q[o][2 * p + 1];
      assign pair_key[p] = high_wins ? candidate_key_q[o][2 * p + 1] : candidate_key_q[o][2 * p];
      assign pair_index[p] = high_wins ? {1'b1, candidate_index_q[o][2 * p + 1]}
                                       : {1'b0, candidate_index_q[o][2 * p]};
    end

    assign upper_wins = pair_valid[1] && (!pair_valid[0] || key_above(pair_key[1], pair_key[0]));
    assign winner_valid_next[o] = pair_valid != 2'd0;
    assign winner_index_next[o] = upper_wins ? {1'b1, pair_index[1]} : {1'b0, pair_index[0]};
  end

  // WINNER REGISTERS
  logic [15:0]      winner1_valid_q;
  logic [15:0][3:0] winner1_index_q;
  logic             winner1_enable;
  logic             winner1_clk;
  logic [15:0]      winner2_valid_q;
  logic [15:0][3:0] winner2_index_q;
  logic             winner2_enable;
  logic             winner2_clk;

  assign winner1_enable = (phase_onehot[PHASE_TREE1_HIGH] && (active || winner1_valid_q != '0)) || clock_force;
  assign winner2_enable = (phase_onehot[PHASE_TREE2_HIGH] && (active || winner2_valid_q != '0)) || clock_force;

  mcs_clock_gate u_winner1_gate (
    .clk         (clk_root),
    .enable      (winner1_enable),
    .test_enable (test_mode),
    .gated_clk   (winner1_clk)
  );

  mcs_clock_gate u_winner2_gate (
    .clk         (clk_root),
    .enable      (winner2_enable),
    .test_enable (test_mode),
    .gated_clk   (winner2_clk)
  );

  always_ff @(posedge winner1_clk) begin
    if (rst) begin
      winner1_valid_q <= '0;
    end else begin
      winner1_valid_q <= winner_valid_next;
    end
  end

  always_ff @(posedge winner1_clk) begin
    winner1_index_q <= winner_index_next;
  end

  always_ff @(posedge winner2_clk) begin
    if (rst) begin
      winner2_valid_q <= '0;
    end else begin
      winner2_valid_q <= winner_valid_next;
    end
  end

  always_ff @(posedge winner2_clk) begin
    winner2_index_q <= winner_index_next;
  end

  // GRANTS AND TAKEN MASK
  assign taken = backpressure | winner1_valid_q;

  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_grant
    for (genvar o = 0; o < 16; o++) begin : g_output
      assign grant1[i][o] = winner1_valid_q[o] && winner1_index_q[o] == 4'(i);
      assign grant2[i][o] = winner2_valid_q[o] && winner2_index_q[o] == 4'(i);
    end
  end

  // CROSSBAR SELECTS
  for (genvar o = 0; o < 16; o++) begin : g_select
    logic       select_clk;
    logic       select_enable;
    logic       select_valid;
    logic [3:0] select_input;

    assign select_enable = (phase_onehot[PHASE_GRANT] && (select_valid || winner1_valid_q[o] || winner2_valid_q[o]))
                        || clock_force;

    mcs_clock_gate u_select_gate (
      .clk         (clk_root),
      .enable      (select_enable),
      .test_enable (test_mode),
      .gated_clk   (select_clk)
    );

    // an unloaded winner index is unknown after reset, so it is masked by its valid bit
    always_ff @(posedge select_clk) begin
      if (rst) begin
        select_valid <= 1'b0;
        select_input <= 4'd0;
      end else begin
        select_valid <= winner1_valid_q[o] || winner2_valid_q[o];
        select_input <= (winner1_index_q[o] & {4{winner1_valid_q[o]}})
                      | (winner2_index_q[o] & {4{winner2_valid_q[o]}});
      end
    end

    assign xbar_sel[5 * o +: 5] = {select_valid, select_input};
  end

  // follows the select valid bits, which all load at the end of phase 8
  always_ff @(posedge clk_root) begin
    if (rst) begin
      xbar_busy <= 1'b0;
    end else if (phase_onehot[PHASE_GRANT]) begin
      xbar_busy <= (winner1_valid_q | winner2_valid_q) != 16'd0;
    end
  end

  // CHECKS
  nominees_while_active : assert property (@(posedge clk_root) disable iff (rst)
    !(phase_onehot[PHASE_TREE1_LOW] || phase_onehot[PHASE_TREE2_LOW]) || nominee_valid == '0 || active);
  no_grant_under_backpressure : assert property (@(posedge clk_root) disable iff (rst)
    !phase_onehot[PHASE_RESCORE] || (winner1_valid_q & backpressure) == 16'd0);
  one_winner_per_output : assert property (@(posedge clk_root) disable iff (rst)
    !phase_onehot[PHASE_GRANT] || (winner2_valid_q & taken) == 16'd0);

endmodule
