// X-engine tile
module xeng_tile
  import xeng_pkg::*;
(
  // West data ports
  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_pass,
  input  logic         swap,

  // East dump ports
  output logic [63:0]  dump_data,
  output logic         dump_last,
  output logic         dump_valid,
  input  logic         dump_ready,

  // South control and test ports
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_id,
  input  logic         run,
  output logic         sts_busy,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                                   reset_q;
  logic                                   run_q;
  logic                                   stop_q;
  logic                                   busy_q;
  logic                                   busy;
  logic                                   gated_clk;

  logic                                   word_valid;
  logic                                   word_first;
  logic                                   word_last;
  logic [5:0]                             word_slot;
  logic                                   word_half;
  logic                                   word_first_pass;
  logic [GROUP_SIZE-1:0][7:0]             row_samples;
  logic [GROUP_SIZE-1:0][7:0]             column_samples;
  logic                                   dump_start;
  logic                                   dump_half;
  logic                                   ingress_busy;

  logic                                   slot_end;
  logic [5:0]                             end_slot;
  logic                                   end_half;
  logic                                   end_first_pass;
  logic [LANES-1:0][2*PARTIAL_WIDTH-1:0]  sums;
  logic                                   array_busy;

  logic                                   dump_room;
  logic                                   dump_issue;
  logic                                   read_valid;
  logic                                   read_last;
  logic [2*VIS_WIDTH-1:0]                 read_data;
  logic                                   bank_busy;
  logic                                   stream_busy;

  // Register reset, run and busy on the free clock
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      run_q  <= 1'b0;
      stop_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      run_q  <= run;
      stop_q <= run_q & !run;
      busy_q <= busy;
    end
  end

  assign busy     = ingress_busy | array_busy | bank_busy | stream_busy;
  assign sts_busy = busy_q;

  // Root clock gate
  // The gate stays open for the cycle after run falls, so that the ingress sees the stop and clears its
  // integration state even when the tile is idle.
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (run_q | stop_q | reset_q | busy_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  tile_ingress u_ingress (
    .clk             (gated_clk),
    .reset           (reset_q),
    .run             (run_q),
    .tile_id         (tile_id),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_pass        (smp_pass),
    .swap            (swap),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_slot       (word_slot),
    .word_half       (word_half),
    .word_first_pass (word_first_pass),
    .row_samples     (row_samples),
    .column_samples  (column_samples),
    .dump_start      (dump_start),
    .dump_half       (dump_half),
    .busy            (ingress_busy)
  );

  cmac_array u_array (
    .clk             (gated_clk),
    .reset           (reset_q),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_slot       (word_slot),
    .word_half       (word_half),
    .word_first_pass (word_first_pass),
    .row_samples     (row_samples),
    .column_samples  (column_samples),
    .slot_end        (slot_end),
    .end_slot        (end_slot),
    .end_half        (end_half),
    .end_first_pass  (end_first_pass),
    .sums            (sums),
    .busy            (array_busy)
  );

  bank_ctrl u_bank_ctrl (
    .clk             (gated_clk),
    .reset           (reset_q),
    .slot_end        (slot_end),
    .end_slot        (end_slot),
    .end_half        (end_half),
    .end_first_pass  (end_first_pass),
    .sums            (sums),
    .dump_start      (dump_start),
    .dump_half       (dump_half),
    .dump_room       (dump_room),
    .dump_issue      (dump_issue),
    .word_valid      (read_valid),
    .word_last       (read_last),
    .word_data       (read_data),
    .busy            (bank_busy)
  );

  dump_stream u_dump_stream (
    .clk             (gated_clk),
    .reset           (reset_q),
    .read_issue      (dump_issue),
    .room            (dump_room),
    .word_valid      (read_valid),
    .word_last       (read_last),
    .word_data       (read_data),
    .dump_data       (dump_data),
    .dump_last       (dump_last),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .busy            (stream_busy)
  );

  // Leave the chains to the flow
  assign scan_out = 4'b0000;

endmodule
