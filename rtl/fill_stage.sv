// Fill stage

module fill_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             pf_en,
  input  logic             init_done,

  input  logic             fill_valid,
  input  logic [5:0]       fill_mshr,
  input  logic [511:0]     fill_data,

  output logic             fs_m1_valid,
  output logic [5:0]       fs_m1_mshr,
  input  logic             pt_hit,
  input  logic [15:0]      pt_key,

  output logic             fs_0_lookup,
  output logic [6:0]       fs_0_set,
  output logic             fs_s1_valid,
  output logic [15:0]      fs_s1_key,
  output logic             fs_s1_lookup,
  output logic [511:0]     beat,
  output logic [7:0][47:0] beat_words,

  output logic             ev_fill,
  output logic             ev_fill_skipped
);

  logic fill_0_valid;
  logic fill_0_hit;
  logic beat_clk;

  // Capture the fill's MSHR number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_m1_valid <= 1'b0;
    end else begin
      fs_m1_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fs_m1_mshr <= fill_mshr;
  end

  // Keep whether the MSHR had a pending entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_0_valid <= 1'b0;
      fill_0_hit <= 1'b0;
    end else begin
      fill_0_valid <= fs_m1_valid;
      fill_0_hit <= fs_m1_valid & pt_hit;
    end
  end

  // Look up unless the walk owns the SRAMs or lookups are off
  assign fs_0_lookup = fill_0_hit & pf_en & init_done;
  assign fs_0_set = pt_key[6:0];

  assign ev_fill = fs_m1_valid;
  assign ev_fill_skipped = fill_0_valid & ~fs_0_lookup;

  // Register the key for the compare and the learner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_s1_valid <= 1'b0;
      fs_s1_lookup <= 1'b0;
    end else begin
      fs_s1_valid <= fill_0_hit;
      fs_s1_lookup <= fs_0_lookup;
    end
  end

  always_ff @(posedge clk) begin
    fs_s1_key <= pt_key;
  end

  // Capture the beat of a fill with a pending entry
  clock_gate u_beat_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (fill_0_hit),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= fill_data;
  end

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign beat_words[k] = beat[64 * k +: 48];
  end

endmodule
