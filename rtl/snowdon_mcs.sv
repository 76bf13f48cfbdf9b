// Multicast cell scheduler of one fabric plane: 16 inputs, 16 outputs, one matching per 12-cycle slot.
module snowdon_mcs
  import mcs_pkg::*;
(
  input  logic          clk,
  input  logic          clk_reg,
  input  logic          rst_n,
  input  logic          rst_reg_n,

  // DESCRIPTORS
  input  logic [15:0]   desc_valid,
  input  logic [1023:0] desc_data,
  output logic [15:0]   desc_ready,

  // GRANTS
  output logic [15:0]   grant_valid,
  output logic [15:0]   grant_last,
  output logic [255:0]  grant_ptr,
  output logic [255:0]  grant_served,

  // CROSSBAR AND BACKPRESSURE
  output logic [79:0]   xbar_sel,
  input  logic [15:0]   out_bp,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // CORE RESET
  // desc_ready takes rst_early and the rest of the core rst, one cycle later, so no descriptor is accepted at
  // the edge where the core enters reset. Gate enables are forced from rst, not rst_early: a gate opened one
  // cycle early would load registers outside their phase just before the reset reaches them.
  logic rst_early;
  logic rst;
  logic rst_after;
  logic clock_force;

  mcs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst_early)
  );

  always_ff @(posedge clk) begin
    rst <= rst_early;
    rst_after <= rst;
  end

  assign clock_force = rst | rst_after;

  // REGISTER RESET
  logic rst_reg;
  logic rst_reg_after;
  logic clock_force_reg;

  mcs_reset_sync u_register_reset_sync (
    .clk       (clk_reg),
    .reset_n   (rst_reg_n),
    .test_mode (test_mode),
    .reset     (rst_reg)
  );

  always_ff @(posedge clk_reg) begin
    rst_reg_after <= rst_reg;
  end

  assign clock_force_reg = rst_reg | rst_reg_after;

  // SLOT TIMER
  logic [11:0] phase_onehot;
  logic [3:0]  phase;
  logic [15:0] slot;

  mcs_slot_timer u_slot_timer (
    .clk          (clk),
    .rst          (rst),
    .phase_onehot (phase_onehot),
    .phase        (phase),
    .slot         (slot)
  );

  // UNIT SIGNALS
  logic [NUM_INPUTS-1:0]                   ingress_busy;
  logic [NUM_INPUTS-1:0]                   head_busy;
  logic [NUM_INPUTS-1:0]                   pair_busy;
  logic [NUM_INPUTS-1:0]                   slice_busy;
  logic [3:0]                              residue_busy;
  logic [3:0]                              residue_init_done;
  logic                                    xbar_busy;
  logic                                    core_pending;
  config_t                                 config_core;

  logic [NUM_INPUTS-1:0]                   hold_valid;
  logic [NUM_INPUTS-1:0][2:0]              hold_class;
  descriptor_t [NUM_INPUTS-1:0]            hold_desc;
  logic [NUM_INPUTS-1:0]                   hold_take;
  logic [NUM_INPUTS-1:0][DROP_W-1:0]       parity_drops;
  logic [NUM_INPUTS-1:0][DROP_W-1:0]       empty_drops;
  logic [NUM_INPUTS-1:0]                   drops_clear;

  logic [NUM_INPUTS-1:0][2:0]              nominee_class;
  logic [NUM_INPUTS-1:0]                   release_now;
  logic [NUM_INPUTS-1:0][NUM_CLASSES-1:0]  head_valid;
  logic [NUM_INPUTS-1:0][NUM_CLASSES-1:0]  refill_en;
  descriptor_t [NUM_INPUTS/2-1:0]          refill_desc;
  logic [NUM_INPUTS-1:0][NUM_CLASSES-1:0]  direct_en;
  descriptor_t [NUM_INPUTS-1:0]            direct_desc;
  logic [NUM_INPUTS-1:0][NUM_CLASSES-1:0][5:0] region_length;

  logic [NUM_INPUTS-1:0]                   nominee_valid;
  logic [NUM_INPUTS-1:0][KEY_W-1:0]        nominee_key;
  logic [NUM_INPUTS-1:0][15:0]             nominee_request;
  logic [15:0]                             backpressure;
  logic [15:0]                             taken;
  logic [NUM_INPUTS-1:0][15:0]             grant1;
  logic [NUM_INPUTS-1:0][15:0]             grant2;

  logic [NUM_INPUTS-1:0]                   grant_load;
  logic [NUM_INPUTS-1:0][15:0]             head_grant_pointer;
  logic [NUM_INPUTS-1:0][15:0]             head_grant_served;
  logic [NUM_INPUTS-1:0]                   head_grant_last;
  logic [NUM_INPUTS-1:0]                   record_write;
  record_t [NUM_INPUTS-1:0]                record;

  logic [3:0]                              record_read_request;
  logic [5:0]                              record_read_address;
  logic [3:0]                              record_read_done;
  logic [3:0][63:0]                        record_read_data;

  assign slice_busy = ingress_busy | head_busy | pair_busy;

  // ROOT AND SLICE GATES
  // Both enables come straight from ungated flops placed beside their gates. desc_valid opens them at the next
  // edge, so the gated clocks run from the second edge after it rises.
  logic                  root_enable_d;
  logic                  root_enable;
  logic                  clk_root;
  logic [NUM_INPUTS-1:0] slice_enable_d;
  logic [NUM_INPUTS-1:0] slice_enable;
  logic [NUM_INPUTS-1:0] clk_slice;
  logic                  init_done;
  logic [NUM_INPUTS-1:0] run_allow_d;
  logic [NUM_INPUTS-1:0] run_allow_q;

  assign root_enable_d = (|desc_valid) | (|slice_busy) | xbar_busy | (|residue_busy) | core_pending | clock_force;
  assign slice_enable_d = desc_valid | slice_busy | {NUM_INPUTS{core_pending | clock_force}};

  always_ff @(posedge clk) begin
    root_enable <= root_enable_d;
    slice_enable <= slice_enable_d;
  end

  mcs_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_root)
  );

  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_slice_gate
    mcs_clock_gate u_slice_gate (
      .clk         (clk_root),
      .enable      (slice_enable[i]),
      .test_enable (test_mode),
      .gated_clk   (clk_slice[i])
    );
  end

  // READY CONDITIONS
  assign init_done = &residue_init_done;
  assign run_allow_d = {NUM_INPUTS{root_enable_d & init_done}} & slice_enable_d;
  assign run_allow_q = {NUM_INPUTS{root_enable}} & slice_enable;

  // SLICE COPIES OF THE SLOT SIGNALS
  // A head stage gets the phase, slot and taken mask only in cycles that end with an edge of its slice clock, to
  // keep a sleeping stage still. In the other cycles it holds no head, nominee or pending write, and its grant,
  // release and record-write outputs are 0 with or without the mask.
  logic [NUM_INPUTS-1:0][11:0] slice_phase_onehot;
  logic [NUM_INPUTS-1:0][15:0] slice_slot;
  logic [NUM_INPUTS-1:0][15:0] slice_taken;

  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_slice_copy
    assign slice_phase_onehot[i] = phase_onehot & {12{run_allow_q[i]}};
    assign slice_slot[i] = slot & {16{run_allow_q[i]}};
    assign slice_taken[i] = taken & {16{run_allow_q[i]}};
  end

  // INGRESS
  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_ingress
    mcs_ingress u_ingress (
      .clk          (clk),
      .clk_slice    (clk_slice[i]),
      .rst_early    (rst_early),
      .rst          (rst),
      .clock_force  (clock_force),
      .test_mode    (test_mode),
      .run_allow_d  (run_allow_d[i]),
      .run_allow_q  (run_allow_q[i]),
      .desc_valid   (desc_valid[i]),
      .desc_data    (desc_data[64*i +: 64]),
      .desc_ready   (desc_ready[i]),
      .hold_valid   (hold_valid[i]),
      .hold_class   (hold_class[i]),
      .hold_desc    (hold_desc[i]),
      .hold_take    (hold_take[i]),
      .parity_drops (parity_drops[i]),
      .empty_drops  (empty_drops[i]),
      .drops_clear  (drops_clear[i]),
      .busy         (ingress_busy[i])
    );
  end

  // QUEUE PAIRS
  for (genvar k = 0; k < NUM_INPUTS / 2; k++) begin : g_queue_pair
    mcs_queue_pair #(
      .PAIR (k)
    ) u_queue_pair (
      .clk_root      (clk_root),
      .clk_slice     (clk_slice[2*k +: 2]),
      .rst           (rst),
      .clock_force   (clock_force),
      .test_mode     (test_mode),
      .phase_onehot  (phase_onehot),
      .slot          (slot),
      .hold_valid    (hold_valid[2*k +: 2]),
      .hold_class    (hold_class[2*k +: 2]),
      .hold_desc     (hold_desc[2*k +: 2]),
      .hold_take     (hold_take[2*k +: 2]),
      .nominee_class (nominee_class[2*k +: 2]),
      .release_now   (release_now[2*k +: 2]),
      .head_valid    (head_valid[2*k +: 2]),
      .refill_en     (refill_en[2*k +: 2]),
      .refill_desc   (refill_desc[k]),
      .direct_en     (direct_en[2*k +: 2]),
      .direct_desc   (direct_desc[2*k +: 2]),
      .region_length (region_length[2*k +: 2]),
      .busy          (pair_busy[2*k +: 2])
    );
  end

  // HEAD STAGES
  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_head_stage
    mcs_head_stage #(
      .INPUT (i)
    ) u_head_stage (
      .clk_slice       (clk_slice[i]),
      .rst             (rst),
      .clock_force     (clock_force),
      .test_mode       (test_mode),
      .phase_onehot    (slice_phase_onehot[i]),
      .slot            (slice_slot[i]),
      .config_core     (config_core),
      .region_length   (region_length[i]),
      .refill_en       (refill_en[i]),
      .refill_desc     (refill_desc[i/2]),
      .direct_en       (direct_en[i]),
      .direct_desc     (direct_desc[i]),
      .backpressure    (backpressure),
      .taken           (slice_taken[i]),
      .grant1          (grant1[i]),
      .grant2          (grant2[i]),
      .nominee_valid   (nominee_valid[i]),
      .nominee_key     (nominee_key[i]),
      .nominee_request (nominee_request[i]),
      .nominee_class   (nominee_class[i]),
      .release_now     (release_now[i]),
      .head_valid      (head_valid[i]),
      .grant_load      (grant_load[i]),
      .grant_pointer   (head_grant_pointer[i]),
      .grant_served    (head_grant_served[i]),
      .grant_last      (head_grant_last[i]),
      .record_write    (record_write[i]),
      .record          (record[i]),
      .busy            (head_busy[i])
    );
  end

  // MATCHER
  logic matcher_active;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      matcher_active <= 1'b0;
    end else begin
      matcher_active <= |slice_busy;
    end
  end

  mcs_matcher u_matcher (
    .clk_root        (clk_root),
    .rst             (rst),
    .clock_force     (clock_force),
    .test_mode       (test_mode),
    .active          (matcher_active),
    .phase_onehot    (phase_onehot),
    .out_bp          (out_bp),
    .nominee_valid   (nominee_valid),
    .nominee_key     (nominee_key),
    .nominee_request (nominee_request),
    .backpressure    (backpressure),
    .taken           (taken),
    .grant1          (grant1),
    .grant2          (grant2),
    .xbar_sel        (xbar_sel),
    .xbar_busy       (xbar_busy)
  );

  // RESIDUE STORES AND GRANT PORTS
  logic [NUM_INPUTS-1:0][15:0] grant_pointer_q;
  logic [NUM_INPUTS-1:0][15:0] grant_served_q;

  for (genvar g = 0; g < 4; g++) begin : g_residue_store
    mcs_residue_store #(
      .GROUP (g)
    ) u_residue_store (
      .clk_root        (clk_root),
      .rst             (rst),
      .clock_force     (clock_force),
      .test_mode       (test_mode),
      .phase_onehot    (phase_onehot),
      .record_write    (record_write[4*g +: 4]),
      .record          (record[4*g +: 4]),
      .grant_load      (grant_load[4*g +: 4]),
      .grant_pointer   (head_grant_pointer[4*g +: 4]),
      .grant_served    (head_grant_served[4*g +: 4]),
      .grant_last      (head_grant_last[4*g +: 4]),
      .grant_valid     (grant_valid[4*g +: 4]),
      .grant_last_q    (grant_last[4*g +: 4]),
      .grant_pointer_q (grant_pointer_q[4*g +: 4]),
      .grant_served_q  (grant_served_q[4*g +: 4]),
      .read_request    (record_read_request[g]),
      .read_address    (record_read_address),
      .read_done       (record_read_done[g]),
      .read_data       (record_read_data[g]),
      .init_done       (residue_init_done[g]),
      .busy            (residue_busy[g])
    );
  end

  assign grant_ptr = grant_pointer_q;
  assign grant_served = grant_served_q;

  // REGISTER PORT
  mcs_regs u_regs (
    .clk_reg             (clk_reg),
    .rst_reg             (rst_reg),
    .clk                 (clk),
    .clk_root            (clk_root),
    .rst                 (rst),
    .clock_force         (clock_force),
    .clock_force_reg     (clock_force_reg),
    .test_mode           (test_mode),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .config_core         (config_core),
    .core_pending        (core_pending),
    .slot                (slot),
    .parity_drops        (parity_drops),
    .empty_drops         (empty_drops),
    .drops_clear         (drops_clear),
    .record_read_request (record_read_request),
    .record_read_address (record_read_address),
    .record_read_done    (record_read_done),
    .record_read_data    (record_read_data)
  );

  // SCAN
  // Chains are stitched after synthesis, so scan_en and scan_in have no load here.
  assign scan_out = '0;

endmodule
