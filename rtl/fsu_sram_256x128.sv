module fsu_sram_256x128 (
  input  logic         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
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
    if (mbist_sel) begin
      enable_q <= mbist_en;
      write_q  <= mbist_write;
      addr_q   <= mbist_addr;
      wdata_q  <= {16{pattern}};
    end else begin
      enable_q <= req_en;
      write_q  <= req_write;
      addr_q   <= req_addr;
      wdata_q  <= req_wdata;
    end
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
  always_ff @(posedge clk) begin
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
