// Pending table

module pending_table
  import cianjur_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        miss_valid,
  input  logic [5:0]  miss_mshr,
  input  logic [47:0] miss_pc,
  output logic        miss_q_valid,
  output logic [15:0] miss_q_hash,

  input  logic        fs_m1_valid,
  input  logic [5:0]  fs_m1_mshr,
  output logic        pt_hit,
  output logic [15:0] pt_key
);

  logic [5:0]  miss_q_mshr;
  logic [63:0] pending_valid;
  logic        read_key;
  logic [47:0] rdata_unused;

  // Register the miss with its key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_q_valid <= 1'b0;
    end else begin
      miss_q_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    miss_q_mshr <= miss_mshr;
    miss_q_hash <= pc_hash(miss_pc);
  end

  // Look up the fill's valid bit
  assign pt_hit = pending_valid[fs_m1_mshr];
  assign read_key = fs_m1_valid & pt_hit;

  // Clear on a fill and set on a miss, the miss winning
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (miss_q_valid && (miss_q_mshr == 6'(i))) begin
          pending_valid[i] <= 1'b1;
        end else if (fs_m1_valid && (fs_m1_mshr == 6'(i))) begin
          pending_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Keep the keys by MSHR number
  rf_64x64 u_keys (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .ren     (read_key),
    .raddr   (fs_m1_mshr),
    .rdata   ({rdata_unused, pt_key}),
    .wen     (miss_q_valid),
    .waddr   (miss_q_mshr),
    .wdata   ({48'd0, miss_q_hash})
  );

endmodule
