// Load PC sampler

module pc_sampler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic [6:0]       hot_thresh,
  input  logic [15:0]      epoch,

  // registered miss allocation
  input  logic             miss_q_valid,
  input  logic [15:0]      miss_q_hash,

  // retire lookups
  input  logic [1:0][15:0] lookup_hash,
  input  logic [1:0]       lookup_pfhit,
  output logic [1:0]       hot
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0][15:0]     entry_hash;
  logic [ENTRIES-1:0][5:0]      miss_count;
  logic [ENTRIES-1:0][5:0]      pfhit_count;
  logic [ENTRIES-1:0][4:0]      lru_age;

  logic [7:0]                   epoch_cycle;
  logic [15:0]                  epoch_units;
  logic                         epoch_tick;
  logic                         epoch_end;

  logic [ENTRIES-1:0]           miss_match;
  logic                         miss_hit;
  logic [ENTRIES-1:0]           free;
  logic [ENTRIES-1:0]           first_free;
  logic [ENTRIES-1:0]           oldest;
  logic [ENTRIES-1:0]           victim;
  logic [ENTRIES-1:0]           touched;
  logic [ENTRIES-1:0]           allocate;
  logic [4:0]                   hit_age;
  logic [4:0]                   victim_age;
  logic [4:0]                   touched_age;
  logic [1:0][ENTRIES-1:0]      lookup_match;
  logic [ENTRIES-1:0]           entry_hot;
  logic [ENTRIES-1:0][5:0]      miss_base;
  logic [ENTRIES-1:0][5:0]      pfhit_base;
  logic [ENTRIES-1:0][1:0]      pfhit_add;
  logic [ENTRIES-1:0][6:0]      pfhit_sum;

  // Count epochs in units of 256 cycles. A shortened EPOCH ends the running epoch at the next unit.
  assign epoch_tick = epoch_cycle == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_cycle <= 8'd0;
      epoch_units <= 16'd0;
    end else begin
      epoch_cycle <= epoch_cycle + 8'd1;
      if (epoch_end) begin
        epoch_units <= 16'd0;
      end else if (epoch_tick) begin
        epoch_units <= epoch_units + 16'd1;
      end
    end
  end

  // Flag the last cycle of an epoch a cycle ahead, off the count update path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_end <= 1'b0;
    end else begin
      epoch_end <= epoch_cycle == 8'hfe && epoch != 16'd0 && {1'b0, epoch_units} + 17'd1 >= {1'b0, epoch};
    end
  end

  // Match the miss and both retire slots
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      miss_match[index] = entry_valid[index] && entry_hash[index] == miss_q_hash;
      for (int slot = 0; slot < 2; slot++) begin
        lookup_match[slot][index] = entry_valid[index] && entry_hash[index] == lookup_hash[slot];
      end
    end
  end

  assign miss_hit = miss_q_valid && miss_match != '0;

  // Choose the lowest free entry, else the least recently used
  assign free = ~entry_valid;
  assign first_free = free & (~free + 32'd1);

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      oldest[index] = lru_age[index] == 5'd31;
    end
  end

  assign victim = free != '0 ? first_free : oldest;
  assign touched = miss_hit ? miss_match : victim;
  assign allocate = miss_q_valid && !miss_hit ? victim : '0;

  // Take the touched entry's age from the hit or the victim
  always_comb begin
    hit_age = 5'd0;
    victim_age = 5'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (miss_match[index]) begin
        hit_age = hit_age | lru_age[index];
      end
      if (victim[index]) begin
        victim_age = victim_age | lru_age[index];
      end
    end
  end

  assign touched_age = miss_hit ? hit_age : victim_age;

  // Sum the counts for hotness
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_hot[index] = {1'b0, miss_count[index]} + {1'b0, pfhit_count[index]} >= hot_thresh;
    end
    for (int slot = 0; slot < 2; slot++) begin
      hot[slot] = (lookup_match[slot] & entry_hot) != '0;
    end
  end

  // Restart counts at the end of an epoch, then add this cycle's events
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      miss_base[index] = epoch_end ? 6'd0 : miss_count[index];
      pfhit_base[index] = epoch_end ? 6'd0 : pfhit_count[index];
      pfhit_add[index] = {1'b0, lookup_pfhit[0] && lookup_match[0][index]}
                       + {1'b0, lookup_pfhit[1] && lookup_match[1][index]};
      pfhit_sum[index] = {1'b0, pfhit_base[index]} + {5'd0, pfhit_add[index]};
    end
  end

  // Write the hash of a new entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored_hash;

    clock_gate u_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (allocate[index]),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_hash <= miss_q_hash;
    end

    assign entry_hash[index] = stored_hash;
  end

  // Update counts
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (allocate[index]) begin
        miss_count[index] <= 6'd1;
        pfhit_count[index] <= 6'd0;
      end else begin
        if (miss_hit && miss_match[index] && miss_base[index] != 6'd63) begin
          miss_count[index] <= miss_base[index] + 6'd1;
        end else begin
          miss_count[index] <= miss_base[index];
        end
        pfhit_count[index] <= pfhit_sum[index][6] ? 6'd63 : pfhit_sum[index][5:0];
      end
    end
  end

  // Make the touched entry youngest and age those younger than it, so ages stay a permutation
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
        lru_age[index] <= 5'(index);
      end else if (miss_q_valid) begin
        if (allocate[index]) begin
          entry_valid[index] <= 1'b1;
        end
        if (touched[index]) begin
          lru_age[index] <= 5'd0;
        end else if (lru_age[index] < touched_age) begin
          lru_age[index] <= lru_age[index] + 5'd1;
        end
      end
    end
  end

  // Check the replacement state
  assert property (@(posedge clk) disable iff (!rst_n) miss_q_valid |-> touched != '0);

endmodule
