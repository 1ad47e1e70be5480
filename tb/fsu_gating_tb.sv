module fsu_gating_tb;

  localparam int MEMORIES = 39;
  localparam int MBIST_LIMIT = 20000;
  localparam int MAX_EVENTS = 1 << 15;
  localparam int MAX_SAMPLES = 1 << 14;

  localparam logic [7:0] REG_MBIST_CTRL = 8'h02;
  localparam logic [7:0] REG_MBIST_FAIL0 = 8'h03;
  localparam logic [7:0] REG_MBIST_FAIL1 = 8'h04;
  localparam logic [7:0] REG_ERR_STATUS = 8'h10;
  localparam logic [7:0] REG_CLAMP_COUNT = 8'h11;
  localparam logic [7:0] REG_CORE_STATE = 8'h12;

  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam int READER_REG = 0;
  localparam int READER_TAP = 1;
  localparam int READER_BOTH = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b0;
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

  // verdict
  int errors = 0;
  int checks = 0;
  string first_error = "";
  string test_name = "";
  longint watchdog_limit = 100000;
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
    $display("%s: %0d checks, %0d errors", test_name, checks, errors);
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

  // random numbers, own generator so that a run repeats on any simulator
  int unsigned random_state = 32'h1F12_3BB5;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // clocks
  real clk_period = 0.943;
  real clk_high = 0.472;
  real clk_low = 0.471;
  real reg_period = 10.0;
  real tck_period = 20.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    clk_low = $floor(clk_period * 500.0) / 1000.0;
    clk_high = clk_period - clk_low;
    #1.211;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    #4.37;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    #6.19;
    forever begin
      tap_tck = 1'b1;
      #(tck_period / 2.0);
      tap_tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  longint cycle = 0;
  int release_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 1000000)
      release_edges <= release_edges + 1;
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

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      wait_cycles(1);
  endtask

  task automatic clk_align();
    @(posedge clk);
    #(clk_period * 0.6);
  endtask

  // reference model, ported from model/fsu_model.py. Its loop bounds are variables, so that they
  // are not unrolled at every call.
  int term_count = 3;
  int component_count = 16;
  int line_count = 256;
  int window_count = 1024;
  logic [127:0] model_plane [3][2][16][32];
  logic [127:0] model_line [3][256];
  int model_current = 0;
  logic [7:0] model_column_origin [3];
  logic [7:0] model_row_origin [3];
  logic [127:0] model_even = '0;
  int model_clamps = 0;
  logic [2:0] model_errors = '0;
  bit model_clamped = 1'b0;

  function automatic void model_reset();
    model_current = 0;
    for (int t = 0; t < term_count; t++) begin
      model_column_origin[t] = 8'd0;
      model_row_origin[t] = 8'd0;
    end
    model_even = '0;
    model_clamps = 0;
    model_errors = '0;
  endfunction

  function automatic void model_fill_memories(logic [7:0] value);
    for (int t = 0; t < term_count; t++) begin
      for (int index = 0; index < line_count; index++)
        model_line[t][index] = {16{value}};
      for (int index = 0; index < window_count; index++)
        model_plane[t][index / 512][index / 32 % 16][index % 32] = {16{value}};
    end
  endfunction

  function automatic void model_fill(logic [15:0] address, logic [127:0] data);
    logic [1:0] command;
    logic [1:0] term;
    int row;
    int column;
    command = address[15:14];
    term = address[13:12];
    if (command == 2'd3 || (command != 2'd2 && term == 2'd3)) begin
      model_errors[2] = 1'b1;
      return;
    end
    if (command == 2'd2) begin
      model_current ^= 1;
      for (int t = 0; t < term_count; t++) begin
        model_column_origin[t] = data[16 * t +: 8];
        model_row_origin[t] = data[16 * t + 8 +: 8];
      end
      return;
    end
    if (!address[0]) begin
      model_even = data;
      return;
    end
    if (command == 2'd0) begin
      row = int'(address[11:8]);
      column = 2 * int'(address[4:1]);
      model_plane[term][model_current ^ 1][row][column] = model_even;
      model_plane[term][model_current ^ 1][row][column + 1] = data;
    end else begin
      column = 2 * int'(address[7:1]);
      model_line[term][column] = model_even;
      model_line[term][column + 1] = data;
    end
  endfunction

  function automatic void model_decode(logic [15:0] coordinate, logic [7:0] origin, int limit, output int first,
                                       output int fraction, output bit error);
    int whole;
    whole = int'(coordinate[15:8]);
    if (whole < int'(origin)) begin
      first = 0;
      fraction = 0;
      error = 1'b1;
    end else if (whole - int'(origin) <= limit) begin
      first = whole - int'(origin);
      fraction = int'(coordinate[7:0]);
      error = 1'b0;
    end else begin
      first = limit;
      fraction = 255;
      error = 1'b1;
    end
  endfunction

  function automatic longint model_component(logic [127:0] texel, int k);
    return longint'($signed(texel[8 * k +: 8]));
  endfunction

  // terms 0 to 2 read (column, row, line) from (x, y, z), (x, z, y) and (y, z, x)
  function automatic logic [223:0] model_sample(logic [63:0] word);
    logic [15:0] axis [3];
    logic [223:0] result;
    longint total [16];
    longint value [16];
    longint h0;
    longint h1;
    longint vertical;
    longint plane;
    longint line;
    longint density;
    int column;
    int fc;
    int row;
    int fr;
    int texel;
    int fl;
    bit column_error;
    bit row_error;
    for (int a = 0; a < term_count; a++)
      axis[a] = word[16 * a +: 16];
    for (int k = 0; k < component_count; k++)
      total[k] = 0;
    model_clamped = 1'b0;
    for (int t = 0; t < term_count; t++) begin
      model_decode(axis[t == 2 ? 1 : 0], model_column_origin[t], 30, column, fc, column_error);
      model_decode(axis[t == 0 ? 1 : 2], model_row_origin[t], 14, row, fr, row_error);
      texel = int'(axis[2 - t][15:8]);
      fl = int'(axis[2 - t][7:0]);
      if (texel == 255) begin
        texel = 254;
        fl = 255;
        model_clamped = 1'b1;
      end
      model_clamped |= column_error | row_error;
      for (int k = 0; k < component_count; k++) begin
        h0 = model_component(model_plane[t][model_current][row][column], k) * (256 - fc) +
             model_component(model_plane[t][model_current][row][column + 1], k) * fc;
        h1 = model_component(model_plane[t][model_current][row + 1][column], k) * (256 - fc) +
             model_component(model_plane[t][model_current][row + 1][column + 1], k) * fc;
        vertical = h0 * (256 - fr) + h1 * fr;
        plane = (vertical + 128) >>> 8;
        line = model_component(model_line[t][texel], k) * (256 - fl) + model_component(model_line[t][texel + 1], k) * fl;
        total[k] += plane * line;
      end
    end
    for (int k = 0; k < component_count; k++) begin
      value[k] = (total[k] + 32768) >>> 16;
      if (value[k] > 32767)
        value[k] = 32767;
      if (value[k] < -32768)
        value[k] = -32768;
    end
    density = value[0] + value[1] + value[2] + value[3];
    if (density < 0)
      density = 0;
    if (density > 65535)
      density = 65535;
    result[15:0] = word[63:48];
    result[31:16] = 16'(density);
    for (int k = 4; k < component_count; k++)
      result[16 * k - 32 +: 16] = 16'(value[k]);
    if (model_clamped) begin
      if (model_clamps < 65535)
        model_clamps++;
      model_errors[0] = 1'b1;
    end
    return result;
  endfunction

  function automatic string describe(logic [223:0] seen, logic [223:0] wanted);
    string text;
    text = $sformatf("tag %h", wanted[15:0]);
    if (seen[15:0] !== wanted[15:0])
      text = {text, $sformatf(" arrived as tag %h", seen[15:0])};
    if (seen[31:16] !== wanted[31:16])
      text = {text, $sformatf(" density %h, expected %h", seen[31:16], wanted[31:16])};
    for (int k = 0; k < 12; k++)
      if (seen[32 + 16 * k +: 16] !== wanted[32 + 16 * k +: 16]) begin
        text = {text, $sformatf(" feature %0d %h, expected %h", k, seen[32 + 16 * k +: 16], wanted[32 + 16 * k +: 16])};
        break;
      end
    return text;
  endfunction

  // traffic engine, stepped a quarter period after every clk edge
  logic [63:0] sample_queue [$];
  logic [223:0] wanted_queue [$];
  logic [143:0] fill_queue [$];
  logic [223:0] board [$];
  string board_note [$];
  string sample_note [$];
  bit sample_pending = 1'b0;
  logic [63:0] sample_current = '0;
  logic [223:0] sample_wanted = '0;
  string sample_current_note = "";
  bit fill_pending = 1'b0;
  logic [143:0] fill_current = '0;
  int sink_percent = 100;
  bit sink_hold = 1'b0;
  int sink_long_per10k = 0;
  int sink_drop_left = 0;
  bit ignore_features = 1'b0;
  int tag_counter = 0;
  int samples_accepted = 0;
  int fills_accepted = 0;
  int features_seen = 0;
  longint last_fill_cycle = 0;
  bit previous_valid = 1'b0;
  bit previous_take = 1'b0;
  logic [223:0] previous_data = '0;

  // MBIST runs seen as long closures of an idle sample port
  int closed_streak = 0;
  longint closed_since = 0;
  int runs_seen = 0;
  int last_closure = 0;

  function automatic bit sink_decide();
    if (sink_hold)
      return 1'b0;
    if (sink_drop_left > 0) begin
      sink_drop_left--;
      return 1'b0;
    end
    if (sink_long_per10k > 0 && int'(random_word() % 10000) < sink_long_per10k) begin
      sink_drop_left = random_range(50, 400);
      return 1'b0;
    end
    return sink_percent >= 100 || random_percent(sink_percent);
  endfunction

  task automatic engine_step();
    logic sample_ready_seen;
    logic fill_ready_seen;
    logic valid_seen;
    logic [223:0] data_seen;
    logic [223:0] wanted;
    bit take;
    sample_ready_seen = smp_ready;
    fill_ready_seen = fill_ready;
    valid_seen = feat_valid;
    data_seen = feat_data;

    if (!ignore_features && rst_n && previous_valid && !previous_take) begin
      if (!valid_seen)
        fail($sformatf("feat_valid fell without a transfer (tag %h)", previous_data[15:0]));
      else if (data_seen !== previous_data)
        fail($sformatf("feat_data changed from tag %h to %h while feat_ready was low", previous_data[15:0],
                       data_seen[15:0]));
    end
    take = sink_decide();
    feat_ready = take;
    if (valid_seen && take && !ignore_features) begin
      features_seen++;
      if (board.size() == 0) begin
        fail($sformatf("feature with tag %h and no sample outstanding", data_seen[15:0]));
      end else begin
        string note;
        wanted = board.pop_front();
        note = board_note.pop_front();
        checks++;
        if (data_seen !== wanted)
          fail($sformatf("%s: %s", note, describe(data_seen, wanted)));
      end
    end
    previous_valid = valid_seen;
    previous_take = take;
    previous_data = data_seen;

    if (!sample_ready_seen && rst_n && release_edges > 8 && !sample_pending && sample_queue.size() == 0) begin
      if (closed_streak == 0)
        closed_since = cycle;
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
      sample_wanted = wanted_queue.pop_front();
      sample_current_note = sample_note.pop_front();
      sample_pending = 1'b1;
    end
    smp_valid = sample_pending;
    smp_data = sample_pending ? sample_current : {random_word(), random_word()};
    if (sample_pending && sample_ready_seen) begin
      board.push_back(sample_wanted);
      board_note.push_back(sample_current_note);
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
    if (fill_pending && fill_ready_seen) begin
      fill_pending = 1'b0;
      fills_accepted++;
      last_fill_cycle = cycle;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      engine_step();
    end
  end

  // stimulus, with the model updated in the order the block sees it
  task automatic fill_beat(logic [15:0] address, logic [127:0] data);
    model_fill(address, data);
    fill_queue.push_back({address, data});
  endtask

  function automatic logic [127:0] random_texel();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  task automatic load_lines();
    for (int index = 0; index < term_count * line_count; index++)
      fill_beat({2'd1, 2'(index / 256), 4'd0, 8'(index % 256)}, random_texel());
  endtask

  task automatic load_window();
    for (int index = 0; index < term_count * window_count / 2; index++)
      fill_beat({2'd0, 2'(index / 512), 4'(index / 32 % 16), 3'd0, 5'(index % 32)}, random_texel());
  endtask

  task automatic wait_fills_taken(string what);
    longint deadline;
    deadline = cycle + 20000 + 4 * longint'(fill_queue.size());
    while (fill_queue.size() > 0 || fill_pending) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: fill beats not taken, %0d left", what, fill_queue.size()));
    end
  endtask

  task automatic wait_samples_taken(string what);
    longint deadline;
    deadline = cycle + 40000 + 8 * longint'(sample_queue.size());
    while (sample_queue.size() > 0 || sample_pending) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: samples not taken, %0d left", what, sample_queue.size()));
    end
  endtask

  task automatic wait_board_empty(string what);
    longint deadline;
    wait_samples_taken(what);
    deadline = cycle + 20000;
    while (board.size() > 0) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: %0d features missing", what, board.size()));
    end
    wait_cycles(30);
    check(!feat_valid && board.size() == 0, $sformatf("%s: output after the last feature", what));
  endtask

  // a swap is sent once every earlier sample is in, and later samples wait until it is in
  task automatic swap(logic [47:0] origins, string what);
    wait_samples_taken(what);
    fill_beat({2'd2, 14'd0}, {80'd0, origins});
    wait_fills_taken(what);
  endtask

  // origins per term: (x, y), (x, z), (y, z)
  function automatic logic [47:0] brick_origins(int x, int y, int z);
    return {8'(z), 8'(y), 8'(z), 8'(x), 8'(y), 8'(x)};
  endfunction

  // a point at whole offsets from the brick corner, with random fractions
  function automatic logic [47:0] brick_point(int x0, int y0, int z0, int dx, int dy, int dz);
    return {8'(z0 + dz), 8'(random_word()), 8'(y0 + dy), 8'(random_word()), 8'(x0 + dx), 8'(random_word())};
  endfunction

  function automatic logic [47:0] random_brick_point(int x0, int y0, int z0);
    return brick_point(x0, y0, z0, random_range(0, 30), random_range(0, 14), random_range(0, 14));
  endfunction

  task automatic send_sample(logic [47:0] coordinates, string note);
    logic [63:0] word;
    word = {16'(tag_counter), coordinates};
    tag_counter++;
    sample_queue.push_back(word);
    wanted_queue.push_back(model_sample(word));
    sample_note.push_back(note);
  endtask

  // core reset; samples and beats not yet taken are dropped, and the board is emptied at the release
  task automatic core_reset(int edges);
    if (fill_queue.size() > 0 || fill_pending)
      stop_run("bench: core reset with fill beats still queued, which the model has already applied");
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b0;
    ignore_features = 1'b1;
    sample_queue.delete();
    wanted_queue.delete();
    sample_note.delete();
    sample_pending = 1'b0;
    repeat (edges) @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b1;
    board.delete();
    board_note.delete();
    previous_valid = 1'b0;
    ignore_features = 1'b0;
    model_reset();
  endtask

  // register port, driven 3 ns after reg_clk rises; one process makes every access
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
      reg_write = reg_job_write;
      reg_addr = reg_job_address;
      reg_wdata = reg_job_data;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #3.0;
        waited++;
        if (waited > 4000)
          stop_run($sformatf("register %h: no reg_ack after %0d reg_clk cycles", reg_job_address, waited));
      end while (!reg_ack);
      reg_job_result = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #3.0;
        waited++;
        if (waited > 4000)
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

  task automatic reg_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h", what,
                                                     address, data, value, mask));
  endtask

  // TAP, driven 2 ns after tap_tck falls and read 2 ns before it rises; one process makes every scan,
  // from Run-Test/Idle back to Run-Test/Idle
  bit tap_at_reset = 1'b1;
  logic [3:0] tap_instruction = 4'b0010;
  int tap_job = 0;
  int tap_job_length = 0;
  logic [63:0] tap_job_in = '0;
  logic [63:0] tap_job_out = '0;

  task automatic tap_clock(bit tms, bit tdi, output bit tdo);
    @(negedge tap_tck);
    #2.0;
    tap_tms = tms;
    tap_tdi = tdi;
    #6.0;
    tdo = tap_tdo;
  endtask

  initial begin
    bit tdo;
    forever begin
      wait (tap_job != 0);
      if (tap_at_reset) begin
        tap_clock(1'b0, 1'b0, tdo);
        tap_at_reset = 1'b0;
      end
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
    if (tap_instruction == instruction && !tap_at_reset)
      return;
    tap_job_length = 4;
    tap_job_in = {60'd0, instruction};
    tap_job = 1;
    wait (tap_job == 0);
    check(tap_job_out[3:0] == 4'b0001, $sformatf("instruction register captured %b", tap_job_out[3:0]));
    tap_instruction = instruction;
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

  // power-on: every reset together, then 8 cycles
  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    #100.0;
    fork
      begin
        @(negedge tap_tck);
        #4.0;
        tap_trst_n = 1'b1;
        tap_at_reset = 1'b1;
        tap_instruction = 4'b0010;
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
    model_reset();
    wait_cycles(8);
  endtask

  // MBIST
  logic [MEMORIES-1:0] expected_fail = '0;

  task automatic mbist_start(int reader, output bit pending_before);
    logic [63:0] data;
    pending_before = 1'b0;
    if (reader == READER_REG || reader == READER_BOTH)
      reg_write_word(REG_MBIST_CTRL, 32'h1);
    if (reader == READER_TAP || reader == READER_BOTH) begin
      tap_load_ir(IR_MBIST_START);
      tap_shift_dr(1, 64'h1, data);
      pending_before = data[0];
    end
  endtask

  task automatic reg_results(output logic [31:0] control, output logic [MEMORIES-1:0] failed);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_MBIST_CTRL, control);
    reg_read(REG_MBIST_FAIL0, low);
    reg_read(REG_MBIST_FAIL1, high);
    failed = {high[6:0], low};
  endtask

  task automatic tap_results(output logic [47:0] status);
    logic [63:0] data;
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(48, 64'h0, data);
    status = data[47:0];
  endtask

  // a reader's pending request: MBIST_CTRL bit 0, or the MBIST_START capture (a scan of 0)
  task automatic reader_pending(int reader, output bit pending);
    logic [31:0] control;
    logic [63:0] data;
    if (reader == READER_REG) begin
      reg_read(REG_MBIST_CTRL, control);
      pending = control[0];
    end else begin
      tap_load_ir(IR_MBIST_START);
      tap_shift_dr(1, 64'h0, data);
      pending = data[0];
    end
  endtask

  task automatic reader_done(int reader, output bit done, output int run_number, output logic [MEMORIES-1:0] failed);
    logic [31:0] control;
    logic [47:0] status;
    if (reader == READER_REG) begin
      reg_results(control, failed);
      done = control[1];
      run_number = int'(control[15:8]);
    end else begin
      tap_results(status);
      done = status[0];
      run_number = int'(status[47:40]);
      failed = status[39:1];
    end
  endtask

  task automatic wait_ports_closed(longint limit, string what, output longint since);
    longint deadline;
    deadline = cycle + limit;
    while (closed_streak < 4) begin
      wait_cycles(1);
      if (cycle > deadline)
        stop_run($sformatf("%s: the ports did not close for an MBIST run within %0d cycles", what, limit));
    end
    since = closed_since;
  endtask

  task automatic wait_ports_open(int quiet, longint limit, string what);
    longint deadline;
    longint open_since;
    deadline = cycle + limit;
    open_since = cycle;
    while (cycle - open_since < quiet) begin
      wait_cycles(1);
      if (!smp_ready || !fill_ready)
        open_since = cycle;
      if (cycle > deadline)
        stop_run($sformatf("%s: ports not open for %0d cycles within %0d", what, quiet, limit));
    end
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
    check(closed == 0, $sformatf("%s: ports closed in %0d of %0d cycles, so a run started", what, closed, cycles));
  endtask

  task automatic expect_reader(int reader, bit done, int run_number, string what);
    bit seen_done;
    int seen_run;
    logic [MEMORIES-1:0] failed;
    string name;
    name = reader_name(reader);
    reader_done(reader, seen_done, seen_run, failed);
    check(seen_done == done, $sformatf("%s: %s done %b, expected %b", what, name, seen_done, done));
    if (done) begin
      check(seen_run == run_number, $sformatf("%s: %s run number %0d, expected %0d", what, name, seen_run, run_number));
      check(failed == expected_fail, $sformatf("%s: %s fail bits %h, expected %h", what, name, failed, expected_fail));
    end
  endtask

  task automatic wait_done(int reader, longint limit, string what);
    bit done;
    int run_number;
    logic [MEMORIES-1:0] failed;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      reader_done(reader, done, run_number, failed);
      if (done)
        break;
      if (cycle > deadline)
        stop_run($sformatf("%s: done not seen within %0d cycles", what, limit));
    end
  endtask

  // a whole run from one reader; both readers must then hold its results
  task automatic mbist_run(int reader, int run_number, string what);
    longint since;
    int runs;
    bit pending;
    runs = runs_seen;
    mbist_start(reader, pending);
    wait_ports_closed(3000, what, since);
    wait_done(reader == READER_TAP ? READER_TAP : READER_REG, 25000, what);
    wait_ports_open(20, 3000, what);
    wait_cycles(200);
    check(runs_seen == runs + 1, $sformatf("%s: %0d runs seen at the ports, expected one", what, runs_seen - runs));
    check(last_closure >= 10240 && last_closure <= MBIST_LIMIT, $sformatf("%s: ports closed %0d cycles", what,
                                                                         last_closure));
    expect_reader(READER_REG, 1'b1, run_number, what);
    expect_reader(READER_TAP, 1'b1, run_number, what);
    model_fill_memories(8'h0F);
    $display("%s: run %0d, ports closed %0d cycles", what, run_number, last_closure);
  endtask

  // model check: the port above against the Python model's own results in the case files
  logic [159:0] case_stimulus [MAX_EVENTS];
  logic [255:0] case_expected [MAX_SAMPLES];
  logic [31:0] case_info [4];

  task automatic test_model_check();
    string list;
    string name;
    int start;
    int samples;
    int kind;
    int mismatches;
    logic [223:0] got;
    if (!$value$plusargs("cases=%s", list))
      list = "edges,swaps,linefill,rounding,random,isolated,workload";
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",")
        continue;
      name = list.substr(start, i - 1);
      start = i + 1;
      for (int e = 0; e < MAX_EVENTS; e++)
        case_stimulus[e] = '0;
      for (int s = 0; s < MAX_SAMPLES; s++)
        case_expected[s] = '1;
      case_info = '{'1, '1, '1, '1};
      $readmemh({"tests/cases/", name, ".stim.hex"}, case_stimulus);
      $readmemh({"tests/cases/", name, ".exp.hex"}, case_expected);
      $readmemh({"tests/cases/", name, ".info.hex"}, case_info);
      model_reset();
      model_fill_memories(8'h00);
      samples = 0;
      mismatches = 0;
      for (int e = 0; e < MAX_EVENTS; e++) begin
        kind = int'(case_stimulus[e][159:156]);
        if (kind == 0)
          break;
        if (kind == 2) begin
          model_fill(case_stimulus[e][143:128], case_stimulus[e][127:0]);
        end else if (kind == 1) begin
          got = model_sample(case_stimulus[e][63:0]);
          checks++;
          if (got !== case_expected[samples][223:0]) begin
            mismatches++;
            fail($sformatf("model check %s: sample %0d %s", name, samples, describe(got, case_expected[samples][223:0])));
          end
          samples++;
        end else begin
          stop_run($sformatf("model check %s: event %0d has kind %0d", name, e, kind));
        end
      end
      check(samples > 0 && case_info[0] == 32'(samples), $sformatf("model check %s: %0d samples, info gives %0d", name,
                                                                   samples, case_info[0]));
      check(case_info[1] == 32'(model_clamps), $sformatf("model check %s: %0d clamps, info gives %0d", name, model_clamps,
                                                         case_info[1]));
      check(case_info[2] == 32'(model_errors), $sformatf("model check %s: error status %h, info gives %h", name,
                                                         model_errors, case_info[2]));
      $display("model check %s: %0d samples, %0d mismatches, %0d clamps", name, samples, mismatches, model_clamps);
    end
  endtask

  // kept words across an MBIST run: the same sample before and after the run, with nothing filled
  // between, must see the run's last background (0x0F in every byte) in every word
  task automatic kept_across_run(int reader, int run_number, int x0, int y0, int z0, string what);
    logic [47:0] point;
    logic [47:0] other;
    point = brick_point(x0, y0, z0, 2 * random_range(0, 14) + 1, 2 * random_range(0, 6) + 1, 2 * random_range(0, 6) + 1);
    other = brick_point(x0, y0, z0, int'(point[15:8]) - x0 < 15 ? 28 : 1, int'(point[31:24]) - y0 < 7 ? 13 : 1,
                        int'(point[47:40]) - z0 < 7 ? 13 : 1);
    send_sample(point, {what, ", before the run"});
    send_sample(other, {what, ", before the run"});
    send_sample(point, {what, ", before the run"});
    send_sample({point[47:40], 8'(random_word()), point[31:24], 8'(random_word()), point[15:8], 8'(random_word())},
                {what, ", last before the run"});
    wait_board_empty(what);
    mbist_run(reader, run_number, what);
    send_sample({point[47:40], 8'(random_word()), point[31:24], 8'(random_word()), point[15:8], 8'(random_word())},
                {what, ", first after the run"});
    send_sample(point, {what, ", after the run"});
    send_sample(other, {what, ", after the run"});
    send_sample(point, {what, ", after the run"});
    wait_board_empty(what);
  endtask

  task automatic test_mbist_kept();
    watchdog_limit = 200000;
    load_lines();
    load_window();
    swap(brick_origins(40, 60, 100), "first scene");

    // buffer B current and a register start; new lines and buffer A, a TAP start, then a register start
    for (int step = 0; step < 3; step++) begin
      if (step == 1) begin
        load_lines();
        load_window();
        swap(brick_origins(130, 16, 70), "second scene");
      end
      kept_across_run(step == 1 ? READER_TAP : READER_REG, step, step == 0 ? 40 : 130, step == 0 ? 60 : 16,
                      step == 0 ? 100 : 70, $sformatf("buffer %s, %s start", step == 0 ? "B" : "A",
                                                      step == 1 ? "TAP" : "register"));
    end

    // filled again, samples anywhere in the window
    load_lines();
    load_window();
    swap(brick_origins(12, 200, 34), "scene after the runs");
    for (int i = 0; i < 300; i++)
      send_sample(random_brick_point(12, 200, 34), "scene after the runs");
    wait_board_empty("scene after the runs");
    reg_expect(REG_CLAMP_COUNT, 32'hFFFF_FFFF, 32'(model_clamps), "mbist_kept: CLAMP_COUNT");
  endtask

  // kept words across a core reset in traffic. After the reset, buffer A is current at origin 0 as
  // before it, so the first sample that needs the words of the last sample to enter the window before
  // the reset must read them again.
  task automatic test_reset_kept();
    logic [47:0] first [2];
    logic [127:0] even;
    logic [127:0] odd;
    int offsets;
    watchdog_limit = 400000;
    if (!$value$plusargs("offsets=%d", offsets))
      offsets = 32;
    load_lines();
    load_window();
    swap(48'h0, "scene, buffer B");
    load_window();
    swap(48'h0, "scene, buffer A");

    for (int trial = 0; trial < 2 * offsets; trial++) begin
      string what;
      what = $sformatf("reset %0d cycles into traffic, first sample %0d", trial / 2, trial % 2);
      sink_percent = 70;
      for (int i = 0; i < 60; i++)
        send_sample(brick_point(0, 0, 0, i % 2 == 0 ? 3 : 21, i % 2 == 0 ? 3 : 11, i % 2 == 0 ? 3 : 11),
                    {what, ", before the reset"});
      wait_cycles(24 + trial / 2);
      core_reset(16);
      sink_percent = 100;
      wait_cycles(5);
      check(smp_ready && fill_ready, $sformatf("%s: ports not ready 5 cycles after the reset", what));
      first[0] = brick_point(0, 0, 0, 3, 3, 3);
      first[1] = brick_point(0, 0, 0, 21, 11, 11);
      send_sample(first[trial % 2], {what, ", first after the reset"});
      send_sample(first[1 - trial % 2], {what, ", second after the reset"});
      send_sample(random_brick_point(0, 0, 0), {what, ", third after the reset"});
      wait_board_empty(what);
    end

    // the kept even beat is zero after a reset, so a lone odd line beat writes zero into its even texel
    even = random_texel();
    odd = random_texel();
    fill_beat({2'd1, 2'd2, 4'd0, 8'd100}, even);
    wait_fills_taken("even beat");
    core_reset(16);
    wait_cycles(8);
    fill_beat({2'd1, 2'd0, 4'd0, 8'd9}, odd);
    wait_fills_taken("odd beat after the reset");
    check(model_line[0][8] == '0, "bench: model did not take the zero even beat");
    send_sample(brick_point(0, 0, 0, 5, 6, 8), "line word written by an odd beat after a reset");
    send_sample(brick_point(0, 0, 0, 7, 2, 8), "line word written by an odd beat after a reset");
    wait_board_empty("odd beat after a reset");
    reg_expect(REG_CLAMP_COUNT, 32'hFFFF_FFFF, 32'(model_clamps), "reset_kept: CLAMP_COUNT");
  endtask

  // line words rewritten between a core reset and the first sample after it. A reset that falls
  // between the two slots of a sample leaves that sample's line address in the gather beside the kept
  // words of the sample before it, and the line writes that follow must still reach every later sample.
  task automatic test_reset_line_kept();
    int after [4][3];
    int offsets;
    watchdog_limit = 600000;
    if (!$value$plusargs("offsets=%d", offsets))
      offsets = 32;
    after = '{'{3, 4, 5}, '{11, 10, 11}, '{2, 3, 4}, '{10, 11, 12}};
    load_lines();
    load_window();
    swap(48'h0, "scene, buffer B");
    load_window();
    swap(48'h0, "scene, buffer A");

    for (int trial = 0; trial < 4 * offsets; trial++) begin
      string what;
      int order;
      order = trial % 4;
      what = $sformatf("reset %0d cycles into traffic, order %0d", trial / 4, order);

      // two-slot samples P1 and P2 in turn, cut by the reset
      sink_percent = 70;
      for (int i = 0; i < 60; i++)
        send_sample(brick_point(0, 0, 0, i % 2 == 0 ? 3 : 21, i % 2 == 0 ? 3 : 11, i % 2 == 0 ? 3 : 11),
                    {what, ", before the reset"});
      wait_cycles(24 + trial / 4);
      core_reset(16);
      sink_percent = 100;
      wait_cycles(5);

      // new texels 0 to 31 on every line, so every word P1 and P2 used or kept changes
      for (int t = 0; t < 3; t++)
        for (int index = 0; index < 32; index++)
          fill_beat({2'd1, 2'(t), 4'd0, 8'(index)}, random_texel());
      wait_fills_taken(what);

      // one texel apart, so that each sample reuses words of the one before
      for (int i = 0; i < 3; i++)
        send_sample(brick_point(0, 0, 0, after[order][i] + (order % 2 == 1 ? 10 : 0), after[order][i],
                                after[order][i]), $sformatf("%s, sample %0d after the lines", what, i));
      for (int i = 0; i < 6; i++)
        send_sample(brick_point(0, 0, 0, random_range(0, 12), random_range(0, 12), random_range(0, 12)),
                    {what, ", later"});
      wait_board_empty(what);
    end
    reg_expect(REG_CLAMP_COUNT, 32'hFFFF_FFFF, 32'(model_clamps), "reset_line_kept: CLAMP_COUNT");
  endtask

  // a start held through a core reset: acknowledged without a run, and the next start from that
  // reader must run. phase < 0 resets before the start is taken, with the sample path held full by
  // a stalled sink; otherwise the reset comes phase cycles after the ports closed for the starter's run.
  bit reader_done_known [2] = '{1'b0, 1'b0};
  bit reader_done_value [2] = '{1'b0, 1'b0};
  int reader_run_value [2] = '{0, 0};

  task automatic note_start(int reader);
    if (reader == READER_REG || reader == READER_BOTH) begin
      reader_done_known[READER_REG] = 1'b1;
      reader_done_value[READER_REG] = 1'b0;
    end
    if (reader == READER_TAP || reader == READER_BOTH) begin
      reader_done_known[READER_TAP] = 1'b1;
      reader_done_value[READER_TAP] = 1'b0;
    end
  endtask

  task automatic note_run(int run_number);
    for (int r = 0; r < 2; r++) begin
      reader_done_known[r] = 1'b1;
      reader_done_value[r] = 1'b1;
      reader_run_value[r] = run_number;
    end
  endtask

  int run_length = 10300;

  function automatic string reader_name(int reader);
    if (reader == READER_REG)
      return "register";
    if (reader == READER_TAP)
      return "TAP";
    return "both readers'";
  endfunction

  task automatic held_start_trial(int starter, int holder, int phase, string what);
    longint since;
    bit pending;
    bit ignored;
    int holders [$];
    $display("%s", what);
    if (holder == READER_BOTH)
      holders = '{READER_REG, READER_TAP};
    else
      holders = '{holder};

    if (phase < 0) begin
      // sample path held full: the start waits for it to drain
      load_lines();
      load_window();
      swap(brick_origins(20, 30, 40), what);
      sink_hold = 1'b1;
      for (int i = 0; i < 40; i++)
        send_sample(random_brick_point(20, 30, 40), what);
      wait_cycles(200);
      mbist_start(holder, ignored);
      note_start(holder);
      wait_cycles(100);
      foreach (holders[h]) begin
        reader_pending(holders[h], pending);
        check(pending, $sformatf("%s: %s start not pending while the sample path is full", what,
                                 reader_name(holders[h])));
      end
      check(!smp_ready && !fill_ready, $sformatf("%s: ports open with a start waiting", what));
      wait_cycles(-phase);
    end else begin
      wait_ports_open(20, 5000, what);
      mbist_start(starter, ignored);
      note_start(starter);
      wait_ports_closed(3000, what, since);
      wait_cycles(60);
      mbist_start(holder, ignored);
      note_start(holder);
      foreach (holders[h]) begin
        reader_pending(holders[h], pending);
        check(pending, $sformatf("%s: %s start during the run not pending", what,
                                 reader_name(holders[h])));
      end
      if (cycle < since + phase)
        wait_until_cycle(since + phase);
      check(closed_streak > 0, $sformatf("%s: the run ended before the reset (%0d cycles after the ports closed)", what,
                                         cycle - since));
    end

    // the reset, at its minimum length
    core_reset(16);
    sink_hold = 1'b0;
    wait_cycles(5);
    check(smp_ready && fill_ready, $sformatf("%s: ports not ready 5 cycles after the reset", what));
    expect_ports_open(1500, {what, ", after the reset"});
    reg_expect(REG_CORE_STATE, 32'h0000_0007, 32'h4, {what, ": CORE_STATE after the reset"});
    for (int r = 0; r < 2; r++) begin
      reader_pending(r, pending);
      check(!pending, $sformatf("%s: %s request still pending after the reset", what, reader_name(r)));
      if (reader_done_known[r])
        expect_reader(r, reader_done_value[r], reader_run_value[r], {what, ", after the reset"});
    end
    expect_ports_open(200, {what, ", after reading the readers"});

    // a new start from each reader that held one runs; run numbers start again at 0
    foreach (holders[h]) begin
      mbist_run(holders[h], h, $sformatf("%s: new %s start", what, reader_name(holders[h])));
      note_run(h);
    end
    if (phase >= 0 && starter != holder && holder != READER_BOTH) begin
      mbist_run(starter, 1, $sformatf("%s: new start from the starter", what));
      note_run(1);
    end
    core_reset(16);
    wait_cycles(8);
  endtask

  task automatic test_reset_held_start();
    watchdog_limit = 600000;
    mbist_run(READER_REG, 0, "first run");
    note_run(0);
    run_length = last_closure;
    core_reset(16);
    wait_cycles(8);

    for (int trial = 0; trial < 7; trial++) begin
      int starter;
      int holder;
      int phase;
      string what;
      case (trial)
        0: begin starter = READER_TAP; holder = READER_TAP; phase = -300; what = "TAP start held by a full sample path, core reset"; end
        1: begin starter = READER_REG; holder = READER_REG; phase = -300; what = "register start held by a full sample path, core reset"; end
        2: begin starter = READER_REG; holder = READER_TAP; phase = 400; what = "TAP start held in a register-started run, early core reset"; end
        3: begin starter = READER_TAP; holder = READER_REG; phase = 5000; what = "register start held in a TAP-started run, core reset mid-run"; end
        4: begin starter = READER_REG; holder = READER_REG; phase = run_length - 40; what = "register start held in its own run, late core reset"; end
        5: begin starter = READER_TAP; holder = READER_TAP; phase = run_length - 40; what = "TAP start held in its own run, late core reset"; end
        default: begin starter = READER_REG; holder = READER_BOTH; phase = 3000; what = "both readers held in a register-started run, core reset"; end
      endcase
      held_start_trial(starter, holder, phase, what);
    end
  endtask

  // fail bits must start clean at every run: a fault present in one run and gone in the next. The
  // memory models' fault flags are reached from here, so this run needs +define+FSU_MEMORY_FAULTS.
  task automatic set_faults(bit on, bit [MEMORIES-1:0] which);
`ifdef FSU_MEMORY_FAULTS
    dut.u_slice0.u_bank_t0_even.u_macro.stuck_low = on && which[0];
    dut.u_slice2.u_bank_t1_odd.u_macro.stuck_low = on && which[21];
    dut.u_slice3.u_line_t2.u_macro.stuck_low = on && which[35];
    dut.u_sample_queue.u_ram.u_macro.stuck_low = on && which[36];
    dut.u_out_queue.u_ram_hi.u_macro.stuck_low = on && which[38];
    expected_fail = on ? which : '0;
`else
    stop_run("mbist_fail_clear needs the memory models' fault flags: build with +define+FSU_MEMORY_FAULTS");
`endif
  endtask

  task automatic test_mbist_fail_clear();
    bit [MEMORIES-1:0] faults;
    longint since;
    bit ignored;
    watchdog_limit = 300000;
    faults = '0;
    faults[0] = 1'b1;
    faults[35] = 1'b1;
    faults[38] = 1'b1;

    for (int step = 0; step < 4; step++) begin
      if (step == 2) begin
        faults = '0;
        faults[21] = 1'b1;
        faults[36] = 1'b1;
      end
      set_faults(step % 2 == 0, faults);
      mbist_run(step == 0 || step == 3 ? READER_REG : READER_TAP, step,
                $sformatf("run %0d, %s %h", step, step % 2 == 0 ? "faults in" : "no fault in", faults));
    end

    // a faulty run cut by a core reset leaves nothing for the next one
    set_faults(1'b1, faults);
    mbist_start(READER_REG, ignored);
    wait_ports_closed(3000, "faulty run", since);
    wait_until_cycle(since + 8000);
    core_reset(16);
    wait_cycles(8);
    set_faults(1'b0, faults);
    mbist_run(READER_REG, 0, "run after a faulty run cut by a core reset");
  endtask

  // a fault that only the last reads of a run can see. The last write of every word is M4's in
  // background 0x0F, and the only later accesses are M5's reads in address order, so a word corrupted
  // after that write is read once, by one of the run's final operations. Word 255 of a 256-word memory
  // is the run's last operation. The models' own faults all sit in word 5, which M5 reads 250 cycles
  // before the end, so the word is corrupted here instead. The memory models' arrays are reached from
  // here, so this run needs +define+FSU_MEMORY_FAULTS as well.
  localparam int LAST_READ_TRIALS = 4;
  localparam int WRITES_PER_WORD = 20;

  int last_read_memory [LAST_READ_TRIALS] = '{0, 21, 36, 37};
  int last_read_word [LAST_READ_TRIALS] = '{255, 254, 255, 255};
  logic [LAST_READ_TRIALS-1:0] watch_enable;
  logic [LAST_READ_TRIALS-1:0] watch_write;
  logic [7:0] watch_address [LAST_READ_TRIALS];

`ifdef FSU_MEMORY_FAULTS
  assign watch_enable[0] = dut.u_slice0.u_bank_t0_even.u_macro.ce_in;
  assign watch_write[0] = dut.u_slice0.u_bank_t0_even.u_macro.we_in;
  assign watch_address[0] = dut.u_slice0.u_bank_t0_even.u_macro.addr_in;
  assign watch_enable[1] = dut.u_slice2.u_bank_t1_odd.u_macro.ce_in;
  assign watch_write[1] = dut.u_slice2.u_bank_t1_odd.u_macro.we_in;
  assign watch_address[1] = dut.u_slice2.u_bank_t1_odd.u_macro.addr_in;
  assign watch_enable[2] = dut.u_sample_queue.u_ram.u_macro.ce_in;
  assign watch_write[2] = dut.u_sample_queue.u_ram.u_macro.we_in;
  assign watch_address[2] = dut.u_sample_queue.u_ram.u_macro.addr_in;
  assign watch_enable[3] = dut.u_out_queue.u_ram_lo.u_macro.ce_in;
  assign watch_write[3] = dut.u_out_queue.u_ram_lo.u_macro.we_in;
  assign watch_address[3] = dut.u_out_queue.u_ram_lo.u_macro.addr_in;
`else
  assign watch_enable = '0;
  assign watch_write = '0;
  for (genvar trial = 0; trial < LAST_READ_TRIALS; trial++) begin : gen_no_watch
    assign watch_address[trial] = '0;
  end
`endif

  task automatic flip_bit(int trial, int word);
`ifdef FSU_MEMORY_FAULTS
    case (trial)
      0: dut.u_slice0.u_bank_t0_even.u_macro.mem[word][0] = ~dut.u_slice0.u_bank_t0_even.u_macro.mem[word][0];
      1: dut.u_slice2.u_bank_t1_odd.u_macro.mem[word][0] = ~dut.u_slice2.u_bank_t1_odd.u_macro.mem[word][0];
      2: dut.u_sample_queue.u_ram.u_macro.mem[word][0] = ~dut.u_sample_queue.u_ram.u_macro.mem[word][0];
      default: dut.u_out_queue.u_ram_lo.u_macro.mem[word][0] = ~dut.u_out_queue.u_ram_lo.u_macro.mem[word][0];
    endcase
`endif
  endtask

  bit watch_armed = 1'b0;
  int watch_trial = 0;
  bit watch_stop = 1'b0;
  bit watch_flipped = 1'b0;
  int watch_reads = 0;
  int watch_writes = 0;
  int watch_after = 0;

  // the pins seen 0.6 of a cycle after an edge are taken at the next edge
  task automatic corrupt_after_last_write(int trial);
    int word;
    int writes;
    bit read_seen;
    word = last_read_word[trial];
    writes = 0;
    watch_flipped = 1'b0;
    watch_reads = 0;
    watch_writes = 0;
    watch_after = 0;
    while (writes < WRITES_PER_WORD && !watch_stop) begin
      wait_cycles(1);
      if (watch_enable[trial] && watch_write[trial] && int'(watch_address[trial]) == word)
        writes++;
    end
    if (watch_stop)
      return;
    wait_cycles(1);
    flip_bit(trial, word);
    watch_flipped = 1'b1;

    // what the memory does after the flip, until the run has been read back
    read_seen = 1'b0;
    while (!watch_stop) begin
      if (watch_enable[trial]) begin
        if (int'(watch_address[trial]) == word && watch_write[trial])
          watch_writes++;
        else if (int'(watch_address[trial]) == word)
          watch_reads++;
        if (read_seen)
          watch_after++;
        if (!watch_write[trial] && int'(watch_address[trial]) == word)
          read_seen = 1'b1;
      end
      wait_cycles(1);
    end
  endtask

  initial begin
    forever begin
      wait (watch_armed);
      corrupt_after_last_write(watch_trial);
      watch_armed = 1'b0;
    end
  end

  task automatic test_mbist_last_read();
    int memory;
    int word;
    string what;
`ifndef FSU_MEMORY_FAULTS
    stop_run("mbist_last_read needs the memory models' arrays: build with +define+FSU_MEMORY_FAULTS");
`endif
    watchdog_limit = 300000;

    for (int trial = 0; trial < LAST_READ_TRIALS; trial++) begin
      memory = last_read_memory[trial];
      word = last_read_word[trial];
      what = $sformatf("memory %0d, word %0d corrupted after its last write", memory, word);
      expected_fail = '0;
      expected_fail[memory] = 1'b1;
      watch_trial = trial;
      watch_stop = 1'b0;
      watch_armed = 1'b1;
      mbist_run(trial % 2 == 0 ? READER_REG : READER_TAP, trial, what);
      watch_stop = 1'b1;
      wait (!watch_armed);
      check(watch_flipped, $sformatf("%s: %0d writes to the word not seen", what, WRITES_PER_WORD));
      check(watch_writes == 0, $sformatf("%s: written %0d times after the flip", what, watch_writes));
      check(watch_reads == 1, $sformatf("%s: word read %0d times after the flip, expected once", what, watch_reads));
      check(watch_after == 255 - word, $sformatf("%s: %0d accesses after its read, expected %0d", what, watch_after,
                                                 255 - word));
    end

    // M0 rewrites the corrupted words
    expected_fail = '0;
    mbist_run(READER_REG, LAST_READ_TRIALS, "run after the corrupted runs");
  endtask

  // grants under pressure: every sample straddles in every bank and none is kept, plane fills of the
  // other buffer compete for the banks, and feat_ready drops back-pressure the issue
  task automatic test_grant_stress();
    logic [47:0] points [6];
    int previous;
    int choice;
    int count;
    watchdog_limit = 400000;
    if (!$value$plusargs("samples=%d", count))
      count = 3000;
    load_lines();
    load_window();
    swap(brick_origins(64, 80, 96), "stress scene");

    sink_percent = 60;
    sink_long_per10k = 15;
    load_window();
    for (int p = 0; p < 6; p++)
      points[p] = brick_point(64, 80, 96, 4 * p + 1, 2 * p + 1, 13 - 2 * p);
    previous = -1;
    for (int i = 0; i < count; i++) begin
      if (i % 10 == 9) begin
        choice = previous;
      end else begin
        do
          choice = random_range(0, 5);
        while (choice == previous);
      end
      previous = choice;
      send_sample({points[choice][47:40], 8'(random_word()), points[choice][31:24], 8'(random_word()),
                   points[choice][15:8], 8'(random_word())}, "stress");
      if (i == count / 2)
        load_window();
    end
    wait_board_empty("stress");
    check(samples_accepted == features_seen, $sformatf("stress: %0d features for %0d samples", features_seen,
                                                       samples_accepted));
    sink_percent = 100;
    sink_long_per10k = 0;

    // the buffer filled under the reads becomes current
    wait_fills_taken("stress fills");
    swap(brick_origins(64, 80, 96), "stress swap");
    for (int i = 0; i < 400; i++)
      send_sample(random_brick_point(64, 80, 96), "after the stress swap");
    wait_board_empty("after the stress swap");
    check(samples_accepted == features_seen, $sformatf("stress: %0d features for %0d samples", features_seen,
                                                       samples_accepted));
    reg_expect(REG_CLAMP_COUNT, 32'hFFFF_FFFF, 32'(model_clamps), "stress: CLAMP_COUNT");
    reg_expect(REG_ERR_STATUS, 32'hFFFF_FFFF, 32'(model_errors), "stress: ERR_STATUS");
    reg_expect(REG_CORE_STATE, 32'h0000_0007, 32'h4, "stress: CORE_STATE");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1F12_3BB5;
    if (random_state == 0)
      random_state = 32'h1F12_3BB5;
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    power_on();
    if (test_name == "model_check")
      test_model_check();
    else if (test_name == "mbist_kept")
      test_mbist_kept();
    else if (test_name == "reset_kept")
      test_reset_kept();
    else if (test_name == "reset_line_kept")
      test_reset_line_kept();
    else if (test_name == "reset_held_start")
      test_reset_held_start();
    else if (test_name == "mbist_fail_clear")
      test_mbist_fail_clear();
    else if (test_name == "mbist_last_read")
      test_mbist_last_read();
    else if (test_name == "grant_stress")
      test_grant_stress();
    else
      stop_run({"unknown test '", test_name, "'"});
    finish_run();
  end

endmodule
