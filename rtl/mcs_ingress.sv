// Descriptor capture, check and class steering of one input.
module mcs_ingress
  import mcs_pkg::*;
(
  input  logic              clk,             // ungated, ready flop only
  input  logic              clk_slice,       // slice clock, local gates are inside
  input  logic              rst_early,       // core reset, one cycle ahead of rst
  input  logic              rst,
  input  logic              clock_force,     // force every gate enable on
  input  logic              test_mode,
  input  logic              run_allow_d,     // root and slice clocks run at the next edge, init done
  input  logic              run_allow_q,     // root and slice clocks ran at this edge
  input  logic              desc_valid,
  input  logic [63:0]       desc_data,
  output logic              desc_ready,
  output logic              hold_valid,
  output logic [2:0]        hold_class,
  output descriptor_t       hold_desc,
  input  logic              hold_take,       // hold register empties at this edge
  output logic [DROP_W-1:0] parity_drops,
  output logic [DROP_W-1:0] empty_drops,
  input  logic              drops_clear,     // one-cycle pulse on the slice clock
  output logic              busy             // capture or hold register full (registered)
);

  // CAPTURE REGISTER
  logic        transfer;
  logic        capture_full;
  logic        capture_full_next;
  logic        capture_leave;
  logic [63:0] capture_data;
  logic        capture_enable;
  logic        clk_capture;

  assign transfer = desc_valid & desc_ready;
  assign capture_enable = transfer | clock_force;

  mcs_clock_gate u_capture_gate (
    .clk         (clk_slice),
    .enable      (capture_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture_data <= desc_data;
  end

  // CHECK AND STEER
  descriptor_t captured;
  logic        parity_error;
  logic        destination_empty;
  logic        drop;
  logic        move;
  logic [2:0]  captured_class;

  assign captured = capture_data;
  assign parity_error = ^capture_data;
  assign destination_empty = captured.destination == 16'd0;
  assign captured_class = fanout_class(count_ones(captured.destination));

  // A drop needs no room in the hold register, only a move waits for it.
  assign drop = capture_full & (parity_error | destination_empty);
  assign move = capture_full & ~parity_error & ~destination_empty & (~hold_valid | hold_take);
  assign capture_leave = drop | move;
  assign capture_full_next = transfer | (capture_full & ~capture_leave);

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      capture_full <= 1'b0;
    end else begin
      capture_full <= capture_full_next;
    end
  end

  // READY
  // capture_full_next holds only at an edge where the slice clock runs, hence the term run_allow_q.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= run_allow_d & run_allow_q & ~capture_full_next;
    end
  end

  // HOLD REGISTER
  logic        hold_enable;
  logic        clk_hold;
  logic [15:0] hold_pointer;
  logic [15:0] hold_destination;
  logic [7:0]  hold_length;

  assign hold_enable = move | clock_force;

  mcs_clock_gate u_hold_gate (
    .clk         (clk_slice),
    .enable      (hold_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (move) begin
      hold_valid <= 1'b1;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_hold) begin
    if (rst) begin
      hold_class <= 3'd0;
    end else begin
      hold_class <= captured_class;
    end
  end

  always_ff @(posedge clk_hold) begin
    hold_pointer <= captured.pointer;
    hold_destination <= captured.destination;
    hold_length <= captured.length;
  end

  // The time stamp is written when the descriptor enters its queue, and parity is not kept past the check.
  always_comb begin
    hold_desc = '0;
    hold_desc.pointer = hold_pointer;
    hold_desc.destination = hold_destination;
    hold_desc.length = hold_length;
  end

  // DROP COUNTERS
  // The counters add one cycle after the drop, which keeps the parity tree and the hold_take path out of the
  // incrementer's cycle.
  logic parity_counted;
  logic empty_counted;
  logic drops_enable;
  logic clk_drops;

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      parity_counted <= 1'b0;
      empty_counted <= 1'b0;
    end else begin
      parity_counted <= drop & parity_error;
      empty_counted <= drop & ~parity_error;
    end
  end

  assign drops_enable = parity_counted | empty_counted | drops_clear | clock_force;

  mcs_clock_gate u_drops_gate (
    .clk         (clk_slice),
    .enable      (drops_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_drops)
  );

  always_ff @(posedge clk_drops) begin
    if (rst || drops_clear) begin
      parity_drops <= '0;
      empty_drops <= '0;
    end else begin
      parity_drops <= parity_drops + DROP_W'(parity_counted && parity_drops != '1);
      empty_drops <= empty_drops + DROP_W'(empty_counted && empty_drops != '1);
    end
  end

  // The count one edge after a drop still meets a running clock, because the slice enable lags busy by one edge.
  assign busy = capture_full | hold_valid;

endmodule
