// Dump stream
module dump_stream
  import xeng_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     read_issue,
  output logic                     room,

  input  logic                     word_valid,
  input  logic                     word_last,
  input  logic [2*VIS_WIDTH-1:0]   word_data,

  output logic [2*VIS_WIDTH-1:0]   dump_data,
  output logic                     dump_last,
  output logic                     dump_valid,
  input  logic                     dump_ready,

  output logic                     busy
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][2*VIS_WIDTH:0] entry_q;
  logic [2*VIS_WIDTH:0]            head;
  logic [1:0]                      write_pointer_q;
  logic [1:0]                      read_pointer_q;
  logic [2:0]                      count_q;
  logic [2:0]                      pending_q;
  logic [2:0]                      pending_next;
  logic                            pop;

  // Load the output register when it is empty or transferred
  assign pop = (count_q != 3'd0) & (!dump_valid | dump_ready);

  // Count reads from issue until they leave the FIFO
  always_comb begin
    pending_next = pending_q;
    if (read_issue) begin
      pending_next = pending_next + 3'd1;
    end
    if (pop) begin
      pending_next = pending_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 3'd0;
      room      <= 1'b1;
    end else begin
      pending_q <= pending_next;
      room      <= (pending_next < 3'(DEPTH));
    end
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry_q[write_pointer_q] <= {word_last, word_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
    end else begin
      if (word_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(word_valid) - 3'(pop);
    end
  end

  // Output register
  assign head = entry_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (pop) begin
      dump_data <= head[2*VIS_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dump_valid <= 1'b0;
      dump_last  <= 1'b0;
    end else if (!dump_valid || dump_ready) begin
      dump_valid <= (count_q != 3'd0);
      dump_last  <= (count_q != 3'd0) & head[2*VIS_WIDTH];
    end
  end

  assign busy = (pending_q != 3'd0) | dump_valid;

  // Arm the checks at the first reset, since the state before it is random. A start state can also raise
  // the reset for a cycle or two, so a bench must keep assertions off until its first full-length reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the FIFO never overflows
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !word_valid || count_q < 3'(DEPTH) || pop);

endmodule
