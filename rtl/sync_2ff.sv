// Two-flop synchronizer

module sync_2ff #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  if (ASYNC_CLEAR) begin : g_async
    // Clear at once from the raw pin, release on the clock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= 1'b0;
        stable <= 1'b0;
      end else begin
        meta <= d;
        stable <= meta;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta <= 1'b0;
        stable <= 1'b0;
      end else begin
        meta <= d;
        stable <= meta;
      end
    end
  end

  assign q = stable;

endmodule
