// Integrated clock gate

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // Force the clock on in reset so gated flops still see it
  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable_or_reset),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
