// AHB-Lite register slave
module ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  // Accesses are full words, NONSEQ and SEQ alike, and the registers are at most 16 bits wide
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        running,
  input  logic        late,
  input  logic        drain_late,
  input  logic        frame_error,
  input  logic        count_load,
  input  logic [31:0] level1_count_snapshot,
  input  logic [31:0] level3_count_snapshot,
  output logic        enable,
  output logic        level1_emit,
  output logic        level3_emit,
  output logic [15:0] level1_length,
  output logic [15:0] level3_length,
  output logic        clear_request,
  output logic [2:0]  clear_mask
);

  localparam logic [9:0] CTRL_ADDRESS = 10'h000;
  localparam logic [9:0] L1_LEN_ADDRESS = 10'h001;
  localparam logic [9:0] L3_LEN_ADDRESS = 10'h002;
  localparam logic [9:0] STATUS_ADDRESS = 10'h003;
  localparam logic [9:0] L1_COUNT_ADDRESS = 10'h004;
  localparam logic [9:0] L3_COUNT_ADDRESS = 10'h005;
  localparam logic [9:0] ID_ADDRESS = 10'h006;

  localparam logic [31:0] BLOCK_ID = 32'h5845_4E47;
  localparam logic [15:0] LEVEL1_MINIMUM = 16'd5;

  // Bound the reset wait; a real transfer waits at most three cycles
  localparam logic [2:0] RESET_WAIT_LIMIT = 3'd6;

  logic        address_valid_q;
  logic        address_write_q;
  logic [9:0]  address_q;
  logic [2:0]  reset_wait_count_q;
  logic        reset_wait;
  logic        write;
  logic        locked;

  logic        enable_q;
  logic        level1_emit_q;
  logic        level3_emit_q;
  logic [15:0] level1_length_q;
  logic [15:0] level3_length_q;
  logic        cfg_error_q;
  logic [31:0] level1_count_q;
  logic [31:0] level3_count_q;
  logic [31:0] read_data;

  // Capture the address phase; these flops have no reset so that the first cycle after reset counts
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      address_valid_q <= ahb_hsel && ahb_htrans[1];
      address_write_q <= ahb_hwrite;
      address_q <= ahb_haddr[11:2];
    end
  end

  // Hold the data phase while the registers are in reset. The counter has no reset either, so
  // that an unknown capture at power-up releases the bus within the reset.
  assign reset_wait = address_valid_q && !rst_n && reset_wait_count_q != RESET_WAIT_LIMIT;

  always_ff @(posedge hclk) begin
    reset_wait_count_q <= reset_wait ? reset_wait_count_q + 3'd1 : 3'd0;
  end

  // Release the bus while the hresetn port is low, whatever the capture and the count hold. The
  // synchronized reset cannot serve here, since it rises four hclk edges after the port.
  assign ahb_hreadyout = !reset_wait || !hresetn;
  assign ahb_hresp = 1'b0;

  // Write the registers
  assign write = address_valid_q && address_write_q && ahb_hready;
  assign locked = enable_q || running;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      level1_emit_q <= 1'b0;
      level3_emit_q <= 1'b0;
      level1_length_q <= LEVEL1_MINIMUM;
      level3_length_q <= 16'd1;
      cfg_error_q <= 1'b0;
    end else begin
      if (write && address_q == CTRL_ADDRESS) begin
        enable_q <= ahb_hwdata[0];
        if (!locked) begin
          level1_emit_q <= ahb_hwdata[1];
          level3_emit_q <= ahb_hwdata[2];
        end
      end

      if (write && address_q == L1_LEN_ADDRESS && !locked) begin
        level1_length_q <= ahb_hwdata[15:0] < LEVEL1_MINIMUM ? LEVEL1_MINIMUM : ahb_hwdata[15:0];
      end

      if (write && address_q == L3_LEN_ADDRESS && !locked) begin
        level3_length_q <= ahb_hwdata[15:0] == 16'd0 ? 16'd1 : ahb_hwdata[15:0];
      end

      if (write && locked && address_q == CTRL_ADDRESS && ahb_hwdata[2:1] != {level3_emit_q, level1_emit_q}) begin
        cfg_error_q <= 1'b1;
      end else if (write && locked && (address_q == L1_LEN_ADDRESS || address_q == L3_LEN_ADDRESS)) begin
        cfg_error_q <= 1'b1;
      end else if (write && address_q == STATUS_ADDRESS && ahb_hwdata[4]) begin
        cfg_error_q <= 1'b0;
      end
    end
  end

  // Take the count snapshot
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      level1_count_q <= 32'd0;
      level3_count_q <= 32'd0;
    end else if (count_load) begin
      level1_count_q <= level1_count_snapshot;
      level3_count_q <= level3_count_snapshot;
    end
  end

  // Pass sticky clears to the core
  assign clear_request = write && address_q == STATUS_ADDRESS && ahb_hwdata[3:1] != 3'd0;
  assign clear_mask = ahb_hwdata[3:1];

  // Read the registers
  always_comb begin
    case (address_q)
      CTRL_ADDRESS: read_data = {29'd0, level3_emit_q, level1_emit_q, enable_q};
      L1_LEN_ADDRESS: read_data = {16'd0, level1_length_q};
      L3_LEN_ADDRESS: read_data = {16'd0, level3_length_q};
      STATUS_ADDRESS: read_data = {27'd0, cfg_error_q, frame_error, drain_late, late, running};
      L1_COUNT_ADDRESS: read_data = level1_count_q;
      L3_COUNT_ADDRESS: read_data = level3_count_q;
      ID_ADDRESS: read_data = BLOCK_ID;
      default: read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = address_valid_q && !address_write_q ? read_data : 32'd0;

  assign enable = enable_q;
  assign level1_emit = level1_emit_q;
  assign level3_emit = level3_emit_q;
  assign level1_length = level1_length_q;
  assign level3_length = level3_length_q;

endmodule
