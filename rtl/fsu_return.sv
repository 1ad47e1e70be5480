module fsu_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   slice_feat_valid,
  input  logic [255:0] slice_feat_data,
  input  logic [3:0]   slice_smp_credit,
  input  logic [3:0]   slice_fill_credit,
  input  logic [3:0]   slice_mbist_done,
  input  logic [35:0]  slice_mbist_fail,
  input  logic         tag_valid,
  input  logic [15:0]  tag,
  output logic         window_credit,
  output logic         fill_credit,
  output logic         mismatch_event,
  output logic [3:0]   mbist_done,
  output logic [35:0]  mbist_fail,
  output logic         out_valid,
  output logic [223:0] out_data
);

  // spine return register
  logic [3:0]   ret_valid;
  logic [255:0] ret_data;
  logic [3:0]   ret_smp_credit;
  logic [3:0]   ret_fill_credit;

  // tag fifo
  logic [31:0][15:0] tags;
  logic [4:0]   tag_wr;
  logic [4:0]   tag_rd;

  // density
  logic [17:0]  density_sum;
  logic [15:0]  density;
  logic         mismatch_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 4'd0;
      ret_smp_credit <= 4'd0;
      ret_fill_credit <= 4'd0;
      mbist_done <= 4'd0;
    end else begin
      ret_valid <= slice_feat_valid;
      ret_smp_credit <= slice_smp_credit;
      ret_fill_credit <= slice_fill_credit;
      mbist_done <= slice_mbist_done;
    end
  end

  always_ff @(posedge clk) begin
    mbist_fail <= slice_mbist_fail;
  end

  // every slice's word loads with slice 0's valid, which alone decides what is passed on
  logic [3:0] return_clk;

  for (genvar p = 0; p < 4; p++) begin : gen_return_gate
    fsu_clock_gate u_gate_return (
      .clk     (clk),
      .en      (slice_feat_valid[0]),
      .test_en (scan_en),
      .gclk    (return_clk[p])
    );

    always_ff @(posedge return_clk[p]) begin
      ret_data[64*p +: 64] <= slice_feat_data[64*p +: 64];
    end
  end

  assign window_credit = ret_smp_credit[0];
  assign fill_credit = ret_fill_credit[0];

  // slices run in lockstep, so any difference from slice 0 is an error
  assign mismatch_d = (ret_smp_credit != {4{ret_smp_credit[0]}}) | (ret_fill_credit != {4{ret_fill_credit[0]}}) | (ret_valid != {4{ret_valid[0]}});

  // tag fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wr <= 5'd0;
      tag_rd <= 5'd0;
    end else begin
      if (tag_valid) begin
        tag_wr <= tag_wr + 5'd1;
      end
      if (ret_valid[0]) begin
        tag_rd <= tag_rd + 5'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : gen_tag_entry
    logic entry_clk;

    fsu_clock_gate u_gate_entry (
      .clk     (clk),
      .en      (tag_valid & (tag_wr == 5'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tags[entry] <= tag;
    end
  end

  // density from slice 0's four features, clamped to 0 and 65535
  assign density_sum = {{2{ret_data[15]}}, ret_data[15:0]} + {{2{ret_data[31]}}, ret_data[31:16]} + {{2{ret_data[47]}}, ret_data[47:32]} + {{2{ret_data[63]}}, ret_data[63:48]};

  always_comb begin
    if (density_sum[17]) begin
      density = 16'd0;
    end else if (density_sum[16]) begin
      density = 16'hffff;
    end else begin
      density = density_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      out_valid <= ret_valid[0];
      mismatch_event <= mismatch_d;
    end
  end

  // density reduction and result register, loaded with each result
  logic [3:0] result_clk;

  for (genvar word = 0; word < 4; word++) begin : gen_result_gate
    fsu_clock_gate u_gate_result (
      .clk     (clk),
      .en      (ret_valid[0]),
      .test_en (scan_en),
      .gclk    (result_clk[word])
    );
  end

  always_ff @(posedge result_clk[0]) begin
    out_data[31:0] <= {density, tags[tag_rd]};
  end

  for (genvar p = 1; p < 4; p++) begin : gen_result_word
    always_ff @(posedge result_clk[p]) begin
      out_data[64*p-32 +: 64] <= ret_data[64*p +: 64];
    end
  end

endmodule
