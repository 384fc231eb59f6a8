// Duplicate request filter

module dup_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        lookup_valid,
  input  logic        lookup_following,
  input  logic [5:0]  current_set,
  input  logic [5:0]  following_set,
  input  logic        head_valid,
  input  logic [41:0] head_vline,
  input  logic        insert_valid,
  input  logic [41:0] insert_vline,
  output logic        duplicate
);

  localparam int SETS = 64;

  logic [SETS-1:0] way0_valid;
  logic [SETS-1:0] way1_valid;
  logic [SETS-1:0] victim;

  logic [5:0]  lookup_set;
  logic [5:0]  insert_set;
  logic        insert_way;
  logic [63:0] insert_word;

  logic        written_valid;
  logic [41:0] written_vline;

  logic [1:0]  current_valid;
  logic [1:0]  following_valid;
  logic [1:0]  read_valid;

  logic [63:0] way0_word;
  logic [63:0] way1_word;
  logic        way0_hit;
  logic        way1_hit;
  logic        inflight_hit;
  logic        unused_word_bits;

  // Read the set of the next head
  assign lookup_set = lookup_following ? following_set : current_set;

  // Pick the first invalid way, else the victim
  assign insert_set = insert_vline[5:0];
  assign insert_way = way0_valid[insert_set] & (~way1_valid[insert_set] | victim[insert_set]);
  assign insert_word = {28'd0, insert_vline[41:6]};

  // Tag arrays
  rf_64x64 u_way0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .test_en(test_en),
    .ren    (lookup_valid),
    .raddr  (lookup_set),
    .rdata  (way0_word),
    .wen    (insert_valid & ~insert_way),
    .waddr  (insert_set),
    .wdata  (insert_word)
  );

  rf_64x64 u_way1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .test_en(test_en),
    .ren    (lookup_valid),
    .raddr  (lookup_set),
    .rdata  (way1_word),
    .wen    (insert_valid & insert_way),
    .waddr  (insert_set),
    .wdata  (insert_word)
  );

  // Mark the written way and point the victim at the other one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way0_valid <= '0;
      way1_valid <= '0;
      victim <= '0;
    end else if (insert_valid) begin
      if (insert_way) begin
        way1_valid[insert_set] <= 1'b1;
      end else begin
        way0_valid[insert_set] <= 1'b1;
      end
      victim[insert_set] <= ~insert_way;
    end
  end

  // Keep the line written at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_vline <= insert_vline;
  end

  // Take the valid bits with the array read, for both candidate heads
  assign current_valid = {way1_valid[current_set], way0_valid[current_set]};
  assign following_valid = {way1_valid[following_set], way0_valid[following_set]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
    end else if (lookup_valid) begin
      read_valid <= lookup_following ? following_valid : current_valid;
    end
  end

  // Compare the head with both ways and the lines in flight
  assign way0_hit = read_valid[0] & (way0_word[35:0] == head_vline[41:6]);
  assign way1_hit = read_valid[1] & (way1_word[35:0] == head_vline[41:6]);
  assign inflight_hit = (insert_valid & (insert_vline == head_vline)) | (written_valid & (written_vline == head_vline));
  assign duplicate = head_valid & (way0_hit | way1_hit | inflight_hit);
  assign unused_word_bits = &{1'b0, way0_word[63:36], way1_word[63:36]};

endmodule
