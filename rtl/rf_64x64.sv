// Register file wrapper

module rf_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // Gate the read clock by the read
  clock_gate u_read_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  // Gate the write clock by the write
  clock_gate u_write_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_regfile (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
