// clock gate of one register group: the kit's latch-based integrated clock
// gate, whose latch holds the enable while the clock is high. test_en opens
// the gate in scan shift, so that every gated register shifts; in capture
// the functional enable decides.
module fsu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
