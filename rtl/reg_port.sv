// Register port

module reg_port
  import cianjur_pkg::*;
#(
  parameter int LANES = 2
) (
  // register port clock
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core clock
  input  logic        clk,
  input  logic        rst_n,
  output pf_config_t  cfg,
  input  logic        init_done,
  input  logic [4:0]  credit_count,
  input  logic        ev_fill,
  input  logic        ev_fill_skipped,
  input  logic [1:0]  ev_lookup_hits,
  input  logic [3:0]  ev_lane_drops,
  input  logic        ev_requests,
  input  logic        ev_duplicates,
  input  logic [1:0]  ev_queue_ovfl,
  input  logic [1:0]  ev_train_events,
  input  logic [1:0]  ev_train_drops,
  input  logic        ev_train_writes,
  input  logic        ev_learn_skips,
  input  logic        ev_credit_err
);

  localparam int COUNTERS = 11;

  // Register words (byte address / 4)
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_CONF_THRESH = 6'h01;
  localparam logic [5:0] WORD_HOT_THRESH = 6'h02;
  localparam logic [5:0] WORD_EPOCH = 6'h03;
  localparam logic [5:0] WORD_STATUS = 6'h04;
  localparam logic [5:0] WORD_FILTER_AGE = 6'h05;
  localparam logic [5:0] WORD_LEARN_HOLD = 6'h06;
  localparam logic [5:0] WORD_COUNTERS = 6'h08;

  // Handshake, register port side
  logic        request_level;
  logic        ack_seen;
  logic        start;
  logic        held_we;
  logic [5:0]  held_word;
  logic [15:0] held_wdata;
  logic        unused_byte_bits;

  // Handshake, core side
  logic        request_seen;
  logic        ack_level;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  // Registers
  logic        pf_en;
  logic        train_en;
  logic [1:0]  conf_thresh;
  logic [6:0]  hot_thresh;
  logic [15:0] epoch;
  logic [7:0]  filter_age;
  logic [7:0]  learn_hold;
  logic        credit_err;
  logic [31:0] status_value;

  // Decoded selects
  logic                ctrl_sel;
  logic                conf_thresh_sel;
  logic                hot_thresh_sel;
  logic                epoch_sel;
  logic                status_sel;
  logic                filter_age_sel;
  logic                learn_hold_sel;
  logic [COUNTERS-1:0] counter_sel;

  // Counters
  logic        fill_q;
  logic        fill_skipped_q;
  logic [1:0]  lookup_hits_q;
  logic [3:0]  lane_drops_q;
  logic        requests_q;
  logic        duplicates_q;
  logic [1:0]  queue_ovfl_q;
  logic [1:0]  train_events_q;
  logic [1:0]  train_drops_q;
  logic        train_writes_q;
  logic        learn_skips_q;
  logic        credit_err_q;
  logic [3:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];

  // Start a request once the core side has dropped the last acknowledge
  assign start = reg_req & ~request_level & ~reg_ack & ~ack_seen;

  // Drop the request as soon as it is acknowledged, so a core reset after the
  // acknowledge can never replay the access.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (request_level && ack_seen) begin
        request_level <= 1'b0;
      end

      if (request_level && ack_seen) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_hold;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the access without reset, because the core side may still be
  // carrying it out after a port reset.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_word <= reg_addr[7:2];
      held_wdata <= reg_wdata[15:0];
    end
  end

  // Only fields up to bit 15 are writable
  assign unused_byte_bits = &{1'b0, reg_addr[1:0], reg_wdata[31:16]};

  sync_2ff u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (ack_level),
    .q    (ack_seen)
  );

  // Take the request in the core clock
  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_level),
    .q    (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_seen;
    end
  end

  assign access = request_seen & ~ack_level;
  assign write = access & held_we;

  // Decode the word
  assign ctrl_sel = held_word == WORD_CTRL;
  assign conf_thresh_sel = held_word == WORD_CONF_THRESH;
  assign hot_thresh_sel = held_word == WORD_HOT_THRESH;
  assign epoch_sel = held_word == WORD_EPOCH;
  assign status_sel = held_word == WORD_STATUS;
  assign filter_age_sel = held_word == WORD_FILTER_AGE;
  assign learn_hold_sel = held_word == WORD_LEARN_HOLD;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_sel[index] = held_word == WORD_COUNTERS + 6'(index);
    end
  end

  // Write configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_en <= 1'b1;
      train_en <= 1'b1;
      conf_thresh <= 2'd1;
      hot_thresh <= 7'd4;
      epoch <= 16'h0040;
      filter_age <= 8'h10;
      learn_hold <= 8'h80;
    end else if (write) begin
      if (ctrl_sel) begin
        pf_en <= held_wdata[0];
        train_en <= held_wdata[1];
      end
      if (conf_thresh_sel) begin
        conf_thresh <= held_wdata[1:0];
      end
      if (hot_thresh_sel) begin
        hot_thresh <= held_wdata[6:0];
      end
      if (epoch_sel) begin
        epoch <= held_wdata[15:0];
      end
      if (filter_age_sel) begin
        filter_age <= held_wdata[7:0];
      end
      if (learn_hold_sel) begin
        learn_hold <= held_wdata[7:0];
      end
    end
  end

  assign cfg.pf_en = pf_en;
  assign cfg.train_en = train_en;
  assign cfg.conf_thresh = conf_thresh;
  assign cfg.hot_thresh = hot_thresh;
  assign cfg.epoch = epoch;
  assign cfg.filter_age = filter_age;
  assign cfg.learn_hold = learn_hold;

  // Register events before the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
      fill_skipped_q <= 1'b0;
      lookup_hits_q <= 2'd0;
      lane_drops_q <= 4'd0;
      requests_q <= 1'b0;
      duplicates_q <= 1'b0;
      queue_ovfl_q <= 2'd0;
      train_events_q <= 2'd0;
      train_drops_q <= 2'd0;
      train_writes_q <= 1'b0;
      learn_skips_q <= 1'b0;
      credit_err_q <= 1'b0;
    end else begin
      fill_q <= ev_fill;
      fill_skipped_q <= ev_fill_skipped;
      lookup_hits_q <= ev_lookup_hits;
      lane_drops_q <= ev_lane_drops;
      requests_q <= ev_requests;
      duplicates_q <= ev_duplicates;
      queue_ovfl_q <= ev_queue_ovfl;
      train_events_q <= ev_train_events;
      train_drops_q <= ev_train_drops;
      train_writes_q <= ev_train_writes;
      learn_skips_q <= ev_learn_skips;
      credit_err_q <= ev_credit_err;
    end
  end

  assign increment[0] = {3'd0, fill_q};
  assign increment[1] = {3'd0, fill_skipped_q};
  assign increment[2] = {2'd0, lookup_hits_q};
  assign increment[3] = lane_drops_q;
  assign increment[4] = {3'd0, requests_q};
  assign increment[5] = {3'd0, duplicates_q};
  assign increment[6] = {2'd0, queue_ovfl_q};
  assign increment[7] = {2'd0, train_events_q};
  assign increment[8] = {2'd0, train_drops_q};
  assign increment[9] = {3'd0, train_writes_q};
  assign increment[10] = {3'd0, learn_skips_q};

  // Count events, clear on a write
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n || (write && counter_sel[index])) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + {28'd0, increment[index]};
      end
    end
  end

  // Keep the credit error until a 1 is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_err <= 1'b0;
    end else if (credit_err_q) begin
      credit_err <= 1'b1;
    end else if (write && status_sel && held_wdata[1]) begin
      credit_err <= 1'b0;
    end
  end

  // Leave bit 2 reserved for a sticky queue overflow flag
  assign status_value = {14'd0, 2'(LANES), 3'd0, credit_count, 5'd0, 1'b0, credit_err, init_done};

  // Select the read word
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{ctrl_sel}} & {30'd0, train_en, pf_en});
    read_value = read_value | ({32{conf_thresh_sel}} & {30'd0, conf_thresh});
    read_value = read_value | ({32{hot_thresh_sel}} & {25'd0, hot_thresh});
    read_value = read_value | ({32{epoch_sel}} & {16'd0, epoch});
    read_value = read_value | ({32{status_sel}} & status_value);
    read_value = read_value | ({32{filter_age_sel}} & {24'd0, filter_age});
    read_value = read_value | ({32{learn_hold_sel}} & {24'd0, learn_hold});
    for (int index = 0; index < COUNTERS; index++) begin
      read_value = read_value | ({32{counter_sel[index]}} & counter[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (access) begin
      read_hold <= read_value;
    end
  end

endmodule
