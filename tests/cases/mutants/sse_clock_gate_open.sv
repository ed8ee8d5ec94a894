// Clock gate wrapper with the test enable tied high, which the lane unit bench must catch
module sse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b1),
    .GCLK (gated_clk)
  );

endmodule
