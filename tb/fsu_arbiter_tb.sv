module fsu_arbiter_tb;

  parameter int LANES = 4;

  localparam int FILL_DEPTH = 4;
  localparam int WINDOW_DEPTH = 8;
  localparam int WAIT_LIMIT = 8;

  localparam int COMMAND_PLANE = 0;
  localparam int COMMAND_LINE = 1;
  localparam int COMMAND_SWAP = 2;

  localparam int NEED_ANY = 0;
  localparam int NEED_ONE_WORD = 1;
  localparam int NEED_BOTH_WORDS = 2;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        head_valid = 1'b0;
  logic        head_two_slot = 1'b0;
  logic [8:0]  head_need0 = '0;
  logic [8:0]  head_need1 = '0;
  logic [8:0]  head_word0_from_kept1 = '0;
  logic [8:0]  head_word1_from_kept1 = '0;
  logic [17:0] head_row = '0;
  logic [11:0] head_col_word0 = '0;
  logic [11:0] head_col_word1 = '0;
  logic [20:0] head_line_word0 = '0;
  logic [20:0] head_line_word1 = '0;
  logic [2:0]  head_col_odd = '0;
  logic [2:0]  head_row_odd = '0;
  logic [2:0]  head_line_odd = '0;
  logic [23:0] head_col_frac = '0;
  logic [23:0] head_row_frac = '0;
  logic [23:0] head_line_frac = '0;
  logic        pop;
  logic        fill_valid = 1'b0;
  logic [15:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        fill_done;
  logic [23:0] col_origin;
  logic [23:0] row_origin;
  logic        swap;
  logic [5:0]  bank_req_en;
  logic [5:0]  bank_req_write;
  logic [47:0] bank_req_addr;
  logic [63:0] bank_req_wdata;
  logic [2:0]  line_rd_en;
  logic [20:0] line_rd_addr;
  logic [2:0]  line_wr_en;
  logic [6:0]  line_wr_addr;
  logic [63:0] line_wr_data;
  logic        grant_valid;
  logic        grant_last;
  logic [8:0]  grant_need0;
  logic [8:0]  grant_need1;
  logic [8:0]  grant_word0_from_kept1;
  logic [8:0]  grant_word1_from_kept1;
  logic [20:0] grant_line_word0;
  logic [2:0]  grant_col_odd;
  logic [2:0]  grant_row_odd;
  logic [2:0]  grant_line_odd;
  logic [23:0] grant_col_frac;
  logic [23:0] grant_row_frac;
  logic [23:0] grant_line_frac;

  fsu_arbiter #(
    .LANES (LANES)
  ) dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .head_valid             (head_valid),
    .head_two_slot          (head_two_slot),
    .head_need0             (head_need0),
    .head_need1             (head_need1),
    .head_word0_from_kept1  (head_word0_from_kept1),
    .head_word1_from_kept1  (head_word1_from_kept1),
    .head_row               (head_row),
    .head_col_word0         (head_col_word0),
    .head_col_word1         (head_col_word1),
    .head_line_word0        (head_line_word0),
    .head_line_word1        (head_line_word1),
    .head_col_odd           (head_col_odd),
    .head_row_odd           (head_row_odd),
    .head_line_odd          (head_line_odd),
    .head_col_frac          (head_col_frac),
    .head_row_frac          (head_row_frac),
    .head_line_frac         (head_line_frac),
    .pop                    (pop),
    .fill_valid             (fill_valid),
    .fill_addr              (fill_addr),
    .fill_data              (fill_data),
    .fill_done              (fill_done),
    .col_origin             (col_origin),
    .row_origin             (row_origin),
    .swap                   (swap),
    .bank_req_en            (bank_req_en),
    .bank_req_write         (bank_req_write),
    .bank_req_addr          (bank_req_addr),
    .bank_req_wdata         (bank_req_wdata),
    .line_rd_en             (line_rd_en),
    .line_rd_addr           (line_rd_addr),
    .line_wr_en             (line_wr_en),
    .line_wr_addr           (line_wr_addr),
    .line_wr_data           (line_wr_data),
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
    .grant_line_frac        (grant_line_frac)
  );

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
  int unsigned random_state = 32'h5A1E_C0DE;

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

  // samples and fill commands
  typedef struct {
    logic        two_slot;
    logic [8:0]  need0;
    logic [8:0]  need1;
    logic [8:0]  word0_from_kept1;
    logic [8:0]  word1_from_kept1;
    logic [17:0] row;
    logic [11:0] col_word0;
    logic [11:0] col_word1;
    logic [20:0] line_word0;
    logic [20:0] line_word1;
    logic [2:0]  col_odd;
    logic [2:0]  row_odd;
    logic [2:0]  line_odd;
    logic [23:0] col_frac;
    logic [23:0] row_frac;
    logic [23:0] line_frac;
    int          granted;
  } sample_t;

  typedef struct {
    int          kind;
    int          term;
    int          bank;
    logic [6:0]  word;
    logic [15:0] address;
    logic [63:0] data;
    longint      arrival;
  } command_t;

  sample_t samples [int];
  command_t commands [int];
  int next_sample = 0;
  int next_command = 0;

  int upstream [$];
  int window [$];
  int send_queue [$];
  int outstanding [$];

  // traffic
  int supply_percent = 100;
  int reset_left = 4;

  // figures of the run
  int plane_fills = 0;
  int eight_cycle_waits = 0;
  int longest_wait = 0;
  int longest_from_arrival = 0;
  int holds = 0;
  int line_fills = 0;
  int swaps = 0;
  int resets = 0;
  int accesses_after_reset = 0;
  int samples_granted = 0;
  int grants = 0;
  int wait_histogram [WAIT_LIMIT + 2];

  function automatic int slots_of(int id);
    return samples[id].two_slot ? 2 : 1;
  endfunction

  // a sample as the window presents it. hot_bank, when not negative, is read by the sample; mode
  // NEED_ONE_WORD keeps the sample to one slot, NEED_BOTH_WORDS makes it read both words of that bank
  function automatic sample_t make_sample(int hot_bank, int mode);
    sample_t sample;
    logic [8:0] need0;
    logic [8:0] need1;
    logic [2:0] col_odd;
    logic [2:0] line_odd;
    int row_first;
    int texel;
    int pick;
    int term;
    bit odd;

    // fields in the window's own form (word 1 is word 0 plus one)
    col_odd = 3'(random_word());
    if (hot_bank >= 0 && hot_bank < 6 && mode == NEED_BOTH_WORDS)
      col_odd = col_odd | 3'(1 << (hot_bank / 2));
    for (int t = 0; t < 3; t++) begin
      row_first = random_range(0, 14);
      sample.row_odd[t] = row_first[0];
      sample.row[6*t +: 3] = 3'(row_first / 2 + row_first % 2);
      sample.row[6*t+3 +: 3] = 3'(row_first / 2);
      sample.col_word0[4*t +: 4] = 4'(col_odd[t] ? random_range(0, 14) : random_range(0, 15));
      sample.col_word1[4*t +: 4] = sample.col_word0[4*t +: 4] + 4'd1;
      texel = random_range(0, 254);
      if (hot_bank == 6 + t && mode == NEED_BOTH_WORDS)
        texel = random_range(0, 126) * 2 + 1;
      line_odd[t] = texel[0];
      sample.line_word0[7*t +: 7] = 7'(texel / 2);
      sample.line_word1[7*t +: 7] = 7'(texel / 2 + 1);
    end

    // needed words
    for (int bank = 0; bank < 9; bank++) begin
      term = bank < 6 ? bank / 2 : bank - 6;
      odd = bank < 6 ? col_odd[term] : line_odd[term];
      pick = random_range(0, 99);
      need0[bank] = odd ? (pick >= 25 && pick < 55) || pick >= 70 : pick < 65;
      need1[bank] = odd && pick >= 55;
    end
    if (hot_bank >= 0) begin
      need0 = need0 | 9'(1 << hot_bank);
      if (mode == NEED_ONE_WORD)
        need1 = '0;
      if (mode == NEED_BOTH_WORDS)
        need1 = need1 | 9'(1 << hot_bank);
    end

    sample.need0 = need0;
    sample.need1 = need1;
    sample.two_slot = |(need0 & need1);
    sample.col_odd = col_odd;
    sample.line_odd = line_odd;
    sample.word0_from_kept1 = 9'(random_word());
    sample.word1_from_kept1 = 9'(random_word());
    sample.col_frac = 24'(random_word());
    sample.row_frac = 24'(random_word());
    sample.line_frac = 24'(random_word());
    sample.granted = 0;
    return sample;
  endfunction

  task automatic push_sample(sample_t sample);
    samples[next_sample] = sample;
    upstream.push_back(next_sample);
    next_sample++;
  endtask

  task automatic push_fixed(logic [8:0] need0, logic [8:0] need1, logic [2:0] col_odd, logic [2:0] line_odd);
    sample_t sample;

    sample = make_sample(-1, NEED_ANY);
    sample.col_odd = col_odd;
    sample.line_odd = line_odd;
    for (int t = 0; t < 3; t++) begin
      if (col_odd[t] && sample.col_word0[4*t +: 4] == 4'd15)
        sample.col_word0[4*t +: 4] = 4'd3;
      if (line_odd[t] && sample.line_word0[7*t +: 7] == 7'd127)
        sample.line_word0[7*t +: 7] = 7'd5;
      sample.col_word1[4*t +: 4] = sample.col_word0[4*t +: 4] + 4'd1;
      sample.line_word1[7*t +: 7] = sample.line_word0[7*t +: 7] + 7'd1;
    end
    sample.need0 = need0;
    sample.need1 = need1;
    sample.two_slot = |(need0 & need1);
    push_sample(sample);
  endtask

  // fill commands as the top sends them: odd beats only, unused address bits random
  task automatic send_plane(int term, int row, int column, logic [63:0] data);
    command_t command;

    command.kind = COMMAND_PLANE;
    command.term = term;
    command.bank = 2 * term + row % 2;
    command.word = 7'(((row / 2) << 4) | (column / 2));
    command.address = {2'd0, 2'(term), 4'(row), 3'(random_word()), 5'(column | 1)};
    command.data = data;
    command.arrival = -1;
    commands[next_command] = command;
    send_queue.push_back(next_command);
    next_command++;
  endtask

  task automatic send_line(int term, int texel, logic [63:0] data);
    command_t command;

    command.kind = COMMAND_LINE;
    command.term = term;
    command.bank = 6 + term;
    command.word = 7'(texel / 2);
    command.address = {2'd1, 2'(term), 4'(random_word()), 8'(texel | 1)};
    command.data = data;
    command.arrival = -1;
    commands[next_command] = command;
    send_queue.push_back(next_command);
    next_command++;
  endtask

  task automatic send_swap(logic [47:0] origins);
    command_t command;

    command.kind = COMMAND_SWAP;
    command.term = 0;
    command.bank = -1;
    command.word = '0;
    command.address = {2'd2, 14'd0};
    command.data = {16'd0, origins};
    command.arrival = -1;
    commands[next_command] = command;
    send_queue.push_back(next_command);
    next_command++;
  endtask

  task automatic send_random_fill(int hot_bank, int hot_percent);
    int bank;

    if (random_percent(22)) begin
      send_line(random_range(0, 2), random_range(0, 127) * 2 + 1, random_data());
      return;
    end
    bank = (hot_bank >= 0 && hot_bank < 6 && random_percent(hot_percent)) ? hot_bank : random_range(0, 5);
    send_plane(bank / 2, random_range(0, 7) * 2 + bank % 2, random_range(0, 15) * 2 + 1, random_data());
  endtask

  // reference state
  bit          current_buffer = 1'b0;
  logic [23:0] model_col_origin = '0;
  logic [23:0] model_row_origin = '0;
  longint      last_done = -1000;
  bit          swap_in_flight = 1'b0;
  longint      ports_open_at = 0;

  // the cycle before
  bit          prev_rst_n = 1'b0;
  bit          prev_head_valid = 1'b0;
  int          prev_head = -1;
  int          prev_head_granted = 0;
  bit          prev_pop = 1'b0;
  bit          prev_grant_last = 1'b0;
  int          write_due = -1;
  int          write_due_wait = 0;
  int          waiting_bank = -1;

  function automatic longint eligible_at(int id);
    longint from_arrival;

    from_arrival = commands[id].arrival + 1;
    return from_arrival > last_done + 1 ? from_arrival : last_done + 1;
  endfunction

  // Samples and commands not yet presented are kept over a reset, so that they arrive in the first
  // cycle after it.
  function automatic void clear_model();
    window.delete();
    outstanding.delete();
    current_buffer = 1'b0;
    model_col_origin = '0;
    model_row_origin = '0;
    last_done = -1000;
    swap_in_flight = 1'b0;
    prev_head_valid = 1'b0;
    prev_head = -1;
    prev_pop = 1'b0;
    prev_grant_last = 1'b0;
    write_due = -1;
    write_due_wait = 0;
    waiting_bank = -1;
  endfunction

  // inputs of one cycle, set after the edge
  task automatic drive();
    int id;
    bit first_after_reset;

    first_after_reset = !prev_rst_n;
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;
    head_valid = 1'b0;
    fill_valid = 1'b0;
    fill_addr = 16'(random_word());
    fill_data = random_data();
    if (!rst_n)
      return;

    // window
    if (!swap_in_flight && cycle >= ports_open_at && upstream.size() > 0 && window.size() < WINDOW_DEPTH &&
        (first_after_reset || random_percent(supply_percent)))
      window.push_back(upstream.pop_front());
    if (window.size() > 0) begin
      id = window[0];
      head_valid = 1'b1;
      head_two_slot = samples[id].two_slot;
      head_need0 = samples[id].need0;
      head_need1 = samples[id].need1;
      head_word0_from_kept1 = samples[id].word0_from_kept1;
      head_word1_from_kept1 = samples[id].word1_from_kept1;
      head_row = samples[id].row;
      head_col_word0 = samples[id].col_word0;
      head_col_word1 = samples[id].col_word1;
      head_line_word0 = samples[id].line_word0;
      head_line_word1 = samples[id].line_word1;
      head_col_odd = samples[id].col_odd;
      head_row_odd = samples[id].row_odd;
      head_line_odd = samples[id].line_odd;
      head_col_frac = samples[id].col_frac;
      head_row_frac = samples[id].row_frac;
      head_line_frac = samples[id].line_frac;
    end else begin
      head_two_slot = random_word() % 2 == 0;
      head_need0 = 9'(random_word());
      head_need1 = 9'(random_word());
    end

    // fill commands, at most FILL_DEPTH outstanding. A swap goes only with the window drained and
    // every earlier command done, which the top guarantees.
    if (swap_in_flight || cycle < ports_open_at || send_queue.size() == 0 || outstanding.size() >= FILL_DEPTH)
      return;
    id = send_queue[0];
    if (commands[id].kind == COMMAND_SWAP) begin
      if (upstream.size() > 0 || window.size() > 0 || prev_head_valid || outstanding.size() > 0)
        return;
      swap_in_flight = 1'b1;
    end
    void'(send_queue.pop_front());
    commands[id].arrival = cycle;
    outstanding.push_back(id);
    fill_valid = 1'b1;
    fill_addr = commands[id].address;
    fill_data = commands[id].data;
    if (first_after_reset && head_valid && cycle > 8)
      accesses_after_reset++;
  endtask

  // checks of one cycle, made before the next edge
  task automatic observe();
    bit [5:0]  read_expected;
    logic [7:0] read_address [6];
    bit [2:0]  line_read_expected;
    logic [6:0] line_read_address [3];
    bit [5:0]  write_expected;
    int        id;
    int        slot;
    int        slots;
    bit        head_pending;
    bit        held;

    if (!rst_n) begin
      if (!prev_rst_n) begin
        check(!grant_valid && bank_req_en == '0 && line_rd_en == '0, "request in reset");
        check(!fill_done && !swap && !pop && line_wr_en == '0, "fill or pop in reset");
        check(col_origin == '0 && row_origin == '0, "origins not cleared by reset");
      end
      if (prev_rst_n)
        resets++;
      clear_model();
      prev_rst_n = 1'b0;
      return;
    end

    // window
    check(!pop || head_valid, "pop without a head");

    // grant of the head of the cycle before
    read_expected = '0;
    line_read_expected = '0;
    head_pending = prev_head_valid && prev_head_granted < slots_of(prev_head);
    if (grant_valid) begin
      grants++;
      if (!prev_head_valid) begin
        fail("grant without a sample at the head");
      end else begin
        id = prev_head;
        slots = slots_of(id);
        slot = samples[id].granted;
        if (slot >= slots) begin
          fail($sformatf("sample %0d granted more than its %0d slots", id, slots));
        end else begin
          check(grant_last == (slot == slots - 1),
                $sformatf("sample %0d slot %0d of %0d: grant_last %0b", id, slot, slots, grant_last));
          check(grant_need0 == samples[id].need0 && grant_need1 == samples[id].need1,
                $sformatf("sample %0d: grant needs %h %h, head %h %h", id, grant_need0, grant_need1,
                          samples[id].need0, samples[id].need1));
          check(grant_word0_from_kept1 == samples[id].word0_from_kept1 &&
                grant_word1_from_kept1 == samples[id].word1_from_kept1 &&
                grant_line_word0 == samples[id].line_word0 && grant_col_odd == samples[id].col_odd &&
                grant_row_odd == samples[id].row_odd && grant_line_odd == samples[id].line_odd &&
                grant_col_frac == samples[id].col_frac && grant_row_frac == samples[id].row_frac &&
                grant_line_frac == samples[id].line_frac,
                $sformatf("sample %0d: grant fields differ from the head", id));

          // The first slot of a two-slot sample reads word 0 of every bank that needs both words,
          // and the last slot reads the rest, which is the split the gather assembles.
          for (int bank = 0; bank < 9; bank++) begin
            bit need0;
            bit need1;
            bit first;
            bit reads;
            bit second_word;
            int term;

            need0 = samples[id].need0[bank];
            need1 = samples[id].need1[bank];
            first = slots == 2 && slot == 0;
            reads = first ? (need0 && need1) : (need0 || need1);
            second_word = !first && need1;
            term = bank < 6 ? bank / 2 : bank - 6;
            if (bank < 6) begin
              read_expected[bank] = reads;
              read_address[bank] = {current_buffer, samples[id].row[6*term+3*(bank%2) +: 3],
                                    second_word ? samples[id].col_word1[4*term +: 4] :
                                                  samples[id].col_word0[4*term +: 4]};
            end else begin
              line_read_expected[term] = reads;
              line_read_address[term] = second_word ? samples[id].line_word1[7*term +: 7] :
                                                      samples[id].line_word0[7*term +: 7];
            end
          end
          samples[id].granted++;
          if (samples[id].granted == slots)
            samples_granted++;
        end
      end
    end
    check(prev_pop == (grant_valid && grant_last), $sformatf("pop %0b in the cycle before, last grant %0b",
                                                            prev_pop, grant_valid && grant_last));

    // plane write decided in the cycle before
    write_expected = '0;
    held = 1'b0;
    if (write_due >= 0) begin
      write_expected[commands[write_due].bank] = 1'b1;
      held = write_due_wait == WAIT_LIMIT;
    end

    // banks: one access each
    for (int bank = 0; bank < 6; bank++) begin
      bit write_seen;
      bit read_seen;

      write_seen = bank_req_en[bank] && bank_req_write[bank];
      read_seen = bank_req_en[bank] && !bank_req_write[bank];
      if (read_expected[bank] && write_expected[bank])
        fail($sformatf("bank %0d: a grant reads it in the cycle of its fill write", bank));
      check(write_seen == write_expected[bank],
            $sformatf("bank %0d: write %0b, expected %0b", bank, write_seen, write_expected[bank]));
      check(read_seen == read_expected[bank],
            $sformatf("bank %0d: read %0b, expected %0b", bank, read_seen, read_expected[bank]));
      if (write_seen && write_expected[bank]) begin
        check(bank_req_addr[8*bank +: 8] == {!current_buffer, commands[write_due].word} &&
              bank_req_wdata == commands[write_due].data,
              $sformatf("bank %0d: write at %h, expected %h", bank, bank_req_addr[8*bank +: 8],
                        {!current_buffer, commands[write_due].word}));
      end
      if (read_seen && read_expected[bank])
        check(bank_req_addr[8*bank +: 8] == read_address[bank],
              $sformatf("bank %0d: read at %h, expected %h", bank, bank_req_addr[8*bank +: 8],
                        read_address[bank]));
    end
    for (int term = 0; term < 3; term++) begin
      check(line_rd_en[term] == line_read_expected[term],
            $sformatf("line %0d: read %0b, expected %0b", term, line_rd_en[term], line_read_expected[term]));
      if (line_rd_en[term] && line_read_expected[term])
        check(line_rd_addr[7*term +: 7] == line_read_address[term],
              $sformatf("line %0d: read at %h, expected %h", term, line_rd_addr[7*term +: 7],
                        line_read_address[term]));
    end

    // the read goes first, a waiting fill only loses its bank to a read, and the wait ends in a hold
    if (waiting_bank >= 0)
      check(read_expected[waiting_bank],
            $sformatf("plane fill to bank %0d waited in a cycle without a read of its bank", waiting_bank));
    if (held) begin
      holds++;
      check(!grant_valid, "fill waited eight cycles but the next grant was not held");
    end
    if (head_pending && !grant_valid)
      check(held || (LANES == 2 && prev_grant_last),
            $sformatf("sample %0d waits for a grant without a hold", prev_head));
    if (LANES == 2)
      check(!(grant_valid && prev_grant_last), "grant in the second cycle of the lanes");

    // line writes go at once from the fill input
    if (fill_valid && fill_addr[15:14] == 2'd1) begin
      check(line_wr_en == 3'(1 << fill_addr[13:12]) && line_wr_addr == fill_addr[7:1] &&
            line_wr_data == fill_data,
            $sformatf("line fill: write %b at %h, expected term %0d at %h", line_wr_en, line_wr_addr,
                      fill_addr[13:12], fill_addr[7:1]));
    end else begin
      check(line_wr_en == '0, "line write without a line fill");
    end

    // completion, in order
    if (write_due >= 0)
      commands.delete(write_due);
    write_due = -1;
    write_due_wait = 0;
    if (fill_done) begin
      if (outstanding.size() == 0) begin
        fail("fill_done without a fill command");
      end else begin
        longint eligible;
        int wait_cycles;

        id = outstanding.pop_front();
        eligible = eligible_at(id);
        wait_cycles = int'(cycle - eligible);
        last_done = cycle;
        if (wait_cycles < 0) begin
          fail($sformatf("command %0d done %0d cycles early", id, -wait_cycles));
        end else if (commands[id].kind == COMMAND_PLANE) begin
          plane_fills++;
          wait_histogram[wait_cycles > WAIT_LIMIT ? WAIT_LIMIT + 1 : wait_cycles]++;
          if (wait_cycles > longest_wait)
            longest_wait = wait_cycles;
          if (cycle - commands[id].arrival - 1 > longest_from_arrival)
            longest_from_arrival = int'(cycle - commands[id].arrival - 1);
          if (wait_cycles == WAIT_LIMIT)
            eight_cycle_waits++;
          check(wait_cycles <= WAIT_LIMIT,
                $sformatf("plane fill to bank %0d waited %0d cycles", commands[id].bank, wait_cycles));
          write_due = id;
          write_due_wait = wait_cycles;
        end else begin
          check(wait_cycles == 0, $sformatf("%s command done %0d cycles late",
                                            commands[id].kind == COMMAND_SWAP ? "swap" : "line", wait_cycles));
        end
        check(swap == (commands[id].kind == COMMAND_SWAP), "swap pulse and completed command differ");
        if (commands[id].kind == COMMAND_LINE)
          line_fills++;
        if (commands[id].kind == COMMAND_SWAP) begin
          swaps++;
          for (int t = 0; t < 3; t++) begin
            model_col_origin[8*t +: 8] = commands[id].data[16*t +: 8];
            model_row_origin[8*t +: 8] = commands[id].data[16*t+8 +: 8];
          end
          current_buffer = !current_buffer;
          swap_in_flight = 1'b0;
          ports_open_at = cycle + 3;
        end
        if (commands[id].kind != COMMAND_PLANE)
          commands.delete(id);
      end
    end else begin
      check(!swap, "swap without a swap command");
    end

    // origins take the swap's value from the next cycle
    if (!(fill_done && swap))
      check(col_origin == model_col_origin && row_origin == model_row_origin,
            $sformatf("origins %h %h, expected %h %h", col_origin, row_origin, model_col_origin, model_row_origin));

    // a plane fill that could be written in this cycle and was not
    waiting_bank = -1;
    if (outstanding.size() > 0) begin
      id = outstanding[0];
      if (commands[id].kind == COMMAND_PLANE && cycle >= eligible_at(id))
        waiting_bank = commands[id].bank;
      if (commands[id].kind == COMMAND_PLANE && cycle - eligible_at(id) == WAIT_LIMIT)
        fail($sformatf("plane fill to bank %0d still waits after eight cycles", commands[id].bank));
    end

    // window moves on a pop
    prev_head_valid = head_valid;
    prev_head = head_valid ? window[0] : -1;
    prev_head_granted = head_valid ? samples[window[0]].granted : 0;
    if (pop && head_valid)
      void'(window.pop_front());
    prev_pop = pop && head_valid;
    prev_grant_last = grant_valid && grant_last;
    prev_rst_n = 1'b1;
  endtask

  // One process drives and checks every cycle and the sequences only wait for it. Verilator inlines
  // a task at every call, and a step that called drive and observe made the build take minutes.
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

    limit = 0;
    while (upstream.size() > 0 || window.size() > 0 || prev_head_valid || send_queue.size() > 0 ||
           outstanding.size() > 0 || write_due >= 0) begin
      step();
      limit++;
      if (limit > 200 + 20 * (upstream.size() + send_queue.size())) begin
        fail($sformatf("%s: not drained, %0d samples in the window, %0d commands outstanding", what,
                       window.size(), outstanding.size()));
        return;
      end
    end
    step(2);
  endtask

  // sequences
  function automatic bit swap_queued();
    foreach (send_queue[index])
      if (commands[send_queue[index]].kind == COMMAND_SWAP)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic hot_stream(int bank, int mode, int count);
    for (int index = 0; index < count; index++)
      push_sample(make_sample(bank, mode));
  endtask

  task automatic run_directed();
    supply_percent = 100;

    // single requests on an idle arbiter
    send_plane(1, 3, 5, random_data());
    drain("plane fill");
    send_line(2, 77, random_data());
    drain("line fill");
    send_plane(0, 2, 3, random_data());
    send_plane(1, 3, 5, random_data());
    send_line(0, 9, random_data());
    send_plane(2, 14, 31, random_data());
    drain("four commands");
    send_swap(48'h0605_0403_0201);
    drain("swap");
    push_fixed(9'h1ff, 9'h000, 3'b000, 3'b000);
    drain("one-slot sample");
    push_fixed(9'h1ff, 9'h041, 3'b001, 3'b001);
    drain("two-slot sample");
    push_fixed(9'h000, 9'h000, 3'b000, 3'b000);
    push_fixed(9'h000, 9'h1c2, 3'b111, 3'b111);
    drain("samples with nothing or only word 1 to read");

    // a plane fill against one-slot reads of its bank in every cycle
    hot_stream(0, NEED_ONE_WORD, 40);
    step(4);
    send_plane(0, 4, 7, random_data());
    drain("fill under one-slot reads");

    // against two-slot samples that read both words, the hold falling in each phase of a sample
    for (int offset = 0; offset < 2; offset++) begin
      hot_stream(3, NEED_BOTH_WORDS, 40);
      step(4 + offset);
      send_plane(1, 5, 9, random_data());
      drain("fill under two-slot reads");
    end

    // four fills queued on one bank with a line fill among them, which is written at once
    hot_stream(5, NEED_ONE_WORD, 90);
    step(3);
    send_plane(2, 1, 3, random_data());
    send_plane(2, 3, 5, random_data());
    send_line(1, 201, random_data());
    send_plane(2, 15, 31, random_data());
    send_plane(2, 7, 1, random_data());
    drain("queued fills on one bank");

    // fills beside the busy bank wait only for reads of their own banks
    hot_stream(4, NEED_ONE_WORD, 30);
    step(3);
    send_plane(0, 0, 1, random_data());
    send_plane(2, 1, 1, random_data());
    drain("fill beside a busy bank");

    // line reads in every cycle do not hold a line fill
    hot_stream(7, NEED_BOTH_WORDS, 30);
    step(3);
    send_line(1, 33, random_data());
    send_line(1, 35, random_data());
    drain("line fill under line reads");

    // after a second swap buffer A is current again
    send_swap(48'h1112_1314_1516);
    drain("second swap");
    hot_stream(2, NEED_ONE_WORD, 30);
    step(2);
    send_plane(1, 0, 11, random_data());
    drain("fill after two swaps");
  endtask

  task automatic run_random(int sample_count, bit with_resets);
    int hot_bank;
    int hot_mode;
    int hot_left;
    int hot_percent;
    int fill_rate;
    longint next_reset;
    longint next_swap;

    hot_bank = -1;
    hot_mode = NEED_ANY;
    hot_left = 0;
    hot_percent = 0;
    fill_rate = 20;
    next_reset = with_resets ? random_range(300, 900) : -1;
    next_swap = cycle + random_range(1500, 3000);

    while (samples_granted < sample_count) begin
      // phase
      if (hot_left == 0) begin
        hot_left = random_range(30, 160);
        case (random_range(0, 9))
          0, 1, 2: begin
            hot_bank = random_range(0, 5);
            hot_mode = random_percent(50) ? NEED_ONE_WORD : NEED_BOTH_WORDS;
            hot_percent = random_range(50, 100);
            supply_percent = 100;
            fill_rate = random_range(20, 60);
          end
          3: begin
            hot_bank = random_range(0, 5);
            hot_mode = NEED_ANY;
            hot_percent = 80;
            supply_percent = random_range(70, 100);
            fill_rate = random_range(10, 50);
          end
          4: begin
            hot_bank = -1;
            supply_percent = random_range(5, 40);
            fill_rate = random_range(20, 80);
          end
          default: begin
            hot_bank = -1;
            hot_mode = NEED_ANY;
            supply_percent = random_range(50, 100);
            fill_rate = random_range(5, 40);
          end
        endcase
      end
      hot_left--;

      // upstream of the window
      if (upstream.size() < 4 && !swap_queued())
        push_sample(make_sample(hot_bank, hot_mode));
      if (send_queue.size() < 2 && random_percent(fill_rate))
        send_random_fill(hot_bank, hot_percent);
      if (cycle >= next_swap && send_queue.size() == 0) begin
        send_swap({random_word(), random_word()} & 48'hffff_ffff_ffff);
        next_swap = cycle + random_range(1500, 3000);
      end

      // core reset in mid-traffic, 16 cycles or shorter, with traffic in the first cycle after it
      if (with_resets && cycle >= next_reset) begin
        reset_left = random_percent(25) ? 16 : random_range(1, 4);
        next_reset = cycle + random_range(300, 900);
        if (upstream.size() == 0)
          push_sample(make_sample(hot_bank, hot_mode));
        if (send_queue.size() == 0)
          send_random_fill(hot_bank, 100);
      end

      step();
      if (cycle > 400000) begin
        fail("random run did not finish");
        return;
      end
    end
    drain("random traffic");
  endtask

  // summary
  task automatic finish_run();
    string reason;

    $display("%s at %0d lanes: %0d cycles, %0d samples, %0d grants, %0d plane fills, %0d line fills, %0d swaps, %0d resets",
             test_name, LANES, cycle, samples_granted, grants, plane_fills, line_fills, swaps, resets);
    $display("plane fill waits 0 to 8 and over: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", wait_histogram[0],
             wait_histogram[1], wait_histogram[2], wait_histogram[3], wait_histogram[4], wait_histogram[5],
             wait_histogram[6], wait_histogram[7], wait_histogram[8], wait_histogram[9]);
    $display("eight-cycle waits %0d, grants held %0d, longest wait %0d", eight_cycle_waits, holds, longest_wait);
    $display("sample and fill in the first cycle after a reset: %0d", accesses_after_reset);
    $display("longest plane fill wait from its arrival, queue included: %0d", longest_from_arrival);
    $display("%0d checks, %0d errors", checks, errors);
    reason = "";
    if (errors > 0)
      reason = $sformatf("%0d errors, first at %s", errors, first_error);
    else if (checks == 0)
      reason = "no check was made";
    else if (LANES == 4 && eight_cycle_waits == 0)
      reason = "the eight-cycle wait was never reached";
    if (reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  initial begin
    int seed;
    int count;

    for (int index = 0; index <= WAIT_LIMIT + 1; index++)
      wait_histogram[index] = 0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    if (!$value$plusargs("samples=%d", count))
      count = 20000;

    step(6);

    case (test_name)
      "directed": run_directed();
      "random": run_random(count, 1'b0);
      "reset": run_random(count, 1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
