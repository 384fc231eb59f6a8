// Correlation SRAM wrapper

module sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // Gate the macro clock by the access
  clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ce),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
