module fsu_line_order_tb;

  localparam int POOL_SIZE = 1024;
  localparam int PROBE_INDEX = POOL_SIZE;
  localparam int RECORD_SIZE = 2048;
  localparam int LIST_SIZE = 2048;
  localparam int FILL_SIZE = 4096;
  localparam int OUTSTANDING_SIZE = 4096;
  localparam int TAIL_CYCLES = 48;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [7:0] REG_CORE_STATE = 8'h12;

  // current window origins, term 0 (122, 116), term 1 (122, 212), term 2 (116, 212)
  localparam logic [47:0] ORIGINS = {8'd212, 8'd116, 8'd212, 8'd122, 8'd116, 8'd122};

  // the probe reads texels 124 and 125 of term 1's line (y), word 62
  localparam logic [47:0] PROBE = {16'hD6E4, 16'h7CF2, 16'h7C5D};
  localparam int PROBE_TERM = 1;
  localparam int PROBE_TEXEL = 124;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_LIST = 1;
  localparam int SOURCE_STREAM = 2;

  localparam int PHASE_OLD = 0;
  localparam int PHASE_LIVE = 1;
  localparam int PHASE_NEW = 2;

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
  logic feat_ready = 1'b1;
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

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "line order bench stopped at the first failure");
  endfunction

  // random numbers
  int unsigned random_state = 32'h2545_F491;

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

  // clocks at their rated periods
  real clk_period = 0.943;

  initial begin
    #1.337;
    forever begin
      clk = 1'b1;
      #0.472;
      clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    #3.71;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #7.93;
    forever begin
      tap_tck = 1'b1;
      #10.0;
      tap_tck = 1'b0;
      #10.0;
    end
  end

  // loop bounds are variables, which keeps Verilator from unrolling the loops at every call
  int axis_count = 3;
  int component_count = 16;
  int slice_count = 4;
  int line_texel_count = 3 * 256;
  int plane_texel_count = 3 * 16 * 32;
  int pool_size = POOL_SIZE;

  longint edge_count = 0;
  longint watchdog_limit = 60000;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_limit)
        bench_fail($sformatf("watchdog: still running after %0d clk edges", edge_count));
    end
  end

  // sample families and line words
  int family_texel [2][3] = '{'{124, 118, 214}, '{144, 128, 224}};
  bit line_high [3][128];

  function automatic logic [47:0] family_coordinates(int family);
    logic [47:0] coordinates;
    for (int axis = 0; axis < axis_count; axis++)
      coordinates[16 * axis +: 16] = {8'(family_texel[family][axis]), 8'(random_word())};
    return coordinates;
  endfunction

  // term t reads its line along axis 2 - t; a gather reads texels i and i + 1
  function automatic bit reads_line_word(logic [47:0] coordinates, int term, int texel);
    int first;
    first = int'(coordinates[16 * (2 - term) + 8 +: 8]);
    if (first == 255)
      first = 254;
    return first / 2 == texel / 2 || (first + 1) / 2 == texel / 2;
  endfunction

  function automatic string coordinates_text(logic [47:0] coordinates);
    return $sformatf("x %h y %h z %h", coordinates[15:0], coordinates[31:16], coordinates[47:32]);
  endfunction

  // every texel that a sample reads is positive and a line word moves between a low and a high range
  // at each write, so that every feature and the density change with the word and none saturates.
  function automatic logic [127:0] texel_of(int low, int high);
    logic [127:0] data;
    for (int k = 0; k < component_count; k++)
      data[8 * k +: 8] = 8'(random_range(low, high));
    return data;
  endfunction

  function automatic logic [127:0] line_texel(bit high);
    return high ? texel_of(88, 127) : texel_of(8, 24);
  endfunction

  function automatic logic [127:0] any_texel();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [63:0] slice_part(logic [223:0] features, int slice);
    if (slice == 0)
      return {48'd0, features[31:16]};
    return features[32 + 64 * (slice - 1) +: 64];
  endfunction

  function automatic string slices_text(logic [223:0] got, logic [223:0] older, logic [223:0] newer);
    string text;
    string state;
    text = "";
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slice_part(got, slice) === slice_part(newer, slice))
        state = "new";
      else if (slice_part(got, slice) === slice_part(older, slice))
        state = "old";
      else
        state = "neither";
      if (slice > 0)
        text = {text, ", "};
      text = {text, $sformatf("slice %0d %s", slice, state)};
    end
    return text;
  endfunction

  // fill beats, each offered until taken
  logic [15:0] fill_address [FILL_SIZE];
  logic [127:0] fill_payload [FILL_SIZE];
  int fill_watch [FILL_SIZE];
  bit fill_lead [FILL_SIZE];
  int fill_length = 0;
  int fill_next = 0;
  longint odd_edge [2];
  int fill_offers = 0;
  int fill_refusals = 0;

  function automatic void fill_push(logic [15:0] address, logic [127:0] data, int watch, bit lead);
    if (fill_length >= FILL_SIZE)
      bench_fail("fill list overflow");
    fill_address[fill_length] = address;
    fill_payload[fill_length] = data;
    fill_watch[fill_length] = watch;
    fill_lead[fill_length] = lead;
    fill_length++;
  endfunction

  function automatic logic [15:0] plane_address(int term, int row, int column);
    return {2'd0, 2'(term), 4'(row), 3'd0, 5'(column)};
  endfunction

  function automatic logic [15:0] line_address(int term, int texel);
    return {2'd1, 2'(term), 4'd0, 8'(texel)};
  endfunction

  // plane words for the buffer that is not current, then one line word in its other range
  function automatic void push_fill_group(int watch, int term, int texel);
    int words;
    int plane_term;
    int row;
    int column;
    words = random_range(20, 31);
    for (int i = 0; i < words; i++) begin
      plane_term = random_range(0, 2);
      row = random_range(0, 15);
      column = 2 * random_range(0, 15);
      fill_push(plane_address(plane_term, row, column), any_texel(), -1, 1'b0);
      fill_push(plane_address(plane_term, row, column + 1), any_texel(), -1, 1'b0);
    end
    line_high[term][texel / 2] ^= 1'b1;
    fill_push(line_address(term, texel), line_texel(line_high[term][texel / 2]), -1, 1'b1);
    fill_push(line_address(term, texel + 1), line_texel(line_high[term][texel / 2]), watch, 1'b0);
  endfunction

  // sample sources
  int source = SOURCE_OFF;
  int list_phase = PHASE_OLD;
  logic [47:0] list_coordinates [LIST_SIZE];
  int list_index [LIST_SIZE];
  int list_length = 0;
  int list_next = 0;

  logic [47:0] pool [POOL_SIZE];
  int pool_next = 0;
  bit stream_on = 1'b0;
  int stream_percent = 85;
  longint probe_edge = NEVER;
  longint quiet_edge = -1;
  bit stream_full = 1'b0;
  int forced_samples = 0;

  bit sample_pending = 1'b0;
  logic [63:0] sample_word = '0;
  int sample_phase = PHASE_OLD;
  int sample_index = 0;
  bit sample_probe = 1'b0;
  int tag_counter = 0;

  // samples accepted and not yet answered, in order
  int outstanding_phase [OUTSTANDING_SIZE];
  int outstanding_index [OUTSTANDING_SIZE];
  logic [15:0] outstanding_tag [OUTSTANDING_SIZE];
  int outstanding_head = 0;
  int outstanding_count = 0;

  // features by phase
  logic [223:0] old_features [POOL_SIZE + 1];
  logic [223:0] new_features [RECORD_SIZE];
  logic [223:0] got_features [RECORD_SIZE];

  // stream samples of the round
  logic [47:0] record_coordinates [RECORD_SIZE];
  int record_pool_index [RECORD_SIZE];
  longint record_accept_edge [RECORD_SIZE];
  logic [15:0] record_tag [RECORD_SIZE];
  bit record_probe [RECORD_SIZE];
  int record_count = 0;

  function automatic void offer_sample(logic [47:0] coordinates, int phase, int index, bit probe);
    sample_word = {16'(tag_counter), coordinates};
    tag_counter++;
    sample_phase = phase;
    sample_index = index;
    sample_probe = probe;
    sample_pending = 1'b1;
  endfunction

  function automatic void choose_sample();
    case (source)
      SOURCE_LIST: begin
        if (list_next < list_length) begin
          offer_sample(list_coordinates[list_next], list_phase, list_index[list_next], 1'b0);
          list_next++;
        end
      end
      SOURCE_STREAM: begin
        // the probe takes the place of a family 0 sample, so that the next sample shares none of its words
        if (edge_count >= probe_edge) begin
          offer_sample(PROBE, PHASE_LIVE, PROBE_INDEX, 1'b1);
          probe_edge = NEVER;
          if (pool_next % 2 == 0)
            pool_next++;
        end else if (stream_on && edge_count >= quiet_edge &&
                     (forced_samples > 0 || stream_full || random_percent(stream_percent))) begin
          if (pool_next >= POOL_SIZE)
            bench_fail("stream used up its sample pool");
          offer_sample(pool[pool_next], PHASE_LIVE, pool_next, 1'b0);
          pool_next++;
          if (forced_samples > 0)
            forced_samples--;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void accept_sample(longint accept_edge);
    int slot;
    int index;
    index = sample_index;
    if (sample_phase == PHASE_LIVE) begin
      if (record_count >= RECORD_SIZE)
        bench_fail("stream record overflow");
      index = record_count;
      record_coordinates[index] = sample_word[47:0];
      record_pool_index[index] = sample_index;
      record_accept_edge[index] = accept_edge;
      record_tag[index] = sample_word[63:48];
      record_probe[index] = sample_probe;
      record_count++;
    end
    if (outstanding_count >= OUTSTANDING_SIZE)
      bench_fail("more samples outstanding than the bench can track");
    slot = (outstanding_head + outstanding_count) % OUTSTANDING_SIZE;
    outstanding_phase[slot] = sample_phase;
    outstanding_index[slot] = index;
    outstanding_tag[slot] = sample_word[63:48];
    outstanding_count++;
    sample_pending = 1'b0;
  endfunction

  function automatic void take_feature(logic [223:0] data);
    int index;
    if (outstanding_count == 0)
      bench_fail($sformatf("features with tag %h and no sample outstanding", data[15:0]));
    if (data[15:0] !== outstanding_tag[outstanding_head])
      bench_fail($sformatf("features with tag %h, expected tag %h next", data[15:0], outstanding_tag[outstanding_head]));
    index = outstanding_index[outstanding_head];
    case (outstanding_phase[outstanding_head])
      PHASE_OLD: old_features[index] = data;
      PHASE_LIVE: got_features[index] = data;
      default: new_features[index] = data;
    endcase
    outstanding_head = (outstanding_head + 1) % OUTSTANDING_SIZE;
    outstanding_count--;
  endfunction

  // one step a cycle, a quarter period after the edge; a transfer seen here completes at the next edge
  task automatic engine_step();
    logic sample_ready_seen;
    logic fill_ready_seen;
    int watch;
    sample_ready_seen = smp_ready;
    fill_ready_seen = fill_ready;

    // features, with feat_ready held high
    if (feat_valid === 1'b1)
      take_feature(feat_data);

    // fill beats
    if (fill_next < fill_length) begin
      fill_valid = 1'b1;
      fill_addr = fill_address[fill_next];
      fill_data = fill_payload[fill_next];
      fill_offers++;
      if (fill_ready_seen) begin
        watch = fill_watch[fill_next];

        // the stream offers a sample every cycle from a watched line word's even beat to its odd beat,
        // so that the plane word at the head of each slice waits its full time. The first reader after
        // the odd beat then comes as early as it can with the sample path empty: the probe after two
        // empty edges, and a family 1 reader of a stream word at the next edge, behind an empty edge or
        // a family 0 sample.
        if (fill_lead[fill_next])
          stream_full = 1'b1;
        if (watch >= 0) begin
          odd_edge[watch] = edge_count + 1;
          stream_full = 1'b0;
        end
        if (watch == 0) begin
          quiet_edge = edge_count + 2;
          probe_edge = edge_count + 2;
        end else if (watch == 1 && pool_next % 2 == 1) begin
          quiet_edge = edge_count + 1;
          forced_samples = 1;
        end else if (watch == 1) begin
          forced_samples = 2;
        end
        fill_next++;
      end else begin
        fill_refusals++;
      end
    end else begin
      fill_valid = 1'b0;
      fill_addr = 16'(random_word());
      fill_data = any_texel();
    end

    // samples
    if (!sample_pending)
      choose_sample();
    smp_valid = sample_pending;
    smp_data = sample_pending ? sample_word : {random_word(), random_word()};
    if (sample_pending && sample_ready_seen)
      accept_sample(edge_count + 1);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      engine_step();
    end
  end

  // waits end a little after mid-cycle, between engine steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_period * 0.6);
  endtask

  task automatic wait_fills_taken(int limit, string what);
    longint deadline;
    deadline = edge_count + limit;
    while (fill_next < fill_length) begin
      wait_cycles(1);
      if (edge_count > deadline)
        bench_fail($sformatf("%s: %0d of %0d fill beats taken after %0d cycles", what, fill_next, fill_length, limit));
    end
  endtask

  task automatic wait_samples_answered(int limit, string what);
    longint deadline;
    deadline = edge_count + limit;
    while (sample_pending || outstanding_count != 0 || (source == SOURCE_LIST && list_next < list_length)) begin
      wait_cycles(1);
      if (edge_count > deadline)
        bench_fail($sformatf("%s: %0d samples unanswered after %0d cycles", what,
                             outstanding_count + int'(sample_pending), limit));
    end
  endtask

  // register read, four-phase on reg_clk
  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #3.0;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #2.0;
      waited++;
      if (waited > 100)
        bench_fail($sformatf("register %h: no reg_ack after %0d reg_clk cycles", address, waited));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #2.0;
      waited++;
      if (waited > 100)
        bench_fail($sformatf("register %h: reg_ack still high after %0d reg_clk cycles", address, waited));
    end while (reg_ack !== 1'b0);
  endtask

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
    wait_cycles(8);
  endtask

  // lines and both buffers, the current one with the origins
  task automatic scene_load();
    fill_length = 0;
    fill_next = 0;
    for (int index = 0; index < line_texel_count; index++)
      fill_push(line_address(index / 256, index % 256), line_texel(1'b0), -1, 1'b0);
    for (int index = 0; index < plane_texel_count; index++)
      fill_push(plane_address(index / 512, index / 32 % 16, index % 32), texel_of(8, 40), -1, 1'b0);
    fill_push({2'd2, 14'd0}, {80'd0, ORIGINS}, -1, 1'b0);
    for (int index = 0; index < plane_texel_count; index++)
      fill_push(plane_address(index / 512, index / 32 % 16, index % 32), any_texel(), -1, 1'b0);
    wait_fills_taken(3 * fill_length, "scene load");
    wait_cycles(64);
  endtask

  // totals
  int line_words = 0;
  int strict_checks = 0;
  int probe_checks = 0;
  int either_checks = 0;
  int plain_checks = 0;
  int live_samples = 0;

  task automatic check_round(int round, int watch_term [2], int watch_texel [2]);
    logic [223:0] older;
    logic [223:0] newer;
    logic [223:0] got;
    bit strict;
    bit watched;
    int word;
    string sample_text;
    bit probe_seen;
    probe_seen = 1'b0;
    for (int j = 0; j < record_count; j++) begin
      older = old_features[record_pool_index[j]];
      newer = new_features[j];
      got = got_features[j];
      watched = 1'b0;
      strict = 1'b1;
      word = 0;
      for (int w = 0; w < 2; w++) begin
        if (reads_line_word(record_coordinates[j], watch_term[w], watch_texel[w])) begin
          watched = 1'b1;
          word = w;
          strict &= odd_edge[w] < record_accept_edge[j];
        end
      end
      probe_seen |= record_probe[j];
      sample_text = $sformatf("round %0d, sample tag %h (%s) accepted at edge %0d", round, record_tag[j],
                              coordinates_text(record_coordinates[j]), record_accept_edge[j]);
      if (record_probe[j])
        sample_text = {sample_text, ", the probe"};
      if (!watched) begin
        if (newer[223:16] !== older[223:16])
          bench_fail($sformatf("%s reads no line word filled in the round, yet its features changed from %h to %h",
                               sample_text, older[223:16], newer[223:16]));
        if (got[223:16] !== newer[223:16])
          bench_fail($sformatf("%s: expected %h, got %h (%s)", sample_text, newer[223:16], got[223:16],
                               slices_text(got, older, newer)));
        plain_checks++;
      end else if (strict) begin
        for (int slice = 0; slice < slice_count; slice++)
          if (slice_part(older, slice) === slice_part(newer, slice))
            bench_fail($sformatf("%s: slice %0d gives %h both before and after the fill of its line word, so the word was not written or old and new cannot be told apart (before %h, after %h)",
                                 sample_text, slice, slice_part(newer, slice), older[223:16], newer[223:16]));
        if (got[223:16] !== newer[223:16])
          bench_fail($sformatf("line word %0d (term %0d, texels %0d and %0d, odd beat taken at edge %0d): %s, %0d edges after the odd beat: expected %h, got %h, got equals the old word: %s (%s)",
                               2 * round + word + 1, watch_term[word], watch_texel[word], watch_texel[word] + 1,
                               odd_edge[word], sample_text, record_accept_edge[j] - odd_edge[word], newer[223:16],
                               got[223:16], got[223:16] === older[223:16] ? "yes" : "no", slices_text(got, older, newer)));
        strict_checks++;
        probe_checks += record_probe[j];
      end else begin
        if (got[223:16] !== newer[223:16] && got[223:16] !== older[223:16])
          bench_fail($sformatf("%s, before its line word's odd beat: got %h, neither the old %h nor the new %h (%s)",
                               sample_text, got[223:16], older[223:16], newer[223:16], slices_text(got, older, newer)));
        either_checks++;
      end
    end
    if (!probe_seen)
      bench_fail($sformatf("round %0d: the probe was never accepted", round));
  endtask

  task automatic run_round(int round);
    int watch_term [2];
    int watch_texel [2];
    int refusals;
    int offers;
    longint probe_accept;
    longint stream_start;
    longint stream_cycles;

    // first the probe's word, then a word of family 1 that the stream itself reads
    watch_term[0] = PROBE_TERM;
    watch_texel[0] = PROBE_TEXEL;
    watch_term[1] = round % 3;
    watch_texel[1] = family_texel[1][2 - watch_term[1]];

    // features before the fills
    for (int i = 0; i < pool_size; i++)
      pool[i] = family_coordinates(i % 2);
    for (int i = 0; i < pool_size; i++) begin
      list_coordinates[i] = pool[i];
      list_index[i] = i;
    end
    list_coordinates[POOL_SIZE] = PROBE;
    list_index[POOL_SIZE] = PROBE_INDEX;
    list_length = POOL_SIZE + 1;
    list_next = 0;
    list_phase = PHASE_OLD;
    source = SOURCE_LIST;
    wait_samples_answered(4 * POOL_SIZE, $sformatf("round %0d, features before the fills", round));
    source = SOURCE_OFF;
    wait_cycles(8);

    // stream with fills behind it
    record_count = 0;
    pool_next = 0;
    probe_edge = NEVER;
    quiet_edge = -1;
    stream_full = 1'b0;
    forced_samples = 0;
    odd_edge[0] = NEVER;
    odd_edge[1] = NEVER;
    stream_on = 1'b1;
    source = SOURCE_STREAM;
    stream_start = edge_count;
    wait_cycles(random_range(8, 24));
    fill_length = 0;
    fill_next = 0;
    offers = fill_offers;
    refusals = fill_refusals;
    push_fill_group(0, watch_term[0], watch_texel[0]);
    push_fill_group(1, watch_term[1], watch_texel[1]);
    wait_fills_taken(4000, $sformatf("round %0d, fills under the stream", round));
    wait_cycles(TAIL_CYCLES);
    stream_on = 1'b0;
    stream_cycles = edge_count - stream_start;
    wait_samples_answered(4000, $sformatf("round %0d, stream", round));
    source = SOURCE_OFF;
    offers = fill_offers - offers;
    refusals = fill_refusals - refusals;
    line_words += 2;
    live_samples += record_count;

    // the same coordinates again, after the fills
    for (int j = 0; j < record_count; j++) begin
      list_coordinates[j] = record_coordinates[j];
      list_index[j] = j;
    end
    list_length = record_count;
    list_next = 0;
    list_phase = PHASE_NEW;
    source = SOURCE_LIST;
    wait_samples_answered(4 * RECORD_SIZE, $sformatf("round %0d, features after the fills", round));
    source = SOURCE_OFF;
    wait_cycles(8);

    probe_accept = -1;
    for (int j = 0; j < record_count; j++)
      if (record_probe[j])
        probe_accept = record_accept_edge[j];
    $display("round %0d: odd beats at edges %0d and %0d, probe taken %0d edges after the first, %0d stream samples in %0d cycles, fill_ready low for %0d of %0d beat offers",
             round, odd_edge[0], odd_edge[1], probe_accept - odd_edge[0], record_count, stream_cycles, refusals, offers);
    check_round(round, watch_term, watch_texel);
  endtask

  initial begin
    int seed;
    int rounds;
    logic [31:0] state;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 12;
    if (!$value$plusargs("stream_percent=%d", stream_percent))
      stream_percent = 85;
    watchdog_limit = 20000 + 12000 * longint'(rounds);

    power_on();
    reg_read(REG_CORE_STATE, state);
    if (state[7:4] != 4'd4)
      bench_fail($sformatf("CORE_STATE %h gives LANES = %0d, the bench needs 4", state, state[7:4]));
    wait_cycles(4);
    scene_load();
    $display("LANES 4, lines and both buffers loaded at edge %0d, %0d rounds of two line words", edge_count, rounds);

    for (int round = 0; round < rounds; round++)
      run_round(round);

    $display("line words: %0d, stream samples %0d, %0d checked against the new word (%0d probes), %0d at or before their word's odd beat, %0d reading no filled word",
             line_words, live_samples, strict_checks, probe_checks, either_checks, plain_checks);
    if (probe_checks != rounds || strict_checks <= probe_checks)
      bench_fail("too few samples after an odd beat were checked");
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
