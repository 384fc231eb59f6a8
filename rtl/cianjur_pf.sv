// Cianjur-PF prefetcher

module cianjur_pf
  import cianjur_pkg::*;
#(
  parameter int LANES = 3
) (
  // retire stream
  input  logic         ret0_valid,
  input  logic [47:0]  ret0_pc,
  input  logic [2:0]   ret0_op,
  input  logic [4:0]   ret0_rd,
  input  logic [4:0]   ret0_rs1,
  input  logic [11:0]  ret0_imm,
  input  logic [63:0]  ret0_data,
  input  logic         ret0_pfhit,
  input  logic         ret1_valid,
  input  logic [47:0]  ret1_pc,
  input  logic [2:0]   ret1_op,
  input  logic [4:0]   ret1_rd,
  input  logic [4:0]   ret1_rs1,
  input  logic [11:0]  ret1_imm,
  input  logic [63:0]  ret1_data,
  input  logic         ret1_pfhit,

  // miss allocation
  input  logic         miss_valid,
  input  logic [5:0]   miss_mshr,
  input  logic [47:0]  miss_pc,

  // fill
  input  logic         fill_valid,
  input  logic [5:0]   fill_mshr,
  input  logic [511:0] fill_data,

  // prefetch request
  output logic         pf_valid,
  output logic [41:0]  pf_vline,
  input  logic         pf_credit,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // clocks, resets and test
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_reg_in,
  output logic         scan_reg_out
);

  // Resets
  logic core_rst_n;
  logic port_rst_n;

  // Configuration and status
  pf_config_t cfg;
  logic       init_done;
  logic [4:0] credit_count;

  // Miss allocation and fill
  logic             miss_q_valid;
  logic [15:0]      miss_q_hash;
  logic             fs_m1_valid;
  logic [5:0]       fs_m1_mshr;
  logic             pt_hit;
  logic [15:0]      pt_key;
  logic             fs_0_lookup;
  logic [6:0]       fs_0_set;
  logic             fs_s1_valid;
  logic [15:0]      fs_s1_key;
  logic             fs_s1_lookup;
  logic [511:0]     beat;
  logic [7:0][47:0] beat_words;

  // Retire lookups and training
  logic [1:0][15:0] lookup_hash;
  logic [1:0][15:0] lookup_fold;
  logic [1:0]       lookup_pfhit;
  logic [1:0]       hot;
  logic [1:0]       learn_match;
  logic [1:0][15:0] learn_key;
  logic [1:0][2:0]  learn_offset;
  logic [1:0][2:0]  rt_op;
  logic [1:0][4:0]  rt_rd;
  logic [1:0][4:0]  rt_rs1;
  logic [1:0][11:0] rt_imm;
  logic [1:0][4:0]  rt_ctag;
  logic [1:0]       rt_hot;
  logic [1:0]       rt_learned;
  logic [1:0][15:0] rt_key;
  logic [1:0][2:0]  rt_offset;
  logic             tq_valid;
  train_event_t     tq_event;
  logic             tq_pop;

  // Lanes
  logic [LANES-1:0]       sel_valid;
  logic [LANES-1:0][47:0] sel_word;
  chain_op_t [LANES-1:0]  sel_op0;
  chain_op_t [LANES-1:0]  sel_op1;
  chain_op_t [LANES-1:0]  sel_op2;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][41:0] lane_vline;

  // Queue, filter and issue
  logic        pop;
  logic        lookup_valid;
  logic [5:0]  lookup_set;
  logic        head_valid;
  logic [41:0] head_vline;
  logic        duplicate;
  // Kept without a load: the B0 overflow flag taps it.
  (* keep *) logic queue_overflow;
  logic        unused_inputs;

  // Counter events
  logic       ev_fill;
  logic       ev_fill_skipped;
  logic [1:0] ev_lookup_hits;
  logic [3:0] ev_lane_drops;
  logic       ev_requests;
  logic       ev_duplicates;
  logic [1:0] ev_queue_ovfl;
  logic [1:0] ev_train_events;
  logic [1:0] ev_train_drops;
  logic       ev_train_writes;
  logic       ev_learn_skips;
  logic       ev_credit_err;

  // Synchronize the resets, bypassed in test mode
  reset_sync u_core_reset_sync (
    .clk      (clk),
    .pin_n    (rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  reset_sync u_port_reset_sync (
    .clk      (reg_clk),
    .pin_n    (reg_rst_n),
    .test_mode(test_mode),
    .rst_n    (port_rst_n)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;
  assign scan_reg_out = 1'b0;

  // Leave the overflow event unread. The B0 sticky flag taps it.
  assign unused_inputs = &{1'b0, scan_in, scan_reg_in, queue_overflow};

  // Track retired loads
  retire_stage u_retire_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ret0_valid  (ret0_valid),
    .ret0_pc     (ret0_pc),
    .ret0_op     (ret0_op),
    .ret0_rd     (ret0_rd),
    .ret0_rs1    (ret0_rs1),
    .ret0_imm    (ret0_imm),
    .ret0_data   (ret0_data),
    .ret0_pfhit  (ret0_pfhit),
    .ret1_valid  (ret1_valid),
    .ret1_pc     (ret1_pc),
    .ret1_op     (ret1_op),
    .ret1_rd     (ret1_rd),
    .ret1_rs1    (ret1_rs1),
    .ret1_imm    (ret1_imm),
    .ret1_data   (ret1_data),
    .ret1_pfhit  (ret1_pfhit),
    .lookup_hash (lookup_hash),
    .lookup_fold (lookup_fold),
    .lookup_pfhit(lookup_pfhit),
    .hot         (hot),
    .learn_match (learn_match),
    .learn_key   (learn_key),
    .learn_offset(learn_offset),
    .rt_op       (rt_op),
    .rt_rd       (rt_rd),
    .rt_rs1      (rt_rs1),
    .rt_imm      (rt_imm),
    .rt_ctag     (rt_ctag),
    .rt_hot      (rt_hot),
    .rt_learned  (rt_learned),
    .rt_key      (rt_key),
    .rt_offset   (rt_offset)
  );

  pc_sampler u_pc_sampler (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .hot_thresh  (cfg.hot_thresh),
    .epoch       (cfg.epoch),
    .miss_q_valid(miss_q_valid),
    .miss_q_hash (miss_q_hash),
    .lookup_hash (lookup_hash),
    .lookup_pfhit(lookup_pfhit),
    .hot         (hot)
  );

  offset_learner u_offset_learner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .learn_hold    (cfg.learn_hold),
    .fs_s1_valid   (fs_s1_valid),
    .fs_s1_key     (fs_s1_key),
    .beat          (beat),
    .ev_learn_skips(ev_learn_skips),
    .lookup_fold   (lookup_fold),
    .learn_match   (learn_match),
    .learn_key     (learn_key),
    .learn_offset  (learn_offset)
  );

  dep_tracker u_dep_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .train_en       (cfg.train_en),
    .rt_op          (rt_op),
    .rt_rd          (rt_rd),
    .rt_rs1         (rt_rs1),
    .rt_imm         (rt_imm),
    .rt_ctag        (rt_ctag),
    .rt_hot         (rt_hot),
    .rt_learned     (rt_learned),
    .rt_key         (rt_key),
    .rt_offset      (rt_offset),
    .tq_valid       (tq_valid),
    .tq_event       (tq_event),
    .tq_pop         (tq_pop),
    .ev_train_events(ev_train_events),
    .ev_train_drops (ev_train_drops)
  );

  // Look up fills
  pending_table u_pending_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .miss_valid  (miss_valid),
    .miss_mshr   (miss_mshr),
    .miss_pc     (miss_pc),
    .miss_q_valid(miss_q_valid),
    .miss_q_hash (miss_q_hash),
    .fs_m1_valid (fs_m1_valid),
    .fs_m1_mshr  (fs_m1_mshr),
    .pt_hit      (pt_hit),
    .pt_key      (pt_key)
  );

  fill_stage u_fill_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .pf_en          (cfg.pf_en),
    .init_done      (init_done),
    .fill_valid     (fill_valid),
    .fill_mshr      (fill_mshr),
    .fill_data      (fill_data),
    .fs_m1_valid    (fs_m1_valid),
    .fs_m1_mshr     (fs_m1_mshr),
    .pt_hit         (pt_hit),
    .pt_key         (pt_key),
    .fs_0_lookup    (fs_0_lookup),
    .fs_0_set       (fs_0_set),
    .fs_s1_valid    (fs_s1_valid),
    .fs_s1_key      (fs_s1_key),
    .fs_s1_lookup   (fs_s1_lookup),
    .beat           (beat),
    .beat_words     (beat_words),
    .ev_fill        (ev_fill),
    .ev_fill_skipped(ev_fill_skipped)
  );

  corr_table #(.LANES(LANES)) u_corr_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .conf_thresh    (cfg.conf_thresh),
    .fs_0_lookup    (fs_0_lookup),
    .fs_0_set       (fs_0_set),
    .fs_s1_lookup   (fs_s1_lookup),
    .fs_s1_tag      (fs_s1_key[15:7]),
    .beat_words     (beat_words),
    .tq_valid       (tq_valid),
    .tq_event       (tq_event),
    .tq_pop         (tq_pop),
    .sel_valid      (sel_valid),
    .sel_word       (sel_word),
    .sel_op0        (sel_op0),
    .sel_op1        (sel_op1),
    .sel_op2        (sel_op2),
    .init_done      (init_done),
    .ev_lookup_hits (ev_lookup_hits),
    .ev_lane_drops  (ev_lane_drops),
    .ev_train_writes(ev_train_writes)
  );

  // Replay the chains
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    replay_lane u_replay_lane (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (sel_valid[lane]),
      .in_word  (sel_word[lane]),
      .in_op0   (sel_op0[lane]),
      .in_op1   (sel_op1[lane]),
      .in_op2   (sel_op2[lane]),
      .out_valid(lane_valid[lane]),
      .out_vline(lane_vline[lane])
    );
  end

  // Queue, filter and issue requests
  pf_queue #(.LANES(LANES)) u_pf_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_valid    (lane_valid),
    .lane_vline    (lane_vline),
    .pop           (pop),
    .lookup_valid  (lookup_valid),
    .lookup_set    (lookup_set),
    .head_valid    (head_valid),
    .head_vline    (head_vline),
    .queue_overflow(queue_overflow),
    .ev_queue_ovfl (ev_queue_ovfl)
  );

  dup_filter u_dup_filter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .filter_age  (cfg.filter_age),
    .lookup_valid(lookup_valid),
    .lookup_set  (lookup_set),
    .head_valid  (head_valid),
    .head_vline  (head_vline),
    .insert_valid(pf_valid),
    .insert_vline(pf_vline),
    .duplicate   (duplicate)
  );

  pf_issue u_pf_issue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_vline   (head_vline),
    .duplicate    (duplicate),
    .pf_credit    (pf_credit),
    .pop          (pop),
    .pf_valid     (pf_valid),
    .pf_vline     (pf_vline),
    .credit_count (credit_count),
    .ev_requests  (ev_requests),
    .ev_duplicates(ev_duplicates),
    .ev_credit_err(ev_credit_err)
  );

  // Serve the registers
  reg_port #(.LANES(LANES)) u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg            (cfg),
    .init_done      (init_done),
    .credit_count   (credit_count),
    .ev_fill        (ev_fill),
    .ev_fill_skipped(ev_fill_skipped),
    .ev_lookup_hits (ev_lookup_hits),
    .ev_lane_drops  (ev_lane_drops),
    .ev_requests    (ev_requests),
    .ev_duplicates  (ev_duplicates),
    .ev_queue_ovfl  (ev_queue_ovfl),
    .ev_train_events(ev_train_events),
    .ev_train_drops (ev_train_drops),
    .ev_train_writes(ev_train_writes),
    .ev_learn_skips (ev_learn_skips),
    .ev_credit_err  (ev_credit_err)
  );

endmodule
