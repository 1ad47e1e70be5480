module fsu_sample_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  output logic        smp_ready,
  input  logic        block,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_ready,
  input  logic        head_take,
  output logic        empty,
  input  logic        mbist_sel,
  input  logic        mbist_clear,
  input  logic        mbist_en,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_invert,
  input  logic [1:0]  mbist_bg,
  output logic        mbist_fail
);

  // port
  logic        open_q;
  logic        ready_q;
  logic        accept;
  logic        ready_d;

  // input register
  logic        in_valid;
  logic [63:0] in_data;

  // skid
  logic [3:0][63:0] skid_data;
  logic [2:0]  skid_count;
  logic [1:0]  skid_rd;
  logic [1:0]  skid_wr;
  logic        skid_nonempty;
  logic        skid_full;
  logic        skid_push;
  logic        skid_pop;
  logic [2:0]  skid_count_next;

  // sram
  logic [8:0]  sram_count;
  logic [7:0]  sram_wr;
  logic [7:0]  sram_rd;
  logic        sram_nonempty;
  logic        sram_full;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_flight;
  logic        read_room;
  logic        read_now;
  logic        write_now;
  logic        req_en;
  logic [7:0]  req_addr;
  logic [63:0] rdata;

  // head queue
  logic [63:0] head0;
  logic [63:0] head1;
  logic [1:0]  head_count;
  logic [1:0]  slots;
  logic        bypass_room;
  logic        bypass;
  logic        enq;
  logic [63:0] enq_data;
  logic [63:0] head0_next;

  // oldest sample ahead of the sram
  logic        src_valid;
  logic [63:0] src_data;
  logic        consume;

  assign smp_ready = ready_q & rst_n;
  assign accept = smp_valid & smp_ready;

  assign skid_nonempty = skid_count != 3'd0;
  assign skid_full = skid_count[2];
  assign src_valid = skid_nonempty | in_valid;
  assign src_data = skid_nonempty ? skid_data[skid_rd] : in_data;

  assign sram_nonempty = sram_count != 9'd0;
  assign sram_full = sram_count[8];
  assign read_flight = read_stage1 | read_stage2;

  // reads hold a head slot from request to landing
  assign slots = head_count + {1'b0, read_stage1} + {1'b0, read_stage2};
  assign read_room = (slots != 2'd2) | head_take;
  assign read_now = sram_nonempty & read_room;

  assign bypass_room = (head_count != 2'd2) | head_take;
  assign bypass = src_valid & ~sram_nonempty & ~read_flight & bypass_room;

  // a sample goes to the sram only from a full skid, and never behind the last read in flight, so that the
  // queue returns to the bypass once that read lands instead of settling into a write and a read a sample
  assign write_now = src_valid & skid_full & ~read_now & ~sram_full & ~bypass & (sram_nonempty | ~read_flight);

  assign consume = bypass | write_now;
  assign skid_push = in_valid & (skid_nonempty | ~consume);
  assign skid_pop = skid_nonempty & consume;
  assign skid_count_next = skid_count + {2'b00, skid_push} - {2'b00, skid_pop};

  // room for the sample in the input register and one more
  always_comb begin
    if (skid_count_next[2]) begin
      ready_d = 1'b0;
    end else if (skid_count_next == 3'd3) begin
      ready_d = open_q & ~block & ~accept;
    end else begin
      ready_d = open_q & ~block;
    end
  end

  // port and input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      ready_q <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      open_q <= 1'b1;
      ready_q <= ready_d;
      in_valid <= accept;
    end
  end

  // the input register always moves on at the next edge, so its data needs no enable
  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  // skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 3'd0;
      skid_rd <= 2'd0;
      skid_wr <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_rd <= skid_rd + 2'd1;
      end
      if (skid_push) begin
        skid_wr <= skid_wr + 2'd1;
      end
    end
  end

  // An entry loads whenever the input register holds a sample and the write pointer is on it. Without
  // a push that slot is free, so the extra load is never read.
  for (genvar entry = 0; entry < 4; entry++) begin : gen_skid_entry
    logic entry_clk;

    fsu_clock_gate u_gate_entry (
      .clk     (clk),
      .en      (in_valid & (skid_wr == 2'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      skid_data[entry] <= in_data;
    end
  end

  // sram pointers and reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_count <= 9'd0;
      sram_wr <= 8'd0;
      sram_rd <= 8'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      sram_count <= sram_count + {8'd0, write_now} - {8'd0, read_now};
      if (write_now) begin
        sram_wr <= sram_wr + 8'd1;
      end
      if (read_now) begin
        sram_rd <= sram_rd + 8'd1;
      end
      read_stage1 <= read_now;
      read_stage2 <= read_stage1;
    end
  end

  assign req_en = read_now | write_now;
  assign req_addr = write_now ? sram_wr : sram_rd;

  // the request comes from the take and the bypass room, too late for a gate
  fsu_sram_256x64 #(
    .PIN_GATE (1'b0)
  ) u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (req_en),
    .req_write    (write_now),
    .req_addr     (req_addr),
    .req_wdata    (src_data),
    .rdata        (rdata),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (mbist_fail)
  );

  // head queue, loaded by the bypass or by read data, never both in one cycle
  assign enq = bypass | read_stage2;
  assign enq_data = read_stage2 ? rdata : src_data;
  assign head0_next = (head_count == 2'd2) ? head1 : enq_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= 2'd0;
    end else begin
      head_count <= head_count + {1'b0, enq} - {1'b0, head_take};
    end
  end

  // head0 loads while the queue is empty or on a take. head1 loads under the same take and whenever it
  // holds no sample, which covers every enqueue into it.
  logic head0_clk;
  logic head1_clk;

  fsu_clock_gate u_gate_head0 (
    .clk     (clk),
    .en      ((head_count == 2'd0) | head_ready),
    .test_en (scan_en),
    .gclk    (head0_clk)
  );

  fsu_clock_gate u_gate_head1 (
    .clk     (clk),
    .en      (~head_count[1] | head_ready),
    .test_en (scan_en),
    .gclk    (head1_clk)
  );

  always_ff @(posedge head0_clk) begin
    head0 <= head0_next;
  end

  always_ff @(posedge head1_clk) begin
    head1 <= enq_data;
  end

  assign head_valid = head_count != 2'd0;
  assign head_data = head0;
  assign empty = ~in_valid & ~skid_nonempty & ~sram_nonempty & ~read_flight & (head_count == 2'd0);

endmodule
