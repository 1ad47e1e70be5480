module fsu_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rdata,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        mbist_sel,
  input  logic        mbist_clear,
  input  logic        mbist_en,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_invert,
  input  logic [1:0]  mbist_bg,
  output logic        mbist_fail
);

  logic [7:0]  pattern;
  logic        mbist_word;
  logic        read_en_q;
  logic [6:0]  read_addr_q;
  logic        write_en_q;
  logic [6:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [1:0]  check_q;
  logic [1:0]  bg_q [2];
  logic [1:0]  invert_q;
  logic [7:0]  expected;
  logic        mismatch;

  assign pattern = fsu_pkg::MBIST_BACKGROUND[8*mbist_bg +: 8] ^ {8{mbist_invert}};

  // the march runs over 256 words, and words 128 to 255 do not exist here
  assign mbist_word = mbist_en & ~mbist_addr[7];

  // collar mux into the macro pin registers
  always_ff @(posedge clk) begin
    if (mbist_sel) begin
      read_en_q   <= mbist_word & ~mbist_write;
      read_addr_q <= mbist_addr[6:0];
      write_en_q  <= mbist_word & mbist_write;
    end else begin
      read_en_q   <= rd_en;
      read_addr_q <= rd_addr;
      write_en_q  <= wr_en;
    end
  end

  // the write port ignores its address and data while its enable is low
  logic [1:0] write_clk;

  for (genvar word = 0; word < 2; word++) begin : gen_write_gate
    fsu_clock_gate u_gate_write (
      .clk     (clk),
      .en      (mbist_sel | wr_en),
      .test_en (scan_en),
      .gclk    (write_clk[word])
    );

    always_ff @(posedge write_clk[word]) begin
      write_data_q[32*word +: 32] <= mbist_sel ? {4{pattern}} : wr_data[32*word +: 32];
    end
  end

  always_ff @(posedge write_clk[0]) begin
    write_addr_q <= mbist_sel ? mbist_addr[6:0] : wr_addr;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en_q),
    .raddr_in  (read_addr_q),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_en_q),
    .waddr_in  (write_addr_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}})
  );

  // expected read data, aligned with rdata
  // The compare pipeline is empty again before mbist_sel falls, and mbist_clear is high through every
  // reset, which flushes it.
  logic collar_clk;

  fsu_clock_gate u_gate_collar (
    .clk     (clk),
    .en      (mbist_sel | mbist_clear),
    .test_en (scan_en),
    .gclk    (collar_clk)
  );

  always_ff @(posedge collar_clk) begin
    check_q[0]  <= mbist_sel & mbist_word & ~mbist_write;
    bg_q[0]     <= mbist_bg;
    invert_q[0] <= mbist_invert;
    check_q[1]  <= check_q[0];
    bg_q[1]     <= bg_q[0];
    invert_q[1] <= invert_q[0];
  end

  assign expected = fsu_pkg::MBIST_BACKGROUND[8*bg_q[1] +: 8] ^ {8{invert_q[1]}};
  assign mismatch = |(rdata ^ {8{expected}});

  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (check_q[1] & mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
