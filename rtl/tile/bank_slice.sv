// Level-1 bank slice
module bank_slice
  import xeng_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         update_start,
  input  logic [5:0]                   update_slot,
  input  logic                         update_half,
  input  logic                         update_first_pass,
  input  logic [3:1]                   update_phase,
  input  logic [2*PARTIAL_WIDTH-1:0]   hold_a,
  input  logic [2*PARTIAL_WIDTH-1:0]   hold_b,

  input  logic                         dump_read,
  input  logic [7:0]                   dump_address,

  output logic [2*VIS_WIDTH-1:0]       read_data
);

  logic                         enable_q;
  logic                         write_q;
  logic [7:0]                   address_q;
  logic                         accumulate_q;
  (* keep *) logic              lane_b_q;

  logic [2*PARTIAL_WIDTH-1:0]   partial;
  logic [2*VIS_WIDTH-1:0]       write_data;

  // Drive the macro pins from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else if (update_start) begin
      enable_q <= !update_first_pass;
      write_q  <= 1'b0;
    end else if (update_phase[1]) begin
      enable_q <= 1'b1;
      write_q  <= 1'b1;
    end else if (update_phase[2]) begin
      enable_q <= accumulate_q;
      write_q  <= 1'b0;
    end else if (update_phase[3]) begin
      enable_q <= 1'b1;
      write_q  <= 1'b1;
    end else begin
      enable_q <= dump_read;
      write_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      address_q    <= {update_half, update_slot, 1'b0};
      accumulate_q <= !update_first_pass;
      lane_b_q     <= 1'b0;
    end else if (update_phase[2]) begin
      address_q[0] <= 1'b1;
      lane_b_q     <= 1'b1;
    end else if (dump_read) begin
      address_q    <= dump_address;
    end
  end

  // Add the partial sum to the stored word
  // Each part is a carry-select add, since this is the one path from the macro's read data to its
  // write pins in a single cycle.
  assign partial = lane_b_q ? hold_b : hold_a;

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic [VIS_WIDTH-1:0]                 stored;
    logic [PARTIAL_WIDTH-1:0]             addend;
    logic [PARTIAL_WIDTH:0]               low_sum;
    logic [VIS_WIDTH-PARTIAL_WIDTH-1:0]   high;
    logic [VIS_WIDTH-PARTIAL_WIDTH-1:0]   high_up;
    logic [VIS_WIDTH-PARTIAL_WIDTH-1:0]   high_down;
    logic [VIS_WIDTH-PARTIAL_WIDTH-1:0]   high_sign;
    logic                                 negative;
    logic                                 carry;

    assign stored   = read_data[VIS_WIDTH*part +: VIS_WIDTH];
    assign addend   = partial[PARTIAL_WIDTH*part +: PARTIAL_WIDTH];
    assign negative = addend[PARTIAL_WIDTH-1];

    // Add the low bits, masked on the first pass of an integration
    assign low_sum = {1'b0, stored[PARTIAL_WIDTH-1:0] & {PARTIAL_WIDTH{accumulate_q}}} + {1'b0, addend};
    assign carry   = low_sum[PARTIAL_WIDTH];

    // Prepare the high bits for each carry and sign
    assign high      = stored[VIS_WIDTH-1:PARTIAL_WIDTH];
    assign high_up   = high + 1'b1;
    assign high_down = high - 1'b1;
    assign high_sign = {(VIS_WIDTH-PARTIAL_WIDTH){negative}};

    // Pick the high bits
    always_comb begin
      if (!accumulate_q) begin
        write_data[VIS_WIDTH*part+PARTIAL_WIDTH +: VIS_WIDTH-PARTIAL_WIDTH] = high_sign;
      end else if (carry && !negative) begin
        write_data[VIS_WIDTH*part+PARTIAL_WIDTH +: VIS_WIDTH-PARTIAL_WIDTH] = high_up;
      end else if (!carry && negative) begin
        write_data[VIS_WIDTH*part+PARTIAL_WIDTH +: VIS_WIDTH-PARTIAL_WIDTH] = high_down;
      end else begin
        write_data[VIS_WIDTH*part+PARTIAL_WIDTH +: VIS_WIDTH-PARTIAL_WIDTH] = high;
      end
    end

    assign write_data[VIS_WIDTH*part +: PARTIAL_WIDTH] = low_sum[PARTIAL_WIDTH-1:0];
  end

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (enable_q),
    .we    (write_q),
    .addr  (address_q),
    .wdata (write_data),
    .rdata (read_data)
  );

  // Arm the checks at the first reset, since the state before it is random. A start state can also raise
  // the reset for a cycle or two, so a bench must keep assertions off until its first full-length reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the update schedule: lane A written at T+2, lane B at T+4
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !$past(update_start, 2) ||
    (enable_q && write_q && !lane_b_q &&
     address_q == {$past(update_half, 2), $past(update_slot, 2), 1'b0}));

  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !$past(update_start, 4) ||
    (enable_q && write_q && lane_b_q &&
     address_q == {$past(update_half, 4), $past(update_slot, 4), 1'b1}));

  // Check that no other cycle writes
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !write_q || $past(update_start, 2) || $past(update_start, 4));

  // Check that slots never overlap at the macro
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !update_start || update_phase == 3'b000);

  // Check that dump reads stay out of the update cycles
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !dump_read || (!update_start && update_phase == 3'b000));

endmodule
