// Integration control
module integ_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] level1_length,
  input  logic [15:0] level3_length,
  input  logic        word_valid,
  input  logic        word_pass,
  input  logic        dump_done,
  input  logic        level3_done,
  input  logic        cascade_busy,
  input  logic        egress_busy,
  input  logic [3:0]  tile_busy,
  output logic        start,
  output logic        take,
  output logic        pass,
  output logic        swap,
  output logic        run,
  output logic        fanout_clock_enable,
  output logic        datapath_clock_enable,
  output logic        running,
  output logic        dump_first_level2,
  output logic        dump_fold,
  output logic        dump_first_level3,
  output logic        dump_last_level3,
  output logic        late_event,
  output logic        frame_error_event,
  output logic        count_update,
  output logic [31:0] level1_count,
  output logic [31:0] level3_count
);

  import xeng_pkg::WORDS_PER_PASS;

  localparam logic [9:0] LAST_WORD = 10'(WORDS_PER_PASS - 1);

  // Words at the port up to 16 cycles after rst_n rises reach stage F before this count
  localparam logic [3:0] WAKE_CYCLES = 4'd13;

  // Run leads the first valid word at the tile ports by this many cycles
  localparam logic [1:0] ARM_CYCLES = 2'd3;

  // Give the tiles time to show sts_busy for their last slot
  localparam logic [2:0] STOP_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUNNING,
    STOPPING
  } state_t;

  state_t      state_q;
  logic [3:0]  wake_count_q;
  logic [1:0]  arm_age_q;
  logic [2:0]  stop_age_q;
  logic        quiet_q;
  logic        running_q;
  logic [9:0]  word_count_q;
  logic [15:0] pass_count_q;
  logic        due_q;
  logic        dump_busy_q;
  logic [2:0]  dump_count_q;
  logic [15:0] fold_count_q;
  logic        fold_last_q;
  logic        dump_first_level2_q;
  logic        dump_fold_q;
  logic        dump_first_level3_q;
  logic        dump_last_level3_q;
  logic [31:0] level1_count_q;
  logic [31:0] level3_count_q;
  logic        count_update_q;

  logic awake;
  logic counting;
  logic word_zero;
  logic counted_pass;
  logic end_integration;

  // Decide on the word in stage F
  assign awake = wake_count_q == WAKE_CYCLES;
  assign word_zero = word_count_q == 10'd0;
  assign counting = state_q == RUNNING && enable && word_valid;
  assign counted_pass = counting && word_zero;

  assign start = state_q == ARMED && enable && awake && arm_age_q == ARM_CYCLES && word_valid && word_pass;
  assign end_integration = counted_pass && due_q && !dump_busy_q;

  assign take = start || counting;
  assign pass = start || counted_pass;
  assign swap = start || end_integration;

  assign late_event = counted_pass && due_q && dump_busy_q;
  assign frame_error_event = counting && (word_pass != word_zero);

  // Drive the tiles and the clock gates
  assign run = state_q == ARMED || state_q == RUNNING;
  assign fanout_clock_enable = !rst_n || state_q == ARMED || state_q == RUNNING;
  assign datapath_clock_enable = !rst_n || state_q == RUNNING || state_q == STOPPING;
  assign running = running_q;

  // Step the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (enable) begin
            state_q <= ARMED;
          end
        end
        ARMED: begin
          if (!enable) begin
            state_q <= IDLE;
          end else if (start) begin
            state_q <= RUNNING;
          end
        end
        RUNNING: begin
          if (!enable) begin
            state_q <= STOPPING;
          end
        end
        STOPPING: begin
          if (quiet_q && stop_age_q == STOP_CYCLES) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Time the wake-up, arming and stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count_q <= 4'd0;
      arm_age_q <= 2'd0;
      stop_age_q <= 3'd0;
      quiet_q <= 1'b0;
      running_q <= 1'b0;
    end else begin
      if (!awake) begin
        wake_count_q <= wake_count_q + 4'd1;
      end

      if (state_q != ARMED) begin
        arm_age_q <= 2'd0;
      end else if (arm_age_q != ARM_CYCLES) begin
        arm_age_q <= arm_age_q + 2'd1;
      end

      if (state_q != STOPPING) begin
        stop_age_q <= 3'd0;
      end else if (stop_age_q != STOP_CYCLES) begin
        stop_age_q <= stop_age_q + 3'd1;
      end

      quiet_q <= !dump_busy_q && !cascade_busy && !egress_busy && tile_busy == 4'd0;
      running_q <= state_q == RUNNING || state_q == STOPPING;
    end
  end

  // Count words and passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count_q <= 10'd0;
      pass_count_q <= 16'd0;
      due_q <= 1'b0;
    end else begin
      if (start) begin
        word_count_q <= 10'd1;
      end else if (counting) begin
        word_count_q <= word_count_q == LAST_WORD ? 10'd0 : word_count_q + 10'd1;
      end

      if (swap) begin
        pass_count_q <= 16'd1;
      end else if (counted_pass && !due_q) begin
        pass_count_q <= pass_count_q + 16'd1;
      end

      due_q <= pass_count_q >= level1_length;
    end
  end

  // Track the dump and its place in levels 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_busy_q <= 1'b0;
      dump_count_q <= 3'd0;
      fold_count_q <= 16'd0;
      fold_last_q <= 1'b0;
      dump_first_level2_q <= 1'b0;
      dump_fold_q <= 1'b0;
      dump_first_level3_q <= 1'b0;
      dump_last_level3_q <= 1'b0;
    end else begin
      if (end_integration) begin
        dump_busy_q <= 1'b1;
      end else if (dump_done) begin
        dump_busy_q <= 1'b0;
      end

      if (start) begin
        dump_count_q <= 3'd0;
        fold_count_q <= 16'd0;
      end else if (end_integration) begin
        dump_count_q <= dump_count_q + 3'd1;
        if (dump_count_q == 3'd7) begin
          fold_count_q <= fold_last_q ? 16'd0 : fold_count_q + 16'd1;
        end
      end

      fold_last_q <= fold_count_q == level3_length - 16'd1;

      if (end_integration) begin
        dump_first_level2_q <= dump_count_q == 3'd0;
        dump_fold_q <= dump_count_q == 3'd7;
        dump_first_level3_q <= fold_count_q == 16'd0;
        dump_last_level3_q <= fold_last_q;
      end
    end
  end

  assign dump_first_level2 = dump_first_level2_q;
  assign dump_fold = dump_fold_q;
  assign dump_first_level3 = dump_first_level3_q;
  assign dump_last_level3 = dump_last_level3_q;

  // Count integrations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_count_q <= 32'd0;
      level3_count_q <= 32'd0;
      count_update_q <= 1'b0;
    end else begin
      if (end_integration) begin
        level1_count_q <= level1_count_q + 32'd1;
      end

      if (level3_done) begin
        level3_count_q <= level3_count_q + 32'd1;
      end

      count_update_q <= end_integration;
    end
  end

  assign level1_count = level1_count_q;
  assign level3_count = level3_count_q;
  assign count_update = count_update_q;

  // Arm the checks at the first reset, since the state before it is random. A start state can also raise
  // the reset for a cycle or two, so a bench must keep assertions off until its first full-length reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the dump bookkeeping
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !dump_done || dump_busy_q);

endmodule
