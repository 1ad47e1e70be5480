module fsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  logic meta;
  logic stable;

  // asserted at once, released through two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
