// Correlation table

module corr_table
  import cianjur_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [1:0]             conf_thresh,

  input  logic                   fs_0_lookup,
  input  logic [6:0]             fs_0_set,
  input  logic                   fs_s1_lookup,
  input  logic [8:0]             fs_s1_tag,
  input  logic [7:0][47:0]       beat_words,

  input  logic                   tq_valid,
  input  train_event_t           tq_event,
  output logic                   tq_pop,

  output logic [LANES-1:0]       sel_valid,
  output logic [LANES-1:0][47:0] sel_word,
  output chain_op_t [LANES-1:0]  sel_op0,
  output chain_op_t [LANES-1:0]  sel_op1,
  output chain_op_t [LANES-1:0]  sel_op2,

  output logic                   init_done,
  output logic [1:0]             ev_lookup_hits,
  output logic [3:0]             ev_lane_drops,
  output logic                   ev_train_writes
);

  localparam int WAYS = 8;

  typedef struct packed {
    chain_op_t  op0;
    chain_op_t  op1;
    chain_op_t  op2;
  } chain_t;

  // Keep the lowest set bit
  function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] ways);
    return ways & (~ways + 1'b1);
  endfunction

  logic [6:0]                walk_set;
  logic                      walk;

  logic                      train_check;
  logic                      train_decide;
  logic                      train_write;
  logic                      train_idle;
  logic                      read_now;
  logic                      write_now;
  train_event_t              event_q;
  chain_t                    event_chain;

  logic [6:0]                train_set;
  logic [6:0]                sram_addr;
  logic                      sram_we;
  logic [63:0]               sram_wdata;
  logic [WAYS-1:0]           sram_ce;
  logic [WAYS-1:0][63:0]     sram_rdata;
  corr_entry_t [WAYS-1:0]    entry;

  logic [8:0]                compare_tag;
  logic [WAYS-1:0]           tag_hit;
  logic [WAYS-1:0]           match;
  logic [WAYS-1:0][2:0]      ahead_count;
  logic [LANES-1:0][WAYS-1:0] lane_pick;
  logic [WAYS-1:0][47:0]     way_word;

  logic [WAYS-1:0]           match_q;
  logic [3:0]                match_count;

  logic [WAYS-1:0]           identity_hit;
  logic [WAYS-1:0]           chain_hit;
  logic [WAYS-1:0]           first_hit;
  logic                      hit_same;
  logic [1:0]                hit_conf;
  chain_t                    hit_chain;

  logic [WAYS-1:0]           first_hit_q;
  logic                      hit_same_q;
  logic [1:0]                hit_conf_q;
  chain_t                    hit_chain_q;
  logic [WAYS-1:0]           valid_q;
  logic [WAYS-1:0][1:0]      conf_q;

  logic                      hit_any;
  logic                      keep_old;
  logic [1:0]                write_conf;
  logic [3:0][WAYS-1:0]      at_conf;
  logic [WAYS-1:0]           candidates;
  logic [WAYS-1:0]           chosen_way;
  corr_entry_t               chosen_entry;
  logic [WAYS-1:0]           write_way;
  corr_entry_t               write_entry;

  // Clear one set of every way a cycle after reset
  assign walk = ~init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_set <= '0;
      init_done <= 1'b0;
    end else if (walk) begin
      walk_set <= walk_set + 1'b1;
      init_done <= (walk_set == 7'd127);
    end
  end

  // Start an event in a cycle without a lookup
  assign read_now = tq_valid & init_done & train_idle & ~fs_0_lookup;
  assign write_now = train_write & ~fs_0_lookup;
  assign tq_pop = read_now;
  assign ev_train_writes = write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_check <= 1'b0;
      train_decide <= 1'b0;
      train_write <= 1'b0;
    end else begin
      train_check <= read_now;
      train_decide <= train_check;
      train_write <= train_decide | (train_write & ~write_now);
    end
  end

  // Follow the queue head while idle, so the pop needs no wide enable
  always_ff @(posedge clk) begin
    if (train_idle) begin
      event_q <= tq_event;
    end
  end

  assign event_chain = {event_q.op0, event_q.op1, event_q.op2};

  // Drive the SRAMs, a lookup taking them first
  assign train_idle = ~train_check & ~train_decide & ~train_write;
  assign train_set = walk ? walk_set : (train_idle ? tq_event.key[6:0] : event_q.key[6:0]);
  assign sram_addr = fs_0_lookup ? fs_0_set : train_set;
  assign sram_we = walk | write_now;
  assign sram_wdata = walk ? 64'd0 : write_entry;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign sram_ce[w] = walk | fs_0_lookup | (train_idle & tq_valid) | (train_write & write_way[w]);

    sram_128x64 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .ce      (sram_ce[w]),
      .we      (sram_we),
      .addr    (sram_addr),
      .wdata   (sram_wdata),
      .rdata   (sram_rdata[w])
    );
  end

  assign entry = sram_rdata;

  // Compare the producer tag of every way
  assign compare_tag = train_check ? event_q.key[15:7] : fs_s1_tag;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_hit[w] = kind_valid(entry[w].op0.kind) && (entry[w].ptag == compare_tag);
      match[w] = fs_s1_lookup && tag_hit[w] && (entry[w].conf >= conf_thresh);
    end
  end

  // Rank each match by confidence, then way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ahead_count[w] = 3'd0;
      for (int m = 0; m < WAYS; m++) begin
        if (m < w) begin
          ahead_count[w] = ahead_count[w] + {2'b00, match[m] && (entry[m].conf >= entry[w].conf)};
        end else if (m > w) begin
          ahead_count[w] = ahead_count[w] + {2'b00, match[m] && (entry[m].conf > entry[w].conf)};
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        lane_pick[k][w] = match[w] && (ahead_count[w] == 3'(k));
      end
    end
  end

  // Select each way's word while the tags compare
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_word[w] = beat_words[entry[w].offset];
    end
  end

  // Hand the picked entries to the lanes
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sel_valid[k] = |lane_pick[k];
      sel_word[k] = '0;
      sel_op0[k] = '0;
      sel_op1[k] = '0;
      sel_op2[k] = '0;
      for (int w = 0; w < WAYS; w++) begin
        sel_word[k] = sel_word[k] | ({48{lane_pick[k][w]}} & way_word[w]);
        sel_op0[k] = sel_op0[k] | ({15{lane_pick[k][w]}} & entry[w].op0);
        sel_op1[k] = sel_op1[k] | ({15{lane_pick[k][w]}} & entry[w].op1);
        sel_op2[k] = sel_op2[k] | ({15{lane_pick[k][w]}} & entry[w].op2);
      end
    end
  end

  // Count lookup hits and lane drops one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      match_q <= match;
    end
  end

  always_comb begin
    match_count = 4'd0;
    for (int w = 0; w < WAYS; w++) begin
      match_count = match_count + {3'b000, match_q[w]};
    end
  end

  assign ev_lookup_hits = (match_count > 4'(LANES)) ? 2'(LANES) : match_count[1:0];
  assign ev_lane_drops = (match_count > 4'(LANES)) ? match_count - 4'(LANES) : 4'd0;

  // Compare the event with every way, the offset being part of the identity
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      identity_hit[w] = tag_hit[w] && (entry[w].ctag == event_q.ctag) && (entry[w].offset == event_q.offset);
      chain_hit[w] = ({entry[w].op0, entry[w].op1, entry[w].op2} == event_chain);
    end
  end

  assign first_hit = lowest_way(identity_hit);

  always_comb begin
    hit_same = 1'b0;
    hit_conf = 2'd0;
    hit_chain = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_same = hit_same | (first_hit[w] & chain_hit[w]);
      hit_conf = hit_conf | ({2{first_hit[w]}} & entry[w].conf);
      hit_chain = hit_chain | ({45{first_hit[w]}} & {entry[w].op0, entry[w].op1, entry[w].op2});
    end
  end

  always_ff @(posedge clk) begin
    if (train_check) begin
      first_hit_q <= first_hit;
      hit_same_q <= hit_same;
      hit_conf_q <= hit_conf;
      hit_chain_q <= hit_chain;
      for (int w = 0; w < WAYS; w++) begin
        valid_q[w] <= kind_valid(entry[w].op0.kind);
        conf_q[w] <= entry[w].conf;
      end
    end
  end

  // Choose the way to write and its confidence
  assign hit_any = |first_hit_q;
  assign keep_old = hit_any & (hit_same_q | (hit_conf_q != 2'd0));

  always_comb begin
    if (!hit_any) begin
      write_conf = 2'd0;
    end else if (hit_same_q) begin
      write_conf = (hit_conf_q == 2'd3) ? 2'd3 : hit_conf_q + 2'd1;
    end else if (hit_conf_q != 2'd0) begin
      write_conf = hit_conf_q - 2'd1;
    end else begin
      write_conf = 2'd0;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < WAYS; w++) begin
        at_conf[c][w] = valid_q[w] && (conf_q[w] == 2'(c));
      end
    end
  end

  always_comb begin
    if (hit_any) begin
      candidates = first_hit_q;
    end else if (valid_q != '1) begin
      candidates = ~valid_q;
    end else if (at_conf[0] != '0) begin
      candidates = at_conf[0];
    end else if (at_conf[1] != '0) begin
      candidates = at_conf[1];
    end else if (at_conf[2] != '0) begin
      candidates = at_conf[2];
    end else begin
      candidates = at_conf[3];
    end
  end

  assign chosen_way = lowest_way(candidates);

  // Build the written entry
  assign chosen_entry.ptag = event_q.key[15:7];
  assign chosen_entry.ctag = event_q.ctag;
  assign chosen_entry.offset = event_q.offset;
  assign {chosen_entry.op0, chosen_entry.op1, chosen_entry.op2} = keep_old ? hit_chain_q : event_chain;
  assign chosen_entry.conf = write_conf;

  // Register the write, since its nets reach all eight SRAMs
  always_ff @(posedge clk) begin
    if (train_decide) begin
      write_way <= chosen_way;
      write_entry <= chosen_entry;
    end
  end

  // Check that no lookup comes during the walk
  assert property (@(posedge clk) disable iff (!rst_n) fs_0_lookup |-> init_done);

endmodule
