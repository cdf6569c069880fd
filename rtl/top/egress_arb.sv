// Egress arbiter
module egress_arb (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         rst_port_n,
  input  logic         scan_en,
  input  logic         level1_announce,
  input  logic [255:0] level1_beat,
  output logic         level1_free,
  input  logic         level3_announce,
  input  logic [255:0] level3_beat,
  output logic         level3_free,
  output logic         busy,
  output logic [63:0]  eg_tdata,
  output logic [1:0]   eg_tuser,
  output logic         eg_tlast,
  output logic         eg_tvalid,
  input  logic         eg_tready
);

  // Beat buffers, two entries for each level, each 64-bit slice on a clock gate of its own
  logic [1:0][255:0] level1_entry_q;
  logic [1:0][255:0] level3_entry_q;
  logic [1:0][3:0]   level1_load_q;
  logic [1:0][3:0]   level3_load_q;
  logic [1:0][3:0]   level1_entry_clk;
  logic [1:0][3:0]   level3_entry_clk;
  logic              level1_write_q;
  logic              level3_write_q;
  logic [1:0]        level1_count_q;
  logic [1:0]        level3_count_q;
  logic              level1_stored;
  logic              level3_stored;

  // Packet state and output register
  logic        packet_q;
  logic        packet_level3_q;
  logic [1:0]  word_q;
  logic [63:0] tdata_q;
  logic [1:0]  tuser_q;
  logic        tlast_q;
  logic        tvalid_q;

  logic        level1_ready;
  logic        level3_ready;
  logic        output_open;
  logic        send;
  logic        select_level3;
  logic [1:0]  word;
  logic        packet_end;

  // Word selects, one copy for each byte of the output data
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 64 / GROUPS;
  logic [63:0] next_tdata;

  // Pick the entry for an announced beat, which arrives one cycle later
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      level1_write_q <= 1'b0;
      level3_write_q <= 1'b0;
    end else begin
      level1_write_q <= level1_write_q ^ level1_announce;
      level3_write_q <= level3_write_q ^ level3_announce;
    end
  end

  // Store the beats, with one copy of each load flag for each 64-bit slice
  // Each copy is a register of its own scope, since synthesis folds the bits of one replicated register.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      (* keep *)
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          level1_load_q[entry][slice] <= 1'b0;
          level3_load_q[entry][slice] <= 1'b0;
        end else begin
          level1_load_q[entry][slice] <= level1_announce && level1_write_q == 1'(entry);
          level3_load_q[entry][slice] <= level3_announce && level3_write_q == 1'(entry);
        end
      end

      clock_gate u_level1_gate (
        .clk         (clk),
        .enable      (level1_load_q[entry][slice]),
        .test_enable (scan_en),
        .gated_clk   (level1_entry_clk[entry][slice])
      );

      clock_gate u_level3_gate (
        .clk         (clk),
        .enable      (level3_load_q[entry][slice]),
        .test_enable (scan_en),
        .gated_clk   (level3_entry_clk[entry][slice])
      );

      logic [63:0] level1_slice_q;
      logic [63:0] level3_slice_q;

      always_ff @(posedge level1_entry_clk[entry][slice]) begin
        level1_slice_q <= level1_beat[64 * slice +: 64];
      end

      always_ff @(posedge level3_entry_clk[entry][slice]) begin
        level3_slice_q <= level3_beat[64 * slice +: 64];
      end

      assign level1_entry_q[entry][64 * slice +: 64] = level1_slice_q;
      assign level3_entry_q[entry][64 * slice +: 64] = level3_slice_q;
    end
  end

  assign level1_stored = level1_load_q[0][0] || level1_load_q[1][0];
  assign level3_stored = level3_load_q[0][0] || level3_load_q[1][0];

  // Choose the level at packet boundaries, level 1 first
  assign level1_ready = level1_count_q != 2'd0;
  assign level3_ready = level3_count_q != 2'd0;
  assign output_open = !tvalid_q || eg_tready;
  assign select_level3 = packet_q ? packet_level3_q : !level1_ready;
  assign word = packet_q ? word_q : 2'd0;
  assign send = output_open && (packet_q || level1_ready || level3_ready);
  assign packet_end = send && word == 2'd3;

  assign level1_free = packet_end && !select_level3;
  assign level3_free = packet_end && select_level3;

  // Pick each byte of the next word from its own copy of the selects
  // The word count, the packet flags, the read pointers and the level-1 count are copied for each byte, each
  // copy in a scope of its own, so that no register drives the multiplexers of the whole output word.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [1:0]            word_copy_q;
    logic                  packet_copy_q;
    logic                  level3_copy_q;
    logic                  level1_read_copy_q;
    logic                  level3_read_copy_q;
    logic [1:0]            level1_count_copy_q;
    logic [1:0]            group_word;
    logic                  group_select_level3;
    logic [3:0][GROUP_BITS-1:0] level1_bytes;
    logic [3:0][GROUP_BITS-1:0] level3_bytes;
    logic [GROUP_BITS-1:0] level1_part;
    logic [GROUP_BITS-1:0] level3_part;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        word_copy_q <= 2'd0;
        packet_copy_q <= 1'b0;
        level3_copy_q <= 1'b0;
        level1_read_copy_q <= 1'b0;
        level3_read_copy_q <= 1'b0;
        level1_count_copy_q <= 2'd0;
      end else begin
        if (send) begin
          word_copy_q <= word + 2'd1;
          packet_copy_q <= word != 2'd3;
          level3_copy_q <= select_level3;
        end
        level1_read_copy_q <= level1_read_copy_q ^ level1_free;
        level3_read_copy_q <= level3_read_copy_q ^ level3_free;
        case ({level1_stored, level1_free})
          2'b10: level1_count_copy_q <= level1_count_copy_q + 2'd1;
          2'b01: level1_count_copy_q <= level1_count_copy_q - 2'd1;
          default: level1_count_copy_q <= level1_count_copy_q;
        endcase
      end
    end

    assign group_word = packet_copy_q ? word_copy_q : 2'd0;
    assign group_select_level3 = packet_copy_q ? level3_copy_q : level1_count_copy_q == 2'd0;

    // Take the byte of each word from the head entry, then the word
    for (genvar index = 0; index < 4; index++) begin : gen_word
      localparam int BIT = 64 * index + GROUP_BITS * group;

      assign level1_bytes[index] = level1_read_copy_q ? level1_entry_q[1][BIT +: GROUP_BITS]
                                                      : level1_entry_q[0][BIT +: GROUP_BITS];
      assign level3_bytes[index] = level3_read_copy_q ? level3_entry_q[1][BIT +: GROUP_BITS]
                                                      : level3_entry_q[0][BIT +: GROUP_BITS];
    end

    assign level1_part = level1_bytes[group_word];
    assign level3_part = level3_bytes[group_word];
    assign next_tdata[GROUP_BITS * group +: GROUP_BITS] = group_select_level3 ? level3_part : level1_part;
  end

  // Count the stored beats
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      level1_count_q <= 2'd0;
      level3_count_q <= 2'd0;
    end else begin
      case ({level1_stored, level1_free})
        2'b10: level1_count_q <= level1_count_q + 2'd1;
        2'b01: level1_count_q <= level1_count_q - 2'd1;
        default: level1_count_q <= level1_count_q;
      endcase

      case ({level3_stored, level3_free})
        2'b10: level3_count_q <= level3_count_q + 2'd1;
        2'b01: level3_count_q <= level3_count_q - 2'd1;
        default: level3_count_q <= level3_count_q;
      endcase
    end
  end

  // Load the output register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      packet_q <= 1'b0;
      packet_level3_q <= 1'b0;
      word_q <= 2'd0;
      tuser_q <= 2'd0;
      tlast_q <= 1'b0;
      tvalid_q <= 1'b0;
    end else if (send) begin
      packet_q <= word != 2'd3;
      packet_level3_q <= select_level3;
      word_q <= word + 2'd1;
      tuser_q <= select_level3 ? 2'd3 : 2'd1;
      tlast_q <= word == 2'd3;
      tvalid_q <= 1'b1;
    end else if (output_open) begin
      tvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      tdata_q <= next_tdata;
    end
  end

  assign eg_tdata = tdata_q;
  assign eg_tuser = tuser_q;
  assign eg_tlast = tlast_q;
  // Hold the valid low while the rst_n port is low, as AXI4-Stream requires during reset. The synchronized
  // reset cannot serve here, since it clears tvalid_q only at the third clk edge after the port falls.
  assign eg_tvalid = tvalid_q && rst_port_n;

  assign busy = tvalid_q || level1_count_q != 2'd0 || level3_count_q != 2'd0
             || level1_load_q != '0 || level3_load_q != '0;

  // Arm the checks at the first reset, since the state before it is random. A start state can also raise
  // the reset for a cycle or two, so a bench must keep assertions off until its first full-length reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the buffers against overflow
  assert property (@(posedge gated_clk) disable iff (!rst_n || !checks_armed) !level1_stored || level1_count_q != 2'd2 || level1_free);
  assert property (@(posedge gated_clk) disable iff (!rst_n || !checks_armed) !level3_stored || level3_count_q != 2'd2 || level3_free);

endmodule
