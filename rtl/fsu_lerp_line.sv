module fsu_lerp_line #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [8*LANES-1:0]   in_l0,
  input  logic [8*LANES-1:0]   in_l1,
  input  logic [7:0]           in_fl,
  output logic                 out_valid,
  output logic [16*LANES-1:0]  out_l
);

  logic [3:0] valid_q;
  logic [7:0] fl_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  // stage gates: the first stage by pair of lanes, with the fraction in pair 0, and one gate each for
  // the two holding stages and the output
  localparam int PAIRS = (LANES + 1) / 2;

  logic [PAIRS-1:0] first_clk;
  logic [2:0]       stage_clk;

  for (genvar p = 0; p < PAIRS; p++) begin : g_first_gate
    fsu_clock_gate u_gate (
      .clk     (clk),
      .en      (in_valid),
      .test_en (scan_en),
      .gclk    (first_clk[p])
    );
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    fsu_clock_gate u_gate (
      .clk     (clk),
      .en      (valid_q[s]),
      .test_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  always_ff @(posedge first_clk[0]) begin
    fl_q <= in_fl;
  end

  assign out_valid = valid_q[3];

  // formed as 256 l0 + (l1 - l0) fl, then held two cycles to line up with
  // the plane interpolant
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [7:0]  l0;
    logic signed [7:0]  l1;
    logic signed [8:0]  step;
    logic signed [7:0]  base_q;
    logic signed [8:0]  step_q;
    logic signed [15:0] line;
    logic [1:0][15:0]   line_q;

    assign l0   = in_l0[8*j +: 8];
    assign l1   = in_l1[8*j +: 8];
    assign step = 9'(l1) - 9'(l0);

    always_ff @(posedge first_clk[j/2]) begin
      base_q <= l0;
      step_q <= step;
    end

    assign line = 16'({base_q, 8'd0}) + 16'(step_q) * $signed(16'(fl_q));

    always_ff @(posedge stage_clk[0]) begin
      line_q[0] <= line;
    end

    always_ff @(posedge stage_clk[1]) begin
      line_q[1] <= line_q[0];
    end

    always_ff @(posedge stage_clk[2]) begin
      out_l[16*j +: 16] <= line_q[1];
    end
  end

endmodule
