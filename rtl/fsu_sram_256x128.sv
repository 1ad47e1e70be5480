module fsu_sram_256x128 #(
  parameter bit PIN_GATE = 1'b1
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         req_en,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [127:0] req_wdata,
  output logic [127:0] rdata,
  input  logic         mbist_sel,
  input  logic         mbist_clear,
  input  logic         mbist_en,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_invert,
  input  logic [1:0]   mbist_bg,
  output logic         mbist_fail
);

  logic [7:0]   pattern;
  logic         enable_q;
  logic         write_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [1:0]   check_q;
  logic [1:0]   bg_q [2];
  logic [1:0]   invert_q;
  logic [7:0]   expected;
  logic         mismatch;

  assign pattern = fsu_pkg::MBIST_BACKGROUND[8*mbist_bg +: 8] ^ {8{mbist_invert}};

  // collar mux into the macro pin registers
  always_ff @(posedge clk) begin
    enable_q <= mbist_sel ? mbist_en : req_en;
  end

  // The macro ignores its other pins while its enable is low, so they load only with a request or
  // during a run. A level whose request is decided late in the cycle sets PIN_GATE to 0 and keeps
  // them on the free-running clock.
  logic [3:0] pin_clk;

  for (genvar word = 0; word < 4; word++) begin : gen_pin_gate
    if (PIN_GATE) begin : gen_gated
      fsu_clock_gate u_gate_pins (
        .clk     (clk),
        .en      (mbist_sel | req_en),
        .test_en (scan_en),
        .gclk    (pin_clk[word])
      );
    end else begin : gen_free
      assign pin_clk[word] = clk;
    end

    always_ff @(posedge pin_clk[word]) begin
      wdata_q[32*word +: 32] <= mbist_sel ? {4{pattern}} : req_wdata[32*word +: 32];
    end
  end

  always_ff @(posedge pin_clk[0]) begin
    write_q <= mbist_sel ? mbist_write : req_write;
    addr_q  <= mbist_sel ? mbist_addr : req_addr;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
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
    check_q[0]  <= mbist_sel & mbist_en & ~mbist_write;
    bg_q[0]     <= mbist_bg;
    invert_q[0] <= mbist_invert;
    check_q[1]  <= check_q[0];
    bg_q[1]     <= bg_q[0];
    invert_q[1] <= invert_q[0];
  end

  assign expected = fsu_pkg::MBIST_BACKGROUND[8*bg_q[1] +: 8] ^ {8{invert_q[1]}};
  assign mismatch = |(rdata ^ {16{expected}});

  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (check_q[1] & mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
