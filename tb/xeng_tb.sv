// X-engine testbench

module xeng_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import xeng_model_pkg::*;

  // Stream modes
  localparam int STREAM_OFF = 0;
  localparam int STREAM_FULL = 1;
  localparam int STREAM_GAPS = 2;
  localparam int STREAM_NOISE = 3;

  // Ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;

  // Core phases as seen by the bench
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_RUNNING = 1;
  localparam int PHASE_STOPPING = 2;

  localparam int UNKNOWN = 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int IGNORED_AFTER_RESET = 16;
  localparam int START_DELAY = 16;
  localparam int STOP_DELAY = 16;
  localparam int HANDSHAKE_HCLK = 20;
  localparam int LATENCY_LIMIT = 60;

  // Clocks and resets
  real clk_period_ns = 1.0;
  real hclk_period_ns = 4.0;
  real hclk_phase_ns = 0.3;
  int hclk_ratio = 4;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;

  // Ports
  logic [255:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_pass = 1'b0;
  logic [63:0] eg_tdata;
  logic [1:0] eg_tuser;
  logic eg_tlast;
  logic eg_tvalid;
  logic eg_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  // The only slave on the bus drives its own ready
  assign ahb_hready = ahb_hreadyout;

  xeng_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_pass(smp_pass),
    .eg_tdata(eg_tdata),
    .eg_tuser(eg_tuser),
    .eg_tlast(eg_tlast),
    .eg_tvalid(eg_tvalid),
    .eg_tready(eg_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  random_source rng_main;
  random_source rng_data;
  random_source rng_stream;
  random_source rng_ready;
  random_source rng_bus;
  xeng_model model;
  register_model regs;
  int bench_errors = 0;
  longint watchdog_cycles = 200000;
  bit finished = 0;
  bit abort_run = 0;

  // Core reset control, owned by the clk driver
  bit rst_pulse_request = 0;
  int rst_pulse_length = CORE_RESET_CYCLES;
  int rst_pulse_left = 20;
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = -100;
  bit drop_pending = 0;
  longint drop_cycle = 0;
  int restart_delay = -1;

  // Fabric reset record
  longint fabric_rise_hcycle = -1000;
  longint fabric_rise_cycle = -1000;
  longint running_trust_from = 0;

  // Sample stream
  int stream_mode = STREAM_OFF;
  int gap_percent = 0;
  bit hold_pass = 0;
  int stream_word = 0;
  longint stream_restart_cycle = -1;
  longint stream_restart_asked = 0;
  int misplace_request = 0;
  longint last_pass_sent = -1000;

  // Next pass start aimed at a cycle from the start of an AHB transfer
  bit pass_aim = 0;
  int pass_aim_offset = 0;
  longint pass_aim_sent = -1;

  // Core start and stop as the bench expects them
  bit armed = 0;
  longint start_ok_cycle = 0;
  bit wait_idle_to_arm = 0;
  bit session_running = 0;
  longint session_start_cycle = 0;
  int sessions = 0;
  int phase = PHASE_IDLE;
  longint phase_cycle = 0;
  bit strict_mode = 1;

  // Sticky bits as the bench expects them
  int late_expect = 0;
  bit drain_late_allowed = 0;
  longint late_valid_from = 0;
  int frame_expect = 0;
  longint frame_valid_from = 0;
  longint frame_clear_cycle = -1000;

  // Counts
  bit count_poll = 0;
  bit count_exact = 0;
  longint count_last_l1 = -1;
  longint count_last_l3 = -1;
  longint last_l1_read = -1;
  int count_hold = 0;
  int count_reads = 0;

  // Egress
  int ready_mode = READY_ALWAYS;
  int ready_duty = 50;
  int ready_duty_low = 30;
  int ready_duty_high = 70;
  int ready_max_burst = 32;
  int ready_free_percent = 0;
  int ready_burst_left = 0;
  bit ready_level = 1;
  bit ready_hold_low = 0;
  longint ready_duty_until = 0;
  bit valid_forbidden = 0;
  bit prev_valid = 0;
  bit prev_ready = 0;
  logic [63:0] prev_data = '0;
  logic [1:0] prev_user = '0;
  logic prev_last = 0;

  // AHB sequence
  bit seq_write [8];
  logic [11:0] seq_addr [8];
  logic [31:0] seq_wdata [8];
  logic [31:0] seq_rdata [8];
  longint seq_done [8];
  longint seq_done_hcycle [8];
  longint seq_start_cycle = -1;
  bit ahb_go = 0;
  int ahb_count = 0;
  bit hready_edge = 1;
  logic [31:0] hrdata_edge = '0;
  logic hresp_edge = 0;
  logic hresetn_edge = 1'b0;
  realtime hclk_fall_time = 0.0;

  // Write put on the bus while hresetn is low
  bit capture_write = 0;
  bit capture_held = 0;
  logic [11:0] capture_addr = '0;
  logic [31:0] capture_data = '0;
  bit capture_pending = 0;
  longint capture_address_hcycle = 0;
  longint capture_done_hcycle = -1;
  bit capture_done_in_reset = 0;

  // Reporting
  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors <= 20) begin
      $display("[bench] ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Stop the run at the next clock edge
  function automatic void fail_now(string message);
    if (!abort_run) begin
      bench_error(message);
      abort_run = 1;
    end
  endfunction

  task automatic finish_run();
    int total;
    total = bench_errors + model.errors;
    $display("[bench] %s: %0d words checked, %0d level-1 and %0d level-3 dumps, %0d count reads, %0d cycles",
             test_name, model.words_checked, model.l1_dumps_total, model.l3_dumps_total, count_reads, cycle);
    finished = 1;
    if (total != 0) begin
      $display("BENCH FAIL (%0d errors)", total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // Note the time of each fall of hclk before making it, so that a process woken by the fall already
  // sees it. The AHB master relies on this to drive the first cycle after a reset.
  initial begin
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0);
      if (hclk) begin
        hclk_fall_time = $realtime;
      end
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Keep the design's assertions off until the first core reset has lasted its minimum length (Interface,
  // Resets). A start state can raise a module's reset for a cycle or two before the real one arrives, which
  // arms the module's checks while it still runs unreset.
  initial begin : assertion_control
    int low_cycles;
    $assertoff;
    low_cycles = 0;
    while (low_cycles < CORE_RESET_CYCLES) begin
      @(posedge clk);
      low_cycles = rst_n ? 0 : low_cycles + 1;
    end
    $asserton;
    $display("[bench] cycle %0d: assertions on after %0d cycles of core reset", cycle, low_cycles);
  end

  // Sample the AHB outputs as the slave's flops see them
  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    hready_edge <= ahb_hreadyout;
    hrdata_edge <= ahb_hrdata;
    hresp_edge <= ahb_hresp;
    hresetn_edge <= hresetn;
  end

  // Watchdog
  always @(negedge clk) begin
    if (!finished && cycle >= watchdog_cycles) begin
      bench_error($sformatf("watchdog: run still going after %0d cycles", cycle));
      abort_run = 1;
    end
    if (!finished && (abort_run || bench_errors + model.errors > 20)) begin
      finish_run();
    end
  end

  // AHB response and ready, from time zero (Interface, Registers and Resets)
  function automatic void check_ahb_outputs(logic reset_n, logic ready, logic response, string half);
    if (reset_n !== 1'b1 && ready !== 1'b1) begin
      bench_error($sformatf("ahb_hreadyout low while hresetn is low, hclk cycle %0d, %s half", hcycle, half));
    end
    if (response !== 1'b0) begin
      bench_error($sformatf("ahb_hresp is not OKAY, hclk cycle %0d, %s half", hcycle, half));
    end
  endfunction

  // Check the low half as sampled at the rising edge, which also covers the time before the first edge
  always @(negedge hclk) begin
    check_ahb_outputs(hresetn_edge, hready_edge, hresp_edge, "low");
  end

  // Check the high half a quarter period after the rising edge, clear of every input change
  always @(posedge hclk) begin
    #(hclk_period_ns / 4.0);
    check_ahb_outputs(hresetn, ahb_hreadyout, ahb_hresp, "high");
  end

  // Give RUNNING as the fabric should read it at cycle c
  function automatic int running_expected(longint c);
    if (phase == PHASE_IDLE) begin
      return (c > phase_cycle + 6 * hclk_ratio) ? 0 : UNKNOWN;
    end
    if (c < running_trust_from) begin
      return UNKNOWN;
    end
    if (phase == PHASE_RUNNING) begin
      return (c > phase_cycle + 6 * hclk_ratio) ? 1 : UNKNOWN;
    end

    // Expect RUNNING to hold for two hclk edges after a stop write, as ENABLE and RUNNING each cross a synchronizer
    return (c < phase_cycle + 2 * hclk_ratio + 1) ? 1 : UNKNOWN;
  endfunction

  // Core start
  function automatic void start_session(longint port_cycle);
    model.start(regs.l1_len, regs.l3_len, regs.l1_emit, regs.l3_emit, strict_mode, port_cycle);
    session_running = 1;
    session_start_cycle = port_cycle;
    armed = 0;
    phase = PHASE_RUNNING;
    phase_cycle = port_cycle;
    sessions++;
  endfunction

  // Stop: pass starts before low are taken, after high ignored
  function automatic void stop_session(longint low, longint high);
    if (session_running) begin
      model.stop(low, high);
      session_running = 0;
      phase = PHASE_STOPPING;
      phase_cycle = low;
    end
    armed = 0;
  endfunction

  // Hand a word at the port to the model if the core takes it
  function automatic void take_word(logic [255:0] data, bit pass, longint port_cycle);
    if (!rst_n || port_cycle <= rst_rise_cycle + IGNORED_AFTER_RESET) begin
      return;
    end
    if (session_running || (model.active && model.stopped && port_cycle <= model.stop_hi)) begin
      model.add_word(data, port_cycle);
      return;
    end
    if (armed && pass) begin
      if (port_cycle < start_ok_cycle) begin
        bench_error($sformatf("stimulus put a pass start at cycle %0d inside the start window (from %0d)",
                              port_cycle, start_ok_cycle));
        return;
      end
      start_session(port_cycle);
      model.add_word(data, port_cycle);
    end
  endfunction

  function automatic void on_core_reset_fall(longint c);
    rst_fall_cycle = c;
    session_running = 0;
    armed = 0;
    wait_idle_to_arm = 0;
    phase = PHASE_IDLE;
    phase_cycle = c;
    drop_pending = 1;
    drop_cycle = c + 4;
    frame_expect = 0;
    frame_valid_from = c + 6 * hclk_ratio;
    if (late_expect != UNKNOWN) begin
      late_expect = 0;
    end
    count_last_l1 = -1;
    count_last_l3 = -1;
    count_hold = 1;
    $display("[bench] cycle %0d: rst_n falls", c);
  endfunction

  function automatic void on_core_reset_rise(longint c);
    rst_rise_cycle = c;
    if (regs.enable) begin
      armed = 1;
      start_ok_cycle = c + IGNORED_AFTER_RESET + 1;
    end
    if (restart_delay >= 0) begin
      restart_stream(c + 1 + restart_delay);
    end
    $display("[bench] cycle %0d: rst_n rises", c);
  endfunction

  // Core reset and sample driver
  task automatic drive_core_reset();
    if (rst_pulse_request) begin
      rst_pulse_request = 0;
      rst_n = 1'b0;
      rst_pulse_left = rst_pulse_length;
      on_core_reset_fall(cycle);
    end else if (rst_pulse_left > 0) begin
      rst_pulse_left--;
      if (rst_pulse_left == 0) begin
        rst_n = 1'b1;
        on_core_reset_rise(cycle);
      end
    end
  endtask

  task automatic drive_stream();
    logic [255:0] data;
    bit valid;
    bit pass;
    data = smp_data;
    valid = 0;
    pass = 0;

    // Start a new pass where the bench asks for one, unless one has been sent since
    if (stream_restart_cycle >= 0 && cycle + 1 >= stream_restart_cycle) begin
      if (last_pass_sent <= stream_restart_asked) begin
        stream_word = 0;
      end
      stream_restart_cycle = -1;
    end

    case (stream_mode)
      STREAM_NOISE: begin
        valid = rng_stream.below(2) == 0;
        pass = rng_stream.below(4) == 0;
        data = rng_stream.sample_word();
      end
      STREAM_FULL, STREAM_GAPS: begin
        valid = 1;
        if (stream_mode == STREAM_GAPS && rng_stream.below(100) < gap_percent) begin
          valid = 0;
        end
        if (stream_word == 0 && hold_pass) begin
          valid = 0;
        end

        // Delay the aimed pass start to its cycle
        if (pass_aim && seq_start_cycle >= 0
            && cycle + 1 + (PASS_WORDS - stream_word) % PASS_WORDS < seq_start_cycle + pass_aim_offset) begin
          valid = 0;
        end
        if (valid) begin
          data = rng_data.sample_word();
          pass = stream_word == 0;

          // Misplace a pass flag on request
          if (misplace_request == 1 && stream_word != 0) begin
            pass = 1;
            misplace_request = 0;
            on_frame_inject(cycle + 1);
          end else if (misplace_request == 2 && stream_word == 0) begin
            pass = 0;
            misplace_request = 0;
            on_frame_inject(cycle + 1);
          end
          stream_word = (stream_word + 1) % PASS_WORDS;
          if (pass_aim && stream_word == 1) begin
            pass_aim = 0;
            pass_aim_sent = cycle + 1;
          end
        end else begin
          pass = rng_stream.below(2) == 0;
          data = rng_stream.sample_word();
        end
      end
      default: begin
        valid = 0;
        pass = 0;
      end
    endcase

    smp_data = data;
    smp_valid = valid;
    smp_pass = pass;
    if (valid && pass) begin
      last_pass_sent = cycle + 1;
    end
    if (valid) begin
      take_word(data, pass, cycle + 1);
    end
  endtask

  function automatic void restart_stream(longint port_cycle);
    stream_restart_cycle = port_cycle;
    stream_restart_asked = cycle;
  endfunction

  function automatic void on_frame_inject(longint port_cycle);
    if (session_running && port_cycle > rst_rise_cycle + IGNORED_AFTER_RESET) begin
      frame_expect = 1;
      frame_valid_from = port_cycle + 8 * hclk_ratio;
    end
    $display("[bench] cycle %0d: misplaced smp_pass", port_cycle);
  endfunction

  // Choose eg_tready for the next edge
  function automatic bit next_ready();
    if (ready_hold_low) begin
      return 0;
    end
    if (ready_mode == READY_ALWAYS) begin
      return 1;
    end
    if (ready_burst_left == 0) begin
      if (cycle >= ready_duty_until) begin
        ready_duty = rng_ready.range(ready_duty_low, ready_duty_high);
        if (rng_ready.below(100) < ready_free_percent) begin
          ready_duty = 100;
        end
        ready_duty_until = cycle + 2048;
      end
      ready_level = rng_ready.below(100) < ready_duty;
      ready_burst_left = 1 + int'(rng_ready.below(ready_max_burst));
    end
    ready_burst_left--;
    return ready_level;
  endfunction

  task automatic watch_egress();
    bit ready;
    bit after_reset;
    if (drop_pending && cycle >= drop_cycle) begin
      model.drop();
      drop_pending = 0;
    end

    // Expect eg_tvalid low from the first clock edge after rst_n falls, as AXI4-Stream requires during reset,
    // power-up included, and after reset until the core can take words again, since no new data can be ready before then
    if ((!rst_n || cycle <= rst_rise_cycle + IGNORED_AFTER_RESET) && cycle >= rst_fall_cycle + 1
        && eg_tvalid !== 1'b0) begin
      bench_error($sformatf("eg_tvalid high %0d cycles after rst_n fell", cycle - rst_fall_cycle));
    end

    // Check the output rules once reset has acted
    after_reset = cycle >= 5;
    if (after_reset) begin
      if (valid_forbidden && eg_tvalid) begin
        bench_error("eg_tvalid rises while the core is disabled");
      end
      if (rst_n && cycle > rst_fall_cycle + 5 && prev_valid && !prev_ready) begin
        if (!eg_tvalid || eg_tdata !== prev_data || eg_tuser !== prev_user || eg_tlast !== prev_last) begin
          bench_error("egress word changed or eg_tvalid fell before eg_tready");
        end
      end
    end

    // Transfer
    ready = next_ready();
    eg_tready = ready;
    if (after_reset && eg_tvalid && ready) begin
      model.check_word(eg_tdata, eg_tuser, eg_tlast, cycle + 1);
    end
    prev_valid = eg_tvalid;
    prev_ready = ready;
    prev_data = eg_tdata;
    prev_user = eg_tuser;
    prev_last = eg_tlast;
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      drive_core_reset();
      drive_stream();
      watch_egress();
    end
  end

  // AHB master
  task automatic drive_address(bit write, logic [11:0] addr, bit sequential);
    ahb_hsel = 1'b1;
    ahb_htrans = (sequential && rng_bus.below(2) == 0) ? 2'b11 : 2'b10;
    ahb_haddr = {addr[11:2], 2'(rng_bus.below(4))};
    ahb_hwrite = write;
    ahb_hsize = 3'(rng_bus.below(8));
    ahb_hburst = 3'(rng_bus.below(8));
    ahb_hprot = 4'(rng_bus.below(16));
  endtask

  // Leave the bus idle with random control that must be ignored
  task automatic drive_bus_idle();
    ahb_hsel = 1'(rng_bus.below(2));
    ahb_htrans = 2'(rng_bus.below(2));
    ahb_haddr = 12'(rng_bus.below(32));
    ahb_hwrite = 1'(rng_bus.below(2));
  endtask

  // Run the transfers in seq_* back to back
  task automatic ahb_sequence(int count);
    ahb_count = count;
    ahb_go = 1;
    wait (ahb_go == 1'b0);
  endtask

  initial begin : ahb_server
    int waits;
    forever begin
      wait (ahb_go == 1'b1);

      // Start on a falling edge of hclk
      if ($realtime != hclk_fall_time) begin
        @(negedge hclk);
      end
      seq_start_cycle = cycle;
      for (int n = 0; n <= ahb_count; n++) begin
        if (n > 0) begin
          ahb_hwdata = seq_write[n-1] ? seq_wdata[n-1] : 32'(rng_bus.next());
        end
        if (n < ahb_count) begin
          drive_address(seq_write[n], seq_addr[n], n > 0);
        end else begin
          drive_bus_idle();
        end
        waits = 0;
        do begin
          @(negedge hclk);
          waits++;
          if (waits == 64) begin
            fail_now("AHB transfer held with ahb_hreadyout low for 64 cycles");
          end
        end while (!hready_edge);
        if (n > 0) begin
          complete_transfer(n - 1);
        end
      end
      ahb_go = 0;
    end
  end

  // Apply a completed transfer to the register model
  function automatic void complete_transfer(int n);
    seq_done[n] = cycle;
    seq_done_hcycle[n] = hcycle;
    seq_rdata[n] = hrdata_edge;
    if (!seq_write[n]) begin
      check_read(n);
      return;
    end

    // A write in its data phase when hresetn falls completes before the registers enter reset, so only its
    // sticky-bit clears outlast the reset (Interface, Resets)
    apply_write(seq_addr[n], seq_wdata[n], hresetn_edge === 1'b1);
  endfunction

  // Apply a write that has taken effect, to the registers too if they are out of reset
  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, bit registers);
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    if (registers) begin
      update_registers(word_addr, data);
    end

    // Follow the sticky-bit clears
    if (word_addr == ADDR_STATUS && data[STATUS_FRAME_ERR]) begin
      frame_clear_cycle = cycle;
      if (frame_expect != 0 || frame_valid_from > cycle) begin
        frame_expect = 0;
        frame_valid_from = cycle + (HANDSHAKE_HCLK + 2) * hclk_ratio;
      end
    end
    if (word_addr == ADDR_STATUS && data[STATUS_LATE] && late_expect != UNKNOWN) begin
      late_expect = 0;
    end
  endfunction

  function automatic void update_registers(logic [11:0] word_addr, logic [31:0] data);
    register_model previous;
    register_model if_idle;
    register_model if_running;
    int running;
    previous = regs.copy();
    running = running_expected(cycle);
    if (running == UNKNOWN && regs.depends_on_running(word_addr)) begin
      if_idle = regs.copy();
      if_running = regs.copy();
      if_idle.write(word_addr, data, 0);
      if_running.write(word_addr, data, 1);
      if (!if_idle.same(if_running)) begin
        bench_error($sformatf("write to 0x%03h depends on RUNNING, which the bench cannot know here", word_addr));
      end
      running = 1;
    end
    regs.write(word_addr, data, running == 1);

    // Follow ENABLE
    if (previous.enable && !regs.enable) begin
      stop_session(cycle - 2, cycle + STOP_DELAY + 3);
      wait_idle_to_arm = 0;
    end
    if (!previous.enable && regs.enable) begin
      if (phase == PHASE_STOPPING) begin
        wait_idle_to_arm = 1;
      end else if (phase == PHASE_IDLE && rst_n) begin
        if (last_pass_sent >= cycle - 3 * hclk_ratio) begin
          bench_error("stimulus put a pass start inside the ENABLE write");
        end
        armed = 1;
        start_ok_cycle = cycle + START_DELAY + 1;
        if (start_ok_cycle < rst_rise_cycle + IGNORED_AFTER_RESET + 1) begin
          start_ok_cycle = rst_rise_cycle + IGNORED_AFTER_RESET + 1;
        end
      end
    end
  endfunction

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    seq_write[0] = 1;
    seq_addr[0] = addr;
    seq_wdata[0] = data;
    ahb_sequence(1);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    seq_write[0] = 0;
    seq_addr[0] = addr;
    seq_wdata[0] = '0;
    ahb_sequence(1);
    data = seq_rdata[0];
  endtask

  task automatic check_register(logic [11:0] addr);
    logic [31:0] value;
    ahb_read(addr, value);
  endtask

  // Compare every read with the register model
  function automatic void check_read(int n);
    logic [11:0] word_addr;
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic [31:0] value;
    word_addr = {seq_addr[n][11:2], 2'b00};
    value = seq_rdata[n];
    regs.expected(word_addr, expected_value, mask);
    if ((value & mask) !== (expected_value & mask)) begin
      bench_error($sformatf("register 0x%03h reads %h, expected %h under mask %h", word_addr, value,
                            expected_value, mask));
    end
    case (word_addr)
      ADDR_STATUS: check_status(value, seq_done[n]);
      ADDR_L1_COUNT: check_l1_count(value, seq_done[n]);
      ADDR_L3_COUNT: check_l3_count(value, seq_done[n]);
      default: begin
      end
    endcase
  endfunction

  // STATUS
  function automatic void check_status(logic [31:0] value, longint c);
    int running;
    running = running_expected(c);
    if (running != UNKNOWN && int'(value[STATUS_RUNNING]) != running) begin
      bench_error($sformatf("RUNNING reads %0d, expected %0d", value[STATUS_RUNNING], running));
    end
    if (value[STATUS_DRAIN_LATE] && !drain_late_allowed && c >= running_trust_from) begin
      bench_error("DRAIN_LATE set");
    end
    if (late_expect != UNKNOWN && c >= late_valid_from && c >= running_trust_from
        && int'(value[STATUS_LATE]) != late_expect) begin
      bench_error($sformatf("LATE reads %0d, expected %0d", value[STATUS_LATE], late_expect));
    end
    if (frame_expect != UNKNOWN && c >= frame_valid_from && c >= running_trust_from
        && int'(value[STATUS_FRAME_ERR]) != frame_expect) begin
      bench_error($sformatf("FRAME_ERR reads %0d, expected %0d", value[STATUS_FRAME_ERR], frame_expect));
    end
    if (value[STATUS_CFG_ERR] != regs.cfg_err) begin
      bench_error($sformatf("CFG_ERR reads %0d, expected %0d", value[STATUS_CFG_ERR], regs.cfg_err));
    end

    // A stop ends when RUNNING reads 0
    if (!value[STATUS_RUNNING] && phase == PHASE_STOPPING && c >= running_trust_from) begin
      $display("[bench] cycle %0d: RUNNING reads 0 after the stop", c);
      model.check_quiet($sformatf("cycle %0d, RUNNING reads 0", c));
      model.closed = 1;
      phase = PHASE_IDLE;
      phase_cycle = c - 6 * hclk_ratio - 1;
      if (wait_idle_to_arm && regs.enable) begin
        armed = 1;
        start_ok_cycle = c + 1;
        if (model.stopped && start_ok_cycle <= model.stop_hi) begin
          start_ok_cycle = model.stop_hi + 1;
        end
      end
      wait_idle_to_arm = 0;
    end
  endfunction

  task automatic read_status(output logic [31:0] value);
    ahb_read(ADDR_STATUS, value);
  endtask

  // L1_COUNT and L3_COUNT
  function automatic longint l3_count_for(longint l1_count);
    if (l1_count <= 0) begin
      return 0;
    end
    return (l1_count - 1) / (DUMPS_PER_FOLD * model.l3_len);
  endfunction

  function automatic void check_l1_count(logic [31:0] value, longint c);
    longint low;
    longint high;
    count_reads++;
    last_l1_read = -1;
    if (c < running_trust_from) begin
      return;
    end

    // Skip the step check until a reset's snapshot has arrived: a core reset steps the counts back to 0,
    // and a fabric reset shows 0 until the kept counts come back
    if ((count_hold == 1 && value == 0) || (count_hold == 2 && value != 0)) begin
      count_hold = 0;
    end
    if (count_hold != 0) begin
      return;
    end
    if (count_last_l1 >= 0 && (longint'(value) < count_last_l1 || longint'(value) > count_last_l1 + 1)) begin
      bench_error($sformatf("L1_COUNT steps from %0d to %0d", count_last_l1, value));
    end
    if (count_exact && model.active) begin
      low = model.ends_by(c - (HANDSHAKE_HCLK + 4) * hclk_ratio);
      high = model.ends_by(c);
      if (longint'(value) < low || longint'(value) > high) begin
        bench_error($sformatf("L1_COUNT reads %0d, expected %0d to %0d", value, low, high));
      end
    end
    count_last_l1 = value;
    last_l1_read = value;
  endfunction

  // L3_COUNT is read right after L1_COUNT
  function automatic void check_l3_count(logic [31:0] value, longint c);
    if (c < running_trust_from || count_hold != 0) begin
      return;
    end
    if (count_last_l3 >= 0 && longint'(value) < count_last_l3) begin
      bench_error($sformatf("L3_COUNT steps back from %0d to %0d", count_last_l3, value));
    end
    if (count_exact && model.active && last_l1_read >= 0 && longint'(value) != l3_count_for(last_l1_read)
        && longint'(value) != l3_count_for(last_l1_read + 1)) begin
      bench_error($sformatf("L3_COUNT reads %0d with L1_COUNT %0d", value, last_l1_read));
    end
    count_last_l3 = value;
  endfunction

  task automatic read_counts(output logic [31:0] l1_count, output logic [31:0] l3_count);
    seq_write[0] = 0;
    seq_addr[0] = ADDR_L1_COUNT;
    seq_write[1] = 0;
    seq_addr[1] = ADDR_L3_COUNT;
    ahb_sequence(2);
    l1_count = seq_rdata[0];
    l3_count = seq_rdata[1];
  endtask

  // Waiting
  task automatic poll_once();
    logic [31:0] value;
    logic [31:0] l1_count;
    logic [31:0] l3_count;
    read_status(value);
    if (count_poll) begin
      read_counts(l1_count, l3_count);
    end
    repeat (rng_main.below(3)) begin
      @(negedge hclk);
    end
  endtask

  function automatic void check_deadline(longint deadline, string what);
    if (cycle > deadline) begin
      fail_now($sformatf("timed out waiting for %s", what));
    end
  endfunction

  task automatic poll_cycles(longint cycles);
    longint end_cycle;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle) begin
      poll_once();
    end
  endtask

  task automatic wait_dumps(int l1_target, int l3_target, longint timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (model.l1_dumps_total < l1_target || model.l3_dumps_total < l3_target) begin
      poll_once();
      check_deadline(deadline, $sformatf("%0d level-1 and %0d level-3 dumps", l1_target, l3_target));
    end
  endtask

  task automatic wait_l1_word(int v, longint timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (!(model.l1_open && model.l1_v >= v)) begin
      @(negedge clk);
      check_deadline(deadline, $sformatf("level-1 packet %0d", v));
    end
  endtask

  task automatic wait_idle(longint timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (phase == PHASE_STOPPING || wait_idle_to_arm) begin
      poll_once();
      check_deadline(deadline, "RUNNING to fall");
    end
  endtask

  task automatic wait_session_passes(int passes, longint timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (!(session_running && model.pass_start.size() >= passes)) begin
      @(negedge clk);
      check_deadline(deadline, $sformatf("pass %0d", passes));
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // Configuration
  task automatic configure(int l1_len, int l3_len, bit l1_emit, bit l3_emit);
    ahb_write(ADDR_L1_LEN, 32'(l1_len));
    ahb_write(ADDR_L3_LEN, 32'(l3_len));
    ahb_write(ADDR_CTRL, {29'd0, l3_emit, l1_emit, 1'b0});
    check_register(ADDR_L1_LEN);
    check_register(ADDR_L3_LEN);
    check_register(ADDR_CTRL);
  endtask

  function automatic logic [31:0] ctrl_value(bit enable);
    return {29'd0, regs.l3_emit, regs.l1_emit, enable};
  endfunction

  // Set ENABLE with no pass start in the window where it may or may not start the core
  task automatic enable_core();
    longint deadline;
    hold_pass = 1;
    wait_idle(20000);
    wait_clk(4);
    ahb_write(ADDR_CTRL, ctrl_value(1));
    deadline = cycle + 20000;
    while (!armed && !session_running) begin
      poll_once();
      check_deadline(deadline, "the core to arm");
    end
    while (cycle < start_ok_cycle) begin
      @(negedge clk);
    end
    hold_pass = 0;
  endtask

  task automatic stop_core(longint timeout);
    ahb_write(ADDR_CTRL, ctrl_value(0));
    wait_idle(timeout);
  endtask

  task automatic wait_running(longint timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (!session_running) begin
      @(negedge clk);
      check_deadline(deadline, "the core to start");
    end
  endtask

  // Resets
  task automatic core_reset(int length, int restart);
    restart_delay = restart;
    rst_pulse_length = length;
    rst_pulse_request = 1;
    wait (rst_pulse_request == 0);
    wait (rst_n == 1'b1);
    restart_delay = -1;
    @(negedge clk);
  endtask

  function automatic void on_fabric_reset_fall();
    bit was_enabled;
    was_enabled = regs.enable;
    regs.reset();
    if (was_enabled) begin
      stop_session(cycle, cycle + 10 * hclk_ratio + STOP_DELAY);
      phase_cycle = cycle - 100;
    end
    wait_idle_to_arm = 0;
    armed = 0;
    if (frame_clear_cycle > cycle - (HANDSHAKE_HCLK + 2) * hclk_ratio) begin
      frame_expect = UNKNOWN;
    end
    $display("[bench] cycle %0d: hresetn falls", cycle);
  endfunction

  // Put a transfer on the bus for one cycle while hresetn is low, as a master that ignores reset would.
  // The slave captures it, since ahb_hready must be high during reset. It is a read unless capture_write
  // asks for a write, whose data is then held until the transfer completes.
  task automatic capture_transfer();
    logic [11:0] addr;
    string kind;
    addr = {10'(rng_bus.below(8)), 2'b00};
    kind = "read";
    if (capture_write) begin
      addr = capture_addr;
      kind = "write";
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = capture_write;
    @(negedge hclk);
    $display("[bench] cycle %0d: %s of 0x%03h put on the bus in hresetn, ahb_hready %0d", cycle, kind, addr,
             hready_edge);
    drive_bus_idle();
    ahb_htrans = 2'b00;
    if (capture_write) begin
      ahb_hwdata = capture_data;
      capture_address_hcycle = hcycle;
      capture_done_hcycle = -1;
      capture_pending = 1;
    end
  endtask

  // Complete a captured write at the first later edge with ahb_hready high. Give it effect only if it was
  // captured at the last edge at which hresetn is low and completes after the rise (Interface, Resets).
  always @(negedge hclk) begin
    if (capture_pending && hcycle > capture_address_hcycle) begin
      if (hready_edge) begin
        capture_pending = 0;
        capture_done_hcycle = hcycle;
        capture_done_in_reset = hresetn_edge !== 1'b1;
        if (capture_held && !capture_done_in_reset) begin
          apply_write(capture_addr, capture_data, 1);
        end
      end else if (hcycle > capture_address_hcycle + 64) begin
        fail_now("captured write held with ahb_hreadyout low for 64 cycles");
      end
    end
  end

  // Hold hresetn for a number of falling edges of hclk, with a captured transfer in one of them if asked
  task automatic hold_fabric_reset(int length, int capture_at);
    for (int index = 0; index < length; index++) begin
      if (index == capture_at) begin
        capture_transfer();
      end else begin
        @(negedge hclk);
      end
    end
    hresetn = 1'b1;
    fabric_rise_hcycle = hcycle;
    fabric_rise_cycle = cycle;
  endtask

  // Make an access in the first cycle after hresetn rises; it must complete within 6 hclk cycles
  task automatic access_after_fabric_reset(bit write, logic [11:0] addr, logic [31:0] data);
    logic [31:0] value;
    if (write) begin
      ahb_write(addr, data);
    end else begin
      ahb_read(addr, value);
    end
    if (seq_start_cycle != fabric_rise_cycle) begin
      bench_error($sformatf("the access after hresetn started %0d cycles after the rise",
                            seq_start_cycle - fabric_rise_cycle));
    end
    if (seq_done_hcycle[0] > fabric_rise_hcycle + 6) begin
      bench_error($sformatf("access to 0x%03h after hresetn completes %0d hclk cycles after the rise", addr,
                            seq_done_hcycle[0] - fabric_rise_hcycle));
    end
    $display("[bench] cycle %0d: access to 0x%03h after hresetn done %0d hclk cycles after the rise", cycle, addr,
             seq_done_hcycle[0] - fabric_rise_hcycle);
  endtask

  // Hold hresetn low, then start a write in the first cycle after it rises
  task automatic fabric_reset(int length, bit write_after, logic [11:0] addr, logic [31:0] data,
                              int capture_at = -1);
    @(negedge hclk);
    drive_bus_idle();
    ahb_htrans = 2'b00;
    hresetn = 1'b0;
    on_fabric_reset_fall();
    end_fabric_reset(length, write_after, addr, data, capture_at);
  endtask

  // Go on from a fall of hresetn
  task automatic end_fabric_reset(int length, bit write_after, logic [11:0] addr, logic [31:0] data,
                                  int capture_at);
    hold_fabric_reset(length, capture_at);
    running_trust_from = cycle + 12 * hclk_ratio;
    count_last_l1 = -1;
    count_last_l3 = -1;
    count_hold = 2;
    $display("[bench] cycle %0d: hresetn rises", cycle);
    if (write_after) begin
      access_after_fabric_reset(1, addr, data);
      check_register(addr);
    end
  endtask

  // Injected framing errors
  task automatic misplace_pass(int kind, longint timeout);
    longint deadline;
    logic [31:0] value;
    misplace_request = kind;
    deadline = cycle + timeout;
    while (misplace_request != 0) begin
      @(negedge clk);
      check_deadline(deadline, "a misplaced smp_pass");
    end
    while (cycle < frame_valid_from) begin
      read_status(value);
    end
    read_status(value);
  endtask

  task automatic clear_frame_err();
    logic [31:0] value;
    ahb_write(ADDR_STATUS, 32'd1 << STATUS_FRAME_ERR);
    while (cycle < frame_valid_from) begin
      read_status(value);
    end
    read_status(value);
  endtask

  // Counts read zero after the snapshot that follows a core reset
  task automatic expect_counts_zero();
    logic [31:0] l1_count;
    logic [31:0] l3_count;
    longint deadline;
    deadline = rst_rise_cycle + (HANDSHAKE_HCLK + 12) * hclk_ratio;
    if (running_trust_from > deadline) begin
      deadline = running_trust_from + (HANDSHAKE_HCLK + 12) * hclk_ratio;
    end
    do begin
      read_counts(l1_count, l3_count);
    end while ((l1_count != 0 || l3_count != 0) && cycle <= deadline);
    if (l1_count != 0 || l3_count != 0) begin
      bench_error($sformatf("counts read %0d and %0d after the core reset", l1_count, l3_count));
    end
  endtask

  task automatic expect_l1_count(longint value, longint timeout);
    logic [31:0] l1_count;
    logic [31:0] l3_count;
    longint deadline;
    deadline = cycle + timeout;
    do begin
      read_counts(l1_count, l3_count);
    end while (longint'(l1_count) != value && cycle <= deadline);
    if (longint'(l1_count) != value) begin
      bench_error($sformatf("L1_COUNT reads %0d, expected %0d", l1_count, value));
    end
  endtask

  // Runs
  task automatic run_workload();
    real figure;
    configure(5, 1, 1, 1);
    strict_mode = 1;
    count_poll = 1;
    count_exact = 1;
    model.latency_limit = LATENCY_LIMIT;
    stream_mode = STREAM_FULL;
    enable_core();
    wait_dumps(7, 0, 60000);
    figure = model.cmacs_per_cycle(1, 6);
    $display("FIGURE cmacs_per_cycle %.3f", figure);
    if (figure < 63.9995 || figure > 64.0005) begin
      bench_error($sformatf("throughput %.3f complex MACs per cycle, expected 64.000", figure));
    end
    wait_dumps(8, 1, 30000);
    wait_clk(200);
    poll_once();
  endtask

  task automatic run_idle();
    configure(5, 1, 1, 1);
    valid_forbidden = 1;
    stream_mode = STREAM_NOISE;
    ready_mode = READY_STALLS;
    count_poll = 1;
    poll_cycles(6000);
    expect_l1_count(0, 0);
    if (sessions != 0) begin
      bench_error("the core started while disabled");
    end
  endtask

  task automatic run_stalls();
    logic [31:0] value;
    configure(5, 1, 1, 1);
    strict_mode = 0;
    late_expect = UNKNOWN;
    drain_late_allowed = 1;
    count_poll = 1;
    stream_mode = STREAM_FULL;
    ready_mode = READY_STALLS;
    ready_free_percent = 50;
    if (seed % 2 == 0) begin
      ready_max_burst = 400;
    end
    enable_core();
    wait_dumps(8, 1, 200000);
    stop_core(40000);

    // Sticky bits against what the egress showed
    read_status(value);
    if (value[STATUS_LATE] != model.late_seen) begin
      bench_error($sformatf("LATE reads %0d, but the dumps show %0d", value[STATUS_LATE], model.late_seen));
    end
    if (value[STATUS_DRAIN_LATE] && !model.drain_late_possible()) begin
      bench_error("DRAIN_LATE set, but every level-3 drain left before the next first fold began");
    end
    $display("[bench] LATE %0d, DRAIN_LATE %0d", value[STATUS_LATE], value[STATUS_DRAIN_LATE]);
  endtask

  task automatic run_l3();
    configure(5, 2, 0, 1);
    strict_mode = 1;
    count_poll = 1;
    count_exact = 1;
    stream_mode = STREAM_FULL;
    enable_core();
    wait_dumps(0, 1, 100000);
    wait_session_passes(17 * model.l1_len + 1, 10000);
    expect_l1_count(17, 40 * hclk_ratio);
    poll_once();
  endtask

  // Recover a running, emitting core after any reset
  task automatic restore_running();
    hold_pass = 1;
    wait_idle(40000);
    if (!session_running && !(armed && regs.l1_emit && regs.l3_emit)) begin
      if (regs.enable) begin
        ahb_write(ADDR_CTRL, 32'd0);
      end
      configure(5, 1, 1, 1);
      enable_core();
    end
    hold_pass = 0;
    if (!session_running) begin
      restart_stream(start_ok_cycle > cycle + 1 ? start_ok_cycle : cycle + 1);
      wait_running(3000);
    end
  endtask

  // Start a STATUS write of the given bits and let hresetn fall in its data phase, early or late in the
  // cycle. The write completes at the next edge, before the registers enter reset, so the written sticky
  // bits clear in the core and the others keep their values (Interface, Resets).
  task automatic status_clear_at_fabric_reset(logic [31:0] bits, bit late_fall);
    real delay;
    longint fall_hcycle;
    bit address_taken;
    logic [31:0] status_before;
    logic [31:0] value;
    logic [3:1] expected_sticky;
    delay = (late_fall ? 2.25 : 0.25) + 0.5 * real'(rng_bus.below(4));
    read_status(status_before);
    hold_pass = 1;
    seq_start_cycle = -1;
    fork
      ahb_write(ADDR_STATUS, bits);
      begin
        wait (seq_start_cycle >= 0);
        @(posedge hclk);
        #(delay);
        address_taken = hready_edge;
        hresetn = 1'b0;
        fall_hcycle = hcycle;
        on_fabric_reset_fall();
        $display("[bench] cycle %0d: hresetn falls %.2f ns into the data phase of a STATUS write of %h", cycle,
                 delay, bits);
      end
    join
    if (!address_taken || seq_done_hcycle[0] != fall_hcycle + 1) begin
      bench_error($sformatf("STATUS write in its data phase at the fall of hresetn completes %0d edges after it",
                            seq_done_hcycle[0] - fall_hcycle));
    end
    end_fabric_reset(FABRIC_RESET_CYCLES, 0, ADDR_CTRL, 32'd0, -1);

    // Read the sticky bits once the clear handshake and the synchronizers have settled
    wait_idle(20000);
    while (cycle < frame_valid_from || cycle < running_trust_from) begin
      read_status(value);
    end
    read_status(value);
    expected_sticky = status_before[3:1] & ~bits[3:1];
    if (value[3:1] !== expected_sticky) begin
      bench_error($sformatf("sticky bits read %b after a write of %b in its data phase at hresetn, expected %b",
                            value[3:1], bits[3:1], expected_sticky));
    end
    $display("[bench] cycle %0d: sticky bits %b before, %b after the write of %b", cycle, status_before[3:1],
             value[3:1], bits[3:1]);
  endtask

  // Put a write to L1_LEN on the bus in a fabric reset, with the core idle, and a write to L3_LEN in the
  // first cycle after it. Only a write captured at the last edge at which hresetn is low is held, and it
  // completes within the limit after the rise and takes effect. An earlier one ends in reset with no effect
  // (Interface, Resets).
  task automatic captured_write_in_fabric_reset(bit last_edge);
    int length;
    int capture_at;
    logic [31:0] value;
    length = FABRIC_RESET_CYCLES + rng_main.range(0, 3);
    capture_at = last_edge ? length - 1 : rng_bus.range(0, length - 2);
    capture_addr = ADDR_L1_LEN;
    capture_data = 32'hA000 + 32'(rng_bus.below(4096));
    capture_held = last_edge;
    capture_write = 1;
    fabric_reset(length, 1, ADDR_L3_LEN, 32'(rng_bus.range(2, 9)), capture_at);
    capture_write = 0;
    if (capture_pending) begin
      bench_error("captured write still under way after the access that follows it");
    end
    if (last_edge && (capture_done_in_reset || capture_done_hcycle <= fabric_rise_hcycle
                      || capture_done_hcycle > fabric_rise_hcycle + 6)) begin
      bench_error($sformatf("write captured at the last edge in hresetn completes %0d hclk cycles after the rise",
                            capture_done_hcycle - fabric_rise_hcycle));
    end
    if (!last_edge && !capture_done_in_reset) begin
      bench_error($sformatf("write captured %0d edges before the rise of hresetn completes after it",
                            length - capture_at));
    end
    ahb_read(ADDR_L1_LEN, value);
    $display("[bench] cycle %0d: write of %h captured %0d edges before the rise, done %0d cycles after it, L1_LEN %h",
             cycle, capture_data, length - capture_at, capture_done_hcycle - fabric_rise_hcycle, value);
  endtask

  task automatic run_resets();
    longint point;
    longint count_before;
    logic [31:0] l1_count;
    logic [31:0] l3_count;
    logic [31:0] value;
    int kind;
    int kind_offset;
    int length;
    configure(5, 1, 1, 1);
    strict_mode = 1;
    stream_mode = STREAM_FULL;
    enable_core();

    // Core reset alone while the first count snapshot is under way
    wait_session_passes(6, 10000);
    point = model.pass_start[5] + rng_main.range(0, 80);
    while (cycle < point) begin
      @(negedge clk);
    end
    $display("[bench] core reset %0d cycles after the first integration ended", cycle - model.pass_start[5]);
    core_reset(CORE_RESET_CYCLES, 0);

    // Start another pass in the last cycle in which words are still ignored
    restart_stream(rst_rise_cycle + IGNORED_AFTER_RESET);
    expect_counts_zero();
    wait_running(3000);
    if (session_start_cycle < rst_rise_cycle + 1000) begin
      bench_error("the core started on the pass start right after rst_n rose");
    end
    wait_dumps(1, 0, 12000);
    expect_l1_count(1, 200);

    // Fabric reset alone in mid-dump, with FRAME_ERR set and a count kept
    misplace_pass(1, 2000);
    wait_l1_word(rng_main.range(50, 900), 12000);
    read_counts(l1_count, l3_count);
    count_before = l1_count;
    hold_pass = 1;
    fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1, FABRIC_RESET_CYCLES - 1);
    wait_idle(20000);
    read_status(value);
    restore_running();
    wait_dumps(3, 0, 12000);
    expect_l1_count(count_before + 1, 200);
    clear_frame_err();

    // Both resets together at a random point
    wait_clk(rng_main.range(100, 3000));
    hold_pass = 1;
    fork
      core_reset(CORE_RESET_CYCLES, -1);
      fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'h7, rng_bus.range(0, FABRIC_RESET_CYCLES - 1));
    join
    enable_core();
    restart_stream(cycle + 1);
    wait_running(3000);
    expect_counts_zero();
    wait_dumps(4, 0, 12000);

    // Random resets at random points, each kind once
    kind_offset = rng_main.range(0, 2);
    for (int round = 0; round < 3; round++) begin
      wait_clk(rng_main.range(200, 6000));
      kind = (round + kind_offset) % 3;
      $display("[bench] random reset round %0d, kind %0d", round, kind);
      if (kind == 0) begin
        core_reset(CORE_RESET_CYCLES + rng_main.range(0, 8), IGNORED_AFTER_RESET - 1);
      end else if (kind == 1) begin
        hold_pass = 1;
        length = FABRIC_RESET_CYCLES + rng_main.range(0, 4);
        fabric_reset(length, 1, ADDR_CTRL, 32'd1, rng_bus.range(0, length - 1));
      end else begin
        hold_pass = 1;
        fork
          core_reset(CORE_RESET_CYCLES, -1);
          begin
            wait_clk(rng_main.range(0, 20));
            fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1, rng_bus.range(0, FABRIC_RESET_CYCLES - 1));
          end
        join
      end
      restore_running();
    end

    // Core reset with a level-1 word held at the port by eg_tready low
    wait_l1_word(rng_main.range(50, 900), 14000);
    ready_hold_low = 1;
    wait_clk(rng_main.range(1, 8));
    $display("[bench] cycle %0d: core reset with eg_tvalid %0d and eg_tready low", cycle, eg_tvalid);
    core_reset(CORE_RESET_CYCLES, IGNORED_AFTER_RESET - 1);
    ready_hold_low = 0;
    restore_running();

    // STATUS clears in their data phase when hresetn falls, with FRAME_ERR set
    misplace_pass(1, 2000);
    status_clear_at_fabric_reset(32'd1 << STATUS_FRAME_ERR, 0);
    restore_running();
    misplace_pass(1, 2000);
    status_clear_at_fabric_reset((32'd1 << STATUS_LATE) | (32'd1 << STATUS_DRAIN_LATE) | (32'd1 << STATUS_CFG_ERR),
                                 1);
    clear_frame_err();
    restore_running();

    // Resume to a whole dump
    wait_dumps(model.l1_dumps_total + 1, 0, 14000);
    stop_core(20000);

    // Writes captured in fabric resets with the core idle
    captured_write_in_fabric_reset(1);
    captured_write_in_fabric_reset(0);
  endtask

  // Set FRAME_ERR, then start its clear; give the clear's completion
  task automatic set_and_clear_frame_err(output longint clear_done);
    if (!session_running) begin
      if (!armed) begin
        hold_pass = 1;
        wait_idle(20000);
        if (!regs.enable) begin
          enable_core();
        end
        hold_pass = 0;
      end
      restart_stream(start_ok_cycle > cycle + 1 ? start_ok_cycle : cycle + 1);
      wait_running(3000);
    end
    wait_clk(20);
    if (frame_expect != 0) begin
      clear_frame_err();
    end
    misplace_pass(1, 2000);
    ahb_write(ADDR_STATUS, 32'd1 << STATUS_FRAME_ERR);
    clear_done = seq_done[0];
  endtask

  task automatic run_sweep();
    longint clear_done;
    configure(5, 1, 0, 0);
    strict_mode = 1;
    stream_mode = STREAM_FULL;
    enable_core();

    // Core reset over each cycle of a STATUS clear
    for (int offset = 0; offset < (HANDSHAKE_HCLK + 4) * hclk_ratio; offset++) begin
      set_and_clear_frame_err(clear_done);
      while (cycle < clear_done + offset) begin
        @(negedge clk);
      end
      core_reset(CORE_RESET_CYCLES, IGNORED_AFTER_RESET);
    end
    $display("[bench] core reset swept over a STATUS clear");

    // Fabric reset over each cycle of a STATUS clear
    for (int offset = 0; offset < HANDSHAKE_HCLK + 4; offset++) begin
      set_and_clear_frame_err(clear_done);
      repeat (offset) begin
        @(negedge hclk);
      end
      hold_pass = 1;
      fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1);
      wait_idle(20000);
      hold_pass = 0;
    end
    $display("[bench] fabric reset swept over a STATUS clear");

    // Core reset over each cycle of the count snapshot after a core reset
    for (int offset = 0; offset < (HANDSHAKE_HCLK + 4) * hclk_ratio; offset++) begin
      core_reset(CORE_RESET_CYCLES, -1);
      wait_clk(offset);
      core_reset(CORE_RESET_CYCLES, IGNORED_AFTER_RESET);
      expect_counts_zero();
    end
    $display("[bench] core reset swept over a count snapshot");

    // Fabric reset over each cycle of the count snapshot after a core reset
    for (int offset = 0; offset < HANDSHAKE_HCLK + 4; offset++) begin
      core_reset(CORE_RESET_CYCLES, -1);
      repeat (offset) begin
        @(negedge hclk);
      end
      hold_pass = 1;
      fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1);
      wait_idle(20000);
      hold_pass = 0;
      expect_counts_zero();
    end
    $display("[bench] fabric reset swept over a count snapshot");

    // Check both handshakes once more
    set_and_clear_frame_err(clear_done);
    clear_frame_err();
    expect_l1_count(0, 200);
    wait_session_passes(model.l1_len + 1, 8000);
    expect_l1_count(1, 40 * hclk_ratio);
  endtask

  // Stop the core with the pass start that ends its first integration at a set cycle from the completion
  // of the stop write, with words before and after it. If the core takes that pass start, the dump must
  // leave before RUNNING falls (Interface, Stop and idle).
  task automatic stop_at_pass_start(int offset);
    int dumps;
    int aim;
    longint write_done;
    enable_core();
    stream_mode = STREAM_FULL;
    restart_stream(start_ok_cycle > cycle + 1 ? start_ok_cycle : cycle + 1);
    wait_running(3000);
    wait_session_passes(model.l1_len, 6000);

    // Start the write a little early and let the stream wait for the aimed cycle
    aim = 2 * hclk_ratio + offset;
    while (PASS_WORDS - stream_word > aim - 2) begin
      @(negedge clk);
    end
    dumps = model.l1_dumps_total;
    seq_start_cycle = -1;
    pass_aim_offset = aim;
    pass_aim = 1;
    ahb_write(ADDR_CTRL, ctrl_value(0));
    write_done = seq_done[0];
    while (pass_aim) begin
      @(negedge clk);
    end
    wait_idle(20000);
    $display("[bench] pass start %0d cycles after the stop write: %s", pass_aim_sent - write_done,
             model.l1_dumps_total > dumps ? "taken, dump left" : "ignored");
  endtask

  task automatic run_restart();
    configure(5, 1, 1, 1);
    strict_mode = 1;
    stream_mode = STREAM_FULL;

    // Core reset while idle
    core_reset(CORE_RESET_CYCLES, -1);
    poll_cycles(200);
    expect_counts_zero();

    // Stop in mid-dump
    enable_core();
    wait_l1_word(rng_main.range(100, 900), 12000);
    $display("[bench] stop at level-1 packet %0d", model.l1_v);
    stop_core(20000);

    // Stop after the samples stop
    enable_core();
    wait_l1_word(rng_main.range(100, 900), 12000);
    wait_clk(rng_main.range(0, 200));
    stream_mode = STREAM_OFF;
    wait_clk(rng_main.range(10, 100));
    $display("[bench] stop with no samples at level-1 packet %0d", model.l1_v);
    stop_core(20000);

    // Restart with fresh sums
    stream_mode = STREAM_FULL;
    restart_stream(cycle + 1);
    enable_core();
    wait_dumps(3, 0, 14000);
    stop_core(20000);

    // Stop with the pass start at each cycle of the stop window
    for (int offset = -2; offset <= STOP_DELAY + 4; offset++) begin
      stop_at_pass_start(offset);
    end
    $display("[bench] stop swept over the pass start that ends an integration");
  endtask

  // Wait for a point in a pass with room before the next pass start
  task automatic wait_mid_pass(int margin);
    while (!(stream_word > 100 && stream_word < PASS_WORDS - margin)) begin
      @(negedge clk);
    end
  endtask

  task automatic run_config();
    logic [31:0] value;
    strict_mode = 1;

    // Reset values and unused addresses
    check_register(ADDR_CTRL);
    check_register(ADDR_L1_LEN);
    check_register(ADDR_L3_LEN);
    check_register(ADDR_STATUS);
    check_register(ADDR_ID);
    expect_counts_zero();
    for (int index = 0; index < 5; index++) begin
      logic [11:0] unused_addr;
      unused_addr = (index == 0) ? 12'h01C : (index == 1) ? 12'h020 : (index == 2) ? 12'h100
                  : (index == 3) ? 12'h7FC : 12'hFFC;
      ahb_write(unused_addr, 32'hFFFF_FFFF);
      check_register(unused_addr);
    end

    // Length limits
    ahb_write(ADDR_L1_LEN, 32'd4);
    check_register(ADDR_L1_LEN);
    ahb_write(ADDR_L1_LEN, 32'd3);
    check_register(ADDR_L1_LEN);
    ahb_write(ADDR_L1_LEN, 32'd0);
    check_register(ADDR_L1_LEN);
    ahb_write(ADDR_L1_LEN, 32'h0001_0006);
    check_register(ADDR_L1_LEN);
    ahb_write(ADDR_L1_LEN, 32'h0000_FFFF);
    check_register(ADDR_L1_LEN);
    ahb_write(ADDR_L3_LEN, 32'd0);
    check_register(ADDR_L3_LEN);
    ahb_write(ADDR_L3_LEN, 32'h0001_0000);
    check_register(ADDR_L3_LEN);
    ahb_write(ADDR_L3_LEN, 32'd7);
    check_register(ADDR_L3_LEN);

    // Back-to-back transfers, read after write
    seq_write[0] = 1;
    seq_addr[0] = ADDR_L1_LEN;
    seq_wdata[0] = 32'd6;
    seq_write[1] = 1;
    seq_addr[1] = ADDR_L3_LEN;
    seq_wdata[1] = 32'd1;
    seq_write[2] = 0;
    seq_addr[2] = ADDR_L1_LEN;
    seq_write[3] = 0;
    seq_addr[3] = ADDR_L3_LEN;
    seq_write[4] = 0;
    seq_addr[4] = ADDR_ID;
    ahb_sequence(5);
    if (seq_rdata[2][15:0] != 16'd6 || seq_rdata[3][15:0] != 16'd1 || seq_rdata[4] != ID_VALUE) begin
      bench_error($sformatf("back-to-back reads give %h %h %h", seq_rdata[2], seq_rdata[3], seq_rdata[4]));
    end

    // Writes while ENABLE is set
    stream_mode = STREAM_FULL;
    hold_pass = 1;
    ahb_write(ADDR_CTRL, 32'h3);
    ahb_write(ADDR_L1_LEN, 32'd9);
    check_register(ADDR_L1_LEN);
    check_register(ADDR_STATUS);
    ahb_write(ADDR_STATUS, 32'd1 << STATUS_CFG_ERR);
    check_register(ADDR_STATUS);
    ahb_write(ADDR_L3_LEN, 32'd3);
    check_register(ADDR_L3_LEN);
    ahb_write(ADDR_STATUS, 32'd1 << STATUS_CFG_ERR);
    ahb_write(ADDR_CTRL, 32'h7);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    ahb_write(ADDR_STATUS, 32'd1 << STATUS_CFG_ERR);
    ahb_write(ADDR_CTRL, 32'h3);
    check_register(ADDR_STATUS);
    ahb_write(ADDR_CTRL, 32'h2);
    ahb_write(ADDR_CTRL, 32'h6);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);

    // Run with six passes
    enable_core();
    wait_dumps(1, 0, 14000);

    // Toggle ENABLE in mid-integration and try new lengths
    wait_mid_pass(300);
    hold_pass = 1;
    seq_write[0] = 1;
    seq_addr[0] = ADDR_CTRL;
    seq_wdata[0] = 32'h6;
    seq_write[1] = 1;
    seq_addr[1] = ADDR_L1_LEN;
    seq_wdata[1] = 32'd7;
    seq_write[2] = 1;
    seq_addr[2] = ADDR_CTRL;
    seq_wdata[2] = 32'h7;
    seq_write[3] = 1;
    seq_addr[3] = ADDR_L3_LEN;
    seq_wdata[3] = 32'd2;
    ahb_sequence(4);
    $display("[bench] ENABLE toggled in %0d hclk cycles", seq_done_hcycle[2] - seq_done_hcycle[0]);
    check_register(ADDR_STATUS);
    check_register(ADDR_L1_LEN);
    check_register(ADDR_L3_LEN);
    wait_idle(2000);
    hold_pass = 0;
    ahb_write(ADDR_STATUS, 32'd1 << STATUS_CFG_ERR);
    check_register(ADDR_STATUS);
    wait_dumps(2, 0, 14000);

    // Toggle with different emit bits, which must be kept
    wait_mid_pass(300);
    hold_pass = 1;
    seq_write[0] = 1;
    seq_addr[0] = ADDR_CTRL;
    seq_wdata[0] = 32'h4;
    seq_write[1] = 1;
    seq_addr[1] = ADDR_CTRL;
    seq_wdata[1] = 32'h5;
    ahb_sequence(2);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    wait_idle(2000);
    hold_pass = 0;
    wait_dumps(3, 0, 14000);

    // Clean stop, new length, restart
    stop_core(20000);
    check_register(ADDR_STATUS);
    ahb_write(ADDR_STATUS, 32'd1 << STATUS_CFG_ERR);
    ahb_write(ADDR_L1_LEN, 32'd5);
    check_register(ADDR_L1_LEN);
    check_register(ADDR_STATUS);
    enable_core();
    wait_dumps(4, 0, 14000);
    stop_core(20000);
    read_status(value);
  endtask

  task automatic run_frame();
    configure(5, 1, 1, 0);
    strict_mode = 1;
    stream_mode = STREAM_GAPS;
    gap_percent = 30;
    ready_mode = READY_STALLS;
    ready_duty_low = 90;
    ready_duty_high = 100;
    enable_core();
    wait_running(4000);
    poll_cycles(500);

    // Flag on a word inside a pass
    misplace_pass(1, 4000);
    clear_frame_err();
    poll_cycles(300);

    // Flag missing on a pass start
    misplace_pass(2, 4000);
    clear_frame_err();
    wait_dumps(2, 0, 30000);
    stop_core(20000);
  endtask

  // Stop the core with the samples stopped and nothing under way in the tiles, then start again
  task automatic stop_with_idle_tiles(string where);
    wait_mid_pass(300);
    stream_mode = STREAM_OFF;
    wait_clk(100);
    $display("[bench] stop %s, samples stopped at word %0d of pass %0d", where, stream_word,
             model.pass_start.size() - 1);
    stop_core(20000);
    stream_mode = STREAM_FULL;
    restart_stream(cycle + 1);
    enable_core();
  endtask

  // A restart begins fresh integrations, so no level-1 word may leave before the first one ends
  // (Interface, Stop and idle)
  task automatic run_stop_idle();
    configure(5, 1, 1, 1);
    strict_mode = 1;
    stream_mode = STREAM_FULL;
    enable_core();

    // Stop in the first integration
    wait_session_passes(2, 6000);
    stop_with_idle_tiles("in the first integration");
    wait_dumps(1, 0, 14000);

    // Stop after a dump has left
    stop_with_idle_tiles("after a dump");
    wait_dumps(2, 0, 14000);
    stop_core(20000);
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    hclk_ratio = int'($ceil(hclk_period_ns / clk_period_ns));
    rng_main = new(seed);
    rng_data = new(seed * 7 + 1);
    rng_stream = new(seed * 7 + 2);
    rng_ready = new(seed * 7 + 3);
    rng_bus = new(seed * 7 + 4);
    model = new();
    regs = new();
    hclk_phase_ns = 0.1 + 0.1 * real'(rng_main.below(30));
    $display("[bench] test %s, seed %0d, clk %.3f ns, hclk %.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);

    // Both resets from the start
    case (test_name)
      "workload": watchdog_cycles = 70000;
      "idle": watchdog_cycles = 10000;
      "stalls": watchdog_cycles = 250000;
      "l3": watchdog_cycles = 110000;
      "resets": watchdog_cycles = 120000;
      "sweep": watchdog_cycles = 150000;
      "restart": watchdog_cycles = 220000;
      "config": watchdog_cycles = 80000;
      "frame": watchdog_cycles = 60000;
      "stop_idle": watchdog_cycles = 40000;
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    // Capture a transfer in the power-up reset and read ID in the first cycle after it in the resets run
    if (test_name == "resets") begin
      hold_fabric_reset(FABRIC_RESET_CYCLES + 2, rng_bus.range(0, FABRIC_RESET_CYCLES + 1));
      access_after_fabric_reset(0, ADDR_ID, '0);
    end else begin
      hold_fabric_reset(FABRIC_RESET_CYCLES + 2, -1);
    end
    wait (rst_n == 1'b1);
    repeat (12) begin
      @(negedge hclk);
    end
    check_register(ADDR_ID);
    $display("[bench] cycle %0d: out of reset", cycle);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "stalls": run_stalls();
      "l3": run_l3();
      "resets": run_resets();
      "sweep": run_sweep();
      "restart": run_restart();
      "config": run_config();
      "frame": run_frame();
      "stop_idle": run_stop_idle();
      default: begin
      end
    endcase
    finish_run();
  end

endmodule
