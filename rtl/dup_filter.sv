// Duplicate request filter

module dup_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [7:0]  filter_age,
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_set,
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

  logic [7:0]      age_cycle;
  logic [7:0]      age_units;
  logic            age_tick;
  logic            age_end;
  logic            clear_way;
  logic [1:0]      clear;

  logic [5:0]  insert_set;
  logic        insert_way;
  logic [63:0] insert_word;

  logic        insert_full;

  logic        written_valid;
  logic [41:0] written_vline;
  logic        written_way;
  logic        written_held;

  logic [5:0]  head_set;
  logic        written_head_set;
  logic [1:0]  read_valid;

  logic [63:0] way0_word;
  logic [63:0] way1_word;
  logic        way0_hit;
  logic        way1_hit;
  logic        inflight_hit;
  logic        unused_word_bits;

  // Pick the first invalid way, else the victim
  assign insert_set = insert_vline[5:0];
  assign insert_full = way0_valid[insert_set] & way1_valid[insert_set];
  assign insert_way = way0_valid[insert_set] & (~way1_valid[insert_set] | victim[insert_set]);
  assign insert_word = {28'd0, insert_vline[41:6]};

  // Hold the tags in one register file a way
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

  // Count age intervals in units of 256 cycles, in step with the epoch. The
  // unit count stops at 255, so a long run at FILTER_AGE 0 ends the interval
  // at the next unit once a value is written, as the epoch's wider count does.
  assign age_tick = age_cycle == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_cycle <= 8'd0;
      age_units <= 8'd0;
    end else begin
      age_cycle <= age_cycle + 8'd1;
      if (age_end) begin
        age_units <= 8'd0;
      end else if (age_tick && age_units != 8'hff) begin
        age_units <= age_units + 8'd1;
      end
    end
  end

  // Flag the last cycle of an interval a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_end <= 1'b0;
    end else begin
      age_end <= age_cycle == 8'hfe && filter_age != 8'd0 && {1'b0, age_units} + 9'd1 >= {1'b0, filter_age};
    end
  end

  // Alternate the way to clear, way 0 first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_way <= 1'b0;
    end else if (age_end) begin
      clear_way <= ~clear_way;
    end
  end

  assign clear[0] = age_end & ~clear_way;
  assign clear[1] = age_end & clear_way;

  // Clear the way, then mark the written way and point the victim at the other one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way0_valid <= '0;
      way1_valid <= '0;
      victim <= '0;
    end else begin
      if (clear[0]) begin
        way0_valid <= '0;
      end
      if (clear[1]) begin
        way1_valid <= '0;
      end
      if (insert_valid) begin
        if (insert_way) begin
          way1_valid[insert_set] <= 1'b1;
        end else begin
          way0_valid[insert_set] <= 1'b1;
        end
        victim[insert_set] <= ~insert_way;
      end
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
    written_way <= insert_way;
    written_held <= insert_full & ~(clear[0] & ~insert_way) & ~(clear[1] & insert_way);
  end

  // Take the valid bits as they were when the array was read. The way written
  // at the last edge still reads its old word, the evicted line, which counts
  // as held only if the set was full and that way was not cleared at the write.
  assign head_set = head_vline[5:0];
  assign written_head_set = written_valid & (written_vline[5:0] == head_set);
  assign read_valid[0] = (written_head_set & ~written_way) ? written_held : way0_valid[head_set];
  assign read_valid[1] = (written_head_set & written_way) ? written_held : way1_valid[head_set];

  // Compare the head with both ways and the lines in flight
  assign way0_hit = read_valid[0] & (way0_word[35:0] == head_vline[41:6]);
  assign way1_hit = read_valid[1] & (way1_word[35:0] == head_vline[41:6]);
  assign inflight_hit = (insert_valid & (insert_vline == head_vline)) | (written_valid & (written_vline == head_vline));
  assign duplicate = head_valid & (way0_hit | way1_hit | inflight_hit);
  assign unused_word_bits = &{1'b0, way0_word[63:36], way1_word[63:36]};

endmodule
