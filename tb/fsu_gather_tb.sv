module fsu_gather_tb;

  parameter int LANES = 4;

  localparam int HALVES = 4 / LANES;

  // last slot to the first texel beat: macro address, macro access, read data, texel select
  localparam int LATENCY = 4;

  // a line write presented up to the cycle of a sample's last slot must be seen by it
  localparam int SEEN_BY = 0;

  localparam int HISTOGRAM_LOW = -12;
  localparam int HISTOGRAM_SIZE = 24;

  // gather ports
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                grant_valid = 1'b0;
  logic                grant_last = 1'b0;
  logic [8:0]          grant_need0 = '0;
  logic [8:0]          grant_need1 = '0;
  logic [8:0]          grant_word0_from_kept1 = '0;
  logic [8:0]          grant_word1_from_kept1 = '0;
  logic [20:0]         grant_line_word0 = '0;
  logic [2:0]          grant_col_odd = '0;
  logic [2:0]          grant_row_odd = '0;
  logic [2:0]          grant_line_odd = '0;
  logic [23:0]         grant_col_frac = '0;
  logic [23:0]         grant_row_frac = '0;
  logic [23:0]         grant_line_frac = '0;
  logic                fill_valid = 1'b0;
  logic [2:0]          line_rd_en = '0;
  logic [20:0]         line_rd_addr = '0;
  logic [2:0]          line_wr_en = '0;
  logic [6:0]          line_wr_addr = '0;
  logic [63:0]         line_wr_data = '0;
  logic [383:0]        bank_rdata;
  logic [191:0]        line_rdata;
  logic                out_valid;
  logic [24*LANES-1:0] out_t00;
  logic [24*LANES-1:0] out_t01;
  logic [24*LANES-1:0] out_t10;
  logic [24*LANES-1:0] out_t11;
  logic [24*LANES-1:0] out_l0;
  logic [24*LANES-1:0] out_l1;
  logic [23:0]         out_col_frac;
  logic [23:0]         out_row_frac;
  logic [23:0]         out_line_frac;

  // plane bank requests, as the arbiter's request registers present them
  logic [5:0]          bank_en = '0;
  logic [5:0]          bank_write = '0;
  logic [47:0]         bank_addr = '0;
  logic [383:0]        bank_wdata = '0;

  fsu_gather #(
    .LANES (LANES)
  ) dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .grant_valid            (grant_valid),
    .grant_last             (grant_last),
    .grant_need0            (grant_need0),
    .grant_need1            (grant_need1),
    .grant_word0_from_kept1 (grant_word0_from_kept1),
    .grant_word1_from_kept1 (grant_word1_from_kept1),
    .grant_line_word0       (grant_line_word0),
    .grant_col_odd          (grant_col_odd),
    .grant_row_odd          (grant_row_odd),
    .grant_line_odd         (grant_line_odd),
    .grant_col_frac         (grant_col_frac),
    .grant_row_frac         (grant_row_frac),
    .grant_line_frac        (grant_line_frac),
    .fill_valid             (fill_valid),
    .line_rd_en             (line_rd_en),
    .line_rd_addr           (line_rd_addr),
    .line_wr_en             (line_wr_en),
    .line_wr_addr           (line_wr_addr),
    .line_wr_data           (line_wr_data),
    .bank_rdata             (bank_rdata),
    .line_rdata             (line_rdata),
    .out_valid              (out_valid),
    .out_t00                (out_t00),
    .out_t01                (out_t01),
    .out_t10                (out_t10),
    .out_t11                (out_t11),
    .out_l0                 (out_l0),
    .out_l1                 (out_l1),
    .out_col_frac           (out_col_frac),
    .out_row_frac           (out_row_frac),
    .out_line_frac          (out_line_frac)
  );

  // memories: the slice's wrappers on the project's macro models
  for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
    fsu_sram_256x64 u_bank (
      .clk          (clk),
      .scan_en      (1'b0),
      .req_en       (bank_en[bank]),
      .req_write    (bank_write[bank]),
      .req_addr     (bank_addr[8*bank +: 8]),
      .req_wdata    (bank_wdata[64*bank +: 64]),
      .rdata        (bank_rdata[64*bank +: 64]),
      .mbist_sel    (1'b0),
      .mbist_clear  (1'b1),
      .mbist_en     (1'b0),
      .mbist_write  (1'b0),
      .mbist_addr   (8'd0),
      .mbist_invert (1'b0),
      .mbist_bg     (2'd0),
      .mbist_fail   ()
    );
  end

  for (genvar term = 0; term < 3; term++) begin : gen_line
    fsu_regfile_128x64 u_line (
      .clk          (clk),
      .scan_en      (1'b0),
      .rd_en        (line_rd_en[term]),
      .rd_addr      (line_rd_addr[7*term +: 7]),
      .rdata        (line_rdata[64*term +: 64]),
      .wr_en        (line_wr_en[term]),
      .wr_addr      (line_wr_addr),
      .wr_data      (line_wr_data),
      .mbist_sel    (1'b0),
      .mbist_clear  (1'b1),
      .mbist_en     (1'b0),
      .mbist_write  (1'b0),
      .mbist_addr   (8'd0),
      .mbist_invert (1'b0),
      .mbist_bg     (2'd0),
      .mbist_fail   ()
    );
  end

  always #0.5 clk = ~clk;

  // verdict
  string test_name = "directed";
  int errors = 0;
  longint checks = 0;
  string first_error = "";
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= 20)
      $display("cycle %0d: mismatch: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // random numbers, own generator so that a run repeats on any simulator
  int unsigned random_state = 32'h6A7E_5EED;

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

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  // samples. Bank b < 6 is the even (b even) or odd row bank of plane b / 2, bank 6 + t is line t.
  // A bank's word index is row / 2 and column / 2 for a plane, texel / 2 for a line.
  typedef struct {
    logic [2:0][4:0]        column;
    logic [2:0][3:0]        row;
    logic [2:0][7:0]        texel;
    logic [2:0][7:0]        col_frac;
    logic [2:0][7:0]        row_frac;
    logic [2:0][7:0]        line_frac;
    int                     idle_before;
    int                     slot_gap;
    int                     plan_after;
    int                     plan_target;
    logic [8:0]             need0;
    logic [8:0]             need1;
    logic [8:0]             word0_from_kept1;
    logic [8:0]             word1_from_kept1;
    logic [8:0]             straddle;
    logic [2:0]             line_moved;
    logic [8:0][6:0]        word0;
    logic [5:0][1:0][63:0]  plane_value;
    logic                   two_slot;
    logic                   buffer;
    longint                 first_grant;
    longint                 last_grant;
    int                     beats;
    logic [1:0][24*LANES-1:0] seen_l0;
    logic [1:0][24*LANES-1:0] seen_l1;
  } sample_t;

  sample_t samples [int];
  int next_sample = 0;
  int upstream [$];
  int flight [$];

  // memory contents as the model holds them
  logic [63:0] plane_memory [6][256];
  logic [63:0] line_memory [3][128];
  bit          current_buffer = 1'b0;

  // line writes of the recent past, with the word before and after
  typedef struct {
    longint      cycle;
    int          term;
    int          word;
    logic [63:0] old_word;
    logic [63:0] new_word;
  } line_write_t;

  line_write_t line_writes [$];

  // the window's previous sample, per bank
  bit              previous_valid = 1'b0;
  logic [8:0][6:0] previous_word0;
  logic [8:0]      previous_straddle;

  // grant state
  int     current = -1;
  int     gap_left = 0;
  longint last_slot_cycle = -100;
  bit     prev_rst_n = 1'b0;
  int     reset_left = 0;
  int     load_address = 0;

  // traffic
  int supply_percent = 100;
  int gap_percent = 15;
  int line_write_percent = 10;
  int hot_percent = 60;
  int plane_write_percent = 5;
  int jump_percent = 10;
  int cursor_column [3];
  int cursor_row [3];
  int cursor_texel [3];

  // planned line writes of the directed runs, by cycle: term * 128 + word
  int line_plan [longint];
  int hot_words [$];

  // figures of the run
  int samples_granted = 0;
  int two_slot_samples = 0;
  int samples_checked = 0;
  int slot_gaps = 0;
  int line_write_count = 0;
  int plane_write_count = 0;
  int resets = 0;
  int swaps = 0;
  int grants_after_reset = 0;
  int late_errors = 0;
  int kept_words [9];
  int same_edge = 0;
  int hold_cases [3];
  int written_cases [3];
  logic [2:0] case_armed = '0;
  logic [2:0] case_held = '0;
  int seen_histogram [3][HISTOGRAM_SIZE];
  int unseen_histogram [3][HISTOGRAM_SIZE];

  function automatic int bank_term(int bank);
    return bank < 6 ? bank / 2 : bank - 6;
  endfunction

  // a sample's words and kept flags, decided when it enters the window. A word is kept when it
  // equals a word that the previous sample used from the same bank.
  function automatic void enter(int id);
    sample_t sample;
    int term;
    int bank_row;
    logic [6:0] word0;
    logic [6:0] word1;
    bit straddle;
    bit kept0_from0;
    bit kept0_from1;
    bit kept1_from0;
    bit kept1_from1;

    sample = samples[id];
    sample.buffer = current_buffer;
    for (int bank = 0; bank < 9; bank++) begin
      term = bank_term(bank);
      if (bank < 6) begin
        bank_row = bank % 2 == 1 ? int'(sample.row[term]) / 2 : int'(sample.row[term]) / 2 + int'(sample.row[term]) % 2;
        word0 = {3'(bank_row), 4'(sample.column[term] / 2)};
        straddle = sample.column[term][0];
      end else begin
        word0 = 7'(sample.texel[term] / 2);
        straddle = sample.texel[term][0];
      end
      word1 = word0 + 7'd1;
      kept0_from0 = previous_valid && word0 == previous_word0[bank];
      kept0_from1 = previous_valid && previous_straddle[bank] && word0 == previous_word0[bank] + 7'd1;
      kept1_from0 = previous_valid && straddle && word1 == previous_word0[bank];
      kept1_from1 = previous_valid && straddle && previous_straddle[bank] && word1 == previous_word0[bank] + 7'd1;
      sample.word0[bank] = word0;
      sample.straddle[bank] = straddle;
      if (bank >= 6)
        sample.line_moved[term] = previous_valid && word0 != previous_word0[bank];
      sample.need0[bank] = !(kept0_from0 || kept0_from1);
      sample.need1[bank] = straddle && !(kept1_from0 || kept1_from1);
      // flags of words that are read or unused are left random
      sample.word0_from_kept1[bank] = sample.need0[bank] ? random_word() % 2 == 1 : kept0_from1;
      sample.word1_from_kept1[bank] = sample.need1[bank] || !straddle ? random_word() % 2 == 1 : kept1_from1;
      kept_words[bank] += int'(!sample.need0[bank]) + int'(straddle && !sample.need1[bank]);
      if (bank < 6) begin
        sample.plane_value[bank][0] = plane_memory[bank][{current_buffer, word0}];
        sample.plane_value[bank][1] = straddle ? plane_memory[bank][{current_buffer, word1}] : '0;
      end
      previous_word0[bank] = word0;
      previous_straddle[bank] = straddle;
    end
    previous_valid = 1'b1;
    sample.two_slot = |(sample.need0 & sample.need1);
    sample.beats = 0;
    samples[id] = sample;
    for (int term_index = 0; term_index < 3; term_index++) begin
      hot_words.push_back(term_index * 128 + int'(sample.word0[6 + term_index]));
      if (sample.straddle[6 + term_index])
        hot_words.push_back(term_index * 128 + int'(sample.word0[6 + term_index]) + 1);
    end
    while (hot_words.size() > 18)
      void'(hot_words.pop_front());
  endfunction

  // one slot on the grant and read request registers
  task automatic grant_slot(int id, bit first);
    sample_t sample;
    bit reads;
    bit second_word;
    int term;

    sample = samples[id];
    grant_valid = 1'b1;
    grant_last = !first;
    grant_need0 = sample.need0;
    grant_need1 = sample.need1;
    grant_word0_from_kept1 = sample.word0_from_kept1;
    grant_word1_from_kept1 = sample.word1_from_kept1;
    for (int t = 0; t < 3; t++) begin
      grant_line_word0[7*t +: 7] = sample.word0[6 + t];
      grant_col_odd[t] = sample.column[t][0];
      grant_row_odd[t] = sample.row[t][0];
      grant_line_odd[t] = sample.texel[t][0];
      grant_col_frac[8*t +: 8] = sample.col_frac[t];
      grant_row_frac[8*t +: 8] = sample.row_frac[t];
      grant_line_frac[8*t +: 8] = sample.line_frac[t];
    end

    // the first slot of two reads word 0 of every bank that needs both, the last slot the rest
    for (int bank = 0; bank < 9; bank++) begin
      reads = first ? sample.need0[bank] && sample.need1[bank] : sample.need0[bank] || sample.need1[bank];
      second_word = !first && sample.need1[bank];
      term = bank_term(bank);
      if (bank < 6) begin
        bank_en[bank] = reads;
        bank_write[bank] = 1'b0;
        bank_addr[8*bank +: 8] = {sample.buffer, sample.word0[bank] + 7'(second_word)};
      end else begin
        line_rd_en[term] = reads;
        line_rd_addr[7*term +: 7] = sample.word0[bank] + 7'(second_word);
      end
    end

    if (first) begin
      samples[id].first_grant = cycle;
    end else begin
      if (!samples[id].two_slot)
        samples[id].first_grant = cycle;
      samples[id].last_grant = cycle;
      if (sample.plan_target >= 0)
        line_plan[cycle + sample.plan_after] = sample.plan_target;
      samples_granted++;
      if (samples[id].two_slot)
        two_slot_samples++;
      flight.push_back(id);
    end
  endtask

  // samples
  function automatic sample_t new_sample();
    sample_t sample;

    sample = '{default: '0};
    for (int t = 0; t < 3; t++) begin
      sample.column[t] = 5'(random_range(0, 30));
      sample.row[t] = 4'(random_range(0, 14));
      sample.texel[t] = 8'(random_range(0, 254));
      sample.col_frac[t] = 8'(random_word());
      sample.row_frac[t] = 8'(random_word());
      sample.line_frac[t] = 8'(random_word());
    end
    sample.idle_before = 0;
    sample.slot_gap = 0;
    sample.plan_target = -1;
    return sample;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // a sample near the one before, so that words are often kept
  function automatic sample_t walk_sample();
    sample_t sample;
    bit jump;

    sample = new_sample();
    jump = random_percent(jump_percent);
    for (int t = 0; t < 3; t++) begin
      if (jump || random_percent(10)) begin
        cursor_column[t] = random_range(0, 30);
        cursor_row[t] = random_range(0, 14);
        cursor_texel[t] = random_range(0, 254);
      end else begin
        cursor_column[t] = clamp(cursor_column[t] + random_range(-2, 2), 0, 30);
        cursor_row[t] = clamp(cursor_row[t] + random_range(-1, 1), 0, 14);
        cursor_texel[t] = clamp(cursor_texel[t] + random_range(-2, 2), 0, 254);
      end
      sample.column[t] = 5'(cursor_column[t]);
      sample.row[t] = 4'(cursor_row[t]);
      sample.texel[t] = 8'(cursor_texel[t]);
    end
    sample.idle_before = random_percent(70) ? 0 : random_range(1, 4);
    sample.slot_gap = random_percent(gap_percent) ? 1 : 0;
    return sample;
  endfunction

  function automatic int push_sample(sample_t sample);
    samples[next_sample] = sample;
    upstream.push_back(next_sample);
    next_sample++;
    return next_sample - 1;
  endfunction

  // expected texels
  function automatic logic [31:0] plane_texel(sample_t sample, int term, int column_step, int row_step);
    int column;
    int row;
    int bank;
    logic [63:0] word;

    column = int'(sample.column[term]) + column_step;
    row = int'(sample.row[term]) + row_step;
    bank = 2 * term + row % 2;
    word = sample.plane_value[bank][column / 2 != int'(sample.column[term]) / 2];
    return column % 2 == 1 ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] line_texel(sample_t sample, int term, int step, logic [63:0] word0,
                                             logic [63:0] word1);
    int texel;
    logic [63:0] word;

    texel = int'(sample.texel[term]) + step;
    word = texel / 2 != int'(sample.texel[term]) / 2 ? word1 : word0;
    return texel % 2 == 1 ? word[63:32] : word[31:0];
  endfunction

  // the versions of a line word that a sample may use: the word as it stood after every write up to
  // its limit, and each value written after that until the beat
  logic [63:0] version_value [$];
  longint      version_time [$];

  function automatic void line_versions(int term, int word, longint optional_from, longint last_beat);
    logic [63:0] value;

    value = line_memory[term][word];
    for (int index = line_writes.size() - 1; index >= 0; index--)
      if (line_writes[index].cycle >= optional_from && line_writes[index].term == term && line_writes[index].word == word)
        value = line_writes[index].old_word;
    version_value.delete();
    version_time.delete();
    version_value.push_back(value);
    version_time.push_back(optional_from - 1);
    foreach (line_writes[index])
      if (line_writes[index].cycle >= optional_from && line_writes[index].cycle < last_beat &&
          line_writes[index].term == term && line_writes[index].word == word) begin
        version_value.push_back(line_writes[index].new_word);
        version_time.push_back(line_writes[index].cycle);
      end
  endfunction

  function automatic longint last_write_before(int term, int word, bit both, longint limit);
    longint latest;

    latest = -1000;
    foreach (line_writes[index])
      if (line_writes[index].cycle < limit && line_writes[index].term == term &&
          (line_writes[index].word == word || (both && line_writes[index].word == word + 1)))
        latest = line_writes[index].cycle;
    return latest;
  endfunction

  // how each line word reached the sample: 0 read in the first slot, 1 read in the last, 2 kept
  function automatic int word_class(sample_t sample, int bank, int which);
    bit needed;

    needed = which == 0 ? sample.need0[bank] : sample.need1[bank];
    if (!needed)
      return 2;
    if (sample.two_slot && which == 0 && sample.need1[bank])
      return 0;
    return 1;
  endfunction

  function automatic void note_seen(int class_index, longint write_cycle, longint last_grant, bit seen);
    int bin;

    bin = int'(write_cycle - last_grant) - HISTOGRAM_LOW;
    if (bin < 0)
      bin = 0;
    if (bin >= HISTOGRAM_SIZE)
      bin = HISTOGRAM_SIZE - 1;
    if (seen)
      seen_histogram[class_index][bin]++;
    else
      unseen_histogram[class_index][bin]++;
  endfunction

  // line texels of a sample, after its last beat
  function automatic void check_lines(int id);
    sample_t sample;
    logic [63:0] values0 [$];
    longint      times0 [$];
    logic [63:0] values1 [$];
    longint      times1 [$];
    logic [31:0] first_texel;
    logic [31:0] second_texel;
    longint optional_from;
    longint last_beat;
    int word;
    int found0;
    int found1;
    bit match;
    string how0;
    string how1;
    string side;
    longint written;

    sample = samples[id];
    optional_from = sample.last_grant + SEEN_BY + 1;
    last_beat = sample.last_grant + LATENCY + HALVES - 1;
    for (int t = 0; t < 3; t++) begin
      word = int'(sample.word0[6 + t]);
      line_versions(t, word, optional_from, last_beat);
      values0 = version_value;
      times0 = version_time;
      values1.delete();
      times1.delete();
      if (sample.straddle[6 + t]) begin
        line_versions(t, word + 1, optional_from, last_beat);
        values1 = version_value;
        times1 = version_time;
      end else begin
        values1.push_back('0);
        times1.push_back(optional_from - 1);
      end

      found0 = -1;
      found1 = -1;
      for (int index0 = values0.size() - 1; index0 >= 0 && found0 < 0; index0--)
        for (int index1 = values1.size() - 1; index1 >= 0 && found0 < 0; index1--) begin
          match = 1'b1;
          for (int beat = 0; beat < HALVES; beat++)
            for (int lane = 0; lane < LANES; lane++) begin
              first_texel = line_texel(sample, t, 0, values0[index0], values1[index1]);
              second_texel = line_texel(sample, t, 1, values0[index0], values1[index1]);
              if (sample.seen_l0[beat][8*LANES*t + 8*lane +: 8] != first_texel[8*(beat*LANES + lane) +: 8] ||
                  sample.seen_l1[beat][8*LANES*t + 8*lane +: 8] != second_texel[8*(beat*LANES + lane) +: 8])
                match = 1'b0;
            end
          if (match) begin
            found0 = index0;
            found1 = index1;
          end
        end

      checks++;
      if (found0 < 0) begin
        first_texel = line_texel(sample, t, 0, values0[values0.size() - 1], values1[values1.size() - 1]);
        second_texel = line_texel(sample, t, 1, values0[values0.size() - 1], values1[values1.size() - 1]);
        how0 = "kept";
        if (sample.need0[6 + t])
          how0 = "read";
        how1 = "kept";
        if (!sample.straddle[6 + t])
          how1 = "unused";
        else if (sample.need1[6 + t])
          how1 = "read";
        written = last_write_before(t, word, sample.straddle[6 + t], optional_from);
        side = "before";
        if (written > sample.first_grant)
          side = "after";
        if (written > -1000 && sample.first_grant - written >= 10)
          late_errors++;
        if (written > -1000)
          side = $sformatf("line written %0d cycles %s the first slot",
                           written > sample.first_grant ? written - sample.first_grant : sample.first_grant - written,
                           side);
        else
          side = "words not written in the last 400 cycles";
        fail($sformatf("sample %0d line %0d texel %0d (word %0d %s, word %0d %s): l0 %h l1 %h, expected %h %h; %s",
                       id, t, sample.texel[t], word, how0, word + 1, how1,
                       sample.seen_l0[0][8*LANES*t +: 8*LANES], sample.seen_l1[0][8*LANES*t +: 8*LANES],
                       first_texel[0 +: 8*LANES], second_texel[0 +: 8*LANES], side));
      end else begin
        for (int index = 1; index < values0.size(); index++)
          note_seen(word_class(sample, 6 + t, 0), times0[index], sample.last_grant, index <= found0);
        for (int index = 1; index < values1.size(); index++)
          note_seen(word_class(sample, 6 + t, 1), times1[index], sample.last_grant, index <= found1);
      end
    end
  endfunction

  // one beat of texels
  function automatic void check_beat(int id);
    sample_t sample;
    logic [24*LANES-1:0] expected [4];
    logic [31:0] texel;
    int beat;

    sample = samples[id];
    beat = sample.beats;
    for (int t = 0; t < 3; t++)
      for (int corner = 0; corner < 4; corner++) begin
        texel = plane_texel(sample, t, corner % 2, corner / 2);
        expected[corner][8*LANES*t +: 8*LANES] = texel[8*LANES*beat +: 8*LANES];
      end
    check(out_t00 == expected[0] && out_t01 == expected[1] && out_t10 == expected[2] && out_t11 == expected[3],
          $sformatf("sample %0d beat %0d plane texels %h %h %h %h, expected %h %h %h %h", id, beat, out_t00,
                    out_t01, out_t10, out_t11, expected[0], expected[1], expected[2], expected[3]));
    check(out_col_frac == {sample.col_frac[2], sample.col_frac[1], sample.col_frac[0]} &&
          out_row_frac == {sample.row_frac[2], sample.row_frac[1], sample.row_frac[0]} &&
          out_line_frac == {sample.line_frac[2], sample.line_frac[1], sample.line_frac[0]},
          $sformatf("sample %0d beat %0d fractions %h %h %h", id, beat, out_col_frac, out_row_frac, out_line_frac));
    sample.seen_l0[beat] = out_l0;
    sample.seen_l1[beat] = out_l1;
    sample.beats++;
    samples[id] = sample;
  endfunction

  function automatic void clear_model();
    flight.delete();
    current = -1;
    gap_left = 0;
    previous_valid = 1'b0;
    last_slot_cycle = -100;
  endfunction

  // The case of a kept line word whose address moves: the first slot of a two-slot sample leaves a
  // line's kept words in place (the line needs at most one word) though the sample's word 0 differs
  // from the previous sample's, a hold follows, and the line is written in the cycle of the last slot.
  function automatic void note_cases();
    sample_t sample;

    if (current < 0 && !grant_valid)
      return;
    if (grant_valid && !grant_last) begin
      sample = samples[current];
      for (int t = 0; t < 3; t++) begin
        case_armed[t] = !(sample.need0[6 + t] && sample.need1[6 + t]) && sample.line_moved[t];
        case_held[t] = 1'b0;
      end
      return;
    end
    for (int t = 0; t < 3; t++) begin
      if (!grant_valid && case_armed[t] && !case_held[t]) begin
        case_held[t] = 1'b1;
        hold_cases[t]++;
      end
      if (grant_valid && case_held[t] && line_wr_en[t])
        written_cases[t]++;
      if (grant_valid) begin
        case_armed[t] = 1'b0;
        case_held[t] = 1'b0;
      end
    end
  endfunction

  // inputs of one cycle, set after the edge
  task automatic drive();
    bit first_after_reset;
    bit first_in_reset;
    int id;
    int target;
    logic [6:0] word;

    first_after_reset = !prev_rst_n;
    rst_n = reset_left == 0;
    first_in_reset = !rst_n && prev_rst_n;
    if (reset_left > 0)
      reset_left--;

    grant_valid = 1'b0;
    grant_last = random_word() % 2 == 1;
    grant_need0 = 9'(random_word());
    grant_need1 = 9'(random_word());
    grant_word0_from_kept1 = 9'(random_word());
    grant_word1_from_kept1 = 9'(random_word());
    grant_line_word0 = 21'(random_word());
    grant_col_odd = 3'(random_word());
    grant_row_odd = 3'(random_word());
    grant_line_odd = 3'(random_word());
    grant_col_frac = 24'(random_word());
    grant_row_frac = 24'(random_word());
    grant_line_frac = 24'(random_word());
    bank_en = '0;
    bank_write = '0;
    bank_addr = {random_word(), random_word()};
    bank_wdata = {12{random_word()}};
    line_rd_en = '0;
    line_rd_addr = 21'(random_word());
    line_wr_en = '0;
    line_wr_addr = 7'(random_word());
    line_wr_data = random_data();
    fill_valid = 1'b0;

    // every word of both buffers and of the lines, written through the wrappers under reset
    if (load_address < 256) begin
      bank_en = '1;
      bank_write = '1;
      bank_addr = {6{8'(load_address)}};
      line_wr_en = load_address < 128 ? 3'b111 : 3'b000;
      line_wr_addr = 7'(load_address);
      load_address++;
      return;
    end

    // the request registers are in reset too, apart from the first cycle of a reset
    if (!rst_n && !first_in_reset)
      return;

    // grants: the last slot follows the first after the hold, if any
    if (current >= 0) begin
      if (gap_left > 0) begin
        gap_left--;
        slot_gaps++;
      end else begin
        grant_slot(current, 1'b0);
        current = -1;
        last_slot_cycle = cycle;
      end
    end else if (upstream.size() > 0 && cycle > last_slot_cycle + samples[upstream[0]].idle_before &&
                 !(LANES == 2 && cycle == last_slot_cycle + 1) &&
                 (first_after_reset || random_percent(supply_percent))) begin
      id = upstream.pop_front();
      enter(id);
      if (samples[id].two_slot) begin
        grant_slot(id, 1'b1);
        current = id;
        gap_left = samples[id].slot_gap;
      end else begin
        grant_slot(id, 1'b0);
        last_slot_cycle = cycle;
      end
      if (first_after_reset && resets > 0)
        grants_after_reset++;
    end

    // line writes, planned or random, straight from the fill input register
    target = -1;
    if (line_plan.exists(cycle)) begin
      target = line_plan[cycle];
      line_plan.delete(cycle);
    end else if (random_percent(line_write_percent)) begin
      if (hot_words.size() > 0 && random_percent(hot_percent))
        target = hot_words[random_range(0, hot_words.size() - 1)];
      else
        target = random_range(0, 2) * 128 + random_range(0, 127);
    end
    if (target >= 0) begin
      word = 7'(target % 128);
      line_wr_en = 3'(1 << (target / 128));
      line_wr_addr = word;
      fill_valid = 1'b1;
    end else if (random_percent(8)) begin
      fill_valid = 1'b1;
    end

    note_cases();

    // plane fills go to the buffer that is not current, in cycles without a read of their bank
    for (int bank = 0; bank < 6; bank++)
      if (!bank_en[bank] && random_percent(plane_write_percent)) begin
        bank_en[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_addr[8*bank +: 8] = {!current_buffer, 7'(random_word())};
        fill_valid = 1'b1;
      end
  endtask

  // checks of one cycle, made before the next edge
  task automatic observe();
    int id;
    longint due;
    line_write_t write;

    // line and plane writes on their way to the macros
    for (int t = 0; t < 3; t++)
      if (line_wr_en[t]) begin
        write.cycle = cycle;
        write.term = t;
        write.word = int'(line_wr_addr);
        write.old_word = line_memory[t][line_wr_addr];
        write.new_word = line_wr_data;
        line_writes.push_back(write);
        line_memory[t][line_wr_addr] = line_wr_data;
        line_write_count++;
        if (line_rd_en[t] && line_rd_addr[7*t +: 7] == line_wr_addr)
          same_edge++;
      end
    while (line_writes.size() > 0 && line_writes[0].cycle < cycle - 400)
      void'(line_writes.pop_front());
    for (int bank = 0; bank < 6; bank++)
      if (bank_en[bank] && bank_write[bank]) begin
        plane_memory[bank][bank_addr[8*bank +: 8]] = bank_wdata[64*bank +: 64];
        plane_write_count++;
      end

    if (!rst_n && !prev_rst_n) begin
      check(!out_valid, "texels valid in reset");
      clear_model();
      return;
    end

    // texel beats, in order, at a fixed distance from the last slot
    due = -1;
    if (flight.size() > 0)
      due = samples[flight[0]].last_grant + LATENCY + samples[flight[0]].beats;
    if (out_valid) begin
      if (flight.size() == 0) begin
        fail("texels valid with no sample granted");
      end else if (due != cycle) begin
        fail($sformatf("texels valid, sample %0d due in cycle %0d", flight[0], due));
      end else begin
        id = flight[0];
        check_beat(id);
        if (samples[id].beats == HALVES) begin
          check_lines(id);
          samples_checked++;
          void'(flight.pop_front());
          samples.delete(id);
        end
      end
    end else if (due == cycle) begin
      fail($sformatf("sample %0d: no texels in cycle %0d", flight[0], due));
      samples.delete(flight.pop_front());
    end

    if (!rst_n) begin
      resets++;
      clear_model();
    end
    prev_rst_n = rst_n;
  endtask

  // One process drives and checks every cycle and the sequences only wait for it.
  event cycle_checked;

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #0.2;
      drive();
      #0.6;
      observe();
      -> cycle_checked;
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(cycle_checked);
  endtask

  task automatic drain(string what);
    int limit;

    limit = 100 + 10 * upstream.size();
    while (upstream.size() > 0 || current >= 0 || flight.size() > 0 || line_plan.size() > 0) begin
      step();
      limit--;
      if (limit == 0) begin
        fail($sformatf("%s: not drained, %0d samples in flight", what, flight.size()));
        return;
      end
    end
    step(2);
  endtask

  // swaps and MBIST starts come with the window empty and clear the previous sample
  task automatic swap_buffers();
    while (upstream.size() > 0 || current >= 0)
      step();
    current_buffer = !current_buffer;
    previous_valid = 1'b0;
    swaps++;
  endtask

  // directed sequences
  function automatic sample_t fixed_sample(int column, int row, int texel);
    sample_t sample;

    sample = new_sample();
    for (int t = 0; t < 3; t++) begin
      sample.column[t] = 5'(column);
      sample.row[t] = 4'(row);
      sample.texel[t] = 8'(texel);
    end
    return sample;
  endfunction

  task automatic run_directed();
    sample_t sample;
    int base;
    int far;

    supply_percent = 100;
    line_write_percent = 0;
    plane_write_percent = 0;

    // single samples on an idle gather: one word a bank, straddling columns, straddling lines
    for (int pattern = 0; pattern < 8; pattern++) begin
      swap_buffers();
      sample = fixed_sample(pattern[0] ? 9 : 8, pattern[1] ? 5 : 4, pattern[2] ? 101 : 100);
      void'(push_sample(sample));
      drain("single sample");
    end

    // the same sample again keeps every word, and a shifted one keeps some
    swap_buffers();
    for (int column = 0; column < 31; column++) begin
      sample = fixed_sample(column, column % 15, column * 8 + 1);
      void'(push_sample(sample));
      void'(push_sample(sample));
      sample = fixed_sample(column < 30 ? column + 1 : column - 1, column % 15, column * 8 + 2);
      void'(push_sample(sample));
      sample = fixed_sample(column, column % 15, column * 8);
      void'(push_sample(sample));
    end
    drain("kept words");

    // kept line words rewritten while idle, then used again
    for (int texel = 0; texel < 255; texel += 7) begin
      swap_buffers();
      sample = fixed_sample(3, 3, texel);
      sample.idle_before = 0;
      void'(push_sample(sample));
      drain("kept before a line write");
      for (int t = 0; t < 3; t++) begin
        line_plan[cycle + 2 + 2 * t] = t * 128 + texel / 2;
        if (texel % 2 == 1)
          line_plan[cycle + 3 + 2 * t] = t * 128 + texel / 2 + 1;
      end
      step(10);
      void'(push_sample(sample));
      drain("kept after a line write");
    end

    // two-slot samples on every line: the second sample of each group keeps none, one or both of
    // the first sample's words on line t, a plane bank that needs both words makes it two slots, and
    // one line word is written in one cycle around its slots. A third sample follows at once and a
    // fourth, long after the writes, uses the third's words.
    for (int t = 0; t < 3; t++)
      for (int odd = 0; odd < 2; odd++)
        for (int shift = -2; shift <= 3; shift++)
          for (int two_slot = 0; two_slot < 2; two_slot++)
            for (int gap = 0; gap < 2; gap++)
              for (int idle = 0; idle < 2; idle++)
                for (int target = -1; target < 3; target++)
                  for (int offset = -2; offset <= 5; offset++) begin
                    swap_buffers();
                    base = 2 * random_range(8, 110) + odd;
                    far = base > 120 ? base - 40 : base + 40;
                    sample = fixed_sample(6, 6, base);
                    sample.idle_before = 0;
                    // the write is planned from this sample's last slot, three cycles before the next
                    sample.plan_after = 3 + offset;
                    sample.plan_target = t * 128 + (shift == 3 ? far : base + shift) / 2 + target;
                    void'(push_sample(sample));
                    sample = fixed_sample(6, 6, shift == 3 ? far : base + shift);
                    sample.texel[(t + 1) % 3] = 8'(base + odd);
                    sample.texel[(t + 2) % 3] = 8'(base + odd);
                    if (two_slot == 1) begin
                      sample.column[(t + 1) % 3] = 5'd11;
                      sample.row[(t + 1) % 3] = 4'd9;
                    end
                    sample.idle_before = 2;
                    sample.slot_gap = gap;
                    void'(push_sample(sample));
                    sample.idle_before = idle;
                    sample.slot_gap = 0;
                    void'(push_sample(sample));
                    sample.idle_before = 12;
                    void'(push_sample(sample));
                    drain("two-slot sequence");
                  end
  endtask

  task automatic run_random(int sample_count, bit with_resets);
    int phase_left;
    longint next_reset;
    longint next_swap;

    phase_left = 0;
    next_reset = with_resets ? random_range(300, 900) : -1;
    next_swap = cycle + random_range(1000, 3000);
    for (int t = 0; t < 3; t++) begin
      cursor_column[t] = random_range(0, 30);
      cursor_row[t] = random_range(0, 14);
      cursor_texel[t] = random_range(0, 254);
    end

    while (samples_granted < sample_count) begin
      if (phase_left == 0) begin
        phase_left = random_range(50, 400);
        supply_percent = random_range(30, 100);
        gap_percent = random_range(0, 40);
        line_write_percent = random_range(0, 70);
        hot_percent = random_range(30, 90);
        plane_write_percent = random_range(0, 30);
        jump_percent = random_range(0, 30);
      end
      phase_left--;

      if (upstream.size() < 3)
        void'(push_sample(walk_sample()));
      if (cycle >= next_swap) begin
        swap_buffers();
        next_swap = cycle + random_range(1000, 3000);
      end

      // core reset in mid-traffic, 16 cycles or shorter, with a grant in the first cycle after it
      if (with_resets && cycle >= next_reset) begin
        reset_left = random_percent(25) ? 16 : random_range(1, 4);
        next_reset = cycle + random_range(300, 900);
      end

      step();
      if (cycle > 2000000) begin
        fail("random run did not finish");
        return;
      end
    end
    drain("random traffic");
  endtask

  // summary
  task automatic finish_run();
    string reason;
    string line;
    string class_name [3];

    $display("%s at %0d lanes: %0d cycles, %0d samples granted, %0d checked, %0d with two slots, %0d slot gaps",
             test_name, LANES, cycle, samples_granted, samples_checked, two_slot_samples, slot_gaps);
    $display("line writes %0d (%0d on a read of the same word in its cycle), plane writes %0d, swaps %0d, resets %0d, grants right after a reset %0d",
             line_write_count, same_edge, plane_write_count, swaps, resets, grants_after_reset);
    $display("kept words by bank: %0d %0d %0d %0d %0d %0d %0d %0d %0d", kept_words[0], kept_words[1],
             kept_words[2], kept_words[3], kept_words[4], kept_words[5], kept_words[6], kept_words[7], kept_words[8]);
    class_name[0] = "first-slot reads";
    class_name[1] = "last-slot reads";
    class_name[2] = "kept words";
    for (int class_index = 0; class_index < 3; class_index++) begin
      line = "";
      for (int bin = 0; bin < HISTOGRAM_SIZE; bin++)
        if (seen_histogram[class_index][bin] + unseen_histogram[class_index][bin] > 0)
          line = {line, $sformatf(" %0d:%0d/%0d", bin + HISTOGRAM_LOW, seen_histogram[class_index][bin],
                                  unseen_histogram[class_index][bin])};
      $display("line writes after the last slot, seen/unseen by cycle, %s:%s", class_name[class_index], line);
    end
    $display("moved kept words held over a hold, lines 0 to 2: %0d %0d %0d, written in the last slot: %0d %0d %0d",
             hold_cases[0], hold_cases[1], hold_cases[2], written_cases[0], written_cases[1], written_cases[2]);
    $display("errors on a line word written 10 or more cycles before the sample's first slot: %0d", late_errors);
    $display("%0d checks, %0d errors", checks, errors);
    reason = "";
    if (errors > 0)
      reason = $sformatf("%0d errors, first at %s", errors, first_error);
    else if (checks == 0 || samples_checked == 0)
      reason = "no check was made";
    else if (written_cases[0] == 0 || written_cases[1] == 0 || written_cases[2] == 0)
      reason = "a line written in the last slot after a hold over moved kept words was never reached";
    if (reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  initial begin
    int seed;
    int count;

    for (int bank = 0; bank < 9; bank++)
      kept_words[bank] = 0;
    for (int t = 0; t < 3; t++) begin
      hold_cases[t] = 0;
      written_cases[t] = 0;
    end
    for (int class_index = 0; class_index < 3; class_index++)
      for (int bin = 0; bin < HISTOGRAM_SIZE; bin++) begin
        seen_histogram[class_index][bin] = 0;
        unseen_histogram[class_index][bin] = 0;
      end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    if (!$value$plusargs("samples=%d", count))
      count = 20000;

    reset_left = 260;
    step(270);

    case (test_name)
      "directed": run_directed();
      "random": run_random(count, 1'b0);
      "reset": run_random(count, 1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
