module fsu_lerp_plane #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [8*LANES-1:0]   in_t00,
  input  logic [8*LANES-1:0]   in_t01,
  input  logic [8*LANES-1:0]   in_t10,
  input  logic [8*LANES-1:0]   in_t11,
  input  logic [7:0]           in_fc,
  input  logic [7:0]           in_fr,
  output logic                 out_valid,
  output logic [16*LANES-1:0]  out_p
);

  logic [3:0] valid_q;
  logic [7:0] fc_q;
  logic [1:0][7:0] fr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  // stage gates, one a lane for the first three stages; the fractions ride in lane 0's
  logic [LANES-1:0] first_clk;
  logic [LANES-1:0] second_clk;
  logic [LANES-1:0] third_clk;
  logic             out_clk;

  for (genvar j = 0; j < LANES; j++) begin : g_lane_gate
    fsu_clock_gate u_gate_first (
      .clk     (clk),
      .en      (in_valid),
      .test_en (scan_en),
      .gclk    (first_clk[j])
    );

    fsu_clock_gate u_gate_second (
      .clk     (clk),
      .en      (valid_q[0]),
      .test_en (scan_en),
      .gclk    (second_clk[j])
    );

    fsu_clock_gate u_gate_third (
      .clk     (clk),
      .en      (valid_q[1]),
      .test_en (scan_en),
      .gclk    (third_clk[j])
    );
  end

  fsu_clock_gate u_gate_out (
    .clk     (clk),
    .en      (valid_q[2]),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge first_clk[0]) begin
    fc_q    <= in_fc;
    fr_q[0] <= in_fr;
  end

  always_ff @(posedge second_clk[0]) begin
    fr_q[1] <= fr_q[0];
  end

  assign out_valid = valid_q[3];

  // each lerp is formed as 256 a + (b - a) f, and h1 - h0 is interpolated
  // directly from the texel differences so that no stage waits for h1
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [7:0]  t00;
    logic signed [7:0]  t01;
    logic signed [7:0]  t10;
    logic signed [7:0]  t11;
    logic signed [8:0]  col_step;
    logic signed [8:0]  row_step;
    logic signed [9:0]  cross_step;
    logic signed [7:0]  base_q;
    logic signed [8:0]  col_step_q;
    logic signed [8:0]  row_step_q;
    logic signed [9:0]  cross_step_q;
    logic signed [15:0] top;
    logic signed [16:0] rise;
    logic signed [15:0] top_q;
    logic signed [16:0] rise_q;
    logic signed [20:0] rise_low;
    logic signed [19:0] rise_high;
    logic signed [15:0] top_hold_q;
    logic signed [20:0] rise_low_q;
    logic signed [19:0] rise_high_q;
    logic signed [15:0] interpolant;

    assign t00 = in_t00[8*j +: 8];
    assign t01 = in_t01[8*j +: 8];
    assign t10 = in_t10[8*j +: 8];
    assign t11 = in_t11[8*j +: 8];

    // texel differences
    assign col_step   = 9'(t01) - 9'(t00);
    assign row_step   = 9'(t10) - 9'(t00);
    assign cross_step = 10'(t11) - 10'(t01) - 10'(t10) + 10'(t00);

    always_ff @(posedge first_clk[j]) begin
      base_q       <= t00;
      col_step_q   <= col_step;
      row_step_q   <= row_step;
      cross_step_q <= cross_step;
    end

    // horizontal: top row h0 and the rise h1 - h0
    assign top  = 16'({base_q, 8'd0}) + 16'(col_step_q) * $signed(16'(fc_q));
    assign rise = 17'({row_step_q, 8'd0}) + 17'(cross_step_q) * $signed(17'(fc_q));

    always_ff @(posedge second_clk[j]) begin
      top_q  <= top;
      rise_q <= rise;
    end

    // vertical partial products, by fr nibble
    assign rise_low  = 21'(rise_q) * $signed(21'(fr_q[1][3:0]));
    assign rise_high = 20'(rise_q) * $signed(20'(fr_q[1][7:4]));

    always_ff @(posedge third_clk[j]) begin
      top_hold_q  <= top_q;
      rise_low_q  <= rise_low;
      rise_high_q <= rise_high;
    end

    // (v + 128) >>> 8
    assign interpolant = 16'((24'({top_hold_q, 8'h80}) + 24'(rise_low_q) + 24'({rise_high_q, 4'd0})) >>> 8);

    always_ff @(posedge out_clk) begin
      out_p[16*j +: 16] <= interpolant;
    end
  end

endmodule
