// Level-2 and level-3 cascade
module cascade (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][63:0]  dump_data,
  input  logic [3:0]        dump_valid,
  input  logic [3:0]        dump_last,
  output logic              dump_ready,
  input  logic              level1_emit,
  input  logic              level3_emit,
  input  logic              dump_first_level2,
  input  logic              dump_fold,
  input  logic              dump_first_level3,
  input  logic              dump_last_level3,
  output logic              level1_announce,
  output logic [255:0]      level1_beat,
  input  logic              level1_free,
  output logic              level3_announce,
  output logic [255:0]      level3_beat,
  input  logic              level3_free,
  output logic              dump_done,
  output logic              level3_done,
  output logic              drain_late_event,
  output logic              busy
);

  import xeng_pkg::WORDS_PER_PASS;

  localparam logic [9:0] LAST_BEAT = 10'(WORDS_PER_PASS - 1);

  // Join and beat control
  logic         dump_ready_q;
  logic         join_valid_q;
  logic [3:0]   join_clk;
  logic [255:0] join_q;
  logic [9:0]   beat_index_q;
  logic [1:0]   level1_credit_q;
  logic         all_valid;
  logic         beat_waiting;
  logic         level1_room;
  logic         drain_clear;
  logic         take_beat;

  // Channel control, one channel for each macro pair
  logic [3:0]      stage1_q;
  logic [3:0]      stage2_q;
  logic [3:0]      stage3_q;
  logic [3:0]      stage4_q;
  logic [3:0]      stage5_q;
  logic [3:0][7:0] address_q;
  logic [3:0]      first_level2_q;
  logic [3:0]      fold_q;
  logic [3:0]      first_level3_q;
  logic [3:0]      level3_end_q;

  // Channel data, each 64-bit slice on a clock gate of its own
  logic [3:0][255:0] sum2_q;
  logic [3:0][255:0] sum3_q;
  logic [3:0][3:0]   beat_clk;
  logic [3:0][3:0]   sum2_clk;
  logic [3:0][3:0]   sum3_clk;

  // Macro pins
  logic [3:0]        level2_ce;
  logic [3:0]        level2_we;
  logic [3:0][255:0] level2_rdata;
  logic [3:0]        level3_ce;
  logic [3:0]        level3_read;
  logic [3:0]        level3_write;
  logic [3:0][7:0]   level3_address;
  logic [3:0][255:0] level3_rdata;

  // Drain
  logic            drain_active_q;
  logic [9:0]      drain_index_q;
  logic            drain_data_valid_q;
  logic [3:0][3:0] drain_select_q;
  logic [1:0]      level3_credit_q;
  logic [3:0]      drain_read;
  logic            drain_issue;

  // Add real and imaginary parts apart, each modulo 2^32
  function automatic logic [63:0] add_parts(input logic [63:0] a, input logic [63:0] b);
    return {a[63:32] + b[63:32], a[31:0] + b[31:0]};
  endfunction

  // Decide whether the beat at the tile ports can be taken now
  assign all_valid = &dump_valid;
  assign beat_waiting = all_valid && !dump_ready_q;
  assign level1_room = !level1_emit || level1_credit_q != 2'd0;
  assign drain_clear = !drain_active_q || drain_index_q > beat_index_q;
  assign take_beat = beat_waiting && level1_room && (!dump_fold || drain_clear);

  assign drain_late_event = beat_waiting && dump_fold && !drain_clear;
  assign dump_ready = dump_ready_q;
  assign dump_done = dump_ready_q && beat_index_q == LAST_BEAT;

  // Register the ready, count the beats and the level-1 credits
  // The ready is kept apart from the join register's load copies, which have the same input.
  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dump_ready_q <= 1'b0;
      join_valid_q <= 1'b0;
      beat_index_q <= 10'd0;
      level1_credit_q <= 2'd2;
    end else begin
      dump_ready_q <= take_beat;
      join_valid_q <= dump_ready_q;

      if (dump_ready_q) begin
        beat_index_q <= beat_index_q == LAST_BEAT ? 10'd0 : beat_index_q + 10'd1;
      end

      case ({take_beat && level1_emit, level1_free})
        2'b10: level1_credit_q <= level1_credit_q - 2'd1;
        2'b01: level1_credit_q <= level1_credit_q + 2'd1;
        default: level1_credit_q <= level1_credit_q;
      endcase
    end
  end

  // Join the four words at the transfer (C1 to C2), one gate and one load copy for each 64-bit slice
  // Each copy is a register of its own scope, since synthesis folds the bits of one replicated register.
  for (genvar slice = 0; slice < 4; slice++) begin : gen_join_slice
    logic join_load_q;
    logic [63:0] join_slice_q;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        join_load_q <= 1'b0;
      end else begin
        join_load_q <= take_beat;
      end
    end

    clock_gate u_join_gate (
      .clk         (clk),
      .enable      (join_load_q),
      .test_enable (scan_en),
      .gated_clk   (join_clk[slice])
    );

    always_ff @(posedge join_clk[slice]) begin
      join_slice_q <= dump_data[slice];
    end

    assign join_q[64 * slice +: 64] = join_slice_q;
  end

  assign level1_announce = dump_ready_q && level1_emit;
  assign level1_beat = join_q;

  // Keep the copies of the beat and of the controls that drive 256-bit selects, one set in each
  // fold channel and one control copy for each 64-bit slice
  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel

    // Step the channel's stages from C0
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        stage1_q[channel] <= 1'b0;
        stage2_q[channel] <= 1'b0;
        stage3_q[channel] <= 1'b0;
        stage4_q[channel] <= 1'b0;
        stage5_q[channel] <= 1'b0;
      end else begin
        stage1_q[channel] <= take_beat && beat_index_q[1:0] == 2'(channel);
        stage2_q[channel] <= stage1_q[channel];
        stage3_q[channel] <= stage2_q[channel];
        stage4_q[channel] <= stage3_q[channel];
        stage5_q[channel] <= stage4_q[channel];
      end
    end

    // Hold the beat's address and flags until its last write
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        address_q[channel] <= 8'd0;
        first_level2_q[channel] <= 1'b0;
        fold_q[channel] <= 1'b0;
        first_level3_q[channel] <= 1'b0;
        level3_end_q[channel] <= 1'b0;
      end else if (take_beat && beat_index_q[1:0] == 2'(channel)) begin
        address_q[channel] <= beat_index_q[9:2];
        first_level2_q[channel] <= dump_first_level2;
        fold_q[channel] <= dump_fold;
        first_level3_q[channel] <= dump_first_level3;
        level3_end_q[channel] <= dump_fold && dump_last_level3 && beat_index_q == LAST_BEAT;
      end
    end

    // Drive the macro pins: level 2 read in C2 and written in C4, level 3 read in C3 and written in C5
    assign level2_ce[channel] = (stage2_q[channel] && !first_level2_q[channel])
                             || (stage4_q[channel] && !fold_q[channel]);
    assign level2_we[channel] = stage4_q[channel] && !fold_q[channel];

    assign level3_read[channel] = stage3_q[channel] && fold_q[channel] && !first_level3_q[channel];
    assign level3_write[channel] = stage5_q[channel] && fold_q[channel];
    assign drain_read[channel] = drain_issue && drain_index_q[1:0] == 2'(channel);
    assign level3_ce[channel] = level3_read[channel] || level3_write[channel] || drain_read[channel];
    assign level3_address[channel] = drain_read[channel] ? drain_index_q[9:2] : address_q[channel];

    sram_256x256 u_level2 (
      .clk   (gated_clk),
      .ce    (level2_ce[channel]),
      .we    (level2_we[channel]),
      .addr  (address_q[channel]),
      .wdata (sum2_q[channel]),
      .rdata (level2_rdata[channel])
    );

    sram_256x256 u_level3 (
      .clk   (gated_clk),
      .ce    (level3_ce[channel]),
      .we    (level3_write[channel]),
      .addr  (level3_address[channel]),
      .wdata (sum3_q[channel]),
      .rdata (level3_rdata[channel])
    );

    // Add in 64-bit slices, each with its own copy of the controls
    // Each read's data is taken at the macro's output pins in the cycle after the read, the only cycle in
    // which the macro model holds it.
    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      logic        beat_load_q;
      logic        sum2_load_q;
      logic        sum3_load_q;
      logic        sum2_first_q;
      logic        sum3_first_q;
      logic [63:0] level2_addend;
      logic [63:0] level3_addend;
      logic [63:0] beat_slice_q;
      logic [63:0] sum2_slice_q;
      logic [63:0] sum3_slice_q;

      // Copy the loads and the first-dump flags for the slice
      (* keep *)
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          beat_load_q <= 1'b0;
          sum2_load_q <= 1'b0;
          sum3_load_q <= 1'b0;
          sum2_first_q <= 1'b0;
          sum3_first_q <= 1'b0;
        end else begin
          beat_load_q <= stage1_q[channel];
          sum2_load_q <= stage2_q[channel];
          sum3_load_q <= stage3_q[channel] && fold_q[channel];
          if (take_beat && beat_index_q[1:0] == 2'(channel)) begin
            sum2_first_q <= dump_first_level2;
            sum3_first_q <= dump_first_level3;
          end
        end
      end

      assign level2_addend = sum2_first_q ? 64'd0 : level2_rdata[channel][64 * slice +: 64];
      assign level3_addend = sum3_first_q ? 64'd0 : level3_rdata[channel][64 * slice +: 64];

      clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load_q),
        .test_enable (scan_en),
        .gated_clk   (beat_clk[channel][slice])
      );

      clock_gate u_sum2_gate (
        .clk         (clk),
        .enable      (sum2_load_q),
        .test_enable (scan_en),
        .gated_clk   (sum2_clk[channel][slice])
      );

      clock_gate u_sum3_gate (
        .clk         (clk),
        .enable      (sum3_load_q),
        .test_enable (scan_en),
        .gated_clk   (sum3_clk[channel][slice])
      );

      // Copy the beat into the channel (C2)
      always_ff @(posedge beat_clk[channel][slice]) begin
        beat_slice_q <= join_q[64 * slice +: 64];
      end

      // Register the level-2 sum (C3) and the level-3 sum (C4)
      always_ff @(posedge sum2_clk[channel][slice]) begin
        sum2_slice_q <= add_parts(beat_slice_q, level2_addend);
      end

      always_ff @(posedge sum3_clk[channel][slice]) begin
        sum3_slice_q <= add_parts(sum2_slice_q, level3_addend);
      end

      assign sum2_q[channel][64 * slice +: 64] = sum2_slice_q;
      assign sum3_q[channel][64 * slice +: 64] = sum3_slice_q;
    end
  end

  // Read level 3 out after the fold that ends its integration
  assign drain_issue = drain_active_q && level3_credit_q != 2'd0
                    && !level3_read[drain_index_q[1:0]] && !level3_write[drain_index_q[1:0]];
  assign level3_done = (stage5_q & level3_end_q) != 4'd0;

  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_index_q <= 10'd0;
      drain_data_valid_q <= 1'b0;
      drain_select_q <= '0;
      level3_credit_q <= 2'd2;
    end else begin
      if (level3_done && level3_emit) begin
        drain_active_q <= 1'b1;
      end else if (drain_issue && drain_index_q == LAST_BEAT) begin
        drain_active_q <= 1'b0;
      end

      if (drain_issue) begin
        drain_index_q <= drain_index_q == LAST_BEAT ? 10'd0 : drain_index_q + 10'd1;
      end

      drain_data_valid_q <= drain_issue;
      drain_select_q <= {4{drain_read}};

      case ({drain_issue, level3_free})
        2'b10: level3_credit_q <= level3_credit_q - 2'd1;
        2'b01: level3_credit_q <= level3_credit_q + 2'd1;
        default: level3_credit_q <= level3_credit_q;
      endcase
    end
  end

  // Select the drained word one cycle after its read
  for (genvar slice = 0; slice < 4; slice++) begin : gen_drain_slice
    logic [3:0][63:0] part;

    for (genvar channel = 0; channel < 4; channel++) begin : gen_drain_channel
      assign part[channel] = drain_select_q[slice][channel] ? level3_rdata[channel][64 * slice +: 64] : 64'd0;
    end

    assign level3_beat[64 * slice +: 64] = part[0] | part[1] | part[2] | part[3];
  end

  assign level3_announce = drain_issue;

  assign busy = dump_ready_q || join_valid_q || drain_active_q || drain_data_valid_q
             || (stage1_q | stage2_q | stage3_q | stage4_q | stage5_q) != 4'd0;

  // Arm the checks at the first reset, since the state before it is random. A start state can also raise
  // the reset for a cycle or two, so a bench must keep assertions off until its first full-length reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the beat rate and the tiles' last flags
  assert property (@(posedge gated_clk) disable iff (!rst_n || !checks_armed) !$past(dump_ready_q) || !dump_ready_q);
  assert property (@(posedge gated_clk) disable iff (!rst_n || !checks_armed)
    !dump_ready_q || dump_last == {4{beat_index_q == LAST_BEAT}});

  // Check the fold latency from C0 to the level-3 write
  logic beat_held_q;
  logic fold_first_take;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_held_q <= 1'b0;
    end else begin
      beat_held_q <= beat_waiting && !take_beat;
    end
  end

  assign fold_first_take = beat_waiting && !beat_held_q && take_beat && dump_fold;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_fold_check
    assert property (@(posedge gated_clk) disable iff (!rst_n || !checks_armed)
      !$past(fold_first_take && beat_index_q[1:0] == 2'(channel), 5)
      || (level3_write[channel] && level3_ce[channel]
          && level3_address[channel] == $past(beat_index_q[9:2], 5)));
  end

endmodule
