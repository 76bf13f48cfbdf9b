// Descriptor SRAM, class regions and load-window decisions of inputs 2k and 2k+1.
module mcs_queue_pair
  import mcs_pkg::*;
#(
  parameter int PAIR = 0
)
(
  input  logic                                clk_root,          // pair clock gate is inside
  input  logic [1:0]                          clk_slice,         // counters and indices of each side
  input  logic                                rst,
  input  logic                                clock_force,       // force every gate enable on
  input  logic                                test_mode,
  input  logic [11:0]                         phase_onehot,
  input  logic [15:0]                         slot,              // time stamp of queued descriptors
  input  logic [1:0]                          hold_valid,
  input  logic [1:0][2:0]                     hold_class,
  input  descriptor_t [1:0]                   hold_desc,
  output logic [1:0]                          hold_take,
  input  logic [1:0][2:0]                     nominee_class,     // class that can be released, stable phases 6 to 8
  input  logic [1:0]                          release_now,       // phase 8: the nominee is released at the end of this phase
  input  logic [1:0][NUM_CLASSES-1:0]         head_valid,
  output logic [1:0][NUM_CLASSES-1:0]         refill_en,         // load head c from refill_desc at this edge
  output descriptor_t                         refill_desc,       // SRAM read data
  output logic [1:0][NUM_CLASSES-1:0]         direct_en,         // load head c from direct_desc at this edge
  output descriptor_t [1:0]                   direct_desc,       // hold_desc with the time stamp replaced
  output logic [1:0][NUM_CLASSES-1:0][5:0]    region_length,     // written entries, saturated at 63
  output logic [1:0]                          busy               // a region holds an entry or an access is pending (registered)
);

  // PHASES
  logic       phase_release;
  logic       phase_window;
  logic [1:0] phase_access;                       // write phase of each side, also its refill load phase

  assign phase_release = phase_onehot[PHASE_GRANT];
  assign phase_window = phase_onehot[PHASE_WINDOW0] | phase_onehot[PHASE_WINDOW1] | phase_onehot[PHASE_WINDOW2];
  assign phase_access[0] = phase_onehot[PHASE_WINDOW1];
  assign phase_access[1] = phase_onehot[PHASE_WINDOW2];

  // SIDE SIGNALS
  logic [1:0]      refill_start;
  logic [1:0]      read_issue;
  logic [1:0]      write_issue;
  logic [1:0][7:0] read_address;
  logic [1:0][7:0] write_address;
  logic            pin_enable;                    // SRAM enable pin register
  logic            read_sampled;                  // the SRAM sampled a read at the last edge
  logic [1:0]      side_access;                   // pin_enable of each side's own accesses
  logic [1:0]      side_sampled;                  // read_sampled of each side's own reads

  for (genvar s = 0; s < 2; s++) begin : g_side

    // REFILL STATE
    logic       refill_active;                    // refill decided, head not yet loaded
    logic [2:0] refill_class;
    logic       direct_done;                      // the direct load of this window is made
    logic [2:0] read_class;
    logic       hold_loadable;
    logic       direct_load;
    logic       side_enable;
    logic       clk_side;

    // CLASS STATE AND LOOKUPS
    logic [NUM_CLASSES-1:0]      nominee_match;
    logic [NUM_CLASSES-1:0]      hold_match;
    logic [NUM_CLASSES-1:0]      read_match;
    logic [NUM_CLASSES-1:0]      refill_match;
    logic [NUM_CLASSES-1:0]      class_queued;
    logic [NUM_CLASSES-1:0]      class_full;
    logic [NUM_CLASSES-1:0]      class_loadable;
    logic [NUM_CLASSES-1:0][7:0] class_read_address;
    logic [NUM_CLASSES-1:0][7:0] class_write_address;

    // Input 2k issues its read at the release edge from the preloaded class. Input 2k+1 registers the
    // decision and issues one edge later, so the two reads take consecutive SRAM cycles.
    assign read_class = (s == 0) ? nominee_class[s] : refill_class;
    assign read_issue[s] = (s == 0) ? refill_start[s] : phase_onehot[PHASE_WINDOW0] & refill_active;

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
      logic               take_entry;
      logic               add_entry;
      logic [COUNT_W-1:0] count;
      logic [INDEX_W-1:0] read_index;
      logic [INDEX_W-1:0] write_index;

      assign nominee_match[c] = nominee_class[s] == 3'(c);
      assign hold_match[c] = hold_class[s] == 3'(c);
      assign read_match[c] = read_class == 3'(c);
      assign refill_match[c] = refill_active & (refill_class == 3'(c));

      assign take_entry = read_issue[s] & read_match[c];
      assign add_entry = write_issue[s] & hold_match[c];

      always_ff @(posedge clk_side) begin
        if (rst) begin
          count <= '0;
          read_index <= '0;
          write_index <= '0;
        end else begin
          if (take_entry) begin
            count <= count - 1'b1;
            read_index <= (read_index == INDEX_W'(REGION_DEPTH - 1)) ? '0 : read_index + 1'b1;
          end
          if (add_entry) begin
            count <= count + 1'b1;
            write_index <= (write_index == INDEX_W'(REGION_DEPTH - 1)) ? '0 : write_index + 1'b1;
          end
        end
      end

      assign class_queued[c] = count != '0;
      assign class_full[c] = count == COUNT_W'(REGION_DEPTH);
      assign class_loadable[c] = ~head_valid[s][c] & ~refill_match[c];
      assign class_read_address[c] = region_base(c) + 8'(read_index);
      assign class_write_address[c] = region_base(c) + 8'(write_index);

      // D is at most 42 for every allowed K, so the count never reaches the 6-bit limit.
      assign region_length[s][c] = 6'(count);
      assign refill_en[s][c] = phase_access[s] & refill_match[c];
    end

    // REFILL DECISION
    assign refill_start[s] = phase_release & release_now[s] & (|(nominee_match & class_queued));

    // DIRECT LOAD AND ACCEPT WRITE
    // A second arrival for an empty head in the same window waits in the hold register for the next window and
    // is never written, because its region must stay empty while its head is. One direct load per input and
    // window keeps the record write-back of the head stage to two records a slot.
    assign hold_loadable = |(hold_match & class_loadable);
    assign direct_load = phase_window & hold_valid[s] & hold_loadable & ~direct_done;
    assign direct_en[s] = {NUM_CLASSES{direct_load}} & hold_match;
    assign write_issue[s] = phase_access[s] & hold_valid[s] & ~hold_loadable & ~(|(hold_match & class_full));
    assign hold_take[s] = direct_load | write_issue[s];

    always_comb begin
      direct_desc[s] = hold_desc[s];
      direct_desc[s].stamp = slot;
    end

    // SIDE GATE
    assign side_enable = refill_start[s] | refill_active | write_issue[s] | direct_load | direct_done | clock_force;

    mcs_clock_gate u_side_gate (
      .clk         (clk_slice[s]),
      .enable      (side_enable),
      .test_enable (test_mode),
      .gated_clk   (clk_side)
    );

    always_ff @(posedge clk_side) begin
      if (rst) begin
        refill_active <= 1'b0;
        refill_class <= 3'd0;
      end else if (refill_start[s]) begin
        refill_active <= 1'b1;
        refill_class <= nominee_class[s];
      end else if (phase_access[s]) begin
        refill_active <= 1'b0;
      end
    end

    always_ff @(posedge clk_side) begin
      if (rst) begin
        direct_done <= 1'b0;
      end else if (phase_onehot[PHASE_WINDOW2]) begin
        direct_done <= 1'b0;
      end else if (direct_load) begin
        direct_done <= 1'b1;
      end
    end

    // SRAM ADDRESSES
    always_comb begin
      read_address[s] = '0;
      write_address[s] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (read_match[c]) begin
          read_address[s] = class_read_address[c];
        end
        if (hold_match[c]) begin
          write_address[s] = class_write_address[c];
        end
      end
      read_address[s][7] = 1'(s);
      write_address[s][7] = 1'(s);
    end

    assign busy[s] = (|class_queued) | refill_active | side_access[s] | side_sampled[s];
  end

  // PIN REGISTERS
  logic        access;
  logic        pin_gate_enable;
  logic        clk_pins;
  logic        pin_write;
  logic [7:0]  pin_address;
  logic [7:0]  access_address;
  logic        data_gate_enable;
  logic        clk_data;
  logic [63:0] pin_data;
  descriptor_t write_desc;

  assign access = |read_issue | |write_issue;
  assign pin_gate_enable = access | pin_enable | read_sampled | clock_force;
  assign data_gate_enable = |write_issue | clock_force;

  always_comb begin
    access_address = '0;
    if (read_issue[0]) access_address = read_address[0];
    if (read_issue[1]) access_address = read_address[1];
    if (write_issue[0]) access_address = write_address[0];
    if (write_issue[1]) access_address = write_address[1];
  end

  mcs_clock_gate u_pin_gate (
    .clk         (clk_root),
    .enable      (pin_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_pins)
  );

  always_ff @(posedge clk_pins) begin
    if (rst) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_address <= '0;
    end else begin
      pin_enable <= access;
      pin_write <= |write_issue;
      pin_address <= access_address;
    end
  end

  // read_sampled has no reset, so a read sampled at the edge where the core enters reset is still captured.
  always_ff @(posedge clk_pins) begin
    read_sampled <= pin_enable & ~pin_write;
  end

  // A side is kept busy by its own accesses only, to avoid waking the other input's slice.
  always_ff @(posedge clk_pins) begin
    if (rst) begin
      side_access <= '0;
    end else begin
      side_access <= read_issue | write_issue;
    end
  end

  always_ff @(posedge clk_pins) begin
    side_sampled <= side_access & ~{2{pin_write}};
  end

  mcs_clock_gate u_data_gate (
    .clk         (clk_root),
    .enable      (data_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_data)
  );

  always_comb begin
    write_desc = write_issue[1] ? hold_desc[1] : hold_desc[0];
    write_desc.stamp = slot;
  end

  always_ff @(posedge clk_data) begin
    pin_data <= write_desc;
  end

  // DESCRIPTOR SRAM
  mcs_sram_sp_256x64 u_sram (
    .clk          (clk_root),
    .enable       (pin_enable),
    .write        (pin_write),
    .address      (pin_address),
    .write_data   (pin_data),
    .read_data    (refill_desc),
    .read_capture ((|refill_en[0]) | (|refill_en[1])),
    .check_off    (clock_force)
  );

endmodule
