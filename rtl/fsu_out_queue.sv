module fsu_out_queue (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [223:0] in_data,
  output logic         feat_valid,
  output logic [223:0] feat_data,
  input  logic         feat_ready,
  output logic         credit_return,
  output logic         busy,
  input  logic         mbist_sel,
  input  logic         mbist_clear,
  input  logic         mbist_en,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_invert,
  input  logic [1:0]   mbist_bg,
  output logic         mbist_fail_lo,
  output logic         mbist_fail_hi
);

  // feature output register
  logic         out_valid;
  logic [223:0] out_data;
  logic         leave;
  logic         out_free;

  // prefetch
  logic [223:0] prefetch0;
  logic [223:0] prefetch1;
  logic [1:0]   prefetch_count;
  logic [2:0]   held;
  logic         prefetch_nonempty;
  logic         prefetch_deq;
  logic         prefetch_enq;
  logic [223:0] prefetch_enq_data;
  logic         prefetch0_load;
  logic [223:0] prefetch0_next;

  // sram
  logic [8:0]   sram_count;
  logic [8:0]   sram_count_next;
  logic [7:0]   sram_wr;
  logic [7:0]   sram_rd;
  logic         sram_nonempty;
  logic         read_stage1;
  logic         read_stage2;
  logic         read_flight;
  logic         read_room;
  logic         read_now;
  logic         write_now;
  logic         req_en;
  logic [7:0]   req_addr;
  logic [127:0] wdata_hi;
  logic [127:0] rdata_lo;
  // the top 32 bits of the high macro are written 0 and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] rdata_hi;
  // verilator lint_on UNUSEDSIGNAL
  logic [223:0] rdata;

  // arrival routing
  logic         direct;
  logic         direct_out;
  logic         read_out;

  assign feat_valid = out_valid & rst_n;
  assign feat_data = out_data;
  assign leave = feat_valid & feat_ready;
  assign out_free = ~out_valid | leave;

  assign sram_nonempty = sram_count != 9'd0;
  assign read_flight = read_stage1 | read_stage2;

  // the slices cannot be stopped, so an arrival is never refused
  assign write_now = in_valid & (sram_nonempty | read_flight | (~out_free & (prefetch_count == 2'd2)));
  assign direct = in_valid & ~write_now;
  assign prefetch_nonempty = prefetch_count != 2'd0;
  assign direct_out = direct & out_free & ~prefetch_nonempty;
  assign read_out = read_stage2 & out_free & ~prefetch_nonempty;

  // a read is issued only when the output register and the prefetch can hold everything in flight
  assign held = {1'b0, prefetch_count} + {2'd0, out_valid} + {2'd0, read_stage1} + {2'd0, read_stage2} - {2'd0, leave};
  assign prefetch_deq = out_free & prefetch_nonempty;
  assign read_room = held <= 3'd2;
  assign read_now = sram_nonempty & ~in_valid & read_room;

  // busy stops the issue of samples while the sram holds entries
  assign sram_count_next = sram_count + {8'd0, write_now} - {8'd0, read_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      busy <= sram_count_next != 9'd0;
      credit_return <= leave;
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
      sram_count <= sram_count_next;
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
  assign wdata_hi = {32'd0, in_data[223:128]};

  // the request follows feat_ready through the read room, too late for a gate
  fsu_sram_256x128 #(
    .PIN_GATE (1'b0)
  ) u_ram_lo (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (req_en),
    .req_write    (write_now),
    .req_addr     (req_addr),
    .req_wdata    (in_data[127:0]),
    .rdata        (rdata_lo),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (mbist_fail_lo)
  );

  fsu_sram_256x128 #(
    .PIN_GATE (1'b0)
  ) u_ram_hi (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (req_en),
    .req_write    (write_now),
    .req_addr     (req_addr),
    .req_wdata    (wdata_hi),
    .rdata        (rdata_hi),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (mbist_fail_hi)
  );

  assign rdata = {rdata_hi[95:0], rdata_lo};

  // prefetch, loaded by read data or by an arrival that the output register cannot take
  assign prefetch_enq = (read_stage2 & ~read_out) | (direct & ~direct_out);
  assign prefetch_enq_data = read_stage2 ? rdata : in_data;
  assign prefetch0_load = prefetch_deq | ~prefetch_nonempty;
  assign prefetch0_next = (prefetch_count == 2'd2) ? prefetch1 : prefetch_enq_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, prefetch_enq} - {1'b0, prefetch_deq};
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch0_load) begin
      prefetch0 <= prefetch0_next;
    end
    if (prefetch_enq) begin
      prefetch1 <= prefetch_enq_data;
    end
  end

  // feature output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= prefetch_nonempty | direct_out | read_out;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= prefetch_nonempty ? prefetch0 : (read_stage2 ? rdata : in_data);
    end
  end

endmodule
