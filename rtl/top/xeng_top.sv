// X-engine top level
module xeng_top (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_pass,
  output logic [63:0]  eg_tdata,
  output logic [1:0]   eg_tuser,
  output logic         eg_tlast,
  output logic         eg_tvalid,
  input  logic         eg_tready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every access is taken as a full word
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 16 to 28 are stitched in the layout
  input  logic [28:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [28:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic fabric_rst_n;

  // Gated clocks
  logic fanout_clk;
  logic cascade_clk;
  logic egress_clk;

  // Sample path
  logic                word_valid;
  logic                word_pass;
  logic                take;
  logic                pass;
  logic                swap;
  logic                run;
  logic [3:0][255:0]   tile_data;
  logic [3:0]          tile_valid;
  logic [3:0]          tile_pass;
  logic [3:0]          tile_swap;
  logic [3:0]          tile_run;
  logic [3:0]          tile_rst_n;

  // Dump path
  logic [3:0][63:0]    dump_data;
  logic [3:0]          dump_valid;
  logic [3:0]          dump_last;
  logic                dump_ready;
  logic [3:0]          tile_busy;

  // Integration control
  logic                start;
  logic                fanout_clock_enable;
  logic                datapath_clock_enable;
  logic                running;
  logic                dump_first_level2;
  logic                dump_fold;
  logic                dump_first_level3;
  logic                dump_last_level3;
  logic                late_event;
  logic                frame_error_event;
  logic                drain_late_event;
  logic                count_update;
  logic [31:0]         level1_count;
  logic [31:0]         level3_count;
  logic                dump_done;
  logic                level3_done;
  logic                cascade_busy;
  logic                egress_busy;

  // Egress buffers
  logic                level1_announce;
  logic [255:0]        level1_beat;
  logic                level1_free;
  logic                level3_announce;
  logic [255:0]        level3_beat;
  logic                level3_free;

  // Configuration and status
  logic                core_enable;
  logic                core_level1_emit;
  logic                core_level3_emit;
  logic [15:0]         core_level1_length;
  logic [15:0]         core_level3_length;
  logic                enable;
  logic                level1_emit;
  logic                level3_emit;
  logic [15:0]         level1_length;
  logic [15:0]         level3_length;
  logic                clear_request;
  logic [2:0]          clear_mask;
  logic                running_status;
  logic                late_status;
  logic                drain_late_status;
  logic                frame_error_status;
  logic                count_load;
  logic [31:0]         level1_count_snapshot;
  logic [31:0]         level3_count_snapshot;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  // Gate the datapath clocks
  clock_gate u_fanout_gate (
    .clk         (clk),
    .enable      (fanout_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fanout_clk)
  );

  clock_gate u_cascade_gate (
    .clk         (clk),
    .enable      (datapath_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cascade_clk)
  );

  clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (datapath_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // Fan the samples out to the tiles
  sample_fanout u_sample_fanout (
    .clk        (clk),
    .gated_clk  (fanout_clk),
    .rst_n      (core_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_pass   (smp_pass),
    .word_valid (word_valid),
    .word_pass  (word_pass),
    .take       (take),
    .pass       (pass),
    .swap       (swap),
    .run        (run),
    .tile_data  (tile_data),
    .tile_valid (tile_valid),
    .tile_pass  (tile_pass),
    .tile_swap  (tile_swap),
    .tile_run   (tile_run),
    .tile_rst_n (tile_rst_n)
  );

  // Control the integrations
  integ_ctrl u_integ_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .enable                (core_enable),
    .level1_length         (core_level1_length),
    .level3_length         (core_level3_length),
    .word_valid            (word_valid),
    .word_pass             (word_pass),
    .dump_done             (dump_done),
    .level3_done           (level3_done),
    .cascade_busy          (cascade_busy),
    .egress_busy           (egress_busy),
    .tile_busy             (tile_busy),
    .start                 (start),
    .take                  (take),
    .pass                  (pass),
    .swap                  (swap),
    .run                   (run),
    .fanout_clock_enable   (fanout_clock_enable),
    .datapath_clock_enable (datapath_clock_enable),
    .running               (running),
    .dump_first_level2     (dump_first_level2),
    .dump_fold             (dump_fold),
    .dump_first_level3     (dump_first_level3),
    .dump_last_level3      (dump_last_level3),
    .late_event            (late_event),
    .frame_error_event     (frame_error_event),
    .count_update          (count_update),
    .level1_count          (level1_count),
    .level3_count          (level3_count)
  );

  // Correlate in the four tiles
  xeng_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .tile_id    (2'd0),
    .run        (tile_run[0]),
    .smp_data   (tile_data[0]),
    .smp_valid  (tile_valid[0]),
    .smp_pass   (tile_pass[0]),
    .swap       (tile_swap[0]),
    .dump_data  (dump_data[0]),
    .dump_last  (dump_last[0]),
    .dump_valid (dump_valid[0]),
    .dump_ready (dump_ready),
    .sts_busy   (tile_busy[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  xeng_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .tile_id    (2'd1),
    .run        (tile_run[1]),
    .smp_data   (tile_data[1]),
    .smp_valid  (tile_valid[1]),
    .smp_pass   (tile_pass[1]),
    .swap       (tile_swap[1]),
    .dump_data  (dump_data[1]),
    .dump_last  (dump_last[1]),
    .dump_valid (dump_valid[1]),
    .dump_ready (dump_ready),
    .sts_busy   (tile_busy[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  xeng_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .tile_id    (2'd2),
    .run        (tile_run[2]),
    .smp_data   (tile_data[2]),
    .smp_valid  (tile_valid[2]),
    .smp_pass   (tile_pass[2]),
    .swap       (tile_swap[2]),
    .dump_data  (dump_data[2]),
    .dump_last  (dump_last[2]),
    .dump_valid (dump_valid[2]),
    .dump_ready (dump_ready),
    .sts_busy   (tile_busy[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  xeng_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .tile_id    (2'd3),
    .run        (tile_run[3]),
    .smp_data   (tile_data[3]),
    .smp_valid  (tile_valid[3]),
    .smp_pass   (tile_pass[3]),
    .swap       (tile_swap[3]),
    .dump_data  (dump_data[3]),
    .dump_last  (dump_last[3]),
    .dump_valid (dump_valid[3]),
    .dump_ready (dump_ready),
    .sts_busy   (tile_busy[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The flow stitches the top's own chains
  assign scan_out[28:16] = 13'd0;

  // Update levels 2 and 3 and drain level 3
  cascade u_cascade (
    .clk               (clk),
    .gated_clk         (cascade_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dump_data         (dump_data),
    .dump_valid        (dump_valid),
    .dump_last         (dump_last),
    .dump_ready        (dump_ready),
    .level1_emit       (core_level1_emit),
    .level3_emit       (core_level3_emit),
    .dump_first_level2 (dump_first_level2),
    .dump_fold         (dump_fold),
    .dump_first_level3 (dump_first_level3),
    .dump_last_level3  (dump_last_level3),
    .level1_announce   (level1_announce),
    .level1_beat       (level1_beat),
    .level1_free       (level1_free),
    .level3_announce   (level3_announce),
    .level3_beat       (level3_beat),
    .level3_free       (level3_free),
    .dump_done         (dump_done),
    .level3_done       (level3_done),
    .drain_late_event  (drain_late_event),
    .busy              (cascade_busy)
  );

  // Send the packets
  egress_arb u_egress_arb (
    .clk             (clk),
    .gated_clk       (egress_clk),
    .rst_n           (core_rst_n),
    .rst_port_n      (rst_n),
    .scan_en         (scan_en),
    .level1_announce (level1_announce),
    .level1_beat     (level1_beat),
    .level1_free     (level1_free),
    .level3_announce (level3_announce),
    .level3_beat     (level3_beat),
    .level3_free     (level3_free),
    .busy            (egress_busy),
    .eg_tdata        (eg_tdata),
    .eg_tuser        (eg_tuser),
    .eg_tlast        (eg_tlast),
    .eg_tvalid       (eg_tvalid),
    .eg_tready       (eg_tready)
  );

  // Registers in the fabric domain
  ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .rst_n                 (fabric_rst_n),
    .hresetn               (hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .running               (running_status),
    .late                  (late_status),
    .drain_late            (drain_late_status),
    .frame_error           (frame_error_status),
    .count_load            (count_load),
    .level1_count_snapshot (level1_count_snapshot),
    .level3_count_snapshot (level3_count_snapshot),
    .enable                (enable),
    .level1_emit           (level1_emit),
    .level3_emit           (level3_emit),
    .level1_length         (level1_length),
    .level3_length         (level3_length),
    .clear_request         (clear_request),
    .clear_mask            (clear_mask)
  );

  // Cross between the core and the fabric
  cfg_cdc u_cfg_cdc (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .hclk                  (hclk),
    .fabric_rst_n          (fabric_rst_n),
    .enable                (enable),
    .level1_emit           (level1_emit),
    .level3_emit           (level3_emit),
    .level1_length         (level1_length),
    .level3_length         (level3_length),
    .clear_request         (clear_request),
    .clear_mask            (clear_mask),
    .running_status        (running_status),
    .late_status           (late_status),
    .drain_late_status     (drain_late_status),
    .frame_error_status    (frame_error_status),
    .count_load            (count_load),
    .level1_count_snapshot (level1_count_snapshot),
    .level3_count_snapshot (level3_count_snapshot),
    .core_enable           (core_enable),
    .start                 (start),
    .core_level1_emit      (core_level1_emit),
    .core_level3_emit      (core_level3_emit),
    .core_level1_length    (core_level1_length),
    .core_level3_length    (core_level3_length),
    .running               (running),
    .late_event            (late_event),
    .drain_late_event      (drain_late_event),
    .frame_error_event     (frame_error_event),
    .count_update          (count_update),
    .level1_count          (level1_count),
    .level3_count          (level3_count)
  );

endmodule
