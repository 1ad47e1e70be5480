module fsu_combine #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [16*LANES-1:0]  in_p0,
  input  logic [16*LANES-1:0]  in_p1,
  input  logic [16*LANES-1:0]  in_p2,
  input  logic [16*LANES-1:0]  in_l0,
  input  logic [16*LANES-1:0]  in_l1,
  input  logic [16*LANES-1:0]  in_l2,
  output logic                 out_valid,
  output logic [16*LANES-1:0]  out_f
);

  logic [2:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  assign out_valid = valid_q[2];

  // stage gates: a lane's product registers by term, the sums by pair of lanes, one for the output
  logic [3*LANES-1:0]     product_clk;
  logic [(LANES+1)/2-1:0] sum_clk;
  logic                   out_clk;

  for (genvar g = 0; g < 3*LANES; g++) begin : g_product_gate
    fsu_clock_gate u_gate_product (
      .clk     (clk),
      .en      (in_valid),
      .test_en (scan_en),
      .gclk    (product_clk[g])
    );
  end

  for (genvar g = 0; g < (LANES+1)/2; g++) begin : g_sum_gate
    fsu_clock_gate u_gate_sum (
      .clk     (clk),
      .en      (valid_q[0]),
      .test_en (scan_en),
      .gclk    (sum_clk[g])
    );
  end

  fsu_clock_gate u_gate_out (
    .clk     (clk),
    .en      (valid_q[1]),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [15:0] plane [3];
    logic signed [15:0] line [3];
    logic signed [23:0] low [3];
    logic signed [23:0] high [3];
    logic [2:0][23:0]   low_q;
    logic [2:0][23:0]   high_q;
    logic signed [17:0] feature;
    logic signed [17:0] feature_q;

    assign plane[0] = in_p0[16*j +: 16];
    assign plane[1] = in_p1[16*j +: 16];
    assign plane[2] = in_p2[16*j +: 16];
    assign line[0]  = in_l0[16*j +: 16];
    assign line[1]  = in_l1[16*j +: 16];
    assign line[2]  = in_l2[16*j +: 16];

    // partial products of Q = P Lv, by byte of Lv
    for (genvar t = 0; t < 3; t++) begin : g_term
      assign low[t]  = 24'(plane[t]) * $signed(24'(line[t][7:0]));
      assign high[t] = 24'(plane[t]) * 24'($signed(line[t][15:8]));

      always_ff @(posedge product_clk[3*j+t]) begin
        low_q[t]  <= low[t];
        high_q[t] <= high[t];
      end
    end

    // (S + 32768) >>> 16, as one sum so that it gets a single carry chain
    // the product registers are one packed word a lane, since each term has its own
    // gate, so the terms are read back as signed here
    assign feature = 18'((34'($signed(low_q[0])) + 34'($signed(low_q[1])) + 34'($signed(low_q[2]))
                          + {26'($signed(high_q[0])), 8'd0} + {26'($signed(high_q[1])), 8'd0}
                          + {26'($signed(high_q[2])), 8'd0} + 34'd32768) >>> 16);

    always_ff @(posedge sum_clk[j/2]) begin
      feature_q <= feature;
    end

    // saturate to 16 bits
    always_ff @(posedge out_clk) begin
      if (feature_q[17:15] == 3'b000 || feature_q[17:15] == 3'b111) begin
        out_f[16*j +: 16] <= feature_q[15:0];
      end else if (feature_q[17]) begin
        out_f[16*j +: 16] <= 16'h8000;
      end else begin
        out_f[16*j +: 16] <= 16'h7fff;
      end
    end
  end

endmodule
