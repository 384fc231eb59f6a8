// Offset learner

module offset_learner
  import cianjur_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic [7:0]       learn_hold,

  // fill with a pending entry, offered at edge 2
  input  logic             fs_s1_valid,
  input  logic [15:0]      fs_s1_key,
  input  logic [511:0]     beat,
  output logic             ev_learn_skips,

  // retire lookups
  input  logic [1:0][15:0] lookup_fold,
  output logic [1:0]       learn_match,
  output logic [1:0][15:0] learn_key,
  output logic [1:0][2:0]  learn_offset
);

  localparam int RECORDS = 8;

  logic [7:0][15:0]                    beat_fold;
  logic [RECORDS-1:0]                  record_valid;
  logic [RECORDS-1:0][15:0]            record_key;
  logic [RECORDS-1:0][7:0][15:0]       record_fold;
  logic [2:0]                          write_pointer;
  logic [RECORDS-1:0]                  write_enable;
  logic                                record_write;
  logic [RECORDS-1:0][7:0]             hold_count;
  logic [RECORDS-1:0]                  record_free;
  logic                                hold_short;

  logic [RECORDS-1:0][2:0]             record_age;
  logic [RECORDS-1:0][RECORDS-1:0]     newer;
  logic [1:0][RECORDS-1:0][7:0]        word_hit;
  logic [1:0][RECORDS-1:0]             record_hit;
  logic [1:0][RECORDS-1:0][2:0]        first_word;
  logic [1:0][RECORDS-1:0]             chosen;

  // Fold each word of the beat
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      beat_fold[word] = word_fold(beat[64 * word +: 64]);
    end
  end

  // Write the record at the ring's position only when it is free
  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      write_enable[index] = fs_s1_valid && record_free[index] && write_pointer == 3'(index);
    end
  end

  assign record_write = write_enable != '0;
  assign ev_learn_skips = fs_s1_valid & ~record_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      record_valid <= '0;
    end else if (record_write) begin
      write_pointer <= write_pointer + 3'd1;
      record_valid <= record_valid | write_enable;
    end
  end

  // Hold each record for LEARN_HOLD cycles after its write. The free flag is
  // registered for the next edge: a record written at edge N is free for a
  // fill offered at edge N + hold, when the count has come down to 1.
  assign hold_short = learn_hold[7:1] == 7'd0;

  always_ff @(posedge clk) begin
    for (int index = 0; index < RECORDS; index++) begin
      if (!rst_n) begin
        hold_count[index] <= 8'd0;
        record_free[index] <= 1'b1;
      end else if (write_enable[index]) begin
        hold_count[index] <= learn_hold;
        record_free[index] <= hold_short;
      end else begin
        if (hold_count[index] != 8'd0) begin
          hold_count[index] <= hold_count[index] - 8'd1;
        end
        record_free[index] <= (hold_count[index] <= 8'd2);
      end
    end
  end

  // Store records, each behind its own clock gate
  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic             record_clk;
    logic [15:0]      stored_key;
    logic [7:0][15:0] stored_fold;

    clock_gate u_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (write_enable[index]),
      .test_en(test_en),
      .gclk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored_key <= fs_s1_key;
      stored_fold <= beat_fold;
    end

    assign record_key[index] = stored_key;
    assign record_fold[index] = stored_fold;
  end

  // Rank records by age, 0 for the newest
  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      record_age[index] = write_pointer - 3'd1 - 3'(index);
    end
    for (int index = 0; index < RECORDS; index++) begin
      for (int other = 0; other < RECORDS; other++) begin
        newer[index][other] = record_age[other] < record_age[index];
      end
    end
  end

  // Match folded results, newest record first, then lowest word
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < RECORDS; index++) begin
        for (int word = 0; word < 8; word++) begin
          word_hit[slot][index][word] = record_fold[index][word] == lookup_fold[slot];
        end
        record_hit[slot][index] = record_valid[index] && word_hit[slot][index] != 8'd0;
        first_word[slot][index] = 3'd0;
        for (int word = 7; word >= 0; word--) begin
          if (word_hit[slot][index][word]) begin
            first_word[slot][index] = 3'(word);
          end
        end
      end
      for (int index = 0; index < RECORDS; index++) begin
        chosen[slot][index] = record_hit[slot][index] && (record_hit[slot] & newer[index]) == '0;
      end
    end
  end

  // Select key and offset of the chosen record
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      learn_match[slot] = record_hit[slot] != '0;
      learn_key[slot] = 16'd0;
      learn_offset[slot] = 3'd0;
      for (int index = 0; index < RECORDS; index++) begin
        if (chosen[slot][index]) begin
          learn_key[slot] = learn_key[slot] | record_key[index];
          learn_offset[slot] = learn_offset[slot] | first_word[slot][index];
        end
      end
    end
  end

endmodule
