module fsu_slice #(
  parameter int LANES = fsu_pkg::LANES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  output logic        smp_credit,
  input  logic        fill_valid,
  input  logic [15:0] fill_addr,
  input  logic [63:0] fill_data,
  output logic        fill_credit,
  output logic        feat_valid,
  output logic [63:0] feat_data,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [8:0]  mbist_fail,
  // scan ports are stitched by the flow
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // port registers
  logic        rst_n_q;
  logic        smp_valid_q;
  logic [47:0] smp_data_q;
  logic        fill_valid_q;
  logic [15:0] fill_addr_q;
  logic [63:0] fill_data_q;
  logic        mbist_start_q;
  logic        smp_credit_q;
  logic        fill_credit_q;
  logic        feat_valid_q;
  logic [63:0] feat_data_q;
  logic        mbist_done_q;
  logic [8:0]  mbist_fail_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      smp_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      fill_valid_q <= fill_valid;
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
  end

  assign smp_credit = smp_credit_q;
  assign fill_credit = fill_credit_q;
  assign feat_valid = feat_valid_q;
  assign feat_data = feat_data_q;
  assign mbist_done = mbist_done_q;
  assign mbist_fail = mbist_fail_q;

  // window
  logic        pop;
  logic        swap;
  logic [23:0] col_origin;
  logic [23:0] row_origin;
  logic        head_valid;
  logic        head_two_slot;
  logic [8:0]  head_need0;
  logic [8:0]  head_need1;
  logic [8:0]  head_word0_from_kept1;
  logic [8:0]  head_word1_from_kept1;
  logic [17:0] head_row;
  logic [11:0] head_col_word0;
  logic [11:0] head_col_word1;
  logic [20:0] head_line_word0;
  logic [20:0] head_line_word1;
  logic [2:0]  head_col_odd;
  logic [2:0]  head_row_odd;
  logic [2:0]  head_line_odd;
  logic [23:0] head_col_frac;
  logic [23:0] head_row_frac;
  logic [23:0] head_line_frac;

  fsu_window u_window (
    .clk                   (clk),
    .rst_n                 (rst_n_q),
    .scan_en               (scan_en),
    .in_valid              (smp_valid_q),
    .in_coords             (smp_data_q),
    .col_origin            (col_origin),
    .row_origin            (row_origin),
    .forget                (swap || mbist_start_q),
    .pop                   (pop),
    .head_valid            (head_valid),
    .head_two_slot         (head_two_slot),
    .head_need0            (head_need0),
    .head_need1            (head_need1),
    .head_word0_from_kept1 (head_word0_from_kept1),
    .head_word1_from_kept1 (head_word1_from_kept1),
    .head_row              (head_row),
    .head_col_word0        (head_col_word0),
    .head_col_word1        (head_col_word1),
    .head_line_word0       (head_line_word0),
    .head_line_word1       (head_line_word1),
    .head_col_odd          (head_col_odd),
    .head_row_odd          (head_row_odd),
    .head_line_odd         (head_line_odd),
    .head_col_frac         (head_col_frac),
    .head_row_frac         (head_row_frac),
    .head_line_frac        (head_line_frac)
  );

  // arbiter
  logic        fill_done;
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
  ) u_arbiter (
    .clk                    (clk),
    .rst_n                  (rst_n_q),
    .scan_en                (scan_en),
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
    .fill_valid             (fill_valid_q),
    .fill_addr              (fill_addr_q),
    .fill_data              (fill_data_q),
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

  // mbist
  logic       mbist_sel;
  logic       mbist_clear;
  logic       mbist_en;
  logic       mbist_write;
  logic [7:0] mbist_addr;
  logic       mbist_invert;
  logic [1:0] mbist_bg;
  logic       engine_done;
  logic [8:0] memory_fail;

  // verilator lint_off PINCONNECTEMPTY
  fsu_mbist_engine u_mbist (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n_q),
    .start        (mbist_start_q),
    .busy         (),
    .done         (engine_done),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg)
  );
  // verilator lint_on PINCONNECTEMPTY

  // memories
  logic [383:0] bank_rdata;
  logic [191:0] line_rdata;

  fsu_sram_256x64 u_bank_t0_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (bank_req_en[0]),
    .req_write    (bank_req_write[0]),
    .req_addr     (bank_req_addr[7:0]),
    .req_wdata    (bank_req_wdata),
    .rdata        (bank_rdata[63:0]),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[0])
  );

  fsu_sram_256x64 u_bank_t0_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (bank_req_en[1]),
    .req_write    (bank_req_write[1]),
    .req_addr     (bank_req_addr[15:8]),
    .req_wdata    (bank_req_wdata),
    .rdata        (bank_rdata[127:64]),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[1])
  );

  fsu_sram_256x64 u_bank_t1_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (bank_req_en[2]),
    .req_write    (bank_req_write[2]),
    .req_addr     (bank_req_addr[23:16]),
    .req_wdata    (bank_req_wdata),
    .rdata        (bank_rdata[191:128]),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[2])
  );

  fsu_sram_256x64 u_bank_t1_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (bank_req_en[3]),
    .req_write    (bank_req_write[3]),
    .req_addr     (bank_req_addr[31:24]),
    .req_wdata    (bank_req_wdata),
    .rdata        (bank_rdata[255:192]),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[3])
  );

  fsu_sram_256x64 u_bank_t2_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (bank_req_en[4]),
    .req_write    (bank_req_write[4]),
    .req_addr     (bank_req_addr[39:32]),
    .req_wdata    (bank_req_wdata),
    .rdata        (bank_rdata[319:256]),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[4])
  );

  fsu_sram_256x64 u_bank_t2_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .req_en       (bank_req_en[5]),
    .req_write    (bank_req_write[5]),
    .req_addr     (bank_req_addr[47:40]),
    .req_wdata    (bank_req_wdata),
    .rdata        (bank_rdata[383:320]),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[5])
  );

  fsu_regfile_128x64 u_line_t0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rd_en        (line_rd_en[0]),
    .rd_addr      (line_rd_addr[6:0]),
    .rdata        (line_rdata[63:0]),
    .wr_en        (line_wr_en[0]),
    .wr_addr      (line_wr_addr),
    .wr_data      (line_wr_data),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[6])
  );

  fsu_regfile_128x64 u_line_t1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rd_en        (line_rd_en[1]),
    .rd_addr      (line_rd_addr[13:7]),
    .rdata        (line_rdata[127:64]),
    .wr_en        (line_wr_en[1]),
    .wr_addr      (line_wr_addr),
    .wr_data      (line_wr_data),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[7])
  );

  fsu_regfile_128x64 u_line_t2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rd_en        (line_rd_en[2]),
    .rd_addr      (line_rd_addr[20:14]),
    .rdata        (line_rdata[191:128]),
    .wr_en        (line_wr_en[2]),
    .wr_addr      (line_wr_addr),
    .wr_data      (line_wr_data),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (memory_fail[8])
  );

  // gather
  logic                lerp_valid;
  logic [24*LANES-1:0] texel00;
  logic [24*LANES-1:0] texel01;
  logic [24*LANES-1:0] texel10;
  logic [24*LANES-1:0] texel11;
  logic [24*LANES-1:0] line0;
  logic [24*LANES-1:0] line1;
  logic [23:0]         col_frac;
  logic [23:0]         row_frac;
  logic [23:0]         line_frac;

  fsu_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk                    (clk),
    .rst_n                  (rst_n_q),
    .scan_en                (scan_en),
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
    .fill_valid             (fill_valid_q),
    .line_rd_en             (line_rd_en),
    .line_rd_addr           (line_rd_addr),
    .line_wr_en             (line_wr_en),
    .line_wr_addr           (line_wr_addr),
    .line_wr_data           (line_wr_data),
    .bank_rdata             (bank_rdata),
    .line_rdata             (line_rdata),
    .out_valid              (lerp_valid),
    .out_t00                (texel00),
    .out_t01                (texel01),
    .out_t10                (texel10),
    .out_t11                (texel11),
    .out_l0                 (line0),
    .out_l1                 (line1),
    .out_col_frac           (col_frac),
    .out_row_frac           (row_frac),
    .out_line_frac          (line_frac)
  );

  // interpolation, one plane and one line per term
  // the six lerps run in lockstep, so plane 0's valid stands for all
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]          plane_valid;
  logic [2:0]          line_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [48*LANES-1:0] plane_value;
  logic [48*LANES-1:0] line_value;

  for (genvar t = 0; t < 3; t++) begin : gen_term
    fsu_lerp_plane #(
      .LANES (LANES)
    ) u_lerp_plane (
      .clk       (clk),
      .rst_n     (rst_n_q),
      .scan_en   (scan_en),
      .in_valid  (lerp_valid),
      .in_t00    (texel00[8*LANES*t +: 8*LANES]),
      .in_t01    (texel01[8*LANES*t +: 8*LANES]),
      .in_t10    (texel10[8*LANES*t +: 8*LANES]),
      .in_t11    (texel11[8*LANES*t +: 8*LANES]),
      .in_fc     (col_frac[8*t +: 8]),
      .in_fr     (row_frac[8*t +: 8]),
      .out_valid (plane_valid[t]),
      .out_p     (plane_value[16*LANES*t +: 16*LANES])
    );

    fsu_lerp_line #(
      .LANES (LANES)
    ) u_lerp_line (
      .clk       (clk),
      .rst_n     (rst_n_q),
      .scan_en   (scan_en),
      .in_valid  (lerp_valid),
      .in_l0     (line0[8*LANES*t +: 8*LANES]),
      .in_l1     (line1[8*LANES*t +: 8*LANES]),
      .in_fl     (line_frac[8*t +: 8]),
      .out_valid (line_valid[t]),
      .out_l     (line_value[16*LANES*t +: 16*LANES])
    );
  end

  logic                combine_valid;
  logic [16*LANES-1:0] feature;

  fsu_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .in_valid  (plane_valid[0]),
    .in_p0     (plane_value[0 +: 16*LANES]),
    .in_p1     (plane_value[16*LANES +: 16*LANES]),
    .in_p2     (plane_value[32*LANES +: 16*LANES]),
    .in_l0     (line_value[0 +: 16*LANES]),
    .in_l1     (line_value[16*LANES +: 16*LANES]),
    .in_l2     (line_value[32*LANES +: 16*LANES]),
    .out_valid (combine_valid),
    .out_f     (feature)
  );

  // output registers
  if (LANES == 4) begin : gen_four_lanes
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        feat_valid_q <= 1'b0;
      end else begin
        feat_valid_q <= combine_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (combine_valid) begin
        feat_data_q <= feature;
      end
    end
  end else begin : gen_two_lanes
    // features 0 and 1 arrive one cycle ahead of 2 and 3
    logic        second_half;
    logic [31:0] first_half_q;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        second_half <= 1'b0;
        feat_valid_q <= 1'b0;
      end else begin
        if (combine_valid) begin
          second_half <= !second_half;
        end
        feat_valid_q <= combine_valid && second_half;
      end
    end

    logic first_half_load;
    logic first_half_clk;

    assign first_half_load = combine_valid && !second_half;

    fsu_clock_gate u_gate_first_half (
      .clk     (clk),
      .en      (first_half_load),
      .test_en (scan_en),
      .gclk    (first_half_clk)
    );

    always_ff @(posedge first_half_clk) begin
      first_half_q <= feature;
    end

    always_ff @(posedge clk) begin
      if (combine_valid && second_half) begin
        feat_data_q <= {feature, first_half_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      smp_credit_q <= 1'b0;
      fill_credit_q <= 1'b0;
      mbist_done_q <= 1'b0;
      mbist_fail_q <= 9'd0;
    end else begin
      smp_credit_q <= pop;
      fill_credit_q <= fill_done;
      mbist_done_q <= engine_done;
      mbist_fail_q <= engine_done ? memory_fail : 9'd0;
    end
  end

endmodule
