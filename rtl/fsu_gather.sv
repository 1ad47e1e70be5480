module fsu_gather #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // grant
  input  logic                  grant_valid,
  input  logic                  grant_last,
  input  logic [8:0]            grant_need0,
  input  logic [8:0]            grant_need1,
  input  logic [8:0]            grant_word0_from_kept1,
  input  logic [8:0]            grant_word1_from_kept1,
  input  logic [20:0]           grant_line_word0,
  input  logic [2:0]            grant_col_odd,
  input  logic [2:0]            grant_row_odd,
  input  logic [2:0]            grant_line_odd,
  input  logic [23:0]           grant_col_frac,
  input  logic [23:0]           grant_row_frac,
  input  logic [23:0]           grant_line_frac,

  // fill beat and line requests as presented to the wrappers
  input  logic                  fill_valid,
  input  logic [2:0]            line_rd_en,
  input  logic [20:0]           line_rd_addr,
  input  logic [2:0]            line_wr_en,
  input  logic [6:0]            line_wr_addr,
  input  logic [63:0]           line_wr_data,

  // read data
  input  logic [383:0]          bank_rdata,
  input  logic [191:0]          line_rdata,

  // texels
  output logic                  out_valid,
  output logic [24*LANES-1:0]   out_t00,
  output logic [24*LANES-1:0]   out_t01,
  output logic [24*LANES-1:0]   out_t10,
  output logic [24*LANES-1:0]   out_t11,
  output logic [24*LANES-1:0]   out_l0,
  output logic [24*LANES-1:0]   out_l1,
  output logic [23:0]           out_col_frac,
  output logic [23:0]           out_row_frac,
  output logic [23:0]           out_line_frac
);

  // grant pipeline, aligned with the wrapper register and the macro access
  logic        valid_q [1:3];
  logic        last_q [1:3];
  logic [3:1][8:0] need0_q;
  logic [3:1][8:0] need1_q;
  logic [3:1][8:0] word0_from_kept1_q;
  logic [3:1][8:0] word1_from_kept1_q;
  logic [3:1][20:0] line_word0_q;
  logic [3:1][2:0] col_odd_q;
  logic [3:1][2:0] row_odd_q;
  logic [3:1][2:0] line_odd_q;
  logic [3:1][23:0] col_frac_q;
  logic [3:1][23:0] row_frac_q;
  logic [3:1][23:0] line_frac_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        valid_q[stage] <= 1'b0;
        last_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[1] <= grant_valid;
      last_q[1] <= grant_last;
      for (int stage = 2; stage <= 3; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
        last_q[stage] <= last_q[stage-1];
      end
    end
  end

  // grant copies, each stage loaded as a valid grant enters it
  logic [2:0] stage_clk [1:3];

  for (genvar stage = 1; stage <= 3; stage++) begin : gen_stage
    logic stage_load;

    if (stage == 1) begin : gen_first
      assign stage_load = grant_valid;
    end else begin : gen_later
      assign stage_load = valid_q[stage-1];
    end

    for (genvar part = 0; part < 3; part++) begin : gen_stage_gate
      fsu_clock_gate u_gate_stage (
        .clk     (clk),
        .en      (stage_load),
        .test_en (scan_en),
        .gclk    (stage_clk[stage][part])
      );
    end
  end

  always_ff @(posedge stage_clk[1][0]) begin
    need0_q[1] <= grant_need0;
    need1_q[1] <= grant_need1;
    word0_from_kept1_q[1] <= grant_word0_from_kept1;
    word1_from_kept1_q[1] <= grant_word1_from_kept1;
    col_odd_q[1] <= grant_col_odd;
    row_odd_q[1] <= grant_row_odd;
    line_odd_q[1] <= grant_line_odd;
  end

  always_ff @(posedge stage_clk[1][1]) begin
    line_word0_q[1] <= grant_line_word0;
    col_frac_q[1] <= grant_col_frac;
  end

  always_ff @(posedge stage_clk[1][2]) begin
    row_frac_q[1] <= grant_row_frac;
    line_frac_q[1] <= grant_line_frac;
  end

  for (genvar stage = 2; stage <= 3; stage++) begin : gen_stage_copy
    always_ff @(posedge stage_clk[stage][0]) begin
      need0_q[stage] <= need0_q[stage-1];
      need1_q[stage] <= need1_q[stage-1];
      word0_from_kept1_q[stage] <= word0_from_kept1_q[stage-1];
      word1_from_kept1_q[stage] <= word1_from_kept1_q[stage-1];
      col_odd_q[stage] <= col_odd_q[stage-1];
      row_odd_q[stage] <= row_odd_q[stage-1];
      line_odd_q[stage] <= line_odd_q[stage-1];
    end

    always_ff @(posedge stage_clk[stage][1]) begin
      line_word0_q[stage] <= line_word0_q[stage-1];
      col_frac_q[stage] <= col_frac_q[stage-1];
    end

    always_ff @(posedge stage_clk[stage][2]) begin
      row_frac_q[stage] <= row_frac_q[stage-1];
      line_frac_q[stage] <= line_frac_q[stage-1];
    end
  end

  // line write-through pipeline
  // The write reaches the macro two edges after it is presented. A read on that edge returns the old
  // word, so the read data register takes the written word instead, and every kept copy is updated
  // on the same edge.
  logic [2:0]  same_edge_1;
  logic [2:0]  same_edge_2;
  logic [2:0]  through_en_1;
  logic [2:0]  through_en_2;
  logic [6:0]  through_addr_1;
  logic [6:0]  through_addr_2;
  logic [6:0]  through_below_2;
  logic [63:0] through_data_1;
  logic [63:0] through_data_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_edge_1 <= 3'd0;
      same_edge_2 <= 3'd0;
      through_en_1 <= 3'd0;
      through_en_2 <= 3'd0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        same_edge_1[t] <= line_rd_en[t] && line_wr_en[t] && (line_rd_addr[7*t +: 7] == line_wr_addr);
      end
      same_edge_2 <= same_edge_1;
      through_en_1 <= line_wr_en;
      through_en_2 <= through_en_1;
    end
  end

  // The first stage loads on every fill beat, since the line decode is too deep for an enable. The
  // second loads only behind a line write.
  logic [1:0] through_clk_1;
  logic [1:0] through_clk_2;
  logic       through_load_2;

  assign through_load_2 = |through_en_1;

  for (genvar part = 0; part < 2; part++) begin : gen_through_gate
    fsu_clock_gate u_gate_through_1 (
      .clk     (clk),
      .en      (fill_valid),
      .test_en (scan_en),
      .gclk    (through_clk_1[part])
    );

    fsu_clock_gate u_gate_through_2 (
      .clk     (clk),
      .en      (through_load_2),
      .test_en (scan_en),
      .gclk    (through_clk_2[part])
    );
  end

  always_ff @(posedge through_clk_1[0]) begin
    through_addr_1 <= line_wr_addr;
    through_data_1[63:32] <= line_wr_data[63:32];
  end

  always_ff @(posedge through_clk_1[1]) begin
    through_data_1[31:0] <= line_wr_data[31:0];
  end

  always_ff @(posedge through_clk_2[0]) begin
    through_addr_2 <= through_addr_1;
    through_below_2 <= through_addr_1 - 7'd1;
    through_data_2[63:32] <= through_data_1[63:32];
  end

  always_ff @(posedge through_clk_2[1]) begin
    through_data_2[31:0] <= through_data_1[31:0];
  end

  // reads in flight, from the granted slot's flags: the first slot reads the banks that need both
  // words, the last slot every other needed word
  logic [8:0] fetch_2;

  always_ff @(posedge clk) begin
    if (last_q[1]) begin
      fetch_2 <= {9{valid_q[1]}} & (need0_q[1] | need1_q[1]);
    end else begin
      fetch_2 <= {9{valid_q[1]}} & need0_q[1] & need1_q[1];
    end
  end

  // read data registers, loaded only when a read returns
  logic [8:0][63:0] read_q;

  for (genvar bank = 0; bank < 9; bank++) begin : gen_read
    logic read_clk;

    fsu_clock_gate u_gate_read (
      .clk     (clk),
      .en      (fetch_2[bank]),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    if (bank < 6) begin : gen_plane
      always_ff @(posedge read_clk) begin
        read_q[bank] <= bank_rdata[64*bank +: 64];
      end
    end else begin : gen_line
      always_ff @(posedge read_clk) begin
        if (same_edge_2[bank-6]) begin
          read_q[bank] <= through_data_2;
        end else begin
          read_q[bank] <= line_rdata[64*(bank-6) +: 64];
        end
      end
    end
  end

  // kept words and word assembly
  logic        assemble;
  logic        first_slot;
  logic [63:0] word0 [9];
  logic [63:0] word1 [9];
  logic [8:0][63:0] kept0_q;
  logic [8:0][63:0] kept1_q;

  assign assemble = valid_q[3] && last_q[3];
  assign first_slot = valid_q[3] && !last_q[3];

  for (genvar bank = 0; bank < 9; bank++) begin : gen_bank
    logic        need0;
    logic        need1;
    logic        kept0_load;
    logic [63:0] kept0_next;
    logic [63:0] kept1_next;

    assign need0 = need0_q[3][bank];
    assign need1 = need1_q[3][bank];

    always_comb begin
      if (need0 && need1) begin
        word0[bank] = kept0_q[bank];
      end else if (need0) begin
        word0[bank] = read_q[bank];
      end else if (word0_from_kept1_q[3][bank]) begin
        word0[bank] = kept1_q[bank];
      end else begin
        word0[bank] = kept0_q[bank];
      end
    end

    always_comb begin
      if (need1) begin
        word1[bank] = read_q[bank];
      end else if (word1_from_kept1_q[3][bank]) begin
        word1[bank] = kept1_q[bank];
      end else begin
        word1[bank] = kept0_q[bank];
      end
    end

    // the first slot of a two-slot sample parks word 0 in kept register 0
    assign kept0_load = assemble || (first_slot && need0 && need1);
    assign kept0_next = assemble ? word0[bank] : read_q[bank];
    assign kept1_next = word1[bank];

    if (bank < 6) begin : gen_plane
      logic kept0_clk;
      logic kept1_clk;

      fsu_clock_gate u_gate_kept0 (
        .clk     (clk),
        .en      (kept0_load),
        .test_en (scan_en),
        .gclk    (kept0_clk)
      );

      fsu_clock_gate u_gate_kept1 (
        .clk     (clk),
        .en      (assemble),
        .test_en (scan_en),
        .gclk    (kept1_clk)
      );

      always_ff @(posedge kept0_clk) begin
        kept0_q[bank] <= kept0_next;
      end

      always_ff @(posedge kept1_clk) begin
        kept1_q[bank] <= kept1_next;
      end
    end else begin : gen_line
      localparam int TERM = bank - 6;
      logic [6:0] kept0_addr_q;
      logic       kept0_through;
      logic       kept1_through;

      // both candidate addresses are compared ahead of the load select
      logic through_new0;
      logic through_new1;
      logic through_old0;
      logic through_old1;

      assign through_new0 = (through_addr_2 == line_word0_q[3][7*TERM +: 7]);
      assign through_new1 = (through_below_2 == line_word0_q[3][7*TERM +: 7]);
      assign through_old0 = (through_addr_2 == kept0_addr_q);
      assign through_old1 = (through_below_2 == kept0_addr_q);
      assign kept0_through = through_en_2[TERM] && (kept0_load ? through_new0 : through_old0);
      assign kept1_through = through_en_2[TERM] && (kept0_load ? through_new1 : through_old1);

      always_ff @(posedge clk) begin
        if (kept0_load) begin
          kept0_addr_q <= line_word0_q[3][7*TERM +: 7];
        end
      end

      // A line write opens both gates, and the address compare then picks between the written word
      // and the word held, because the compare is too deep for the enable. Kept word 0's enable is
      // formed a cycle early from stage 2 and registered, since it is three levels deep at stage 3.
      logic kept0_open;
      logic kept1_open;
      logic kept0_clk;
      logic kept1_clk;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          kept0_open <= 1'b0;
        end else begin
          kept0_open <= (valid_q[2] && (last_q[2] || (need0_q[2][bank] && need1_q[2][bank])))
                        || through_en_1[TERM];
        end
      end

      assign kept1_open = assemble || through_en_2[TERM];

      fsu_clock_gate u_gate_kept0 (
        .clk     (clk),
        .en      (kept0_open),
        .test_en (scan_en),
        .gclk    (kept0_clk)
      );

      fsu_clock_gate u_gate_kept1 (
        .clk     (clk),
        .en      (kept1_open),
        .test_en (scan_en),
        .gclk    (kept1_clk)
      );

      always_ff @(posedge kept0_clk) begin
        if (kept0_through) begin
          kept0_q[bank] <= through_data_2;
        end else if (kept0_load) begin
          kept0_q[bank] <= kept0_next;
        end
      end

      always_ff @(posedge kept1_clk) begin
        if (kept1_through) begin
          kept1_q[bank] <= through_data_2;
        end else if (assemble) begin
          kept1_q[bank] <= kept1_next;
        end
      end
    end
  end

  // texel select
  logic [95:0] texel00;
  logic [95:0] texel01;
  logic [95:0] texel10;
  logic [95:0] texel11;
  logic [95:0] line0;
  logic [95:0] line1;

  for (genvar t = 0; t < 3; t++) begin : gen_select
    logic [31:0] even_c;
    logic [31:0] even_c1;
    logic [31:0] odd_c;
    logic [31:0] odd_c1;

    assign even_c = col_odd_q[3][t] ? word0[2*t][63:32] : word0[2*t][31:0];
    assign even_c1 = col_odd_q[3][t] ? word1[2*t][31:0] : word0[2*t][63:32];
    assign odd_c = col_odd_q[3][t] ? word0[2*t+1][63:32] : word0[2*t+1][31:0];
    assign odd_c1 = col_odd_q[3][t] ? word1[2*t+1][31:0] : word0[2*t+1][63:32];

    assign texel00[32*t +: 32] = row_odd_q[3][t] ? odd_c : even_c;
    assign texel01[32*t +: 32] = row_odd_q[3][t] ? odd_c1 : even_c1;
    assign texel10[32*t +: 32] = row_odd_q[3][t] ? even_c : odd_c;
    assign texel11[32*t +: 32] = row_odd_q[3][t] ? even_c1 : odd_c1;

    assign line0[32*t +: 32] = line_odd_q[3][t] ? word0[6+t][63:32] : word0[6+t][31:0];
    assign line1[32*t +: 32] = line_odd_q[3][t] ? word1[6+t][31:0] : word0[6+t][63:32];
  end

  // output stage
  logic [1:0] frac_clk;

  for (genvar part = 0; part < 2; part++) begin : gen_frac_gate
    fsu_clock_gate u_gate_frac (
      .clk     (clk),
      .en      (assemble),
      .test_en (scan_en),
      .gclk    (frac_clk[part])
    );
  end

  always_ff @(posedge frac_clk[0]) begin
    out_col_frac <= col_frac_q[3];
    out_row_frac <= row_frac_q[3];
  end

  always_ff @(posedge frac_clk[1]) begin
    out_line_frac <= line_frac_q[3];
  end

  if (LANES == 4) begin : gen_four_lanes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= assemble;
      end
    end

    // one gate a term for each pair of outputs
    for (genvar t = 0; t < 3; t++) begin : gen_term
      logic [2:0] out_clk;

      for (genvar pair = 0; pair < 3; pair++) begin : gen_out_gate
        fsu_clock_gate u_gate_out (
          .clk     (clk),
          .en      (assemble),
          .test_en (scan_en),
          .gclk    (out_clk[pair])
        );
      end

      always_ff @(posedge out_clk[0]) begin
        out_t00[32*t +: 32] <= texel00[32*t +: 32];
        out_t01[32*t +: 32] <= texel01[32*t +: 32];
      end

      always_ff @(posedge out_clk[1]) begin
        out_t10[32*t +: 32] <= texel10[32*t +: 32];
        out_t11[32*t +: 32] <= texel11[32*t +: 32];
      end

      always_ff @(posedge out_clk[2]) begin
        out_l0[32*t +: 32] <= line0[32*t +: 32];
        out_l1[32*t +: 32] <= line1[32*t +: 32];
      end
    end
  end else begin : gen_two_lanes
    // components 0 and 1 go to the lanes first, 2 and 3 wait one cycle
    logic        second_q;
    logic        out_load;
    logic [47:0] hold_t00;
    logic [47:0] hold_t01;
    logic [47:0] hold_t10;
    logic [47:0] hold_t11;
    logic [47:0] hold_l0;
    logic [47:0] hold_l1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        second_q <= 1'b0;
      end else begin
        out_valid <= assemble || second_q;
        second_q <= assemble;
      end
    end

    assign out_load = assemble || second_q;

    // one gate a term for each pair of outputs, and the same for the held half
    for (genvar t = 0; t < 3; t++) begin : gen_term
      logic [2:0] out_clk;
      logic [2:0] hold_clk;

      for (genvar pair = 0; pair < 3; pair++) begin : gen_out_gate
        fsu_clock_gate u_gate_out (
          .clk     (clk),
          .en      (out_load),
          .test_en (scan_en),
          .gclk    (out_clk[pair])
        );

        fsu_clock_gate u_gate_hold (
          .clk     (clk),
          .en      (assemble),
          .test_en (scan_en),
          .gclk    (hold_clk[pair])
        );
      end

      always_ff @(posedge out_clk[0]) begin
        if (assemble) begin
          out_t00[16*t +: 16] <= texel00[32*t +: 16];
          out_t01[16*t +: 16] <= texel01[32*t +: 16];
        end else begin
          out_t00[16*t +: 16] <= hold_t00[16*t +: 16];
          out_t01[16*t +: 16] <= hold_t01[16*t +: 16];
        end
      end

      always_ff @(posedge out_clk[1]) begin
        if (assemble) begin
          out_t10[16*t +: 16] <= texel10[32*t +: 16];
          out_t11[16*t +: 16] <= texel11[32*t +: 16];
        end else begin
          out_t10[16*t +: 16] <= hold_t10[16*t +: 16];
          out_t11[16*t +: 16] <= hold_t11[16*t +: 16];
        end
      end

      always_ff @(posedge out_clk[2]) begin
        if (assemble) begin
          out_l0[16*t +: 16] <= line0[32*t +: 16];
          out_l1[16*t +: 16] <= line1[32*t +: 16];
        end else begin
          out_l0[16*t +: 16] <= hold_l0[16*t +: 16];
          out_l1[16*t +: 16] <= hold_l1[16*t +: 16];
        end
      end

      always_ff @(posedge hold_clk[0]) begin
        hold_t00[16*t +: 16] <= texel00[32*t+16 +: 16];
        hold_t01[16*t +: 16] <= texel01[32*t+16 +: 16];
      end

      always_ff @(posedge hold_clk[1]) begin
        hold_t10[16*t +: 16] <= texel10[32*t+16 +: 16];
        hold_t11[16*t +: 16] <= texel11[32*t+16 +: 16];
      end

      always_ff @(posedge hold_clk[2]) begin
        hold_l0[16*t +: 16] <= line0[32*t+16 +: 16];
        hold_l1[16*t +: 16] <= line1[32*t+16 +: 16];
      end
    end
  end

endmodule
