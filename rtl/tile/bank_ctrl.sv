// Level-1 bank control
module bank_ctrl
  import xeng_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  input  logic                                    slot_end,
  input  logic [5:0]                              end_slot,
  input  logic                                    end_half,
  input  logic                                    end_first_pass,
  input  logic [LANES-1:0][2*PARTIAL_WIDTH-1:0]   sums,

  input  logic                                    dump_start,
  input  logic                                    dump_half,
  input  logic                                    dump_room,
  output logic                                    dump_issue,

  output logic                                    word_valid,
  output logic                                    word_last,
  output logic [2*VIS_WIDTH-1:0]                  word_data,
  output logic                                    busy
);

  localparam int MACROS = LANES / 2;

  logic [LANES-1:0][2*PARTIAL_WIDTH-1:0]  hold_q;
  logic [3:1]                             update_phase_q;
  logic                                   update_next;

  logic                                   dump_active_q;
  logic                                   dump_half_q;
  logic [9:0]                             dump_index_q;
  logic                                   dump_index_last;
  logic [7:0]                             dump_address;
  logic [MACROS-1:0]                      dump_read;

  logic                                   pin_read_q;
  logic [2:0]                             pin_macro_q;
  logic                                   pin_last_q;
  logic                                   out_read_q;
  logic [2:0]                             out_macro_q;
  logic                                   out_last_q;

  logic [MACROS-1:0][2*VIS_WIDTH-1:0]     read_data;

  // Take the partial sums at the end of T
  always_ff @(posedge clk) begin
    if (slot_end) begin
      hold_q <= sums;
    end
  end

  // Step the update schedule: T+1 to T+3
  always_ff @(posedge clk) begin
    if (reset) begin
      update_phase_q <= 3'b000;
    end else begin
      update_phase_q <= {update_phase_q[2:1], slot_end};
    end
  end

  assign update_next = slot_end | (|update_phase_q);

  // Issue dump reads of the retired half in v order
  assign dump_index_last = (dump_index_q == 10'(WORDS_PER_PASS - 1));
  assign dump_issue      = dump_active_q & dump_room & !update_next;
  assign dump_address    = {dump_half_q, dump_index_q[9:4], dump_index_q[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      dump_active_q <= 1'b0;
      dump_half_q   <= 1'b0;
      dump_index_q  <= 10'd0;
    end else if (dump_start) begin
      dump_active_q <= 1'b1;
      dump_half_q   <= dump_half;
      dump_index_q  <= 10'd0;
    end else if (dump_issue) begin
      dump_active_q <= !dump_index_last;
      dump_index_q  <= dump_index_q + 10'd1;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_slice
    assign dump_read[m] = dump_issue & (dump_index_q[3:1] == 3'(m));

    bank_slice u_slice (
      .clk               (clk),
      .reset             (reset),
      .update_start      (slot_end),
      .update_slot       (end_slot),
      .update_half       (end_half),
      .update_first_pass (end_first_pass),
      .update_phase      (update_phase_q),
      .hold_a            (hold_q[2*m]),
      .hold_b            (hold_q[2*m+1]),
      .dump_read         (dump_read[m]),
      .dump_address      (dump_address),
      .read_data         (read_data[m])
    );
  end

  // Follow each dump read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_read_q  <= 1'b0;
      pin_macro_q <= 3'd0;
      pin_last_q  <= 1'b0;
      out_read_q  <= 1'b0;
      out_macro_q <= 3'd0;
      out_last_q  <= 1'b0;
      word_valid  <= 1'b0;
      word_last   <= 1'b0;
    end else begin
      pin_read_q  <= dump_issue;
      pin_macro_q <= dump_index_q[3:1];
      pin_last_q  <= dump_index_last;
      out_read_q  <= pin_read_q;
      out_macro_q <= pin_macro_q;
      out_last_q  <= pin_last_q;
      word_valid  <= out_read_q;
      word_last   <= out_last_q;
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (out_read_q) begin
      word_data <= read_data[out_macro_q];
    end
  end

  assign busy = (|update_phase_q) | dump_active_q | pin_read_q | out_read_q | word_valid;

  // Arm the checks at the first reset, since the state before it is random. A start state can also raise
  // the reset for a cycle or two, so a bench must keep assertions off until its first full-length reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a dump never starts over one under way
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !dump_start || !dump_active_q);

endmodule
