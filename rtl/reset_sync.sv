// Reset synchronizer with test bypass

module reset_sync (
  input  logic clk,
  input  logic pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;
  logic test_mode_n;

  // Clear at the pin, release on the clock
  sync_2ff #(.ASYNC_CLEAR(1'b1)) u_sync (
    .clk  (clk),
    .rst_n(pin_n),
    .d    (1'b1),
    .q    (synced_n)
  );

  // The bypass is built from kit cells because synthesis adds a consensus
  // term to a plain multiplexer, which lets the raw pin reach the logic in
  // function mode.
  INVx1_ASAP7_75t_R u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(pin_n),
    .B1(test_mode_n),
    .B2(synced_n),
    .Y (rst_n)
  );

endmodule
