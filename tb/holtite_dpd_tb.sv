module holtite_dpd_tb;

  localparam logic [31:0] ID_VALUE = 32'h48445044;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] COMMAND = 12'h002;
  localparam logic [11:0] STATUS = 12'h003;
  localparam logic [11:0] OBS_DELAY = 12'h005;
  localparam logic [11:0] NORM = 12'h006;
  localparam logic [11:0] STEP = 12'h007;
  localparam logic [11:0] ALIGN = 12'h008;
  localparam logic [11:0] TX_LATENCY = 12'h009;
  localparam logic [11:0] MASTER_G0 = 12'h100;
  localparam logic [11:0] MASTER_G1 = 12'h140;
  localparam logic [11:0] CAPTURE_A = 12'h200;
  localparam logic [11:0] CAPTURE_B = 12'h300;
  localparam logic [11:0] CAPTURE_OBS = 12'h400;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] COPY = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;

  localparam logic [31:0] RUN_BUSY = 32'h001;
  localparam logic [31:0] COPY_PENDING = 32'h002;
  localparam logic [31:0] MASTER_DIRTY = 32'h004;
  localparam logic [31:0] DONE_OUTSTANDING = 32'h008;
  localparam logic [31:0] RESULT = 32'h070;
  localparam logic [31:0] UNDERRUN = 32'h100;
  localparam logic [31:0] BUSY_ACCESS = 32'h200;
  localparam logic [31:0] START_REFUSED = 32'h400;
  localparam logic [31:0] COPY_REFUSED = 32'h800;
  localparam logic [31:0] STICKY = 32'hF00;

  localparam int RESULT_SUCCESS = 1;
  localparam int RESULT_GAP = 2;
  localparam int RESULT_TIMEOUT = 3;
  localparam int RESULT_ALIGN = 4;
  localparam int RESULT_ABORT = 5;
  localparam int RESULT_OBS_RESET = 6;

  localparam int CANDIDATES = 16;
  localparam int CHECK_FIRST_WORD = 16;
  localparam int CHECK_WORDS = 16;
  localparam int CANDIDATE_LINES = 1 + CHECK_WORDS + 128;
  localparam int PA_LINES = 54;

  // obs window start chosen so that the window lies inside the candidate range of the vectors
  localparam int OBS_DELAY_SETTING = 2;
  localparam int GAP_OBS_DELAY = 24;

  // the abort is written this many core cycles before a complete run would end, inside the 448-cycle LMS
  localparam int LMS_ABORT_LEAD = 300;
  localparam int LMS_WRITES = 896;
  localparam int ALIGN_ABORT_LEAD = 60;

  localparam int BOUND_CFG_CYCLES = 24;
  localparam real CORE_RESET_NS = 40.0;
  localparam int EXPECTED_LATENCY = 12;
  localparam int LATENCY_LIMIT = 16;

  // clocks and resets

  real core_period = 0.947;
  real obs_phase = 0.31;
  logic core_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic enc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic obs_rst_n = 1'b0;
  logic enc_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  bit obs_running = 1'b1;
  bit bench_ready = 1'b0;

  // ports

  logic [39:0] dac_i;
  logic [39:0] dac_q;
  logic dac_valid;
  logic [31:0] obs_i;
  logic [31:0] obs_q;
  logic obs_valid = 1'b1;
  logic [63:0] enc_tdata;
  logic enc_tvalid;
  logic enc_tlast;
  logic enc_tready;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic cfg_ack;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  holtite_dpd dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .dac_valid  (dac_valid),
    .obs_clk    (obs_clk),
    .obs_rst_n  (obs_rst_n),
    .obs_i      (obs_i),
    .obs_q      (obs_q),
    .obs_valid  (obs_valid),
    .enc_clk    (enc_clk),
    .enc_rst_n  (enc_rst_n),
    .enc_tdata  (enc_tdata),
    .enc_tvalid (enc_tvalid),
    .enc_tlast  (enc_tlast),
    .enc_tready (enc_tready),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // the bench's own stream agents follow the clock that the design selects
  logic enc_agent_clk;
  logic dac_agent_clk;
  logic cfg_agent_clk;

  assign enc_agent_clk = scan_mode ? scan_clk : enc_clk;
  assign dac_agent_clk = scan_mode ? scan_clk : core_clk;
  assign cfg_agent_clk = scan_mode ? scan_clk : cfg_clk;

  enc_source u_enc (
    .clk   (enc_agent_clk),
    .rst_n (enc_rst_n),
    .ready (enc_tready),
    .data  (enc_tdata),
    .valid (enc_tvalid),
    .last  (enc_tlast)
  );

  pa_model u_pa (
    .core_clk  (core_clk),
    .obs_clk   (obs_clk),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .obs_i     (obs_i),
    .obs_q     (obs_q)
  );

  dac_monitor u_dac (
    .clk       (dac_agent_clk),
    .enable    (bench_ready && core_rst_n),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid)
  );

  string test_name = "workload";
  int seed = 1;
  int unsigned random_state = 1;
  int errors = 0;
  int reset_events = 0;
  int core_reset_length = 43;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_reset_length = int'($ceil(CORE_RESET_NS / core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  initial begin
    real high;

    #0.001;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(high) core_clk = 1'b1;
      #(core_period - high) core_clk = 1'b0;
    end
  end

  // obs runs at the core period with a fixed phase offset and can be stopped low
  initial begin
    real high;

    #0.001;
    high = $floor(core_period * 500.0) / 1000.0;
    #(obs_phase);
    forever begin
      #(high);
      if (obs_running) begin
        obs_clk = 1'b1;
      end
      #(core_period - high) obs_clk = 1'b0;
    end
  end

  always #2.0 enc_clk = ~enc_clk;

  // a low phase of cfg_clk can be stretched once, to place a request just ahead of a chosen core edge
  real cfg_stretch = 0.0;

  initial begin
    forever begin
      #5.0 cfg_clk = 1'b1;
      #5.0 cfg_clk = 1'b0;
      if (cfg_stretch > 0.0) begin
        #(cfg_stretch);
        cfg_stretch = 0.0;
      end
    end
  end

  // scan_clk runs only while the bench is in scan mode
  bit scan_running = 1'b0;

  initial begin
    forever begin
      #5.0;
      scan_clk = scan_running ? !scan_clk : 1'b0;
    end
  end

  real core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("[%0t] MISMATCH %s", $realtime, message);
    end
  endfunction

  task automatic note(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic finish_test();
    repeat (20) @(posedge core_clk);
    errors += u_dac.idle_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
    end
    $finish;
  endtask

  // watchdog

  initial begin
    #250000.0;
    fail("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // port rules checked all the time

  int core_low_cfg = 0;
  int cfg_low_cfg = 0;
  logic cfg_ack_before = 1'b0;

  // cfg_ack seen here was set by the previous edge, so it is judged against the counts of that edge.
  // core may complete an access in the first three cfg cycles of its reset, cfg in none of its own.
  always @(posedge cfg_agent_clk) begin
    if (bench_ready && cfg_ack && !cfg_ack_before && (core_low_cfg > 3 || cfg_low_cfg > 0)) begin
      fail($sformatf("cfg_ack rose with core in reset for %0d and cfg for %0d cfg cycles", core_low_cfg, cfg_low_cfg));
    end
    cfg_ack_before = cfg_ack;
    core_low_cfg = core_rst_n ? 0 : core_low_cfg + 1;
    cfg_low_cfg = cfg_rst_n ? 0 : cfg_low_cfg + 1;
  end

  int core_low_enc = 0;
  int enc_low_enc = 0;

  always @(posedge enc_agent_clk) begin
    core_low_enc = core_rst_n ? 0 : core_low_enc + 1;
    enc_low_enc = enc_rst_n ? 0 : enc_low_enc + 1;
    if (bench_ready && enc_tready && (core_low_enc > 3 || enc_low_enc > 1)) begin
      fail("enc_tready high while an end of the FIFO is in reset");
    end
  end

  always @(posedge core_clk) begin
    if (bench_ready && !scan_mode && scan_out != '0) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
  end

  // resets

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_events++;
    repeat (cycles) @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_obs(input int cycles);
    @(negedge obs_clk);
    obs_rst_n = 1'b0;
    reset_events++;
    repeat (cycles) @(posedge obs_clk);
    obs_rst_n = 1'b1;
  endtask

  task automatic reset_enc(input int cycles);
    @(negedge enc_clk);
    enc_rst_n = 1'b0;
    reset_events++;
    u_enc.flush();
    repeat (cycles) @(posedge enc_clk);
    enc_rst_n = 1'b1;
  endtask

  task automatic reset_cfg(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reset_events++;
    repeat (cycles) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_everything();
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    enc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_events++;
    u_enc.flush();
    cfg_cycles(6);
    fork
      begin
        @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge obs_clk);
        obs_rst_n = 1'b1;
      end
      begin
        @(posedge enc_clk);
        enc_rst_n = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // register port


  // The request fields are held only from the rise of cfg_req until cfg_ack rises, so they change at once after
  // that, from a generator of their own that leaves the runs' random sequences alone.
  int unsigned field_state = 32'h2545F491;

  task automatic scramble_fields();
    field_state ^= field_state << 13;
    field_state ^= field_state >> 17;
    field_state ^= field_state << 5;
    cfg_addr = field_state[11:0];
    cfg_we = field_state[12];
    cfg_wdata = {field_state[15:0], field_state[31:16]} ^ 32'hA5C3_3C5A;
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, input bit bounded = 1'b1);
    int cycles;
    int resets_before;

    resets_before = reset_events;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!cfg_ack && cycles < 2000);
    read_data = cfg_rdata;
    scramble_fields();
    if (!cfg_ack) begin
      // the port is dead, so stop here rather than time out on every later access
      fail($sformatf("no cfg_ack for %s of 0x%03h", write ? "write" : "read", address));
      $display("BENCH FAIL (register port hung)");
      $finish;
    end else if (bounded && reset_events == resets_before && cycles > BOUND_CFG_CYCLES) begin
      fail($sformatf("cfg_ack after %0d cfg cycles for 0x%03h, bound %0d", cycles, address, BOUND_CFG_CYCLES));
    end
    if (cfg_ack && write && cfg_rdata != '0) begin
      fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
    end

    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack && cycles < 2000);
    if (cfg_ack) begin
      fail($sformatf("cfg_ack stuck high after 0x%03h", address));
    end else if (bounded && reset_events == resets_before && cycles > BOUND_CFG_CYCLES) begin
      fail($sformatf("cfg_ack fell after %0d cfg cycles", cycles));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    cfg_access(1'b1, address, value, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, '0, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads %h, expected %h (mask %h)", label, address, value, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS, value);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string label);
    expect_register(STATUS, mask, expected, label);
  endtask

  function automatic logic [31:0] result_field(input int code);
    return 32'(code) << 4;
  endfunction

  function automatic logic [31:0] ctrl_value(input int mod, input bit pilots, input bit bypass, input bit auto_copy = 1'b0);
    return {27'd0, auto_copy, pilots, 2'(mod), bypass};
  endfunction

  task automatic clear_sticky();
    write_register(STATUS, STICKY);
  endtask

  // poll until the status bits under mask read as expected
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int max_polls,
                             input string label, output logic [31:0] value);
    int polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while ((value & mask) != (expected & mask) && polls < max_polls);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: STATUS %h never reached %h under mask %h", label, value, expected, mask));
    end
  endtask

  task automatic wait_run_end(input string label, output int result);
    logic [31:0] value;
    wait_status(RUN_BUSY, 32'h0, 200, label, value);
    result = int'((value & RESULT) >> 4);
    if (result == 0) begin
      fail($sformatf("%s: RUN_BUSY low with no RESULT (STATUS %h)", label, value));
      read_status(value);
      result = int'((value & RESULT) >> 4);
      note($sformatf("%s: STATUS %h on the next read", label, value));
    end
  endtask

  task automatic command(input logic [31:0] bits);
    write_register(COMMAND, bits);
  endtask

  // the request is raised just ahead of the core edge counted as cycle target, so that edge takes it first
  localparam real REQUEST_LEAD = 0.35;

  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input longint target, output logic [31:0] read_data);
    longint reference_cycle;
    real edge_time;
    real stretch;

    @(negedge core_clk);
    reference_cycle = u_dac.cycle;
    edge_time = core_edge_time + real'(target - reference_cycle) * core_period - REQUEST_LEAD;
    @(posedge cfg_clk);
    stretch = edge_time - ($realtime + 10.0);
    while (stretch >= 10.0) begin
      @(posedge cfg_clk);
      stretch = edge_time - ($realtime + 10.0);
    end
    if (stretch < 0.0) begin
      fail($sformatf("request for core cycle %0d placed too late", target));
      stretch = 0.0;
    end
    cfg_stretch = stretch;
    cfg_access(write, address, value, read_data);
  endtask

  // case vectors

  logic [64:0] words [0:4095];
  logic [79:0] frames [0:255];
  logic [79:0] expected [0:65535];
  logic [27:0] masters [0:1023];
  logic [31:0] pa_table [0:511];
  logic [63:0] adapt_table [0:16383];
  logic [34:0] lms_write_table [0:16383];
  logic [63:0] capture_table [0:2047];

  task automatic load_case(input string name, input bit has_master, input bit has_adapt);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "words.hex"}, words);
    $readmemh({folder, "frames.hex"}, frames);
    $readmemh({folder, "dac.hex"}, expected);
    if (has_master) begin
      $readmemh({folder, "master.hex"}, masters);
    end
    if (has_adapt) begin
      $readmemh({folder, "pa.hex"}, pa_table);
      $readmemh({folder, "adapt.hex"}, adapt_table);
      $readmemh({folder, "lms_writes.hex"}, lms_write_table);
      $readmemh({folder, "capture.hex"}, capture_table);
    end
  endtask

  function automatic int frame_first_word(input int frame);
    return int'(frames[frame][63:48]);
  endfunction

  function automatic int frame_word_count(input int frame);
    return int'(frames[frame][47:32]);
  endfunction

  function automatic int frame_first_line(input int frame);
    return int'(frames[frame][31:16]);
  endfunction

  function automatic int frame_length(input int frame);
    return int'(frames[frame][15:0]);
  endfunction

  task automatic send_words(input int frame, input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      u_enc.push(words[frame_first_word(frame) + i]);
    end
  endtask

  task automatic send_frame(input int frame);
    send_words(frame, 0, frame_word_count(frame));
  endtask

  task automatic load_master(input int table_index);
    for (int b = 0; b < 64; b++) begin
      write_register(MASTER_G0 + 12'(b), {4'd0, masters[128 * table_index + b]});
    end
    for (int b = 0; b < 64; b++) begin
      write_register(MASTER_G1 + 12'(b), {4'd0, masters[128 * table_index + 64 + b]});
    end
  endtask

  task automatic check_master_table(input logic [27:0] reference [0:127], input string label);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < 128; i++) begin
      read_register(MASTER_G0 + 12'(i), value);
      if (value !== {4'd0, reference[i]}) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: master %s bin %0d reads %h, expected %h", label, i < 64 ? "G0" : "G1", i % 64,
                         value, reference[i]));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d master words differ in all", label, wrong));
    end
  endtask

  task automatic check_master(input int table_index, input string label);
    logic [27:0] reference [0:127];
    for (int i = 0; i < 128; i++) begin
      reference[i] = masters[128 * table_index + i];
    end
    check_master_table(reference, label);
  endtask

  task automatic copy_and_wait(input string label);
    logic [31:0] value;
    command(COPY);
    wait_status(COPY_PENDING, 32'h0, 100, label, value);
    if (value & (MASTER_DIRTY | COPY_REFUSED)) begin
      fail($sformatf("%s: STATUS %h after the copy", label, value));
    end
  endtask

  task automatic prepare_lanes(input int table_index, input int mod, input bit pilots);
    write_register(CTRL, ctrl_value(mod, pilots, 1'b1));
    load_master(table_index);
    copy_and_wait("copy of the loaded master");
    write_register(CTRL, ctrl_value(mod, pilots, 1'b0));
  endtask

  // dac stream against the vectors

  int next_run = 0;

  task automatic wait_runs(input int count, input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (u_dac.runs < count && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_dac.runs < count) begin
      fail($sformatf("%s: %0d dac_valid runs seen, %0d expected", label, u_dac.runs, count));
    end
  endtask

  task automatic wait_rise(input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (!u_dac.in_run && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!u_dac.in_run) begin
      fail($sformatf("%s: dac_valid did not rise", label));
    end
  endtask

  function automatic int compare_samples(input int sample_index, input int frame, input int offset, input int count,
                                         input bit quiet, input string label);
    int wrong;
    logic [79:0] seen;
    logic [79:0] want;
    wrong = 0;
    for (int n = 0; n < count; n++) begin
      seen = u_dac.samples[(sample_index + n) % u_dac.SAMPLES];
      want = expected[frame_first_line(frame) + offset + n];
      if (seen !== want) begin
        wrong++;
        if (!quiet && wrong <= 3) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (seen[10*lane +: 10] !== want[10*lane +: 10] || seen[40 + 10*lane +: 10] !== want[40 + 10*lane +: 10]) begin
              fail($sformatf("%s: frame %0d cycle %0d lane %0d dac (%0d, %0d), model (%0d, %0d)", label, frame,
                             offset + n, lane, $signed(seen[10*lane +: 10]), $signed(seen[40 + 10*lane +: 10]),
                             $signed(want[10*lane +: 10]), $signed(want[40 + 10*lane +: 10])));
              break;
            end
          end
        end
      end
    end
    if (!quiet && wrong > 3) begin
      fail($sformatf("%s: frame %0d has %0d differing cycles in all", label, frame, wrong));
    end
    return wrong;
  endfunction

  // the next run must be exactly these frames back to back
  task automatic expect_run(input int first_frame, input int count, input int max_cycles, input string label);
    int run;
    int total;
    int position;

    wait_runs(next_run + 1, max_cycles, label);
    if (u_dac.runs <= next_run) begin
      return;
    end
    run = next_run % u_dac.RUNS;
    next_run++;
    total = 0;
    for (int f = first_frame; f < first_frame + count; f++) begin
      total += frame_length(f);
    end
    if (u_dac.run_length[run] != total) begin
      fail($sformatf("%s: dac_valid high for %0d cycles, expected %0d (frames %0d to %0d)", label,
                     u_dac.run_length[run], total, first_frame, first_frame + count - 1));
    end
    position = u_dac.run_start[run];
    for (int f = first_frame; f < first_frame + count; f++) begin
      int length;
      length = frame_length(f);
      if (position + length > u_dac.run_start[run] + u_dac.run_length[run]) begin
        length = u_dac.run_start[run] + u_dac.run_length[run] - position;
      end
      if (length > 0) begin
        void'(compare_samples(position, f, 0, length, 1'b0, label));
      end
      position += frame_length(f);
    end
  endtask

  function automatic int run_gap(input int run);
    return int'(u_dac.run_rise[(run + 1) % u_dac.RUNS] - u_dac.run_rise[run % u_dac.RUNS]) - u_dac.run_length[run % u_dac.RUNS];
  endfunction

  // frames after a reset, matched in order against slots of up to three frames each
  int slot_frame [0:15][0:2];
  int slot_options [0:15];
  bit slot_optional [0:15];
  bit slot_partial [0:15];
  int slot_count = 0;
  int slot_choice [0:15];

  task automatic slots_clear();
    slot_count = 0;
  endtask

  task automatic slot_add(input int frame_a, input int frame_b, input int frame_c, input bit optional_slot,
                          input bit partial);
    slot_frame[slot_count][0] = frame_a;
    slot_frame[slot_count][1] = frame_b;
    slot_frame[slot_count][2] = frame_c;
    slot_options[slot_count] = frame_c >= 0 ? 3 : (frame_b >= 0 ? 2 : 1);
    slot_optional[slot_count] = optional_slot;
    slot_partial[slot_count] = partial;
    slot_choice[slot_count] = -1;
    slot_count++;
  endtask

  // waits for the stream to go quiet, then matches the runs since next_run against the slots
  task automatic expect_slots(input int quiet_cycles, input int max_cycles, input string label);
    int waited;
    int run;
    int position;
    int run_end;
    int slot;
    bit matched;

    waited = 0;
    while (waited < max_cycles && (u_dac.in_run || waited < quiet_cycles ||
                                   u_dac.cycle - u_dac.last_activity < quiet_cycles)) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_dac.in_run) begin
      fail($sformatf("%s: dac stream never went quiet", label));
      return;
    end

    slot = 0;
    run = next_run;
    while (run < u_dac.runs) begin
      position = u_dac.run_start[run % u_dac.RUNS];
      run_end = position + u_dac.run_length[run % u_dac.RUNS];
      while (position < run_end) begin
        matched = 1'b0;
        while (!matched && slot < slot_count) begin
          for (int option = 0; option < slot_options[slot] && !matched; option++) begin
            int frame;
            int length;
            frame = slot_frame[slot][option];
            length = frame_length(frame);
            if (position + length <= run_end && compare_samples(position, frame, 0, length, 1'b1, label) == 0) begin
              matched = 1'b1;
              position += length;
              slot_choice[slot] = frame;
            end else if (slot_partial[slot] && run_end - position < length &&
                         compare_samples(position, frame, 0, run_end - position, 1'b1, label) == 0) begin
              // a frame cut by a core reset leaves with its run
              matched = 1'b1;
              position = run_end;
              slot_choice[slot] = frame;
            end
          end
          if (!matched) begin
            if (!slot_optional[slot]) begin
              break;
            end
          end
          slot++;
        end
        if (!matched) begin
          fail($sformatf("%s: run %0d of %0d cycles (at cycle %0d of it) matches no expected frame in order",
                         label, run, u_dac.run_length[run % u_dac.RUNS], position - u_dac.run_start[run % u_dac.RUNS]));
          if (slot < slot_count) begin
            void'(compare_samples(position, slot_frame[slot][0], 0,
                                  (run_end - position) < frame_length(slot_frame[slot][0]) ? (run_end - position)
                                                                                           : frame_length(slot_frame[slot][0]),
                                  1'b0, label));
          end
          position = run_end;
        end
      end
      run++;
    end
    for (int s = slot; s < slot_count; s++) begin
      if (!slot_optional[s]) begin
        fail($sformatf("%s: expected frame %0d never left the DAC", label, slot_frame[s][0]));
      end
    end
    next_run = u_dac.runs;
  endtask

  task automatic wait_quiet(input int quiet_cycles, input int max_cycles);
    int waited;
    waited = 0;
    while (waited < max_cycles && (u_dac.in_run || u_dac.cycle - u_dac.last_activity < quiet_cycles)) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // adaptation against the model

  task automatic set_amplifier(input int subcase);
    for (int i = 0; i < 48; i++) begin
      u_pa.gain[i] = int'(pa_table[PA_LINES * subcase + i]);
    end
    u_pa.cos_value = int'($signed(pa_table[PA_LINES * subcase + 48]));
    u_pa.sin_value = int'($signed(pa_table[PA_LINES * subcase + 49]));
    u_pa.delay = int'(pa_table[PA_LINES * subcase + 50]);
  endtask

  task automatic unity_amplifier();
    for (int i = 0; i < 48; i++) begin
      u_pa.gain[i] = 256;
    end
    u_pa.cos_value = 256;
    u_pa.sin_value = 0;
    u_pa.delay = 22;
  endtask

  // gains and rotation drawn afresh, so that the observation differs from one run to the next
  task automatic random_amplifier(input int delay);
    int cos_value;
    for (int i = 0; i < 48; i++) begin
      u_pa.gain[i] = random_range(64, 255);
    end
    cos_value = random_range(-256, 256);
    u_pa.cos_value = cos_value;
    u_pa.sin_value = int'($sqrt(65536.0 - real'(cos_value * cos_value))) * (next_random() % 2 == 0 ? 1 : -1);
    u_pa.delay = delay;
  endtask

  task automatic read_capture_word(input logic [11:0] base, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(base + 12'(2 * word), low);
    read_register(base + 12'(2 * word + 1), high);
    value = {high, low};
  endtask

  int found_window = 0;
  int run_span = 0;
  int abort_offset = 0;
  int lms_offset = 0;

  // finds the model's window that matches the observation capture, -1 if none
  task automatic locate_window(input int subcase, input string label, output int base);
    logic [63:0] window [0:CHECK_WORDS-1];
    int candidate;
    int match_count;

    base = -1;
    for (int w = 0; w < CHECK_WORDS; w++) begin
      read_capture_word(CAPTURE_OBS, CHECK_FIRST_WORD + w, window[w]);
    end

    // the window start is not known to the bench, so find it among the model's candidates
    candidate = -1;
    match_count = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      bit same;
      base = (subcase * CANDIDATES + c) * CANDIDATE_LINES;
      same = 1'b1;
      for (int w = 0; w < CHECK_WORDS; w++) begin
        if (window[w] !== adapt_table[base + 1 + w]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        candidate = c;
        match_count++;
      end
    end
    if (candidate < 0) begin
      fail($sformatf("%s: observation capture words %0d to %0d match no window the model allows (word %0d reads %h)",
                     label, CHECK_FIRST_WORD, CHECK_FIRST_WORD + CHECK_WORDS - 1, CHECK_FIRST_WORD, window[0]));
      base = -1;
      return;
    end
    if (match_count > 1) begin
      fail($sformatf("%s: observation capture matches %0d windows", label, match_count));
    end
    base = (subcase * CANDIDATES + candidate) * CANDIDATE_LINES;
  endtask

  // both halves of the first and last input capture words of each macro, against the model's block
  task automatic check_capture(input int subcase, input string label);
    int checked [0:3];
    logic [63:0] value;
    checked = '{0, 1, 126, 127};
    for (int i = 0; i < 4; i++) begin
      read_capture_word(CAPTURE_A, checked[i], value);
      if (value !== capture_table[256 * subcase + checked[i]]) begin
        fail($sformatf("%s: input capture A word %0d reads %h, model %h", label, checked[i], value,
                       capture_table[256 * subcase + checked[i]]));
      end
      read_capture_word(CAPTURE_B, checked[i], value);
      if (value !== capture_table[256 * subcase + 128 + checked[i]]) begin
        fail($sformatf("%s: input capture B word %0d reads %h, model %h", label, checked[i], value,
                       capture_table[256 * subcase + 128 + checked[i]]));
      end
    end
  endtask

  // LMS reference on captures held in the bench

  localparam int LMS_LAST = 448;

  int reference_x_i [0:511];
  int reference_x_q [0:511];
  int reference_z_i [0:511];
  int reference_z_q [0:511];
  logic [27:0] reference_start [0:127];
  logic [27:0] reference_gain [0:127];
  logic [27:0] master_seen [0:127];
  logic [63:0] window_bus [0:127];

  function automatic int saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) begin
      return int'(high);
    end
    if (value < -high - 1) begin
      return int'(-high - 1);
    end
    return int'(value);
  endfunction

  // a shift of zero adds nothing before the shift
  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int magnitude(input int value_i, input int value_q);
    int a;
    int b;
    a = value_i < 0 ? -value_i : value_i;
    b = value_q < 0 ? -value_q : value_q;
    return a > b ? a + (b >>> 1) : b + (a >>> 1);
  endfunction

  function automatic int sample_bin(input int sample_i, input int sample_q);
    return (magnitude(sample_i, sample_q) >>> 5) > 63 ? 63 : magnitude(sample_i, sample_q) >>> 5;
  endfunction

  function automatic int gain_i(input logic [27:0] word);
    return int'($signed(word[13:0]));
  endfunction

  function automatic int gain_q(input logic [27:0] word);
    return int'($signed(word[27:14]));
  endfunction

  function automatic string gain_text(input logic [27:0] word);
    return $sformatf("(%0d, %0d)", gain_i(word), gain_q(word));
  endfunction

  // one input capture word holds two consecutive samples
  function automatic void input_samples(input int first, input logic [63:0] value);
    reference_x_i[first] = int'($signed(value[11:0]));
    reference_x_q[first] = int'($signed(value[23:12]));
    reference_x_i[first + 1] = int'($signed(value[35:24]));
    reference_x_q[first + 1] = int'($signed(value[47:36]));
  endfunction

  task automatic read_input_capture();
    logic [63:0] value;
    for (int w = 0; w <= LMS_LAST / 4; w++) begin
      read_capture_word(CAPTURE_A, w, value);
      input_samples(4 * w, value);
      read_capture_word(CAPTURE_B, w, value);
      input_samples(4 * w + 2, value);
    end
  endtask

  function automatic void model_input_capture(input int subcase);
    for (int w = 0; w < 128; w++) begin
      input_samples(4 * w, capture_table[256 * subcase + w]);
      input_samples(4 * w + 2, capture_table[256 * subcase + 128 + w]);
    end
  endfunction

  // The window as the design sampled the bus, from obs edge first on. It is copied before any register access,
  // because the amplifier model logs only the last 16384 obs edges, about 15 us.
  function automatic void logged_observation(input longint first);
    for (int w = 0; w < 128; w++) begin
      window_bus[w] = u_pa.log_word[(first + w) % u_pa.LOG_DEPTH];
      for (int lane = 0; lane < 4; lane++) begin
        reference_z_i[4 * w + lane] = int'($signed(window_bus[w][16 * lane +: 8]));
        reference_z_q[4 * w + lane] = int'($signed(window_bus[w][16 * lane + 8 +: 8]));
      end
    end
  endfunction

  // Both loops are kept rolled, because unrolled they put 4096 copies of the sum into each caller.
  function automatic void reference_align(output int lag, output int metric);
    lag = 0;
    metric = -1;
    for (int l = 0; l < 64; l++) begin
      int r_i;
      int r_q;
      /*verilator unroll_disable*/
      r_i = 0;
      r_q = 0;
      for (int n = 0; n < 64; n++) begin
        int sx_i;
        int sx_q;
        int sz_i;
        int sz_q;
        /*verilator unroll_disable*/
        sx_i = reference_x_i[n] < 0 ? -1 : 1;
        sx_q = reference_x_q[n] < 0 ? -1 : 1;
        sz_i = reference_z_i[n + l] < 0 ? -1 : 1;
        sz_q = reference_z_q[n + l] < 0 ? -1 : 1;
        r_i += sz_i * sx_i + sz_q * sx_q;
        r_q += sz_q * sx_i - sz_i * sx_q;
      end
      if (magnitude(r_i, r_q) > metric) begin
        metric = magnitude(r_i, r_q);
        lag = l;
      end
    end
  endfunction

  // pairs 1 to 448 from reference_start, with first_shift up to pair switch_pair and second_shift after it
  function automatic void reference_lms(input int lag, input logic [31:0] norm, input int first_shift,
                                        input int second_shift, input int switch_pair);
    longint k_i;
    longint k_q;

    k_i = longint'($signed(norm[15:0]));
    k_q = longint'($signed(norm[31:16]));
    for (int i = 0; i < 128; i++) begin
      reference_gain[i] = reference_start[i];
    end
    for (int n = 1; n <= LMS_LAST; n++) begin
      longint kz_i;
      longint kz_q;
      longint e_i;
      longint e_q;
      int shift;
      shift = n <= switch_pair ? first_shift : second_shift;
      kz_i = (k_i * reference_z_i[n + lag] - k_q * reference_z_q[n + lag] + 128) >>> 8;
      kz_q = (k_i * reference_z_q[n + lag] + k_q * reference_z_i[n + lag] + 128) >>> 8;
      e_i = saturate(reference_x_i[n] - kz_i, 14);
      e_q = saturate(reference_x_q[n] - kz_q, 14);
      for (int tap = 0; tap < 2; tap++) begin
        longint x_i;
        longint x_q;
        int index;
        int d_i;
        int d_q;
        x_i = reference_x_i[n - tap];
        x_q = reference_x_q[n - tap];
        d_i = saturate(round_shift(e_i * x_i + e_q * x_q, shift), 14);
        d_q = saturate(round_shift(e_q * x_i - e_i * x_q, shift), 14);
        index = 64 * tap + sample_bin(int'(x_i), int'(x_q));
        reference_gain[index] = {14'(saturate(gain_q(reference_gain[index]) + d_q, 14)),
                                 14'(saturate(gain_i(reference_gain[index]) + d_i, 14))};
      end
    end
  endfunction

  task automatic read_master();
    logic [31:0] value;
    for (int i = 0; i < 128; i++) begin
      read_register(MASTER_G0 + 12'(i), value);
      master_seen[i] = value[27:0];
    end
  endtask

  function automatic int master_differences(output int first);
    int wrong;
    wrong = 0;
    first = -1;
    for (int i = 0; i < 128; i++) begin
      if (master_seen[i] !== reference_gain[i]) begin
        wrong++;
        if (first < 0) begin
          first = i;
        end
      end
    end
    return wrong;
  endfunction

  function automatic string table_bin(input int index);
    return $sformatf("%s bin %0d", index < 64 ? "G0" : "G1", index % 64);
  endfunction

  // ALIGN and the master after a successful run, against the reference on the bench's captures
  task automatic check_training(input logic [31:0] norm, input int shift, input string label);
    logic [31:0] align_value;
    int lag;
    int metric;
    int wrong;
    int first;

    reference_align(lag, metric);
    read_register(ALIGN, align_value);
    if (align_value[5:0] != 6'(lag) || align_value[15:8] != 8'(metric)) begin
      fail($sformatf("%s: ALIGN lag %0d metric %0d, reference lag %0d metric %0d", label, align_value[5:0],
                     align_value[15:8], lag, metric));
    end
    reference_lms(lag, norm, shift, shift, LMS_LAST);
    read_master();
    wrong = master_differences(first);
    if (wrong > 0) begin
      fail($sformatf("%s: %0d master words differ from the LMS at lag %0d, first %s reads %s, reference %s", label,
                     wrong, lag, table_bin(first), gain_text(master_seen[first]), gain_text(reference_gain[first])));
    end
  endtask

  task automatic check_adaptation(input int subcase, input int result, input string label);
    logic [27:0] reference [0:127];
    logic [31:0] align_value;
    int base;
    int lag;
    int metric;
    int want;

    locate_window(subcase, label, base);
    if (base < 0) begin
      return;
    end
    lag = int'(adapt_table[base][47:32]);
    metric = int'(adapt_table[base][31:16]);
    want = int'(adapt_table[base][15:0]);
    found_window = int'($signed(adapt_table[base][63:48]));
    note($sformatf("%s: window at obs word %0d, model lag %0d metric %0d result %0d", label, found_window, lag,
                   metric, want));

    if (result != want) begin
      fail($sformatf("%s: RESULT %0d, model %0d", label, result, want));
    end
    read_register(ALIGN, align_value);
    if (align_value[5:0] != 6'(lag) || align_value[15:8] != 8'(metric)) begin
      fail($sformatf("%s: ALIGN lag %0d metric %0d, model lag %0d metric %0d", label, align_value[5:0],
                     align_value[15:8], lag, metric));
    end
    for (int i = 0; i < 128; i++) begin
      reference[i] = adapt_table[base + 1 + CHECK_WORDS + i][27:0];
    end
    check_master_table(reference, label);
  endtask

  // runs

  task automatic test_regmap();
    logic [31:0] value;
    logic [11:0] unlisted [0:9];

    load_case("regmap", 1'b0, 1'b0);

    // reset values
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    expect_register(CTRL, 32'hFFFFFFFF, 32'h1, "CTRL reset");
    expect_register(COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND reset");
    expect_register(STATUS, 32'hFFFFFFFF, 32'h0, "STATUS reset");
    expect_register(OBS_DELAY, 32'hFFFFFFFF, 32'h0, "OBS_DELAY reset");
    expect_register(NORM, 32'hFFFFFFFF, 32'h1000, "NORM reset");
    expect_register(STEP, 32'hFFFFFFFF, 32'h200C, "STEP reset");
    expect_register(ALIGN, 32'hFFFFFFFF, 32'h0, "ALIGN reset");
    expect_register(TX_LATENCY, 32'hFFFFFFFF, 32'h0, "TX_LATENCY reset");

    // unlisted addresses
    unlisted = '{12'h004, 12'h00A, 12'h00F, 12'h0FF, 12'h180, 12'h1FF, 12'h500, 12'h7FF, 12'h801, 12'hFFF};
    for (int i = 0; i < 10; i++) begin
      write_register(unlisted[i], 32'hFFFFFFFF);
      expect_register(unlisted[i], 32'hFFFFFFFF, 32'h0, "unlisted address");
    end
    expect_register(CTRL, 32'hFFFFFFFF, 32'h1, "CTRL after unlisted writes");
    expect_register(STATUS, 32'hFFFFFFFF, 32'h0, "STATUS after unlisted writes");
    expect_register(OBS_DELAY, 32'hFFFFFFFF, 32'h0, "OBS_DELAY after unlisted writes");
    expect_register(NORM, 32'hFFFFFFFF, 32'h1000, "NORM after unlisted writes");

    // read and write fields
    write_register(CTRL, 32'h1E);
    expect_register(CTRL, 32'h1F, 32'h1E, "CTRL fields");
    write_register(CTRL, 32'h0B);
    expect_register(CTRL, 32'h1F, 32'h0B, "CTRL fields");
    write_register(CTRL, 32'h01);
    write_register(OBS_DELAY, 32'h3FF);
    expect_register(OBS_DELAY, 32'h3FF, 32'h3FF, "OBS_DELAY field");
    write_register(OBS_DELAY, 32'h2A5);
    expect_register(OBS_DELAY, 32'h3FF, 32'h2A5, "OBS_DELAY field");
    write_register(NORM, 32'h8001_7FFF);
    expect_register(NORM, 32'hFFFFFFFF, 32'h8001_7FFF, "NORM");
    write_register(NORM, 32'h0010_FFF0);
    expect_register(NORM, 32'hFFFFFFFF, 32'h0010_FFF0, "NORM");
    write_register(STEP, 32'h0000_A513);
    expect_register(STEP, 32'hFF1F, 32'hA513, "STEP fields");
    write_register(ID, 32'h0);
    write_register(ALIGN, 32'hFFFFFFFF);
    write_register(TX_LATENCY, 32'hFFFFFFFF);
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID is read only");
    expect_register(ALIGN, 32'hFFFFFFFF, 32'h0, "ALIGN is read only");
    expect_register(TX_LATENCY, 32'hFFFFFFFF, 32'h0, "TX_LATENCY is read only");
    write_register(OBS_DELAY, 32'h0);
    write_register(NORM, 32'h1000);
    write_register(STEP, 32'h200C);

    // ABORT with no run busy
    command(ABORT);
    expect_register(COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND reads zero");
    expect_status(32'hFFFFFFFF, 32'h0, "ABORT with no run");

    // master words and the dirty flag
    write_register(MASTER_G0 + 12'd5, 32'h0ABC_DEF1);
    write_register(MASTER_G1 + 12'd63, 32'hFFFF_FFFF);
    write_register(MASTER_G0 + 12'd0, 32'h0000_1000);
    expect_register(MASTER_G0 + 12'd5, 32'hFFFFFFFF, 32'h0ABC_DEF1, "master G0 bin 5");
    expect_register(MASTER_G1 + 12'd63, 32'hFFFFFFFF, 32'h0FFF_FFFF, "master G1 bin 63, bits 31 to 28 read zero");
    expect_register(MASTER_G0 + 12'd0, 32'hFFFFFFFF, 32'h0000_1000, "master G0 bin 0");
    expect_status(MASTER_DIRTY, MASTER_DIRTY, "MASTER_DIRTY after a master write");
    copy_and_wait("copy with no frame");
    expect_status(32'hFFFFFFFF, 32'h0, "STATUS after the copy");

    // start refused in bypass and W1C
    command(START);
    expect_status(32'hFFFFFFFF, START_REFUSED, "START in bypass");
    write_register(STATUS, 32'h0);
    expect_status(START_REFUSED, START_REFUSED, "writing zero keeps START_REFUSED");
    write_register(STATUS, ~START_REFUSED & STICKY);
    expect_status(START_REFUSED, START_REFUSED, "W1C of other bits keeps START_REFUSED");
    write_register(STATUS, START_REFUSED);
    expect_status(32'hFFFFFFFF, 32'h0, "W1C clears START_REFUSED");

    // owned master, copy refused, bypass held during a run
    write_register(CTRL, ctrl_value(0, 1'b0, 1'b0));
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY, "START accepted");
    command(COPY);
    expect_status(COPY_REFUSED | COPY_PENDING, COPY_REFUSED, "COPY while a run is busy");
    expect_register(MASTER_G0 + 12'd5, 32'hFFFFFFFF, 32'h0, "master read while owned");
    expect_status(BUSY_ACCESS, BUSY_ACCESS, "BUSY_ACCESS after an owned read");
    write_register(MASTER_G0 + 12'd5, 32'h0000_0123);
    expect_register(CAPTURE_A, 32'hFFFFFFFF, 32'h0, "capture A read while owned");
    expect_register(CAPTURE_B + 12'd7, 32'hFFFFFFFF, 32'h0, "capture B read while owned");
    expect_register(CAPTURE_OBS + 12'd1, 32'hFFFFFFFF, 32'h0, "obs capture read while owned");
    write_register(CTRL, ctrl_value(3, 1'b1, 1'b1));
    expect_register(CTRL, 32'h1F, ctrl_value(3, 1'b1, 1'b0), "BYPASS write during a run");
    command(START);
    expect_status(START_REFUSED | RUN_BUSY, START_REFUSED | RUN_BUSY, "START while a run is busy");
    write_register(STATUS, BUSY_ACCESS);
    expect_status(STICKY, START_REFUSED | COPY_REFUSED, "W1C of BUSY_ACCESS alone");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_status(STICKY | RUN_BUSY, RUN_BUSY, "W1C of all sticky bits keeps RUN_BUSY");

    // COMMAND bits act as ABORT, START, COPY
    command(ABORT | START);
    expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY,
                  "ABORT and START together restart the run");
    command(ABORT);
    expect_status(RUN_BUSY | RESULT | DONE_OUTSTANDING, result_field(RESULT_ABORT), "ABORT before the trigger");
    expect_register(MASTER_G0 + 12'd5, 32'hFFFFFFFF, 32'h0ABC_DEF1, "owned write was dropped");
    clear_sticky();
    command(START | COPY);
    expect_status(RUN_BUSY | COPY_PENDING | START_REFUSED | COPY_REFUSED, RUN_BUSY | COPY_REFUSED,
                  "START and COPY together");
    clear_sticky();
    command(ABORT | START | COPY);
    expect_status(RUN_BUSY | COPY_PENDING | START_REFUSED | COPY_REFUSED, RUN_BUSY | COPY_REFUSED,
                  "ABORT, START and COPY together");
    clear_sticky();
    command(ABORT | COPY);
    read_status(value);
    if (value & (RUN_BUSY | COPY_REFUSED)) begin
      fail($sformatf("ABORT and COPY together: STATUS %h", value));
    end
    wait_status(COPY_PENDING | MASTER_DIRTY, 32'h0, 100, "copy after ABORT and COPY", value);
    write_register(CTRL, ctrl_value(0, 1'b0, 1'b1));
    clear_sticky();
    expect_status(32'hFFFFFFF0, result_field(RESULT_ABORT), "STATUS before traffic");

    // a frame whose second word comes late is cut and the rest of it dropped
    send_words(0, 0, 1);
    expect_run(1, 1, 4000, "underrun frame");
    expect_status(UNDERRUN, UNDERRUN, "UNDERRUN after a starved frame");
    send_words(0, 1, 2);

    // CTRL written during a frame applies from the next frame
    write_register(STATUS, UNDERRUN);
    expect_status(UNDERRUN, 32'h0, "W1C clears UNDERRUN");
    write_register(CTRL, ctrl_value(1, 1'b0, 1'b1));
    send_frame(2);
    send_frame(3);
    wait_rise(4000, "mode change");
    write_register(CTRL, ctrl_value(0, 1'b0, 1'b1));
    expect_run(2, 2, 4000, "CTRL written during a frame");
    expect_status(UNDERRUN, 32'h0, "no underrun at full rate");
    expect_register(TX_LATENCY, 32'hFF, EXPECTED_LATENCY, "TX_LATENCY");

    w1c_sweep();
    latency_sweep();
  endtask

  // one frame that runs dry at chip 128, with a STATUS access placed on a chosen core cycle after dac_valid rises
  task automatic starved_frame_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input int delay, output bit underrun);
    logic [31:0] value;
    longint rise;

    wait_quiet(20, 4000);
    clear_sticky();
    send_words(0, 0, 1);
    wait_rise(4000, "starved frame");
    rise = u_dac.run_rise[u_dac.runs % u_dac.RUNS];
    timed_access(write, address, data, rise + longint'(delay), value);
    expect_run(1, 1, 4000, $sformatf("starved frame, access %0d cycles after dac_valid", delay));
    send_words(0, 1, 2);
    if (write) begin
      read_status(value);
    end else begin
      expect_status(UNDERRUN, UNDERRUN, "UNDERRUN after a starved frame");
    end
    underrun = value[8];
  endtask

  // W1C of UNDERRUN swept in single core cycles over the cycle in which a starved frame sets it.
  // a STATUS read is answered with the register two core cycles after the access is taken, and a write acts
  // in the cycle it is taken, so the write taken in the event's cycle is the one placed a cycle after the
  // first read that sees the bit. that write must leave the bit set.
  localparam int W1C_FIRST_DELAY = 56;
  localparam int W1C_DELAYS = 8;
  localparam int STATUS_READ_LAG = 2;

  task automatic w1c_sweep();
    bit seen [0:W1C_DELAYS-1];
    bit kept [0:W1C_DELAYS-1];
    bit other [0:W1C_DELAYS-1];
    int first_seen;
    int last_kept;

    first_seen = -1;
    last_kept = -1;
    for (int d = 0; d < W1C_DELAYS; d++) begin
      starved_frame_access(1'b0, STATUS, 32'h0, W1C_FIRST_DELAY + d, seen[d]);
      starved_frame_access(1'b1, STATUS, UNDERRUN, W1C_FIRST_DELAY + d, kept[d]);
      starved_frame_access(1'b1, STATUS, STICKY & ~UNDERRUN, W1C_FIRST_DELAY + d, other[d]);
      if (!other[d]) begin
        fail($sformatf("W1C of the other sticky bits %0d cycles after dac_valid cleared UNDERRUN", W1C_FIRST_DELAY + d));
      end
      if (seen[d] && first_seen < 0) begin
        first_seen = d;
      end
      if (!seen[d] && first_seen >= 0) begin
        fail($sformatf("UNDERRUN read as clear %0d cycles after dac_valid, after it was seen set earlier", W1C_FIRST_DELAY + d));
      end
      if (kept[d] && last_kept != d - 1) begin
        fail($sformatf("UNDERRUN kept by a W1C %0d cycles after dac_valid, after an earlier one cleared it", W1C_FIRST_DELAY + d));
      end
      if (kept[d]) begin
        last_kept = d;
      end
    end
    note($sformatf("W1C sweep: reads see UNDERRUN from delay %0d, W1C leaves it set up to delay %0d", W1C_FIRST_DELAY + first_seen,
                   W1C_FIRST_DELAY + last_kept));
    if (first_seen <= 0 || last_kept < 0 || last_kept == W1C_DELAYS - 1) begin
      fail("W1C sweep does not straddle the cycle in which UNDERRUN is set");
    end else if (last_kept != first_seen - 1 + STATUS_READ_LAG) begin
      fail($sformatf("W1C taken in the cycle that sets UNDERRUN: the last W1C that keeps it is at delay %0d, expected %0d",
                     W1C_FIRST_DELAY + last_kept, W1C_FIRST_DELAY + first_seen - 1 + STATUS_READ_LAG));
    end
  endtask

  // TX_LATENCY read swept in single core cycles over the first frame after a core reset. The delay of a read is
  // counted from the dac_valid rise to the first core edge after the cfg edge that first sees cfg_req high.
  localparam int LATENCY_FRAME = 3;
  localparam int LATENCY_FIRST_DELAY = -8;
  localparam int LATENCY_DELAYS = 8;
  localparam int LATENCY_NEW_DELAY = -4;

  // the first word is presented at the enc edge after the release and taken at the one after that
  task automatic latency_frame_read(input int offset, input int word_to_dac, output logic [31:0] value,
                                    output int delay);
    real release_time;
    longint accept_edge;
    longint target;

    reset_core(core_reset_length);
    expect_register(TX_LATENCY, 32'hFFFFFFFF, 32'h0, "TX_LATENCY after a core reset");
    wait_quiet(20, 4000);
    next_run = u_dac.runs;
    u_enc.hold = 1'b1;
    send_frame(LATENCY_FRAME);

    // enc_clk rises at 4k + 2 ns
    @(negedge core_clk);
    release_time = 4.0 * $floor($realtime / 4.0) + 34.1;
    accept_edge = u_dac.cycle + longint'($floor((release_time + 3.9 - core_edge_time) / core_period)) + 1;
    target = accept_edge + longint'(word_to_dac + offset);
    fork
      timed_access(1'b0, TX_LATENCY, '0, target, value);
      begin
        #(release_time - $realtime);
        u_enc.hold = 1'b0;
      end
    join
    expect_run(LATENCY_FRAME, 1, 4000, "TX_LATENCY frame");
    delay = int'(target - u_dac.run_rise[(next_run - 1) % u_dac.RUNS]);
  endtask

  task automatic latency_sweep();
    logic [31:0] value;
    logic [31:0] seen [0:LATENCY_DELAYS-1];
    bit covered [0:LATENCY_DELAYS-1];
    int word_to_dac;
    int delay;

    // aim from a read long after the rise, then read at every delay around the update
    latency_frame_read(40, 0, value, delay);
    word_to_dac = 40 - delay;
    note($sformatf("TX_LATENCY sweep: first word taken %0d core cycles before dac_valid rises", word_to_dac));
    if (value[7:0] != EXPECTED_LATENCY) begin
      fail($sformatf("TX_LATENCY %0d after the first frame, expected %0d", value[7:0], EXPECTED_LATENCY));
    end
    for (int d = 0; d < LATENCY_DELAYS; d++) begin
      covered[d] = 1'b0;
    end
    for (int k = 0; k < LATENCY_DELAYS; k++) begin
      latency_frame_read(LATENCY_FIRST_DELAY + k, word_to_dac, value, delay);
      note($sformatf("TX_LATENCY read at delay %0d returns %0d", delay, value));
      if (delay >= LATENCY_FIRST_DELAY && delay < LATENCY_FIRST_DELAY + LATENCY_DELAYS) begin
        covered[delay - LATENCY_FIRST_DELAY] = 1'b1;
        seen[delay - LATENCY_FIRST_DELAY] = value;
      end
    end
    for (int d = 0; d < LATENCY_DELAYS; d++) begin
      if (!covered[d]) begin
        fail($sformatf("TX_LATENCY sweep missed delay %0d", LATENCY_FIRST_DELAY + d));
      end else if (seen[d] != (LATENCY_FIRST_DELAY + d < LATENCY_NEW_DELAY ? 32'd0 : 32'(EXPECTED_LATENCY))) begin
        fail($sformatf("TX_LATENCY read at delay %0d from the first dac_valid after a core reset returns %0d, expected %0d",
                       LATENCY_FIRST_DELAY + d, seen[d],
                       LATENCY_FIRST_DELAY + d < LATENCY_NEW_DELAY ? 0 : EXPECTED_LATENCY));
      end
    end
  endtask

  task automatic test_workload();
    logic [31:0] value;
    int rise;
    int total;
    int span;
    int latency;

    load_case("workload", 1'b1, 1'b0);
    prepare_lanes(0, 2, 1'b1);
    for (int f = 0; f < 4; f++) begin
      send_frame(f);
    end

    // latency of the first frame, read while the rest streams
    wait_rise(4000, "workload");
    rise = int'(u_dac.cycle);
    while (int'(u_dac.cycle) < rise + frame_length(0) + 2) begin
      @(posedge core_clk);
    end
    read_register(TX_LATENCY, value);
    latency = int'(value[7:0]);
    $display("FIGURE chip_to_dac_cycles %0d", latency);
    if (latency != EXPECTED_LATENCY || latency > LATENCY_LIMIT) begin
      fail($sformatf("TX_LATENCY %0d, specified %0d (limit %0d)", latency, EXPECTED_LATENCY, LATENCY_LIMIT));
    end

    expect_slots_all(0, 4, "workload");
    total = 0;
    for (int f = 0; f < 4; f++) begin
      total += frame_length(f);
    end
    span = int'(u_dac.run_rise[u_dac.runs - 1] - u_dac.run_rise[0]) + u_dac.run_length[u_dac.runs - 1];
    $display("FIGURE dac_samples_per_kcycle %0d", (4 * total * 1000) / (span > 0 ? span : 1));
    if (u_dac.runs != 1) begin
      fail($sformatf("workload: %0d dac_valid runs for back-to-back frames", u_dac.runs));
    end
    expect_status(UNDERRUN | BUSY_ACCESS, 32'h0, "workload status");
  endtask

  // back-to-back frames, each in its own or a shared run, compared in order
  task automatic expect_slots_all(input int first_frame, input int count, input string label);
    slots_clear();
    for (int f = first_frame; f < first_frame + count; f++) begin
      slot_add(f, -1, -1, 1'b0, 1'b0);
    end
    expect_slots(400, 20000, label);
  endtask

  // captured block located on the DAC bus

  localparam int PLACED_WORDS = 4;

  task automatic read_placed_capture();
    logic [63:0] value;
    for (int w = 0; w < PLACED_WORDS; w++) begin
      read_capture_word(CAPTURE_A, w, value);
      input_samples(4 * w, value);
      read_capture_word(CAPTURE_B, w, value);
      input_samples(4 * w + 2, value);
    end
  endtask

  // DAC sample m of the capture, through the lane gains of master table table_index or in bypass
  function automatic logic [19:0] predistorted(input int m, input int table_index, input bit bypass);
    logic [27:0] g0;
    logic [27:0] g1;
    longint y_i;
    longint y_q;

    if (bypass) begin
      g0 = 28'd4096;
      g1 = '0;
    end else begin
      g0 = masters[128 * table_index + sample_bin(reference_x_i[m], reference_x_q[m])];
      g1 = masters[128 * table_index + 64 + sample_bin(reference_x_i[m - 1], reference_x_q[m - 1])];
    end
    y_i = longint'(reference_x_i[m]) * gain_i(g0) - longint'(reference_x_q[m]) * gain_q(g0) +
          longint'(reference_x_i[m - 1]) * gain_i(g1) - longint'(reference_x_q[m - 1]) * gain_q(g1);
    y_q = longint'(reference_x_i[m]) * gain_q(g0) + longint'(reference_x_q[m]) * gain_i(g0) +
          longint'(reference_x_i[m - 1]) * gain_q(g1) + longint'(reference_x_q[m - 1]) * gain_i(g1);
    return {10'(saturate((y_q + 8192) >>> 14, 10)), 10'(saturate((y_i + 8192) >>> 14, 10))};
  endfunction

  function automatic logic [19:0] dac_sample(input int position, input int m);
    logic [79:0] seen;
    seen = u_dac.samples[(position + m / 4) % u_dac.SAMPLES];
    return {seen[40 + 10 * (m % 4) +: 10], seen[10 * (m % 4) +: 10]};
  endfunction

  // Sample 0 is left out, because its x(m - 1) lies before the capture.
  function automatic int placed_differences(input int position, input int table_index, input bit bypass,
                                            output int first);
    int wrong;
    wrong = 0;
    first = -1;
    for (int m = 1; m < 4 * PLACED_WORDS; m++) begin
      if (dac_sample(position, m) !== predistorted(m, table_index, bypass)) begin
        wrong++;
        if (first < 0) begin
          first = m;
        end
      end
    end
    return wrong;
  endfunction

  function automatic string placed_text(input int position, input int m, input int table_index);
    logic [19:0] seen;
    logic [19:0] lut;
    logic [19:0] bypassed;
    seen = dac_sample(position, m);
    lut = predistorted(m, table_index, 1'b0);
    bypassed = predistorted(m, table_index, 1'b1);
    return $sformatf("capture cycle %0d lane %0d dac (%0d, %0d), predistorted (%0d, %0d), bypassed (%0d, %0d)",
                     m / 4, m % 4, $signed(seen[9:0]), $signed(seen[19:10]), $signed(lut[9:0]), $signed(lut[19:10]),
                     $signed(bypassed[9:0]), $signed(bypassed[19:10]));
  endfunction

  // first cycle of the run that carries the capture on the DAC bus, -1 if none; bypassed tells which output
  function automatic int placed_cycle(input int run, input int table_index, output bit bypassed);
    int first;
    bypassed = 1'b0;
    for (int n = 0; n + PLACED_WORDS <= u_dac.run_length[run % u_dac.RUNS]; n++) begin
      if (placed_differences(u_dac.run_start[run % u_dac.RUNS] + n, table_index, 1'b0, first) == 0) begin
        return n;
      end
      if (placed_differences(u_dac.run_start[run % u_dac.RUNS] + n, table_index, 1'b1, first) == 0) begin
        bypassed = 1'b1;
        return n;
      end
    end
    return -1;
  endfunction

  function automatic string placed_where(input bit bypassed, input int frame, input int cycle);
    string output_kind;
    int block;
    output_kind = "predistorted";
    if (bypassed) begin
      output_kind = "bypassed";
    end
    block = (5 * cycle + 1535) / 1536;
    if ((1536 * block) / 5 == cycle) begin
      return $sformatf("the capture is the %s output of frame %0d block %0d", output_kind, frame, block);
    end
    return $sformatf("the capture is the %s output of frame %0d cycle %0d, not a block start", output_kind, frame, cycle);
  endfunction

  // BYPASS cleared in block 0 of a two-block bypass frame and START written at once. The frame is still sent in
  // bypass, so the capture must skip its block 1 and take block 0 of the predistorted frame behind it.
  localparam int BYPASS_FRAME = 1;
  localparam int LUT_FRAME = 6;
  localparam int LUT_TABLE = 1;

  // block 1 of the bypass frame reaches the capture tap 299 cycles after dac_valid rises
  localparam int BLOCK_1_AT_TAP = 299;

  task automatic bypass_cleared_in_frame();
    string label;
    string where;
    logic [31:0] value;
    int started;
    int result;
    int run;
    int position;
    int wrong;
    int first;
    int found;
    bit bypassed;

    label = "START after BYPASS cleared in block 0";
    write_register(CTRL, ctrl_value(1, 1'b0, 1'b1));
    load_master(LUT_TABLE);
    copy_and_wait("copy of the gains near full scale");
    unity_amplifier();
    write_register(OBS_DELAY, OBS_DELAY_SETTING);
    clear_sticky();
    send_frame(BYPASS_FRAME);
    send_frame(LUT_FRAME);
    wait_rise(4000, label);
    run = next_run;
    write_register(CTRL, ctrl_value(2, 1'b1, 1'b0));
    command(START);
    started = int'(u_dac.cycle - u_dac.run_rise[run % u_dac.RUNS]);
    if (started >= BLOCK_1_AT_TAP) begin
      fail($sformatf("%s: START written %0d cycles after dac_valid rose, after block 1 reached the capture", label,
                     started));
    end
    expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY, {label, ": START"});

    slots_clear();
    slot_add(BYPASS_FRAME, -1, -1, 1'b0, 1'b0);
    slot_add(LUT_FRAME, -1, -1, 1'b0, 1'b0);
    expect_slots(400, 20000, label);
    if (u_dac.run_length[run % u_dac.RUNS] != frame_length(BYPASS_FRAME) + frame_length(LUT_FRAME)) begin
      fail($sformatf("%s: dac_valid high for %0d cycles, frames %0d and %0d back to back expected", label,
                     u_dac.run_length[run % u_dac.RUNS], BYPASS_FRAME, LUT_FRAME));
      return;
    end
    wait_run_end(label, result);
    wait_status(DONE_OUTSTANDING, 32'h0, 100, label, value);
    note($sformatf("%s: START written %0d cycles after dac_valid rose, RESULT %0d", label, started, result));

    read_placed_capture();
    position = u_dac.run_start[run % u_dac.RUNS] + frame_length(BYPASS_FRAME);
    wrong = placed_differences(position, LUT_TABLE, 1'b0, first);
    if (wrong > 0) begin
      found = placed_cycle(run, LUT_TABLE, bypassed);
      if (found < 0) begin
        where = "the capture is found nowhere in the two frames";
      end else if (found < frame_length(BYPASS_FRAME)) begin
        where = placed_where(bypassed, BYPASS_FRAME, found);
      end else begin
        where = placed_where(bypassed, LUT_FRAME, found - frame_length(BYPASS_FRAME));
      end
      fail($sformatf("%s: input capture is not block 0 of frame %0d, %0d of %0d samples differ, first %s; %s", label,
                     LUT_FRAME, wrong, 4 * PLACED_WORDS - 1, placed_text(position, first, LUT_TABLE), where));
    end
  endtask

  task automatic test_bypass();
    load_case("bypass", 1'b1, 1'b0);

    // lane macros hold nothing defined yet
    send_frame(0);
    expect_run(0, 1, 4000, "bypass, pi/2-BPSK");
    write_register(CTRL, ctrl_value(1, 1'b0, 1'b1));
    send_frame(1);
    expect_run(1, 1, 4000, "bypass, QPSK");

    prepare_lanes(0, 1, 1'b0);
    send_frame(2);
    expect_run(2, 1, 4000, "LUT, QPSK");
    write_register(CTRL, ctrl_value(0, 1'b0, 1'b0));
    send_frame(3);
    expect_run(3, 1, 4000, "LUT, pi/2-BPSK");
    write_register(CTRL, ctrl_value(2, 1'b1, 1'b0));
    send_frame(4);
    expect_run(4, 1, 4000, "LUT, 16-QAM with pilots");

    // three blocks end on the first chip of a pair, so the flush begins with the second chip
    write_register(CTRL, ctrl_value(1, 1'b1, 1'b0));
    send_frame(5);
    expect_run(5, 1, 6000, "LUT, QPSK with pilots, three blocks");

    // gains near full scale saturate the DAC samples both ways
    prepare_lanes(1, 2, 1'b1);
    send_frame(6);
    expect_run(6, 1, 4000, "LUT near full scale, 16-QAM with pilots");

    // with no frame running the copy starts at once, and a frame that is ready before its 64 writes end waits for it
    load_master(0);
    fork
      command(COPY);
      begin
        @(posedge cfg_ack);
        send_frame(4);
      end
    join
    expect_run(4, 1, 4000, "frame ready during a copy");
    expect_status(COPY_PENDING | MASTER_DIRTY | COPY_REFUSED, 32'h0, "after a copy with no frame running");

    bypass_cleared_in_frame();
  endtask

  task automatic adapt_once(input int frame, input int subcase, input string label);
    int result;
    set_amplifier(subcase);
    write_register(NORM, pa_table[PA_LINES * subcase + 51]);
    write_register(STEP, pa_table[PA_LINES * subcase + 53]);
    write_register(OBS_DELAY, OBS_DELAY_SETTING);
    clear_sticky();
    if (pa_table[PA_LINES * subcase + 52] == 0) begin
      command(START);
      expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY, {label, ": START"});
      send_frame(frame);
    end else begin
      // started inside block 0, so the capture takes block 1
      send_frame(frame);
      wait_rise(4000, label);
      command(START);
    end
    expect_run(frame, 1, 4000, label);
    wait_run_end(label, result);
    if (pa_table[PA_LINES * subcase + 52] == 0) begin
      run_span = int'(u_dac.cycle - u_dac.run_rise[(next_run - 1) % u_dac.RUNS]);
    end
    check_adaptation(subcase, result, label);
    check_capture(subcase, label);
  endtask

  task automatic silent_amplifier();
    for (int i = 0; i < 48; i++) begin
      u_pa.gain[i] = 0;
    end
  endtask

  // an observation of zeros gives every lag the same metric, below the one of the run before
  task automatic failed_alignment(input int frame, input string label);
    logic [31:0] value;
    logic [31:0] align_value;
    int result;

    read_register(ALIGN, align_value);
    prepare_lanes(0, 2, 1'b1);
    silent_amplifier();
    write_register(STEP, {16'd0, align_value[15:8], 8'h0C});
    clear_sticky();
    command(START);
    send_frame(frame);
    expect_run(frame, 1, 4000, label);
    wait_run_end(label, result);
    read_register(ALIGN, value);
    note($sformatf("%s: ALIGN_MIN %0d, lag %0d metric %0d, RESULT %0d", label, align_value[15:8], value[5:0],
                   value[15:8], result));
    if (result != RESULT_ALIGN || value[5:0] != 6'd0 || value[15:8] >= align_value[15:8]) begin
      fail($sformatf("%s: RESULT %0d, ALIGN lag %0d metric %0d, expected RESULT %0d at lag 0 below %0d", label, result,
                     value[5:0], value[15:8], RESULT_ALIGN, align_value[15:8]));
    end
    expect_status(MASTER_DIRTY | DONE_OUTSTANDING, 32'h0, {label, ": master stays clean"});
    check_master(0, label);
    write_register(STEP, 32'h0000_200C);
  endtask

  // abort while the LMS runs, placed from the length of a complete run of the same frame
  task automatic abort_in_lms(input int frame, input int subcase, input string label);
    logic [31:0] value;
    int result;
    int base;
    int same_final;
    int same_start;
    int first_write;
    int prefix;
    logic [27:0] seen [0:127];
    logic [27:0] state [0:127];

    prepare_lanes(0, 2, 1'b1);
    set_amplifier(subcase);
    write_register(NORM, pa_table[PA_LINES * subcase + 51]);
    clear_sticky();
    command(START);
    send_frame(frame);
    wait_rise(4000, label);
    while (int'(u_dac.cycle - u_dac.run_rise[next_run % u_dac.RUNS]) < run_span - LMS_ABORT_LEAD) begin
      @(posedge core_clk);
    end
    abort_offset = int'(u_dac.cycle - u_dac.run_rise[next_run % u_dac.RUNS]);
    command(ABORT);
    expect_run(frame, 1, 4000, label);
    wait_run_end(label, result);
    if (result != RESULT_ABORT) begin
      fail($sformatf("%s: RESULT %0d, expected %0d", label, result, RESULT_ABORT));
    end
    expect_status(MASTER_DIRTY | RUN_BUSY, MASTER_DIRTY, {label, ": master dirty after a partial update"});

    locate_window(subcase, label, base);
    if (base < 0) begin
      return;
    end
    same_final = 0;
    same_start = 0;
    for (int i = 0; i < 128; i++) begin
      read_register(MASTER_G0 + 12'(i), value);
      seen[i] = value[27:0];
      if (value[27:0] == adapt_table[base + 1 + CHECK_WORDS + i][27:0]) begin
        same_final++;
      end
      if (value[27:0] == masters[i]) begin
        same_start++;
      end
    end
    note($sformatf("%s: %0d master words as before the run, %0d as after a complete LMS", label, same_start, same_final));
    if (same_final == 128 || same_start == 128) begin
      fail($sformatf("%s: master is not a partial update (%0d words as before, %0d as after the complete LMS)", label,
                     same_start, same_final));
    end

    // the master must equal the starting tables with the model's writes applied in order up to some pair
    first_write = (base / CANDIDATE_LINES - subcase * CANDIDATES) * LMS_WRITES;
    for (int i = 0; i < 128; i++) begin
      state[i] = masters[i];
    end
    prefix = -1;
    for (int j = 0; j <= LMS_WRITES && prefix < 0; j += 2) begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < 128; i++) begin
        wrong += int'(state[i] != seen[i]);
      end
      if (wrong == 0) begin
        prefix = j / 2;
      end else if (j < LMS_WRITES) begin
        logic [34:0] g0_write;
        logic [34:0] g1_write;
        g0_write = lms_write_table[first_write + j];
        g1_write = lms_write_table[first_write + j + 1];
        state[g0_write[34:28]] = g0_write[27:0];
        state[g1_write[34:28]] = g1_write[27:0];
      end
    end
    if (prefix < 0) begin
      fail($sformatf("%s: master after the abort is no ordered prefix of the LMS updates", label));
    end else begin
      note($sformatf("%s: master holds the updates of pairs 1 to %0d", label, prefix));
      lms_offset = abort_offset - prefix;
    end
  endtask

  // abort placed shortly before the LMS start found above, with ALIGN_MIN at zero so that any metric passes
  task automatic abort_before_lms(input int frame, input int subcase, input string label);
    int result;

    if (lms_offset <= ALIGN_ABORT_LEAD) begin
      fail($sformatf("%s: no LMS start known to place the abort", label));
      return;
    end
    prepare_lanes(0, 2, 1'b1);
    set_amplifier(subcase);
    write_register(STEP, 32'h0000_000C);
    clear_sticky();
    command(START);
    send_frame(frame);
    wait_rise(4000, label);
    while (int'(u_dac.cycle - u_dac.run_rise[next_run % u_dac.RUNS]) < lms_offset - ALIGN_ABORT_LEAD) begin
      @(posedge core_clk);
    end
    command(ABORT);
    expect_run(frame, 1, 4000, label);
    wait_run_end(label, result);
    if (result != RESULT_ABORT) begin
      fail($sformatf("%s: RESULT %0d, expected %0d", label, result, RESULT_ABORT));
    end
    expect_status(MASTER_DIRTY | RUN_BUSY, 32'h0, {label, ": master clean after an abort before the LMS"});
    check_master(0, label);
    write_register(STEP, 32'h0000_200C);
  endtask

  task automatic test_adapt();
    string names [0:3];
    names = '{"rotation 0", "rotation 90", "rotation 180", "rotation 45"};
    load_case("adapt", 1'b1, 1'b1);
    for (int r = 0; r < 4; r++) begin
      prepare_lanes(0, 2, 1'b1);
      adapt_once(r, r, names[r]);
    end
    failed_alignment(0, "silent observation");
    abort_in_lms(0, 0, "abort in the LMS");
    abort_before_lms(0, 0, "abort before the LMS");

    // a large NORM with SHIFT 2 saturates the error, the steps and the gains; SHIFT 31 leaves the master as it was
    prepare_lanes(0, 2, 1'b1);
    adapt_once(4, 4, "saturating LMS");
    prepare_lanes(0, 2, 1'b1);
    adapt_once(5, 5, "SHIFT 31");
    write_register(STEP, 32'h0000_200C);
  endtask

  task automatic test_refusals();
    logic [31:0] value;
    int first_run;

    load_case("refusals", 1'b1, 1'b1);
    prepare_lanes(0, 2, 1'b1);

    // copy between back-to-back frames
    load_master(1);
    send_frame(0);
    send_frame(1);
    wait_rise(4000, "copy between frames");
    command(COPY);
    expect_status(COPY_PENDING | COPY_REFUSED, COPY_PENDING, "copy waits for the frame end");
    first_run = next_run;
    expect_run(0, 1, 4000, "frame before the copy");
    expect_run(1, 1, 4000, "frame after the copy");
    if (u_dac.runs >= first_run + 2) begin
      if (run_gap(first_run) != 64) begin
        fail($sformatf("dac_valid low for %0d cycles between frames around a copy, expected 64", run_gap(first_run)));
      end else begin
        note("64 idle cycles between the frames around the copy");
      end
    end
    expect_status(MASTER_DIRTY | COPY_PENDING, 32'h0, "after the copy between frames");

    // start refused with a copy pending during a long frame
    send_frame(2);
    wait_rise(4000, "long frame");
    command(COPY);
    command(START);
    expect_status(RUN_BUSY | START_REFUSED | COPY_PENDING, START_REFUSED | COPY_PENDING, "START with a copy pending");
    expect_register(MASTER_G1 + 12'd7, 32'hFFFFFFFF, 32'h0, "master read while a copy waits for the frame end");
    write_register(MASTER_G1 + 12'd7, 32'h0000_0321);
    expect_status(BUSY_ACCESS | COPY_PENDING, BUSY_ACCESS | COPY_PENDING, "BUSY_ACCESS while a copy waits");
    expect_run(2, 1, 4000, "long frame");
    wait_status(COPY_PENDING, 32'h0, 100, "copy after the long frame", value);
    expect_register(MASTER_G1 + 12'd7, 32'hFFFFFFFF, {4'd0, masters[128 + 64 + 7]}, "master write dropped during the copy");
    clear_sticky();

    // one step, then the second start is refused
    adapt_once(3, 0, "first run");
    expect_status(MASTER_DIRTY, MASTER_DIRTY, "MASTER_DIRTY after a run");
    clear_sticky();
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, START_REFUSED, "second START with the master dirty");
    send_frame(4);
    expect_run(4, 1, 4000, "frame after the refused start");
    read_status(value);
    if (value & RUN_BUSY) begin
      fail("a run is busy after a refused start");
      command(ABORT);
    end
    check_adaptation(0, RESULT_SUCCESS, "master after the refused start");

    // start refused in bypass
    copy_and_wait("copy of the adapted master");
    write_register(CTRL, ctrl_value(2, 1'b1, 1'b1));
    clear_sticky();
    command(START);
    expect_status(RUN_BUSY | START_REFUSED | MASTER_DIRTY, START_REFUSED, "START in bypass");

    step_changes();
  endtask

  // STEP written while the LMS runs may change the shift from any pair on, but each update uses one shift
  localparam logic [31:0] STEP_NORM = 32'h0000_1000;
  localparam int STEP_LATE_LEAD = 300;
  localparam int STEP_PA_DELAY = 22;

  task automatic step_written_in_lms(input int old_shift, input int new_shift, input int lead, input string label);
    logic [31:0] value;
    longint rise_obs;
    int offset;
    int result;
    int lag;
    int metric;
    int matching;
    int lowest_match;
    int highest_match;
    int nearest;
    int nearest_wrong;
    int first;
    bit located;

    write_register(STEP, 32'(old_shift));
    clear_sticky();
    command(START);
    send_frame(3);
    wait_rise(4000, label);
    rise_obs = u_pa.obs_count;

    // the first update sets MASTER_DIRTY, so the LMS has begun once it reads high
    wait_status(MASTER_DIRTY, MASTER_DIRTY, 100, label, value);
    if ((value & RUN_BUSY) == 0) begin
      fail($sformatf("%s: the run ended before STEP was written", label));
    end
    core_cycles(lead);
    write_register(STEP, 32'(new_shift));
    wait_run_end(label, result);
    if (result != RESULT_SUCCESS) begin
      fail($sformatf("%s: RESULT %0d, expected %0d", label, result, RESULT_SUCCESS));
      return;
    end

    locate_in_log(rise_obs, offset, located);
    if (!located) begin
      fail($sformatf("%s: observation capture does not match the driven observation stream", label));
      return;
    end
    logged_observation(rise_obs + offset);
    check_capture(0, label);
    model_input_capture(0);
    reference_align(lag, metric);
    read_master();

    // every switching pair n, from the whole LMS at the new shift (n = 0) to the whole LMS at the old one
    matching = 0;
    lowest_match = -1;
    highest_match = -1;
    nearest = 0;
    nearest_wrong = 129;
    for (int n = 0; n <= LMS_LAST; n++) begin
      int wrong;
      reference_lms(lag, STEP_NORM, old_shift, new_shift, n);
      wrong = master_differences(first);
      if (wrong == 0) begin
        matching++;
        highest_match = n;
        if (lowest_match < 0) begin
          lowest_match = n;
        end
      end
      if (wrong < nearest_wrong) begin
        nearest_wrong = wrong;
        nearest = n;
      end
    end
    if (matching == 0) begin
      reference_lms(lag, STEP_NORM, old_shift, new_shift, nearest);
      void'(master_differences(first));
      fail($sformatf("%s: no pair n makes the master the LMS with SHIFT %0d up to n and %0d after; nearest n %0d %s",
                     label, old_shift, new_shift, nearest,
                     $sformatf("differs in %0d words, %s reads %s, loop %s", nearest_wrong, table_bin(first),
                               gain_text(master_seen[first]), gain_text(reference_gain[first]))));
    end else begin
      note($sformatf("%s: master is the LMS with SHIFT %0d up to pair %0d (%0d to %0d match) and %0d after", label,
                     old_shift, lowest_match, lowest_match, highest_match, new_shift));
    end

    for (int i = 0; i < 128; i++) begin
      reference_start[i] = master_seen[i];
    end
    copy_and_wait({label, ": copy of the trained master"});
  endtask

  task automatic step_changes();
    write_register(CTRL, ctrl_value(2, 1'b1, 1'b1));
    for (int i = 0; i < 128; i++) begin
      reference_start[i] = {14'(random_range(-8192, 8191)), 14'(random_range(-8192, 8191))};
      write_register(MASTER_G0 + 12'(i), {4'd0, reference_start[i]});
    end
    copy_and_wait("copy of random gains");
    write_register(CTRL, ctrl_value(2, 1'b1, 1'b0));
    write_register(NORM, STEP_NORM);
    write_register(OBS_DELAY, OBS_DELAY_SETTING);
    random_amplifier(STEP_PA_DELAY);
    step_written_in_lms(24, 16, 0, "STEP.SHIFT 24 to 16 in the LMS");
    random_amplifier(STEP_PA_DELAY);
    step_written_in_lms(27, 0, STEP_LATE_LEAD, "STEP.SHIFT 27 to 0 in the LMS");
    wait_quiet(40, 4000);
    next_run = u_dac.runs;
  endtask

  // the obs side can still write the obs capture while its done toggle is outstanding, so the capture is refused
  task automatic expect_obs_capture_refused(input int code, input string label);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] low;
    logic [31:0] high;

    clear_sticky();
    read_status(status_before);
    read_register(CAPTURE_OBS + 12'(2 * CHECK_FIRST_WORD), low);
    read_register(CAPTURE_OBS + 12'(2 * CHECK_FIRST_WORD + 1), high);
    read_status(status_after);
    if ((status_before & (RUN_BUSY | RESULT | DONE_OUTSTANDING | BUSY_ACCESS)) !=
        (result_field(code) | DONE_OUTSTANDING) || (status_after & DONE_OUTSTANDING) == 0) begin
      fail($sformatf("%s: STATUS %h before and %h after the CAPTURE_OBS reads, RESULT %0d and DONE_OUTSTANDING expected",
                     label, status_before, status_after, code));
    end else if (low !== '0 || high !== '0 || (status_after & BUSY_ACCESS) == 0) begin
      fail($sformatf("%s: CAPTURE_OBS word %0d reads %h with DONE_OUTSTANDING high, then STATUS %h, %s", label,
                     CHECK_FIRST_WORD, {high, low}, status_after, "zero and BUSY_ACCESS expected"));
    end
  endtask

  // the input captures are owned only until the result, so they read as block 0 of the run's first frame
  task automatic expect_input_capture_open(input int run, input string label);
    logic [31:0] value;
    int wrong;
    int first;

    clear_sticky();
    read_placed_capture();
    read_status(value);
    if (value & BUSY_ACCESS) begin
      fail($sformatf("%s: CAPTURE_A and CAPTURE_B reads after the result set BUSY_ACCESS, STATUS %h", label, value));
    end
    wrong = placed_differences(u_dac.run_start[run % u_dac.RUNS], 0, 1'b0, first);
    if (wrong > 0) begin
      fail($sformatf("%s: input capture is not block 0 of the run, %0d of %0d samples differ, first %s", label, wrong,
                     4 * PLACED_WORDS - 1, placed_text(u_dac.run_start[run % u_dac.RUNS], first, 0)));
    end
  endtask

  // abort in the observation with the window 1023 obs cycles after the trigger, frames running through it
  localparam int LATE_OBS_DELAY = 1023;
  localparam int LATE_ABORT_WAIT = 140;

  task automatic abort_before_late_window();
    string label;
    logic [31:0] value;
    longint rise_obs;
    int run;
    int offset;
    bit located;

    label = "abort before an obs window 1023 cycles late";
    write_register(OBS_DELAY, LATE_OBS_DELAY);
    clear_sticky();
    command(START);
    slots_clear();
    for (int f = 0; f < 5; f++) begin
      send_frame(f % 3);
      slot_add(f % 3, -1, -1, 1'b0, 1'b0);
    end
    wait_rise(4000, label);
    rise_obs = u_pa.obs_count;
    run = next_run;
    core_cycles(LATE_ABORT_WAIT);
    command(ABORT);
    expect_obs_capture_refused(RESULT_ABORT, label);
    expect_input_capture_open(run, label);

    // once the done has returned, the obs capture holds the window as the bus carried it
    wait_status(DONE_OUTSTANDING, 32'h0, 100, label, value);
    clear_sticky();
    locate_in_log(rise_obs + LATE_OBS_DELAY, offset, located);
    read_status(value);
    if (!located || (value & BUSY_ACCESS)) begin
      fail($sformatf("%s: CAPTURE_OBS words %0d to %0d after the done returned match no obs bus window %s, STATUS %h",
                     label, CHECK_FIRST_WORD, CHECK_FIRST_WORD + 3, "near its place", value));
    end else if (u_pa.log_word[(rise_obs + LATE_OBS_DELAY + offset + CHECK_FIRST_WORD) % u_pa.LOG_DEPTH] == '0) begin
      fail($sformatf("%s: obs window at obs cycle %0d after dac_valid rose carries no frame", label,
                     LATE_OBS_DELAY + offset));
    end else begin
      note($sformatf("%s: window starts %0d obs cycles after dac_valid rises", label, LATE_OBS_DELAY + offset));
    end
    expect_slots(400, 20000, label);
    write_register(OBS_DELAY, OBS_DELAY_SETTING);
  endtask

  task automatic test_owned();
    logic [31:0] value;
    int result;

    load_case("owned", 1'b1, 1'b0);
    prepare_lanes(0, 2, 1'b1);
    unity_amplifier();
    write_register(OBS_DELAY, OBS_DELAY_SETTING);

    // armed with no frames
    command(START);
    expect_status(RUN_BUSY, RUN_BUSY, "armed run");
    expect_register(MASTER_G0 + 12'd3, 32'hFFFFFFFF, 32'h0, "master read while the run waits for a block start");
    expect_register(CAPTURE_OBS, 32'hFFFFFFFF, 32'h0, "obs capture read while armed");
    write_register(MASTER_G0 + 12'd3, 32'h0000_1234);
    expect_status(BUSY_ACCESS | RUN_BUSY, BUSY_ACCESS | RUN_BUSY, "BUSY_ACCESS while armed");
    command(ABORT);
    expect_status(RUN_BUSY | RESULT | DONE_OUTSTANDING | MASTER_DIRTY, result_field(RESULT_ABORT), "abort while armed");
    expect_register(MASTER_G0 + 12'd3, 32'hFFFFFFFF, {4'd0, masters[3]}, "master after abort");
    clear_sticky();
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY, "restart after abort");
    command(ABORT);

    // obs clock stopped, so the run times out with the done outstanding
    obs_running = 1'b0;
    clear_sticky();
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY, "START with obs_clk stopped");
    send_frame(0);
    wait_rise(4000, "obs_clk stopped");
    expect_register(MASTER_G1 + 12'd9, 32'hFFFFFFFF, 32'h0, "master read while the run waits for the done");
    expect_status(BUSY_ACCESS, BUSY_ACCESS, "BUSY_ACCESS while waiting for the done");
    expect_run(0, 1, 4000, "frame with obs_clk stopped");
    wait_run_end("timeout", result);
    if (result != RESULT_TIMEOUT) begin
      fail($sformatf("obs_clk stopped: RESULT %0d, expected %0d", result, RESULT_TIMEOUT));
    end
    expect_status(DONE_OUTSTANDING | MASTER_DIRTY, DONE_OUTSTANDING, "after the timeout");
    expect_input_capture_open(next_run - 1, "after the timeout");
    expect_obs_capture_refused(RESULT_TIMEOUT, "after the timeout");
    clear_sticky();
    write_register(CAPTURE_OBS + 12'd5, 32'h5A5A_5A5A);
    expect_status(BUSY_ACCESS | DONE_OUTSTANDING, BUSY_ACCESS | DONE_OUTSTANDING,
                  "CAPTURE_OBS write while the done is outstanding");
    clear_sticky();
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, START_REFUSED, "START while the done is outstanding");
    obs_running = 1'b1;
    wait_status(DONE_OUTSTANDING, 32'h0, 100, "done after obs_clk restarts", value);
    clear_sticky();
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY, "START after the done returned");
    command(ABORT);

    // abort after the trigger, start refused until the done returns
    obs_running = 1'b0;
    clear_sticky();
    command(START);
    send_frame(1);
    wait_rise(4000, "abort after trigger");
    command(ABORT);
    expect_status(RUN_BUSY | RESULT | DONE_OUTSTANDING, result_field(RESULT_ABORT) | DONE_OUTSTANDING,
                  "abort after the trigger");
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, START_REFUSED, "START after an abort, done outstanding");
    expect_run(1, 1, 4000, "frame of the aborted run");
    obs_running = 1'b1;
    wait_status(DONE_OUTSTANDING, 32'h0, 100, "done after the abort", value);
    clear_sticky();
    command(START);
    expect_status(RUN_BUSY | START_REFUSED, RUN_BUSY, "START once the done returned");
    command(ABORT);
    abort_before_late_window();

    // obs_valid low through the window
    obs_valid = 1'b0;
    clear_sticky();
    command(START);
    expect_register(MASTER_G0 + 12'd63, 32'hFFFFFFFF, 32'h0, "master read with obs_valid low");
    send_frame(2);
    expect_run(2, 1, 4000, "frame with obs_valid low");
    wait_run_end("obs_valid low", result);
    if (result != RESULT_GAP) begin
      fail($sformatf("obs_valid low: RESULT %0d, expected %0d", result, RESULT_GAP));
    end
    obs_valid = 1'b1;
    expect_status(MASTER_DIRTY | BUSY_ACCESS | DONE_OUTSTANDING, BUSY_ACCESS, "after obs_valid low");
    check_master(0, "master after the failed runs");
  endtask

  // the window's first obs edge, counted from dac_valid rising, found by matching obs capture words 16 to 19
  // against the bus as the design sampled it
  task automatic locate_in_log(input longint rise_obs, output int offset, output bit located);
    logic [63:0] captured [0:3];

    for (int w = 0; w < 4; w++) begin
      read_capture_word(CAPTURE_OBS, CHECK_FIRST_WORD + w, captured[w]);
    end
    located = 1'b0;
    offset = 0;
    for (longint c = rise_obs - 200; c < rise_obs + 400; c++) begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < 4; w++) begin
        if (u_pa.log_word[(c + w) % u_pa.LOG_DEPTH] !== captured[w]) begin
          same = 1'b0;
        end
      end
      if (same && !located) begin
        located = 1'b1;
        offset = int'(c - CHECK_FIRST_WORD - rise_obs);
      end
    end
  endtask

  task automatic test_obs_gap();
    longint rise_obs;
    longint offset;
    int result;
    int found;
    bit located;
    int gap_words [0:2];

    load_case("obs_gap", 1'b1, 1'b0);
    prepare_lanes(0, 2, 1'b1);
    unity_amplifier();
    write_register(OBS_DELAY, GAP_OBS_DELAY);

    // a run that cannot align locates the window against the frame start
    write_register(STEP, 32'h0000_FF0C);
    command(START);
    send_frame(0);
    wait_rise(4000, "calibration");
    rise_obs = u_pa.obs_count;
    expect_run(0, 1, 4000, "calibration frame");
    wait_run_end("calibration", result);
    if (result != RESULT_ALIGN) begin
      fail($sformatf("calibration run: RESULT %0d with ALIGN_MIN 255, expected %0d", result, RESULT_ALIGN));
    end
    locate_in_log(rise_obs, found, located);
    if (!located) begin
      fail("observation capture does not match the driven observation stream");
      return;
    end
    offset = found;
    note($sformatf("window starts %0d obs cycles after dac_valid rises", offset));
    write_register(STEP, 32'h0000_200C);

    gap_words = '{0, 64, 127};
    for (int g = 0; g < 3; g++) begin
      longint target;
      clear_sticky();
      command(START);
      send_frame(1 + g);
      wait_rise(4000, "gap run");
      rise_obs = u_pa.obs_count;
      target = rise_obs + offset + gap_words[g];
      if (target <= u_pa.obs_count) begin
        fail("window starts before the gap can be placed");
      end
      while (u_pa.obs_count < target) begin
        @(negedge obs_clk);
      end
      obs_valid = 1'b0;
      @(negedge obs_clk);
      obs_valid = 1'b1;
      expect_run(1 + g, 1, 4000, "gap run frame");
      wait_run_end("gap run", result);
      if (result != RESULT_GAP) begin
        fail($sformatf("obs_valid low at window word %0d: RESULT %0d, expected %0d", gap_words[g], result, RESULT_GAP));
      end
      expect_status(MASTER_DIRTY | DONE_OUTSTANDING, 32'h0, "after a gap");
    end
    check_master(0, "master after the gaps");

    stopped_observation();
  endtask

  // obs_clk stopped just after an obs edge near the end of the window, and restarted after the run. A run must
  // then time out, or succeed on the whole window as it was on the bus. The stop moves one edge at a time from
  // inside the window to the first success.
  localparam int STOP_OBS_DELAY = 40;
  localparam int STOP_PA_DELAY = 200;
  localparam int STOP_FIRST_EDGE = 124;
  localparam int STOP_LAST_EDGE = 140;
  localparam real STOP_AFTER_EDGE = 0.1;
  localparam logic [31:0] STOP_NORM = 32'h0000_1000;
  localparam int STOP_SHIFT = 12;

  task automatic stopped_observation();
    logic [31:0] value;
    logic [63:0] word;
    longint rise_obs;
    longint first;
    int offset;
    int result;
    int timeouts;
    int trained;
    bit located;

    write_register(OBS_DELAY, STOP_OBS_DELAY);
    write_register(NORM, STOP_NORM);

    // the input capture and the window position, from a run that cannot align
    random_amplifier(STOP_PA_DELAY);
    write_register(STEP, 32'h0000_FF00 | STOP_SHIFT);
    clear_sticky();
    command(START);
    send_frame(0);
    send_frame(1);
    wait_rise(4000, "obs_clk stop calibration");
    rise_obs = u_pa.obs_count;
    wait_run_end("obs_clk stop calibration", result);
    if (result != RESULT_ALIGN) begin
      fail($sformatf("obs_clk stop calibration: RESULT %0d with ALIGN_MIN 255, expected %0d", result, RESULT_ALIGN));
    end
    locate_in_log(rise_obs, offset, located);
    if (!located) begin
      fail("obs_clk stop calibration: observation capture does not match the driven observation stream");
      return;
    end
    note($sformatf("obs_clk stop: window starts %0d obs cycles after dac_valid rises", offset));
    read_input_capture();
    for (int i = 0; i < 128; i++) begin
      reference_start[i] = masters[i];
    end

    // ALIGN_MIN 0, so that every complete window trains the master
    write_register(STEP, STOP_SHIFT);
    timeouts = 0;
    trained = 0;
    for (int stop = STOP_FIRST_EDGE; stop <= STOP_LAST_EDGE && trained == 0; stop++) begin
      string label;
      int wrong;
      label = $sformatf("obs_clk stopped after window edge %0d", stop);
      wait_quiet(20, 4000);
      random_amplifier(STOP_PA_DELAY);
      clear_sticky();
      command(START);
      send_frame(0);
      send_frame(1);
      wait_rise(4000, label);
      first = u_pa.obs_count + offset;
      if (u_pa.obs_count >= first + stop) begin
        fail($sformatf("%s: placed too late", label));
      end
      while (u_pa.obs_count < first + stop) begin
        @(negedge obs_clk);
      end
      @(posedge obs_clk);
      #(STOP_AFTER_EDGE);
      obs_running = 1'b0;
      wait_run_end(label, result);
      logged_observation(first);
      note($sformatf("%s: RESULT %0d", label, result));

      if (result == RESULT_TIMEOUT) begin
        timeouts++;
        expect_status(MASTER_DIRTY | DONE_OUTSTANDING, DONE_OUTSTANDING, {label, ": after the timeout"});
        obs_running = 1'b1;
        wait_status(DONE_OUTSTANDING, 32'h0, 100, {label, ": done after obs_clk restarts"}, value);
      end else if (result == RESULT_SUCCESS) begin
        trained++;
        expect_status(MASTER_DIRTY | DONE_OUTSTANDING, MASTER_DIRTY, {label, ": after success"});

        // The whole window against the bus, then the master trained on it. obs_clk stays stopped until then, so
        // that a word written only after the restart is seen as missing.
        wrong = 0;
        for (int w = 0; w < 128; w++) begin
          read_capture_word(CAPTURE_OBS, w, word);
          if (word !== window_bus[w]) begin
            wrong++;
            if (wrong <= 3) begin
              fail($sformatf("%s: RESULT %0d but obs capture word %0d reads %h, the bus carried %h", label, result, w,
                             word, window_bus[w]));
            end
          end
        end
        if (wrong > 3) begin
          fail($sformatf("%s: %0d obs capture words differ from the bus", label, wrong));
        end
        check_training(STOP_NORM, STOP_SHIFT, label);
        obs_running = 1'b1;
        for (int i = 0; i < 128; i++) begin
          reference_start[i] = master_seen[i];
        end
        copy_and_wait({label, ": copy of the trained master"});
      end else begin
        obs_running = 1'b1;
        fail($sformatf("%s: RESULT %0d, expected %0d or %0d", label, result, RESULT_TIMEOUT, RESULT_SUCCESS));
        wait_status(DONE_OUTSTANDING, 32'h0, 100, {label, ": done after obs_clk restarts"}, value);
      end
    end
    note($sformatf("obs_clk stop sweep: %0d timeouts before the first success", timeouts));
    if (timeouts == 0 || trained == 0) begin
      fail($sformatf("obs_clk stop sweep does not straddle the end of the window: %0d timeouts, %0d successes",
                     timeouts, trained));
    end
  endtask

  // enc reset with the FIFO holding 0, 1, 15 and 16 words of the next frame
  task automatic test_reset_enc();
    int occupancy [0:3];

    load_case("reset_enc", 1'b0, 1'b0);
    occupancy = '{0, 1, 15, 16};
    for (int i = 0; i < 4; i++) begin
      int base;
      int sent;
      longint rise;
      base = 6 * i;
      clear_sticky();
      send_frame(base);
      wait_rise(4000, "frame before the enc reset");
      rise = u_dac.cycle;
      sent = u_enc.accepted;
      send_words(base + 1, 0, occupancy[i]);
      while (u_enc.pending() > 0 && u_dac.in_run) begin
        @(posedge enc_clk);
      end
      if (u_enc.accepted != sent + occupancy[i]) begin
        fail($sformatf("only %0d of %0d words entered the FIFO", u_enc.accepted - sent, occupancy[i]));
      end

      // the only word of the running frame is taken at chip 64, so reset after that
      while (u_dac.cycle < rise + 60) begin
        @(posedge core_clk);
      end
      fork
        reset_enc(4);
        begin
          @(negedge enc_clk);
          send_frame(base + 4);
          send_frame(base + 5);
        end
      join
      slots_clear();
      slot_add(base, -1, -1, 1'b0, 1'b0);
      slot_add(base + 2, base + 3, -1, 1'b1, 1'b0);
      slot_add(base + 4, -1, -1, 1'b0, 1'b0);
      slot_add(base + 5, -1, -1, 1'b0, 1'b0);
      expect_slots(400, 20000, $sformatf("enc reset at occupancy %0d", occupancy[i]));
      if (slot_choice[1] >= 0) begin
        note($sformatf("occupancy %0d: the next frame left cut after %0d words", occupancy[i], slot_choice[1] - base - 1));
        expect_status(UNDERRUN, UNDERRUN, "UNDERRUN after a frame cut by enc reset");
      end
    end

    // sweep the reset over the transfer of a word
    for (int k = 0; k < 16; k++) begin
      int first;
      int sent;
      first = 24 + 2 * (k % 2);
      wait_quiet(20, 4000);
      sent = u_enc.accepted;
      send_frame(first);
      while (u_enc.accepted == sent) begin
        @(posedge enc_clk);
      end
      core_cycles(k);
      fork
        reset_enc(4);
        begin
          @(negedge enc_clk);
          send_frame(first + 1);
        end
      join
      slots_clear();
      slot_add(first, 28 + k % 2, -1, 1'b1, 1'b0);
      slot_add(first + 1, -1, -1, 1'b0, 1'b0);
      expect_slots(400, 20000, $sformatf("enc reset %0d core cycles after a word", k));
    end

    // enc reset while the framer holds the last word before a unique word, so the next frame's words
    // can arrive before the cut frame needs another word
    for (int k = 0; k < 14; k++) begin
      longint rise;
      wait_quiet(20, 4000);
      clear_sticky();
      send_frame(30);
      wait_rise(4000, "long frame before the enc reset");
      rise = u_dac.cycle;
      while (u_dac.cycle < rise + 220 + 8 * k) begin
        @(posedge core_clk);
      end
      reset_enc(4);
      send_frame(34);
      slots_clear();
      slot_add(31, 32, 33, 1'b0, 1'b0);
      slot_add(34, -1, -1, 1'b0, 1'b0);
      expect_slots(400, 20000, $sformatf("enc reset %0d core cycles into a long frame", 220 + 8 * k));
      if (slot_choice[0] >= 0) begin
        note($sformatf("enc reset %0d cycles into the long frame: cut after %0d words", 220 + 8 * k, slot_choice[0] - 25));
      end
    end
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "register port after enc resets");

    gray_enc_resets(35, 36);
  endtask

  // resets placed on every bit change of the FIFO's Gray pointers. a one-word frame and a one-block frame queued
  // behind it are the first words after a clear, so word j of the queued frame is word j + 2 of both pointers,
  // and j = 1, 0, 2, 6 and 14 change Gray bits 0 to 4. the queued frame's cut forms follow it in the case,
  // with k words at its index + k and the one started without a word at its index + 17.
  localparam int GRAY_BITS = 5;
  localparam int GRAY_SHORT_LENGTH = 312;
  localparam int GRAY_EMPTY_FORM = 17;
  localparam int GRAY_QUIET = 150;

  // the read pointer takes word j when its first chip c = 64 + 16 j is due at frame cycle floor(3c / 5), counted
  // here from the short frame's dac_valid rise. the framer takes it 14 cycles ahead of that count, as measured on
  // this design, and the enc side sweep checks that its window straddles the take.
  localparam int GRAY_TAKE_LEAD = 14;

  // an enc reset stops the core end 3 to 7 core cycles after it is asserted (a flop on the next enc edge, then two
  // core flops), so one asserted 8 cycles ahead of the take always keeps word j out and one a cycle ahead never does.
  localparam int GRAY_ENC_FIRST = -8;
  localparam int GRAY_ENC_LAST = -1;

  int gray_word [0:GRAY_BITS-1] = '{1, 0, 2, 6, 14};

  function automatic int gray_take_cycle(input int j);
    return GRAY_SHORT_LENGTH + (3 * (64 + 16 * j)) / 5 - GRAY_TAKE_LEAD;
  endfunction

  task automatic gray_frames_start(input int short_frame, input int long_frame, output longint rise);
    wait_quiet(20, 4000);
    send_frame(short_frame);
    wait_rise(4000, "short frame before a Gray pointer reset");
    rise = u_dac.run_rise[u_dac.runs % u_dac.RUNS];

    // the short frame's only word is taken at chip 64, so the queued frame follows it in the FIFO
    while (u_dac.cycle < rise + 40) begin
      @(posedge core_clk);
    end
    send_frame(long_frame);
  endtask

  // returns with the queued frame's word j offered and ready high (before) or stored half an enc cycle ago (after)
  task automatic wait_store(input int accepted_base, input int j, input bit after, input string label);
    int target;
    int waited;
    target = accepted_base + 1 + j + int'(after);
    waited = 0;
    do begin
      @(negedge enc_clk);
      #0.1;
      waited++;
    end while (!(u_enc.accepted == target && (after || (enc_tvalid && enc_tready))) && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("%s: word %0d of the queued frame was never %s", label, j, after ? "stored" : "offered"));
    end
  endtask

  task automatic hold_enc_reset(input int cycles);
    enc_rst_n = 1'b0;
    reset_events++;
    u_enc.flush();
    repeat (cycles) @(posedge enc_clk);
    enc_rst_n = 1'b1;
  endtask

  task automatic hold_core_reset(input int cycles);
    core_rst_n = 1'b0;
    reset_events++;
    repeat (cycles) @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // enc reset alone, on each write pointer bit change and on each read pointer bit change
  task automatic gray_enc_resets(input int short_frame, input int long_frame);
    longint rise;
    int base;
    string label;

    // a first reset clears both pointer sets
    write_register(CTRL, ctrl_value(2, 1'b0, 1'b1));
    reset_enc(4);
    for (int b = 0; b < GRAY_BITS; b++) begin
      for (int after = 0; after < 2; after++) begin
        label = $sformatf("enc reset %s the write pointer changes Gray bit %0d", after ? "after" : "before", b);
        base = u_enc.accepted;
        gray_frames_start(short_frame, long_frame, rise);
        wait_store(base, gray_word[b], after == 1, label);
        hold_enc_reset(4);

        // the queued frame was never started, and none of its words may come back
        slots_clear();
        slot_add(short_frame, -1, -1, 1'b0, 1'b0);
        expect_slots(GRAY_QUIET, 20000, label);
      end
    end

    for (int b = 0; b < GRAY_BITS; b++) begin
      int j;
      int first_words;
      int last_words;
      j = gray_word[b];
      first_words = -1;
      last_words = -1;
      for (int offset = GRAY_ENC_FIRST; offset <= GRAY_ENC_LAST; offset++) begin
        int words;
        label = $sformatf("enc reset %0d core cycles from the read pointer changing Gray bit %0d", offset, b);
        clear_sticky();
        gray_frames_start(short_frame, long_frame, rise);
        while (u_dac.cycle < rise + gray_take_cycle(j) + offset) begin
          @(negedge core_clk);
        end
        hold_enc_reset(4);

        // the queued frame is cut with or without word j
        slots_clear();
        slot_add(short_frame, -1, -1, 1'b0, 1'b0);
        if (j == 0) begin
          slot_add(long_frame + GRAY_EMPTY_FORM, long_frame + 1, -1, 1'b0, 1'b0);
        end else begin
          slot_add(long_frame + j, long_frame + j + 1, -1, 1'b0, 1'b0);
        end
        expect_slots(GRAY_QUIET, 20000, label);
        expect_status(UNDERRUN, UNDERRUN, {label, ": UNDERRUN"});
        words = slot_choice[1] == long_frame + GRAY_EMPTY_FORM ? 0 : slot_choice[1] - long_frame;
        if (offset == GRAY_ENC_FIRST) begin
          first_words = words;
        end
        if (offset == GRAY_ENC_LAST) begin
          last_words = words;
        end
      end
      note($sformatf("enc reset over the read pointer changing Gray bit %0d: cut after %0d, then %0d words", b, first_words,
                     last_words));
      if (first_words != j || last_words != j + 1) begin
        fail($sformatf("enc resets do not straddle the take that changes read pointer Gray bit %0d", b));
      end
    end

    // a whole frame after the last reset
    slots_clear();
    send_frame(short_frame);
    slot_add(short_frame, -1, -1, 1'b0, 1'b0);
    expect_slots(GRAY_QUIET, 20000, "short frame after the Gray pointer resets");
  endtask

  // core reset alone, on each write pointer bit change and on each read pointer bit change
  task automatic gray_core_resets(input int short_frame, input int long_frame);
    longint rise;
    int base;
    string label;

    // a first reset clears both pointer sets
    reset_enc(4);
    for (int b = 0; b < GRAY_BITS; b++) begin
      for (int after = 0; after < 2; after++) begin
        label = $sformatf("core reset %s the write pointer changes Gray bit %0d", after ? "after" : "before", b);
        write_register(CTRL, ctrl_value(2, 1'b0, 1'b1));
        base = u_enc.accepted;
        gray_frames_start(short_frame, long_frame, rise);
        wait_store(base, gray_word[b], after == 1, label);
        hold_core_reset(core_reset_length);

        // the short frame leaves cut with its run, and the rest of the queued frame is dropped
        slots_clear();
        slot_add(short_frame, -1, -1, 1'b0, 1'b1);
        expect_slots(GRAY_QUIET, 20000, label);
      end
    end

    for (int b = 0; b < GRAY_BITS; b++) begin
      for (int offset = -2; offset <= 1; offset++) begin
        label = $sformatf("core reset %0d core cycles from the read pointer changing Gray bit %0d", offset, b);
        write_register(CTRL, ctrl_value(2, 1'b0, 1'b1));
        gray_frames_start(short_frame, long_frame, rise);
        while (u_dac.cycle < rise + gray_take_cycle(gray_word[b]) + offset) begin
          @(negedge core_clk);
        end
        hold_core_reset(core_reset_length);
        slots_clear();
        slot_add(short_frame, -1, -1, 1'b0, 1'b0);
        slot_add(long_frame, -1, -1, 1'b0, 1'b1);
        expect_slots(GRAY_QUIET, 20000, label);
      end
    end

    write_register(CTRL, ctrl_value(2, 1'b0, 1'b1));
    slots_clear();
    send_frame(short_frame);
    slot_add(short_frame, -1, -1, 1'b0, 1'b0);
    expect_slots(GRAY_QUIET, 20000, "short frame after the Gray pointer resets");
    if (u_enc.pending() != 0) begin
      fail($sformatf("%0d words never taken after the Gray pointer resets", u_enc.pending()));
    end
  endtask

  task automatic cfg_handshake_cycles(output int cycles);
    longint start;
    logic [31:0] value;
    start = u_dac.cycle;
    read_register(ID, value);
    cycles = int'(u_dac.cycle - start);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int handshake;

    load_case("reset_core", 1'b0, 1'b0);

    // core reset in the middle of a frame whose words are still arriving
    send_frame(0);
    wait_rise(4000, "long frame");
    core_cycles(100);
    if (u_enc.pending() == 0) begin
      fail("the long frame was received whole before the core reset");
    end
    fork
      reset_core(core_reset_length);
      begin
        send_frame(1);
      end
      begin
        wait (core_rst_n == 1'b0);
        wait (core_rst_n == 1'b1);
        @(negedge cfg_clk);
        read_register(ID, value);
        if (value != ID_VALUE) begin
          fail($sformatf("first access after core reset reads ID %h", value));
        end
      end
    join
    expect_register(CTRL, 32'hFFFFFFFF, 32'h1, "CTRL after core reset");
    expect_status(32'hFFFFFFFF, 32'h0, "STATUS after core reset");
    slots_clear();
    slot_add(0, -1, -1, 1'b0, 1'b1);
    slot_add(1, -1, -1, 1'b0, 1'b0);
    expect_slots(400, 20000, "core reset in mid-frame");
    if (slot_choice[0] == 0 && u_dac.run_length[(next_run - 2) % u_dac.RUNS] >= frame_length(0)) begin
      fail("the frame cut by core reset left whole");
    end

    // sweep over a register access
    cfg_handshake_cycles(handshake);
    note($sformatf("register access takes %0d core cycles", handshake));
    for (int k = 0; k < handshake + 4; k++) begin
      fork
        begin
          cfg_access(1'b0, ID, '0, value, 1'b0);
          if (value != ID_VALUE) begin
            fail($sformatf("read of ID across a core reset %0d cycles in returns %h", k, value));
          end
        end
        begin
          @(posedge cfg_req);
          core_cycles(k);
          reset_core(core_reset_length);
        end
      join
      expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "access after the reset");
    end

    // sweep over the transfer of a word
    for (int k = 0; k < 16; k++) begin
      int first;
      int sent;
      first = 2 + 2 * (k % 2);
      wait_quiet(20, 4000);
      sent = u_enc.accepted;
      send_frame(first);
      while (u_enc.accepted == sent) begin
        @(posedge enc_clk);
      end
      core_cycles(k);

      // the next frame goes out in the first enc cycle after the release and must arrive whole
      reset_core(core_reset_length);
      send_frame(first + 1);
      slots_clear();
      slot_add(first, 6 + k % 2, -1, 1'b1, 1'b1);
      slot_add(first + 1, -1, -1, 1'b0, 1'b0);
      expect_slots(400, 20000, $sformatf("core reset %0d core cycles after a word", k));
    end

    // a frame offered in the first enc cycles of a core reset is dropped whole once any word of it is taken
    for (int k = 0; k < 8; k++) begin
      int accepted_before;
      int taken;
      wait_quiet(20, 4000);
      fork
        reset_core(core_reset_length);
        begin
          wait (core_rst_n == 1'b0);
          repeat (k / 2) @(posedge enc_clk);
          if (k % 2 == 1) begin
            @(negedge enc_clk);
          end
          accepted_before = u_enc.accepted;
          send_frame(1);
        end
      join
      taken = u_enc.accepted - accepted_before;
      note($sformatf("frame offered %0d enc half cycles into a core reset, %0d words taken in reset", k, taken));
      send_frame(3);
      slots_clear();
      if (taken == 0) begin
        slot_add(1, -1, -1, 1'b0, 1'b0);
      end
      slot_add(3, -1, -1, 1'b0, 1'b0);
      expect_slots(400, 20000, $sformatf("frame offered %0d enc half cycles into a core reset, %0d words taken in reset",
                                         k, taken));
      if (u_enc.pending() != 0) begin
        fail($sformatf("%0d words never taken after a core reset", u_enc.pending()));
      end
    end

    gray_core_resets(8, 9);
    test_scan_resets();
  endtask

  task automatic start_armed_check(input string label);
    logic [31:0] value;
    command(START);
    read_status(value);
    if ((value & (RUN_BUSY | START_REFUSED)) != RUN_BUSY) begin
      fail($sformatf("%s: START not accepted, STATUS %h", label, value));
    end
    core_cycles(300);
    read_status(value);
    if ((value & (RUN_BUSY | DONE_OUTSTANDING)) != RUN_BUSY) begin
      fail($sformatf("%s: run left its armed state without a frame, STATUS %h", label, value));
    end
    command(ABORT);
  endtask

  task automatic capture_run(input int frame, input string label, output int result);
    clear_sticky();
    command(START);
    send_frame(frame);
    expect_run(frame, 1, 4000, label);
    wait_run_end(label, result);
  endtask

  task automatic test_reset_obs();
    logic [63:0] earlier [0:3];
    logic [63:0] later [0:3];
    int result;
    int frame;
    int sent;
    int word_to_dac;
    longint accepted_cycle;

    load_case("reset_obs", 1'b1, 1'b0);
    prepare_lanes(0, 0, 1'b0);
    unity_amplifier();
    write_register(OBS_DELAY, OBS_DELAY_SETTING);
    write_register(STEP, 32'h0000_FF0C);

    // obs reset after one capture, start in the first cycle after release
    capture_run(0, "first capture", result);
    if (result != RESULT_ALIGN) begin
      fail($sformatf("first capture: RESULT %0d, expected %0d", result, RESULT_ALIGN));
    end
    for (int w = 0; w < 4; w++) begin
      read_capture_word(CAPTURE_OBS, w, earlier[w]);
    end
    clear_sticky();
    reset_obs(4);
    start_armed_check("start after obs reset");
    for (int w = 0; w < 4; w++) begin
      read_capture_word(CAPTURE_OBS, w, later[w]);
      if (later[w] !== earlier[w]) begin
        fail($sformatf("obs capture word %0d changed without a trigger after obs reset", w));
      end
    end

    // core reset after three captures
    capture_run(1, "second capture", result);
    capture_run(2, "third capture", result);
    if (result != RESULT_ALIGN) begin
      fail($sformatf("third capture: RESULT %0d, expected %0d", result, RESULT_ALIGN));
    end
    for (int w = 0; w < 4; w++) begin
      read_capture_word(CAPTURE_OBS, w, earlier[w]);
    end
    reset_core(core_reset_length);
    write_register(CTRL, ctrl_value(0, 1'b0, 1'b0));
    expect_status(32'hFFFFFFFF, 32'h0, "STATUS after core reset");
    start_armed_check("start after core reset");
    for (int w = 0; w < 4; w++) begin
      read_capture_word(CAPTURE_OBS, w, later[w]);
      if (later[w] !== earlier[w]) begin
        fail($sformatf("obs capture word %0d changed without a trigger after core reset", w));
      end
    end
    write_register(STEP, 32'h0000_FF0C);
    write_register(OBS_DELAY, OBS_DELAY_SETTING);

    // latency from the first word to dac_valid, to place resets before the trigger
    sent = u_enc.accepted;
    clear_sticky();
    command(START);
    send_frame(3);
    while (u_enc.accepted == sent) begin
      @(posedge core_clk);
    end
    accepted_cycle = u_dac.cycle;
    wait_rise(4000, "latency of a frame");
    word_to_dac = int'(u_dac.cycle - accepted_cycle);
    expect_run(3, 1, 4000, "latency frame");
    wait_run_end("latency run", result);

    // obs reset swept over the trigger and the done crossings
    frame = 0;
    for (int k = 0; k < 24; k++) begin
      int offset;
      offset = (k < 12) ? k - 14 : OBS_DELAY_SETTING + 112 + 2 * (k - 12);
      sent = u_enc.accepted;
      clear_sticky();
      command(START);
      send_frame(frame);
      while (u_enc.accepted == sent) begin
        @(posedge core_clk);
      end
      accepted_cycle = u_dac.cycle;
      while (u_dac.cycle < accepted_cycle + word_to_dac + offset) begin
        @(posedge core_clk);
      end
      reset_obs(4);
      expect_run(frame, 1, 4000, "obs reset sweep frame");
      wait_run_end("obs reset sweep", result);
      if (result != RESULT_ALIGN && result != RESULT_OBS_RESET) begin
        fail($sformatf("obs reset %0d cycles from dac_valid rising: RESULT %0d", offset, result));
      end
      expect_status(DONE_OUTSTANDING, 32'h0, "done after obs reset");
      start_armed_check("start after the swept obs reset");
      frame = (frame + 1) % 4;
    end

    // core reset swept over the same crossings
    for (int k = 0; k < 24; k++) begin
      int offset;
      offset = (k < 12) ? k - 14 : OBS_DELAY_SETTING + 112 + 2 * (k - 12);
      sent = u_enc.accepted;
      clear_sticky();
      command(START);
      send_frame(frame);
      while (u_enc.accepted == sent) begin
        @(posedge core_clk);
      end
      accepted_cycle = u_dac.cycle;
      while (u_dac.cycle < accepted_cycle + word_to_dac + offset) begin
        @(posedge core_clk);
      end
      reset_core(core_reset_length);
      slots_clear();
      slot_add(frame, -1, -1, 1'b1, 1'b1);
      expect_slots(400, 20000, "frame across a core reset");
      expect_status(32'hFFFFFFFF, 32'h0, "STATUS after a core reset in a run");
      write_register(CTRL, ctrl_value(0, 1'b0, 1'b0));
      start_armed_check("start after the swept core reset");
      write_register(STEP, 32'h0000_FF0C);
      write_register(OBS_DELAY, OBS_DELAY_SETTING);
      frame = (frame + 1) % 4;
    end

    // one reset asserted a few core cycles after the other is released; the crossing must reopen and carry a run
    for (int order = 0; order < 2; order++) begin
      for (int k = 0; k < 8; k++) begin
        string label;
        label = $sformatf("%s reset %0d core cycles after the %s reset", order == 0 ? "obs" : "core", k,
                          order == 0 ? "core" : "obs");
        if (order == 0) begin
          reset_core(core_reset_length);
          core_cycles(k);
          reset_obs(4);
        end else begin
          reset_obs(4);
          core_cycles(k);
          reset_core(core_reset_length);
        end
        core_cycles(40);
        write_register(CTRL, ctrl_value(0, 1'b0, 1'b0));
        write_register(STEP, 32'h0000_FF0C);
        write_register(OBS_DELAY, OBS_DELAY_SETTING);
        capture_run(frame, label, result);
        if (result != RESULT_ALIGN) begin
          fail($sformatf("%s: RESULT %0d, expected %0d", label, result, RESULT_ALIGN));
        end
        expect_status(DONE_OUTSTANDING | RUN_BUSY, 32'h0, label);
        frame = (frame + 1) % 4;
      end
    end
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    int handshake;
    int lead;

    load_case("reset_all", 1'b0, 1'b0);

    // random traffic, then every reset in a random order at a random time
    write_register(OBS_DELAY, 32'h155);
    for (int f = 0; f < 3; f++) begin
      send_frame(f);
    end
    lead = random_range(0, 900);
    note($sformatf("resets %0d core cycles into the traffic", lead));
    core_cycles(lead);
    fork
      cfg_access(1'b0, STATUS, '0, value, 1'b0);
      begin
        cfg_cycles(random_range(0, 2));
        fork
          begin
            core_cycles(random_range(0, 20));
            reset_core(core_reset_length + random_range(0, 3));
          end
          begin
            core_cycles(random_range(0, 20));
            reset_obs(4 + random_range(0, 3));
          end
          begin
            core_cycles(random_range(0, 20));
            reset_enc(4 + random_range(0, 2));
          end
          begin
            core_cycles(random_range(0, 20));
            reset_cfg(4 + random_range(0, 1));
          end
        join
      end
    join
    note("all resets released");
    wait_quiet(40, 4000);
    next_run = u_dac.runs;
    expect_register(CTRL, 32'hFFFFFFFF, 32'h1, "CTRL after all resets");
    expect_register(OBS_DELAY, 32'hFFFFFFFF, 32'h0, "OBS_DELAY after all resets");
    expect_status(32'hFFFFFFFF, 32'h0, "STATUS after all resets");
    send_frame(3);
    expect_run(3, 1, 4000, "frame after all resets");

    // every reset together at its minimum length, with traffic and an access in the first cycle after
    note("joint reset");
    send_frame(0);
    wait_rise(4000, "traffic before the joint reset");
    core_cycles(50);
    fork
      reset_core(core_reset_length);
      reset_obs(4);
      reset_enc(4);
      reset_cfg(4);
    join
    fork
      send_frame(1);
      begin
        @(negedge cfg_clk);
        read_register(ID, value);
        if (value != ID_VALUE) begin
          fail($sformatf("first access after the joint reset reads %h", value));
        end
      end
    join
    slots_clear();
    slot_add(0, -1, -1, 1'b0, 1'b1);
    slot_add(1, -1, -1, 1'b0, 1'b0);
    expect_slots(400, 20000, "joint reset");

    // cfg reset alone over a register access, core registers kept
    note("cfg reset sweep");
    write_register(OBS_DELAY, 32'h2AA);
    cfg_handshake_cycles(handshake);
    for (int k = 0; k < handshake / 10 + 2; k++) begin
      fork
        begin
          cfg_access(1'b0, ID, '0, value, 1'b0);
          if (value != ID_VALUE) begin
            fail($sformatf("read of ID across a cfg reset %0d cycles in returns %h", k, value));
          end
        end
        begin
          @(posedge cfg_req);
          cfg_cycles(k);
          reset_cfg(4);
        end
      join
      expect_register(OBS_DELAY, 32'hFFFFFFFF, 32'h2AA, "OBS_DELAY kept over a cfg reset");
    end

    // enc and obs alone while traffic runs
    send_frame(2);
    wait_rise(4000, "traffic before the obs reset");
    reset_obs(4);
    expect_run(2, 1, 4000, "frame across an obs reset");
    send_frame(3);
    expect_run(3, 1, 4000, "frame after an obs reset");

    // one reset asserted a few core cycles after the other is released, on the FIFO and on the register port
    for (int order = 0; order < 4; order++) begin
      for (int k = 0; k < 8; k++) begin
        string label;
        string first;
        string second;
        first = order == 0 || order == 2 ? "core" : (order == 1 ? "enc" : "cfg");
        second = order == 1 || order == 3 ? "core" : (order == 0 ? "enc" : "cfg");
        label = $sformatf("%s reset %0d core cycles after the %s reset", second, k, first);
        case (order)
          0: begin
            reset_core(core_reset_length);
            core_cycles(k);
            reset_enc(4);
          end
          1: begin
            reset_enc(4);
            core_cycles(k);
            reset_core(core_reset_length);
          end
          2: begin
            reset_core(core_reset_length);
            core_cycles(k);
            reset_cfg(4);
          end
          default: begin
            reset_cfg(4);
            core_cycles(k);
            reset_core(core_reset_length);
          end
        endcase
        if (order < 2) begin
          enc_reopen_check(label);
          send_frame(k % 4);
          expect_run(k % 4, 1, 4000, label);
        end else begin
          cfg_cycles(16);
          expect_register(ID, 32'hFFFFFFFF, ID_VALUE, label);
        end
      end
    end
  endtask

  // scan mode: every domain on scan_clk, each reset port passed straight through
  localparam int SCAN_HELD_CYCLES = 40;
  localparam int SCAN_RESET_CYCLES = 4;
  localparam int SCAN_FRAME = 1;

  // in core_clk cycles, which run about ten times as fast as scan_clk
  localparam int SCAN_FRAME_WAIT = 40000;

  // a reset's crossings reopen within 16 cycles after its release, then the access bound applies
  localparam int SCAN_ACCESS_BOUND = 16 + BOUND_CFG_CYCLES;

  task automatic scan_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                             output logic [31:0] read_data);
    int cycles;

    @(negedge scan_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge scan_clk);
      cycles++;
    end while (!cfg_ack && cycles < SCAN_ACCESS_BOUND);
    read_data = cfg_rdata;
    if (!cfg_ack) begin
      fail($sformatf("scan mode: no cfg_ack within %0d scan cycles for 0x%03h", SCAN_ACCESS_BOUND, address));
    end

    @(negedge scan_clk);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge scan_clk);
      cycles++;
    end while (cfg_ack && cycles < SCAN_ACCESS_BOUND);
    if (cfg_ack) begin
      fail($sformatf("scan mode: cfg_ack stuck high after 0x%03h", address));
    end
  endtask

  task automatic scan_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    scan_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("scan mode, %s: register 0x%03h reads %h, expected %h", label, address, value, expected));
    end
  endtask

  task automatic test_scan_resets();
    logic [31:0] ignored;
    bit acknowledged;
    bit ready_seen;
    int cycles;

    // all resets asserted before the clocks switch over
    note("scan mode");
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    enc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_events++;
    u_enc.flush();
    cfg_cycles(6);
    scan_mode = 1'b1;
    scan_running = 1'b1;

    // a request held while every reset port is low is not answered
    @(negedge scan_clk);
    cfg_we = 1'b0;
    cfg_addr = ID;
    cfg_req = 1'b1;
    acknowledged = 1'b0;
    ready_seen = 1'b0;
    repeat (SCAN_HELD_CYCLES) begin
      @(posedge scan_clk);
      acknowledged |= cfg_ack;
      ready_seen |= enc_tready;
    end
    if (acknowledged) begin
      fail("scan mode: cfg_ack with every reset port low");
    end
    if (ready_seen) begin
      fail("scan mode: enc_tready with every reset port low");
    end

    // released, the held request is served
    @(negedge scan_clk);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    enc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles = 0;
    do begin
      @(posedge scan_clk);
      cycles++;
      ready_seen |= enc_tready;
    end while (!cfg_ack && cycles < SCAN_ACCESS_BOUND);
    if (!cfg_ack) begin
      fail($sformatf("scan mode: request held over the release not answered within %0d scan cycles", SCAN_ACCESS_BOUND));
    end else if (cfg_rdata != ID_VALUE) begin
      fail($sformatf("scan mode: ID reads %h", cfg_rdata));
    end
    @(negedge scan_clk);
    cfg_req = 1'b0;
    repeat (SCAN_ACCESS_BOUND) begin
      @(posedge scan_clk);
      ready_seen |= enc_tready;
    end
    if (cfg_ack) begin
      fail("scan mode: cfg_ack stuck high after the first access");
    end
    if (!ready_seen) begin
      fail("scan mode: enc_tready stayed low after every reset port rose");
    end

    // a reset of cfg alone keeps the core registers, one of core restores them
    scan_access(1'b1, CTRL, 32'h1E, ignored);
    scan_access(1'b1, NORM, 32'h0123_4567, ignored);
    scan_expect(CTRL, 32'h1E, "CTRL written");
    @(negedge scan_clk);
    cfg_rst_n = 1'b0;
    reset_events++;
    repeat (SCAN_RESET_CYCLES) @(posedge scan_clk);
    @(negedge scan_clk);
    cfg_rst_n = 1'b1;
    scan_expect(NORM, 32'h0123_4567, "NORM after a cfg reset");
    scan_expect(CTRL, 32'h1E, "CTRL after a cfg reset");
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    reset_events++;
    repeat (SCAN_RESET_CYCLES) @(posedge scan_clk);
    @(negedge scan_clk);
    core_rst_n = 1'b1;
    scan_expect(CTRL, 32'h1, "CTRL after a core reset");
    scan_expect(NORM, 32'h1000, "NORM after a core reset");

    // a frame through every lane on scan_clk
    next_run = u_dac.runs;
    send_frame(SCAN_FRAME);
    expect_run(SCAN_FRAME, 1, SCAN_FRAME_WAIT, "frame in scan mode");

    // back to the functional clocks under reset
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    enc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    @(negedge scan_clk);
    scan_running = 1'b0;
    #1.0;
    scan_mode = 1'b0;
    reset_everything();
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID after scan mode");
    expect_register(CTRL, 32'hFFFFFFFF, 32'h1, "CTRL after scan mode");
  endtask

  // enc_tready must rise within 16 enc cycles of the later release
  task automatic enc_reopen_check(input string label);
    int waited;
    waited = 0;
    while (!enc_tready && waited < 16) begin
      @(posedge enc_clk);
      waited++;
    end
    if (!enc_tready) begin
      fail($sformatf("%s: enc_tready still low 16 enc cycles after the later release", label));
    end
  endtask


  initial begin
    #0.002;
    reset_everything();
    bench_ready = 1'b1;
    note($sformatf("seed %0d", seed));
    case (test_name)
      "regmap": test_regmap();
      "workload": test_workload();
      "bypass": test_bypass();
      "adapt": test_adapt();
      "refusals": test_refusals();
      "owned": test_owned();
      "obs_gap": test_obs_gap();
      "reset_enc": test_reset_enc();
      "reset_core": test_reset_core();
      "reset_obs": test_reset_obs();
      "reset_all": test_reset_all();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
