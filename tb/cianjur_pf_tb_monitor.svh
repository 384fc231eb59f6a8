// Request monitor, L2 credit return and idle inputs

  // reset seen by the core flops at each rising edge, through the synchronizer
  // Start as in reset, so that nothing is judged before the reset has acted,
  // whatever state the simulator starts the bench in. In test mode the
  // synchronizer is bypassed and adds no edges.
  int reset_edges = 2;
  bit edge_in_reset = 1'b1;
  bit core_reset_acted = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edge_in_reset = 1'b1;
      reset_edges = test_mode === 1'b1 ? 0 : 2;
      core_reset_acted = 1'b1;
    end else if (reset_edges > 0) begin
      edge_in_reset = 1'b1;
      reset_edges--;
    end else begin
      edge_in_reset = 1'b0;
    end
  end

  // cycle reference, or requests expected in order when there is none
  bit        exact_mode;
  bit [41:0] expected_lines [$];

  // L2 side
  int     credit_delay = 4;
  bit     hold_credits;
  int     stray_credits;
  longint stray_at = -1;
  int     prepaid;
  longint owed [$];

  // figures
  longint requests_seen;
  longint rate_from;
  longint rate_to;
  longint rate_requests;
  int     worst_latency = -1;
  int     timed_fills;

  // the first request of a fill that met no other request
  function automatic void note_issue(queued_t item, longint k);
    int latency;
    latency = int'(k - item.beat);
    if (item.position == 0 && !item.waited) begin
      timed_fills++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > 9) fail($sformatf("fill %0d: first request %0d cycles after its beat", item.fill, latency));
    end
  endfunction

  // idle inputs of a cycle
  function automatic void idle_inputs();
    bit junk;
    junk = junk_inputs;
    ret0_valid = 1'b0;
    ret1_valid = 1'b0;
    miss_valid = 1'b0;
    fill_valid = 1'b0;
    ret0_pc = junk ? 48'({$urandom, $urandom}) : '0;
    ret0_op = junk ? 3'($urandom) : '0;
    ret0_rd = junk ? 5'($urandom) : '0;
    ret0_rs1 = junk ? 5'($urandom) : '0;
    ret0_imm = junk ? 12'($urandom) : '0;
    ret0_data = junk ? random_data::word() : '0;
    ret0_pfhit = junk ? 1'($urandom) : '0;
    ret1_pc = junk ? 48'({$urandom, $urandom}) : '0;
    ret1_op = junk ? 3'($urandom) : '0;
    ret1_rd = junk ? 5'($urandom) : '0;
    ret1_rs1 = junk ? 5'($urandom) : '0;
    ret1_imm = junk ? 12'($urandom) : '0;
    ret1_data = junk ? random_data::word() : '0;
    ret1_pfhit = junk ? 1'($urandom) : '0;
    miss_mshr = junk ? 6'($urandom) : '0;
    miss_pc = junk ? 48'({$urandom, $urandom}) : '0;
    fill_mshr = junk ? 6'($urandom) : '0;
    fill_data = junk ? random_data::line() : '0;
  endfunction

  // every falling edge: check the cycle's outputs, return credits, then set up the next inputs
  always @(negedge clk) begin : cycle_work
    longint k;
    bit seen;
    bit want;
    queued_t item;
    k = cycle;
    seen = pf_valid === 1'b1;

    // outputs once the reset has acted
    if (core_reset_acted && $isunknown(pf_valid)) fail("pf_valid is X");
    if (seen && $isunknown(pf_vline)) fail("pf_vline is X with pf_valid high");

    // compare with the reference
    if (edge_in_reset) begin
      if (pf_valid !== 1'b0 && core_reset_acted) fail("pf_valid high in reset");
    end else if (exact_mode) begin
      want = model.edge_step(k, item);
      if (want && !seen) begin
        fail($sformatf("missing request %h of fill %0d (beat in cycle %0d)", item.line, item.fill, item.beat));
      end else if (want && pf_vline !== item.line) begin
        fail($sformatf("request %h, expected %h of fill %0d", pf_vline, item.line, item.fill));
      end else if (!want && seen) begin
        fail($sformatf("unexpected request %h", pf_vline));
      end else if (want) begin
        note_issue(item, k);
      end
    end else if (seen) begin
      if (expected_lines.size() == 0) begin
        fail($sformatf("request %h beyond the expected ones", pf_vline));
      end else begin
        if (pf_vline !== expected_lines[0]) fail($sformatf("request %h, expected %h", pf_vline, expected_lines[0]));
        void'(expected_lines.pop_front());
      end
    end
    if (seen && !edge_in_reset) begin
      requests_seen++;
      if (k >= rate_from && k <= rate_to) rate_requests++;
    end

    // the L2 forgets its credits in reset, else returns each one after the delay
    pf_credit = 1'b0;
    if (rst_n !== 1'b1) begin
      owed.delete();
    end else if (seen && !edge_in_reset) begin
      if (owed.size() >= 16) fail("a 17th request without a returned credit");
      if (prepaid > 0) prepaid--;
      else owed.push_back(k + credit_delay);
    end
    if (stray_credits > 0 || k == stray_at) begin
      pf_credit = 1'b1;
      if (k != stray_at) stray_credits--;
    end else if (rst_n === 1'b1 && !hold_credits && owed.size() != 0 && owed[0] <= k) begin
      pf_credit = 1'b1;
      void'(owed.pop_front());
    end
    if (pf_credit && exact_mode && rst_n === 1'b1) model.credit(k);

    // inputs of the next cycle: idle, with any beat that is due
    model.next_cycle();
    idle_inputs();
    if (model.beats.size() != 0 && model.beats[0].cycle == k) begin
      fill_data = model.beats[0].data;
      if (rst_n === 1'b1) model.beat(model.beats[0]);
      void'(model.beats.pop_front());
    end
    while (model.problems.size() != 0) fail(model.problems.pop_front());
    -> cycle_ready;
  end

  // register port outputs once its reset has acted
  bit reg_reset_acted;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reg_reset_acted = 1'b1;
  end

  always @(negedge reg_clk) begin
    if (reg_reset_acted && $isunknown(reg_ack)) fail("reg_ack is X");
  end

  // wait until nothing is in flight and every credit is back
  task automatic settle(int extra = 8);
    int waited;
    waited = 0;
    while ((!model.idle() || owed.size() != 0 || hold_credits) && waited < 5000) begin
      step();
      waited++;
    end
    if (waited >= 5000) fail("requests still in flight");
    next(extra);
  endtask

  // read every counter and compare with its expected range
  task automatic check_counters(string what);
    bit [31:0] value;
    for (int i = 0; i < N_COUNTERS; i++) begin
      reg_read(counter_addr(i), value);
      if (longint'(value) < model.count_lo[i] || longint'(value) > model.count_hi[i]) begin
        if (model.count_lo[i] == model.count_hi[i]) begin
          fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i), value, model.count_lo[i]));
        end else begin
          fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_name(i), value,
                         model.count_lo[i], model.count_hi[i]));
        end
      end
      model.count_set(i, longint'(value), longint'(value));
    end
    note($sformatf("%s: counters checked", what));
  endtask

  // STATUS as the reference holds it
  task automatic check_status(string what);
    bit [31:0] expected;
    expected = 32'(model.lanes) << 16 | 32'(model.credit_count) << 8
               | {30'b0, model.credit_err, !model.init_busy};
    check_reg(A_STATUS, expected, what);
  endtask
