module fsu_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_ready,
  output logic        head_take,
  input  logic        window_credit,
  input  logic        out_credit,
  input  logic        out_busy,
  input  logic        line_hold,
  input  logic [47:0] origins,
  output logic        slice_smp_valid,
  output logic [47:0] slice_smp_data,
  output logic        tag_valid,
  output logic [15:0] tag,
  output logic        clamp_event,
  output logic        windows_empty,
  output logic        outputs_empty
);

  localparam logic [3:0] WINDOW_DEPTH = 4'd8;
  localparam logic [8:0] OUT_DEPTH = 9'd256;
  localparam logic [7:0] COLUMN_LAST = 8'd30;
  localparam logic [7:0] ROW_LAST = 8'd14;

  logic [3:0]  window_credits;
  logic [8:0]  out_credits;
  logic [3:0]  window_credits_next;
  logic [8:0]  out_credits_next;
  logic        window_open;
  logic        output_open;

  // clamp decode
  logic [7:0]  x_int;
  logic [7:0]  y_int;
  logic [7:0]  z_int;
  logic [8:0]  col0;
  logic [8:0]  row0;
  logic [8:0]  col1;
  logic [8:0]  row1;
  logic [8:0]  col2;
  logic [8:0]  row2;
  logic [8:0]  axis_error;
  logic        clamp_d;

  // The nonzero flags are registered beside the credit counts, so that the take and the gates
  // that it enables start from registers.
  assign head_ready = window_open & output_open & ~out_busy & ~line_hold;
  assign head_take = head_valid & head_ready;

  assign window_credits_next = window_credits - {3'd0, head_take} + {3'd0, window_credit};
  assign out_credits_next = out_credits - {8'd0, head_take} + {8'd0, out_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_credits <= WINDOW_DEPTH;
      out_credits <= OUT_DEPTH;
      window_open <= 1'b1;
      output_open <= 1'b1;
    end else begin
      window_credits <= window_credits_next;
      out_credits <= out_credits_next;
      window_open <= window_credits_next != 4'd0;
      output_open <= out_credits_next != 9'd0;
    end
  end

  assign windows_empty = window_credits == WINDOW_DEPTH;
  assign outputs_empty = out_credits == OUT_DEPTH;

  // broadcast register and tag push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_smp_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      slice_smp_valid <= head_take;
      tag_valid <= head_take;
    end
  end

  logic broadcast_clk;

  fsu_clock_gate u_gate_broadcast (
    .clk     (clk),
    .en      (head_take),
    .test_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    slice_smp_data <= head_data[47:0];
    tag <= head_data[63:48];
  end

  // clamp check, one cycle behind the broadcast register
  assign x_int = slice_smp_data[15:8];
  assign y_int = slice_smp_data[31:24];
  assign z_int = slice_smp_data[47:40];
  assign col0 = {1'b0, x_int} - {1'b0, origins[7:0]};
  assign row0 = {1'b0, y_int} - {1'b0, origins[15:8]};
  assign col1 = {1'b0, x_int} - {1'b0, origins[23:16]};
  assign row1 = {1'b0, z_int} - {1'b0, origins[31:24]};
  assign col2 = {1'b0, y_int} - {1'b0, origins[39:32]};
  assign row2 = {1'b0, z_int} - {1'b0, origins[47:40]};

  assign axis_error[0] = col0[8] | (col0[7:0] > COLUMN_LAST);
  assign axis_error[1] = row0[8] | (row0[7:0] > ROW_LAST);
  assign axis_error[2] = col1[8] | (col1[7:0] > COLUMN_LAST);
  assign axis_error[3] = row1[8] | (row1[7:0] > ROW_LAST);
  assign axis_error[4] = col2[8] | (col2[7:0] > COLUMN_LAST);
  assign axis_error[5] = row2[8] | (row2[7:0] > ROW_LAST);
  assign axis_error[6] = &z_int;
  assign axis_error[7] = &y_int;
  assign axis_error[8] = &x_int;
  assign clamp_d = slice_smp_valid & (|axis_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_event <= 1'b0;
    end else begin
      clamp_event <= clamp_d;
    end
  end

endmodule
