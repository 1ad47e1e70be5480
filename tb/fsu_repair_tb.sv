module fsu_repair_tb;

  localparam int MEMORIES = 39;
  localparam int MBIST_LIMIT = 20000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_MBIST_CTRL = 8'h02;
  localparam logic [7:0] REG_MBIST_FAIL0 = 8'h03;
  localparam logic [7:0] REG_MBIST_FAIL1 = 8'h04;
  localparam logic [7:0] REG_ERR_STATUS = 8'h10;
  localparam logic [7:0] REG_CLAMP_COUNT = 8'h11;
  localparam logic [7:0] REG_CORE_STATE = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h4653_5501;
  localparam logic [31:0] CORE_STATE_IDLE = 32'h0000_0024;

  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // ports, with the resets falling at time 0 so that asynchronous clears see an edge
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [63:0] smp_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [15:0] fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic feat_valid;
  logic feat_ready = 1'b0;
  logic [223:0] feat_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  fsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // verdict
  int errors = 0;
  int checks = 0;
  string first_error = "";
  string test_name = "";
  longint watchdog_limit = 400000;
  bit finished = 1'b0;
  event never;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 20)
      $display("[%0.3f ns] mismatch: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    if (finished)
      @(never);
    finished = 1'b1;
    $display("%s: %0d checks, %0d errors, %0d clk cycles", test_name, checks, errors, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: no check was made");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish(0);
    @(never);
  endtask

  task automatic stop_run(string message);
    fail(message);
    finish_run();
  endtask

  int unsigned random_state = 32'h5A17_C3E1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // clocks, with the first edges of the power-up case (clk at 0.5 ns, reg_clk at 9.6 ns)
  real clk_period = 0.943;
  real reg_period = 10.0;
  real tck_period = 20.0;
  bit tck_running = 1'b1;

  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.472;
      clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    #9.6;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // tap_tck stops low, at the end of a period, while tck_running is 0
  initial begin
    #6.19;
    forever begin
      if (!tck_running)
        wait (tck_running);
      tap_tck = 1'b1;
      #(tck_period / 2.0);
      tap_tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_limit)
        stop_run($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_period * 0.6);
  endtask

  task automatic clk_align();
    @(posedge clk);
    #(clk_period * 0.6);
  endtask

  // traffic, stepped a quarter period after every clk edge. Ready is registered, so the value seen
  // then is the one at the next edge.
  logic [63:0] sample_queue [$];
  logic [143:0] fill_queue [$];
  logic [223:0] feature_queue [$];
  bit sample_pending = 1'b0;
  logic [63:0] sample_current = '0;
  bit fill_pending = 1'b0;
  logic [143:0] fill_current = '0;
  bit sink_ready = 1'b1;
  int samples_accepted = 0;

  // MBIST runs seen as closures of both ports
  int closed_streak = 0;
  int runs_seen = 0;
  int last_closure = 0;

  task automatic engine_step();
    bit sample_ready_seen;
    bit fill_ready_seen;
    bit closed;
    sample_ready_seen = smp_ready;
    fill_ready_seen = fill_ready;

    if (feat_valid && sink_ready) begin
      feature_queue.push_back(feat_data);
    end
    feat_ready = sink_ready;

    closed = rst_n && !sample_ready_seen && !fill_ready_seen;
    if (closed) begin
      closed_streak++;
    end else begin
      if (closed_streak > 5000) begin
        runs_seen++;
        last_closure = closed_streak;
      end
      closed_streak = 0;
    end

    if (!sample_pending && sample_queue.size() > 0) begin
      sample_current = sample_queue.pop_front();
      sample_pending = 1'b1;
    end
    smp_valid = sample_pending;
    smp_data = sample_pending ? sample_current : {random_word(), random_word()};
    if (sample_pending && sample_ready_seen) begin
      sample_pending = 1'b0;
      samples_accepted++;
    end

    if (!fill_pending && fill_queue.size() > 0) begin
      fill_current = fill_queue.pop_front();
      fill_pending = 1'b1;
    end
    fill_valid = fill_pending;
    fill_addr = fill_pending ? fill_current[143:128] : 16'(random_word());
    fill_data = fill_pending ? fill_current[127:0] : {random_word(), random_word(), random_word(), random_word()};
    if (fill_pending && fill_ready_seen)
      fill_pending = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      engine_step();
    end
  end

  task automatic wait_fills_taken(string what);
    longint deadline;
    deadline = cycle + 20000 + 4 * longint'(fill_queue.size());
    while (fill_queue.size() > 0 || fill_pending) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: fill beats not taken, %0d left", what, fill_queue.size()));
    end
  endtask

  task automatic wait_features(int count, string what);
    longint deadline;
    deadline = cycle + 20000;
    while (feature_queue.size() < count) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: %0d of %0d features after 20000 cycles", what, feature_queue.size(), count));
    end
  endtask

  task automatic wait_ports_closed(longint limit, string what);
    longint deadline;
    int runs;
    deadline = cycle + limit;
    runs = runs_seen;
    while (closed_streak < 4 && runs_seen == runs) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: the ports did not close for an MBIST run within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_run_end(string what);
    int runs;
    longint deadline;
    runs = runs_seen;
    deadline = cycle + MBIST_LIMIT + 2000;
    while (runs_seen == runs) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: no MBIST run ended within %0d cycles", what, MBIST_LIMIT + 2000));
    end
    check(last_closure >= 10240 && last_closure <= MBIST_LIMIT, $sformatf("%s: ports closed %0d cycles", what,
                                                                         last_closure));
  endtask

  // no run may start: both ports stay ready in every cycle
  task automatic expect_ports_open(int cycles, string what);
    int closed;
    closed = 0;
    repeat (cycles) begin
      @(posedge clk);
      #(clk_period * 0.3);
      closed += int'(!smp_ready || !fill_ready);
    end
    #(clk_period * 0.3);
    check(closed == 0, $sformatf("%s: ports closed in %0d of %0d cycles, so an MBIST run started", what, closed,
                                 cycles));
  endtask

  // register port, driven and sampled 3 ns after reg_clk rises by one process for every access
  bit ack_watch = 1'b0;

  always @(posedge reg_ack) begin
    if (ack_watch) begin
      checks++;
      if (!reg_req)
        fail($sformatf("reg_ack rose with no request (address %h)", reg_addr));
    end
  end

  // a new request must not find the acknowledge of an earlier one
  task automatic raise_request(bit write, logic [7:0] address, logic [31:0] data, string what);
    check(!reg_ack, $sformatf("%s: reg_ack high before the request rose", what));
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    #0.1;
    check(!reg_ack, $sformatf("%s: reg_ack high as the request rose, before any reg_clk edge", what));
  endtask

  bit reg_busy = 1'b0;
  bit reg_job = 1'b0;
  bit reg_job_write = 1'b0;
  logic [7:0] reg_job_address = '0;
  logic [31:0] reg_job_data = '0;
  logic [31:0] reg_job_result = '0;

  initial begin
    int waited;
    forever begin
      wait (reg_job);
      @(posedge reg_clk);
      #3.0;
      raise_request(reg_job_write, reg_job_address, reg_job_data, $sformatf("register %h", reg_job_address));
      waited = 0;
      do begin
        @(posedge reg_clk);
        #3.0;
        waited++;
        if (waited > 200)
          stop_run($sformatf("register %h: no reg_ack after %0d reg_clk cycles", reg_job_address, waited));
      end while (!reg_ack);
      reg_job_result = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #3.0;
        waited++;
        if (waited > 200)
          stop_run($sformatf("register %h: reg_ack still high after reg_req fell", reg_job_address));
      end while (reg_ack);
      reg_job = 1'b0;
    end
  end

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data_in, output logic [31:0] data_out);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    reg_job_write = write;
    reg_job_address = address;
    reg_job_data = data_in;
    reg_job = 1'b1;
    wait (!reg_job);
    data_out = reg_job_result;
    reg_busy = 1'b0;
    clk_align();
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data == value, $sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // TAP, driven a tenth of a period after tap_tck falls and read a tenth before it rises, by one process
  // for every scan from Run-Test/Idle back to Run-Test/Idle
  int tap_job = 0;
  int tap_job_length = 0;
  logic [63:0] tap_job_in = '0;
  logic [63:0] tap_job_out = '0;

  task automatic tap_clock(bit tms, bit tdi, output bit tdo);
    real period;
    @(negedge tap_tck);
    period = tck_period;
    #(period * 0.1);
    tap_tms = tms;
    tap_tdi = tdi;
    #(period * 0.3);
    tdo = tap_tdo;
  endtask

  initial begin
    bit tdo;
    forever begin
      wait (tap_job != 0);
      tap_job_out = '0;
      tap_clock(1'b1, 1'b0, tdo);
      if (tap_job == 1)
        tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < tap_job_length; i++) begin
        tap_clock(i == tap_job_length - 1, tap_job_in[i], tdo);
        tap_job_out[i] = tdo;
      end
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_job = 0;
    end
  end

  task automatic tap_load_ir(logic [3:0] instruction);
    tap_job_length = 4;
    tap_job_in = {60'd0, instruction};
    tap_job = 1;
    wait (tap_job == 0);
    check(tap_job_out[3:0] == 4'b0001, $sformatf("instruction register captured %b", tap_job_out[3:0]));
    clk_align();
  endtask

  task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_job_length = length;
    tap_job_in = data_in;
    tap_job = 2;
    wait (tap_job == 0);
    data_out = tap_job_out;
    clk_align();
  endtask

  task automatic tap_idle(int periods);
    bit tdo;
    repeat (periods)
      tap_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_status(output logic [47:0] status);
    logic [63:0] data;
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(48, 64'h0, data);
    status = data[47:0];
  endtask

  // every reset from time 0 for 100 ns
  task automatic power_on();
    #100.0;
    fork
      begin
        @(negedge tap_tck);
        #4.0;
        tap_trst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        #5.0;
        reg_rst_n = 1'b1;
      end
      begin
        @(posedge clk);
        #(clk_period * 0.6);
        rst_n = 1'b1;
      end
    join
    tap_idle(1);
    wait_cycles(8);
  endtask

  // register port reset with a read of CORE_STATE held through it. The requester lowers reg_req a
  // given time after the release and makes its next access a given time later, once reg_ack is low.
  // A phase of 3.5 ns puts the release 0.5 ns before a reg_clk edge, so that the held read is taken
  // again as early as the synchronizer allows.
  int reserve_iteration = 0;

  task automatic reserve_case(int spacing, bit write_next, real gap, real phase);
    string what;
    int waited;
    int errors_before;
    bit served;
    string outcome;
    logic [31:0] value;
    what = $sformatf("release to fall %0d ns, phase %0.1f ns, next access after %0.0f ns", spacing, phase, gap);
    if (write_next)
      what = {what, " writes"};
    else
      what = {what, " reads"};
    errors_before = errors;
    reserve_iteration++;
    value = {16'h5A5A, 8'(spacing), 8'(reserve_iteration)};

    // the held read
    @(posedge reg_clk);
    #3.0;
    raise_request(1'b0, REG_CORE_STATE, 32'h0, {what, ", held read"});
    waited = 0;
    do begin
      @(posedge reg_clk);
      #3.0;
      waited++;
      if (waited > 50)
        stop_run($sformatf("%s: the held read got no reg_ack", what));
    end while (!reg_ack);
    check(reg_rdata == CORE_STATE_IDLE, $sformatf("%s: CORE_STATE reads %h before the reset", what, reg_rdata));

    // reset of 83 ns with reg_req still high
    #(phase);
    reg_rst_n = 1'b0;
    #82.0;
    check(!reg_ack, $sformatf("%s: reg_ack high during reg_rst_n", what));
    #1.0;
    reg_rst_n = 1'b1;
    #(spacing);

    // an acknowledge seen before the fall belongs to the held read
    served = reg_ack;
    if (served)
      check(reg_rdata == CORE_STATE_IDLE, $sformatf("%s: the held read was served with %h", what, reg_rdata));
    reg_req = 1'b0;
    #(gap);
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #3.0;
      waited++;
      if (waited > 50)
        stop_run($sformatf("%s: reg_ack still high after the held request fell", what));
    end

    // the next access, raised off the reg_clk grid as the requester chooses
    raise_request(write_next, write_next ? REG_SCRATCH : REG_ID, value, {what, ", next access"});
    waited = 0;
    do begin
      @(posedge reg_clk);
      #3.0;
      waited++;
      if (waited > 50)
        stop_run($sformatf("%s: the next access got no reg_ack", what));
    end while (!reg_ack);
    if (!write_next)
      check(reg_rdata == ID_VALUE, $sformatf("%s: ID reads %h after the reset", what, reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #3.0;
      waited++;
      if (waited > 50)
        stop_run($sformatf("%s: reg_ack still high after the next access", what));
    end while (reg_ack);

    // each access after it gets its own data
    if (write_next)
      reg_expect(REG_SCRATCH, value, {what, ", SCRATCH after the write"});
    reg_expect(REG_ERR_STATUS, 32'h0, {what, ", ERR_STATUS"});
    reg_expect(REG_ID, ID_VALUE, {what, ", ID"});
    reg_write_word(REG_SCRATCH, 32'h0);
    if (served)
      outcome = "held read served";
    else
      outcome = "held read not served";
    if (errors == errors_before)
      outcome = {outcome, ", pass"};
    else
      outcome = {outcome, ", FAIL"};
    $display("%s: %s", what, outcome);
  endtask

  task automatic test_reg_reset_reserve();
    int first;
    int last;
    int step;
    if (!$value$plusargs("first_ns=%d", first))
      first = 18;
    if (!$value$plusargs("last_ns=%d", last))
      last = 80;
    if (!$value$plusargs("step_ns=%d", step))
      step = 1;
    for (int spacing = first; spacing <= last; spacing += step) begin
      reserve_case(spacing, 1'b1, 17.0, 3.5);
      reserve_case(spacing, 1'b0, 17.0, 3.5);
      reserve_case(spacing, 1'b1, 100.0, 3.5);
      reserve_case(spacing, 1'b1, 17.0, real'(random_range(0, 99)) / 10.0);
    end
  endtask

  // run 0 goes first at the rated clocks, so that run 1 tells a reader's own results from the reset value
  task automatic tap_expect_run(int run_number, string what);
    logic [47:0] first;
    logic [47:0] status;
    logic [63:0] data;
    int polls;
    tck_period = 20.0;
    tap_status(first);
    polls = 0;
    while (polls < 8 && !first[0]) begin
      tap_shift_dr(1, 64'h0, data);
      polls++;
      if (data[0])
        break;
    end
    tap_shift_dr(48, 64'h0, data);
    status = data[47:0];
    check(status[0], $sformatf("%s: TAP done 0 after %0d polls (MBIST_STATUS run %0d, fail %h)", what, polls,
                               status[47:40], status[39:1]));
    check(status[47:40] == 8'(run_number), $sformatf("%s: TAP run number %0d, expected %0d", what, status[47:40],
                                                     run_number));
    check(status[39:1] == '0, $sformatf("%s: TAP fail bits %h", what, status[39:1]));
    $display("%s: MBIST_STATUS run %0d done %b at the first scan, done %b after %0d polls", what,
             first[47:40], first[0], status[0], polls);
  endtask

  task automatic reg_expect_run(int run_number, int reads_after_limit, string what);
    logic [31:0] control;
    logic [31:0] low;
    logic [31:0] high;
    int reads_after;
    reads_after = 0;
    forever begin
      reg_read(REG_MBIST_CTRL, control);
      if (control[1])
        break;
      if (runs_seen > run_number)
        reads_after++;
      if (reads_after > reads_after_limit)
        break;
    end
    reg_period = 10.0;
    reg_read(REG_MBIST_FAIL0, low);
    reg_read(REG_MBIST_FAIL1, high);
    check(control[1], $sformatf("%s: MBIST_CTRL %h, done 0 with run %0d, %0d reads after the run ended", what,
                                control, control[15:8], reads_after));
    check(control[15:8] == 8'(run_number), $sformatf("%s: run number %0d, expected %0d", what, control[15:8],
                                                     run_number));
    check({high[6:0], low} == '0, $sformatf("%s: fail bits %h", what, {high[6:0], low}));
    $display("%s: MBIST_CTRL %h", what, control);
  endtask

  task automatic test_slow_reader();
    string reader;
    int period;
    int resume;
    logic [63:0] data;
    string what;
    if (!$value$plusargs("reader=%s", reader))
      reader = "tap";
    if (!$value$plusargs("period_ns=%d", period))
      period = 0;
    if (!$value$plusargs("resume=%d", resume))
      resume = 100;

    if (reader == "reg") begin
      reg_write_word(REG_MBIST_CTRL, 32'h1);
      wait_ports_closed(3000, "run 0");
      wait_run_end("run 0");
      reg_expect_run(0, 8, "run 0 at reg_clk 10 ns");

      what = $sformatf("register port, reg_clk %0d ns", period);
      reg_period = real'(period);
      reg_write_word(REG_MBIST_CTRL, 32'h1);
      wait_ports_closed(3000, what);
      reg_expect_run(1, 3, what);
      return;
    end

    tap_load_ir(IR_MBIST_START);
    tap_shift_dr(1, 64'h1, data);
    wait_ports_closed(3000, "run 0");
    wait_run_end("run 0");
    tap_expect_run(0, "run 0 at tap_tck 20 ns");

    tap_load_ir(IR_MBIST_START);
    if (period == 0) begin
      what = $sformatf("TAP, tap_tck stopped, restarted %0d cycles after the run", resume);
      tap_shift_dr(1, 64'h1, data);
      check(data[0] == 1'b0, $sformatf("%s: a request pending before the start", what));

      // two rising edges in Run-Test/Idle raise the request, then tap_tck stops low
      tap_idle(2);
      @(posedge tap_tck);
      tck_running = 1'b0;
      wait_ports_closed(3000, what);
      wait_run_end(what);
      wait_cycles(resume);
      tck_running = 1'b1;
    end else begin
      what = $sformatf("TAP, tap_tck %0d ns", period);
      tck_period = real'(period);
      tap_shift_dr(1, 64'h1, data);
      check(data[0] == 1'b0, $sformatf("%s: a request pending before the start", what));
      while (runs_seen < 2) begin
        tap_idle(1);
        if (cycle > 4 * MBIST_LIMIT + 100000)
          stop_run($sformatf("%s: no MBIST run ended", what));
      end
      check(last_closure >= 10240 && last_closure <= MBIST_LIMIT, $sformatf("%s: ports closed %0d cycles", what,
                                                                           last_closure));
      // the result transfer completes at the slow rate before the scans
      tap_idle(8);
    end
    tap_expect_run(1, what);
  endtask

  // rst_n ends first by default, after 16 clk edges, then tap_trst_n and reg_rst_n (after 8 reg_clk
  // edges). With +core_last rst_n ends last.
  task automatic test_powerup();
    logic [47:0] status;
    logic [31:0] control;
    logic [31:0] low;
    logic [31:0] high;
    real core_release;
    core_release = $test$plusargs("core_last") ? 120.0 : 15.5;
    fork
      begin
        #(core_release);
        rst_n = 1'b1;
      end
      begin
        #20.5;
        tap_trst_n = 1'b1;
      end
      begin
        #85.0;
        reg_rst_n = 1'b1;
      end
      begin
        wait (rst_n);
        wait_cycles(6);
        expect_ports_open(3000, "after power-up");
      end
    join
    ack_watch = 1'b1;
    tap_idle(1);
    reg_expect(REG_CORE_STATE, CORE_STATE_IDLE, "after power-up");
    reg_expect(REG_MBIST_CTRL, 32'h0, "after power-up, MBIST_CTRL");
    tap_status(status);
    check(status[0] == 1'b0 && status[47:40] == 8'd0, $sformatf("after power-up: MBIST_STATUS done %b, run %0d",
                                                                 status[0], status[47:40]));
    if ($test$plusargs("first_run")) begin
      reg_write_word(REG_MBIST_CTRL, 32'h1);
      wait_ports_closed(3000, "first run");
      wait_run_end("first run");
      for (int reads = 0; reads < 10; reads++) begin
        reg_read(REG_MBIST_CTRL, control);
        if (control[1])
          break;
      end
      reg_read(REG_MBIST_FAIL0, low);
      reg_read(REG_MBIST_FAIL1, high);
      check(control[1] && control[15:8] == 8'd0, $sformatf("first run: MBIST_CTRL %h, expected done and run 0",
                                                             control));
      check({high[6:0], low} == '0, $sformatf("first run: fail bits %h", {high[6:0], low}));
    end
    check(runs_seen == int'($test$plusargs("first_run")), $sformatf("%0d runs seen at the ports", runs_seen));
  endtask

  // Test-Logic-Reset by TMS while a TAP start waits behind samples held at the output
  task automatic test_tlr_withdraw();
    logic [63:0] data;
    bit tdo;
    longint drained;
    sink_ready = 1'b0;
    for (int i = 0; i < 20; i++)
      sample_queue.push_back({16'(i), 16'(random_word()), random_word()});
    while (samples_accepted < 20) begin
      wait_cycles(1);
      if (cycle > 5000)
        stop_run("samples not accepted");
    end
    wait_cycles(50);

    tap_load_ir(IR_MBIST_START);
    tap_shift_dr(1, 64'h1, data);
    check(data[0] == 1'b0, "a request pending before the start");
    tap_idle(3);
    clk_align();
    check(!smp_ready && !fill_ready, "the ports did not close on the TAP's request");

    // five periods with tap_tms high reach Test-Logic-Reset, one low returns to Run-Test/Idle
    repeat (5)
      tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    clk_align();
    wait_cycles(300);
    sink_ready = 1'b1;
    wait_features(20, "drain");
    drained = cycle;
    for (int i = 0; i < 20; i++)
      check(feature_queue[i][15:0] == 16'(i), $sformatf("feature %0d has tag %h", i, feature_queue[i][15:0]));

    // the ports open once the samples have left, and no run follows
    while (!smp_ready || !fill_ready) begin
      wait_cycles(1);
      if (cycle > drained + 200)
        break;
    end
    check(smp_ready && fill_ready, $sformatf("ports still closed %0d cycles after the last feature left",
                                             cycle - drained));
    expect_ports_open(1500, "after Test-Logic-Reset");
    check(runs_seen == 0, $sformatf("%0d MBIST runs seen", runs_seen));
    reg_expect(REG_CORE_STATE, CORE_STATE_IDLE, "after Test-Logic-Reset");
    tap_load_ir(IR_MBIST_START);
    tap_shift_dr(1, 64'h0, data);
    check(data[0] == 1'b0, "after Test-Logic-Reset: the TAP still reports its request pending");

    // the next start from the TAP is served as run 0
    tap_shift_dr(1, 64'h1, data);
    wait_ports_closed(3000, "start after Test-Logic-Reset");
    wait_run_end("start after Test-Logic-Reset");
    tap_expect_run(0, "start after Test-Logic-Reset");
  endtask

  // swaps with unused address bits set must act as the swap 0x8000
  localparam int SWAP_SAMPLES = 24;

  function automatic logic [127:0] random_texel();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [47:0] brick_origins(int x, int y, int z);
    return {8'(z), 8'(y), 8'(z), 8'(x), 8'(y), 8'(x)};
  endfunction

  task automatic load_lines();
    for (int index = 0; index < 768; index++)
      fill_queue.push_back({2'd1, 2'(index / 256), 4'd0, 8'(index % 256), random_texel()});
  endtask

  task automatic load_window();
    for (int index = 0; index < 1536; index++)
      fill_queue.push_back({2'd0, 2'(index / 512), 4'(index / 32 % 16), 3'd0, 5'(index % 32), random_texel()});
  endtask

  task automatic swap_with(logic [15:0] address, logic [47:0] origins);
    wait_fills_taken("before a swap");
    fill_queue.push_back({address, 80'd0, origins});
    wait_fills_taken("swap");
  endtask

  logic [63:0] swap_samples [SWAP_SAMPLES];
  logic [223:0] features_b [SWAP_SAMPLES];
  logic [223:0] features_a [SWAP_SAMPLES];

  task automatic sample_round(output logic [223:0] features [SWAP_SAMPLES]);
    feature_queue.delete();
    for (int i = 0; i < SWAP_SAMPLES; i++)
      sample_queue.push_back(swap_samples[i]);
    wait_features(SWAP_SAMPLES, "sample round");
    wait_cycles(40);
    check(feature_queue.size() == SWAP_SAMPLES, $sformatf("%0d features for %0d samples", feature_queue.size(),
                                                          SWAP_SAMPLES));
    for (int i = 0; i < SWAP_SAMPLES; i++)
      features[i] = feature_queue[i];
  endtask

  task automatic expect_round(logic [15:0] address, logic [223:0] wanted [SWAP_SAMPLES], string buffer);
    logic [223:0] seen [SWAP_SAMPLES];
    int wrong;
    sample_round(seen);
    wrong = 0;
    for (int i = 0; i < SWAP_SAMPLES; i++)
      wrong += int'(seen[i] != wanted[i]);
    check(wrong == 0, $sformatf("swap %h: %0d of %0d samples differ from buffer %s after swap 8000", address, wrong,
                                SWAP_SAMPLES, buffer));
    $display("swap %h: %0d of %0d samples as buffer %s", address, SWAP_SAMPLES - wrong, SWAP_SAMPLES, buffer);
  endtask

  task automatic test_swap_term();
    logic [47:0] origins_b;
    logic [47:0] origins_a;
    int same;
    origins_b = brick_origins(40, 72, 100);
    origins_a = brick_origins(8, 16, 24);
    sink_ready = 1'b1;
    for (int i = 0; i < SWAP_SAMPLES; i++)
      swap_samples[i] = {16'(i), 8'(100 + random_range(0, 13)), 8'(random_word()), 8'(72 + random_range(0, 13)),
                         8'(random_word()), 8'(40 + random_range(0, 29)), 8'(random_word())};

    // buffer B through the plain swap, then buffer A
    load_lines();
    load_window();
    swap_with(16'h8000, origins_b);
    sample_round(features_b);
    load_window();
    swap_with(16'h8000, origins_a);
    sample_round(features_a);
    same = 0;
    for (int i = 0; i < SWAP_SAMPLES; i++)
      same += int'(features_a[i] == features_b[i]);
    check(same == 0, $sformatf("%0d samples read alike from both buffers, so the check is blind", same));

    // unused bits 13:0 set
    swap_with(16'hB000, origins_b);
    expect_round(16'hB000, features_b, "B");
    swap_with(16'hAFFF, origins_a);
    expect_round(16'hAFFF, features_a, "A");
    swap_with(16'hBFFF, origins_b);
    expect_round(16'hBFFF, features_b, "B");
    swap_with(16'h9555, origins_a);
    expect_round(16'h9555, features_a, "A");

    // every sample clamps against the origins of buffer A and none against those of B
    reg_expect(REG_ERR_STATUS, 32'h1, "after the swaps, ERR_STATUS");
    reg_expect(REG_CLAMP_COUNT, 32'(3 * SWAP_SAMPLES), "after the swaps, CLAMP_COUNT");
  endtask

  initial begin
    int seed;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h5A17_C3E1;
    if (random_state == 0)
      random_state = 32'h5A17_C3E1;
    void'($value$plusargs("cycles=%d", watchdog_limit));
    $display("test %s", test_name);
    if (test_name == "powerup") begin
      test_powerup();
    end else begin
      power_on();
      ack_watch = 1'b1;
      if (test_name == "reg_reset_reserve")
        test_reg_reset_reserve();
      else if (test_name == "slow_reader")
        test_slow_reader();
      else if (test_name == "tlr_withdraw")
        test_tlr_withdraw();
      else if (test_name == "swap_term")
        test_swap_term();
      else
        stop_run({"unknown test '", test_name, "'"});
    end
    finish_run();
  end

endmodule
