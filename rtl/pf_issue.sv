// Prefetch issue and credits

module pf_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [41:0] head_vline,
  input  logic        duplicate,
  input  logic        pf_credit,
  output logic        pop,
  output logic        pf_valid,
  output logic [41:0] pf_vline,
  output logic [4:0]  credit_count,
  output logic        ev_requests,
  output logic        ev_duplicates,
  output logic        ev_credit_err
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic issue;
  logic drop;
  logic credit_return;
  logic credit_available;
  logic credit_full;
  logic [4:0] credit_if_issue;
  logic [4:0] credit_if_idle;

  // Register the late credit input before it reaches the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pf_credit;
    end
  end

  // Decide the head
  assign credit_available = credit_count != 5'd0;
  assign credit_full = credit_count == CREDITS;
  assign drop = head_valid & duplicate;
  assign issue = head_valid & ~duplicate & credit_available;
  assign pop = issue | drop;

  // Count credits. Both outcomes are formed ahead, so the late issue only
  // selects one.
  assign credit_if_issue = credit_return ? credit_count : credit_count - 5'd1;
  assign credit_if_idle = (credit_return && !credit_full) ? credit_count + 5'd1 : credit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
    end else begin
      credit_count <= issue ? credit_if_issue : credit_if_idle;
    end
  end

  // Launch the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_vline <= '0;
    end else begin
      pf_valid <= issue;
      if (issue) begin
        pf_vline <= head_vline;
      end
    end
  end

  // Report events
  assign ev_requests = issue;
  assign ev_duplicates = drop;
  assign ev_credit_err = credit_return & ~issue & credit_full;

  // Check the credit bound
  assert property (@(posedge clk) disable iff (!rst_n) credit_count <= CREDITS);

endmodule
