// Credits, queue overflow, counters and configuration

  // lines that a fill of a producer gives now, lane order
  function automatic int lines_of(producer_t p, bit [511:0] data, ref bit [41:0] lines [$]);
    void'(model.lookup_lines(key_of(p), data, lines));
    return lines.size();
  endfunction

  // hold the credits until the queue overflows, then return them
  task automatic credits_overflow(producer_t pa, producer_t pe);
    bit [511:0] data;
    bit [511:0] partial;
    bit [511:0] lost;
    bit [41:0] lines [$];
    int held;
    int per_fill;
    note("credits exhausted, queue full and overflowing");
    hold_credits = 1'b1;
    held = 0;
    per_fill = lines_of(pa, random_data::learnable_line(), lines);
    while (held < 31) begin
      data = random_data::learnable_line();
      if (31 - held >= per_fill) begin
        fill_producer(pa, data, 12);
        held += per_fill;
      end else begin
        fill_producer(pe, data, 12);
        held += 1;
      end
    end
    if (model.credit_count != 0 || model.queue.size() != 15) fail("queue not at 15 entries with no credit");
    check_status("no credit left");
    partial = random_data::learnable_line();
    fill_producer(pa, partial, 12);
    lost = random_data::learnable_line();
    fill_producer(pa, lost, 12);
    note($sformatf("%0d lines queued, %0d dropped on the full queue", model.queue.size(), model.count_lo[QOVFL]));
    if (model.count_lo[QOVFL] == 0) fail("no line dropped");
    check_counters("queue overflow with credits held");
    check_status("queue overflow with credits held");
    hold_credits = 1'b0;
    settle();
    check_counters("credits returned");
    check_status("credits returned");

    // lines dropped on the full queue were never inserted, so they are issued now
    note("dropped lines asked for again");
    void'(lines_of(pa, lost, lines));
    foreach (lines[i]) if (model.filter_has(lines[i])) fail("dropped line already in the filter");
    fill_producer(pa, lost);
    void'(lines_of(pa, partial, lines));
    fill_producer(pa, partial);
    settle();
    void'(lines_of(pa, lost, lines));
    foreach (lines[i]) if (!model.filter_has(lines[i])) fail($sformatf("dropped line %h not issued when asked again", lines[i]));
    check_counters("dropped lines issued");
  endtask

  // credit errors, alone, at an issue and while a write clears the flag
  task automatic credits_errors(producer_t pe);
    longint issue_cycle;
    note("credit returned at a count of 16");
    stray_credits = 1;
    next(8);
    check_status("credit at 16");
    reg_write(A_STATUS, 32'h2);
    check_status("CREDIT_ERR cleared");

    // a credit added at the edge of an issue leaves 16 and no error
    step();
    drive_miss(pe.mshr, pe.pc);
    next(3);
    drive_fill(pe.mshr, random_data::learnable_line());
    issue_cycle = cycle + 10;
    stray_at = issue_cycle - 2;
    prepaid = 1;
    next(24);
    if (model.credit_err) fail("credit did not meet the issue");
    check_status("credit returned in an issue cycle");

    // a write of 1 meets new credit errors every cycle
    note("CREDIT_ERR write meets new credit errors");
    stray_credits = 300;
    next(20);
    reg_write(A_STATUS, 32'h2);
    next(4);
    check_status("CREDIT_ERR kept by new errors");
    while (stray_credits > 0) step();
    next(4);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    check_status("CREDIT_ERR cleared after the errors");
  endtask

  // a counter write while it counts every cycle
  task automatic credits_counter_write();
    longint fill_cycles [$];
    longint low;
    longint high;
    note("counter write meets an increment");
    check_counters("counters read once");
    check_counters("counters read twice");
    branch_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          step();
          drive_fill(48 + i % 8, random_data::line());
          fill_cycles.push_back(cycle);
        end
      end
      begin
        repeat (100) @(negedge clk);
        reg_write(counter_addr(FILLS), 32'hFFFF_FFFF);
      end
    join
    low = 0;
    high = 0;
    foreach (fill_cycles[i]) begin
      if (fill_cycles[i] > reg_ack_cycle) low++;
      if (fill_cycles[i] >= reg_req_cycle - 3) high++;
    end
    model.count_set(FILLS, low, high);
    settle();
    check_counters("counter written while counting");
  endtask

  // register fields, enables, thresholds and epochs
  task automatic credits_config(producer_t pe, chain_t c);
    chain_t cold;
    note("register fields and write masks");
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    check_reg(A_CTRL, 32'h3, "CTRL mask");
    reg_write(A_CONF, 32'hFFFF_FFFC);
    check_reg(A_CONF, 32'h0, "CONF_THRESH mask");
    reg_write(A_HOT + 8'h3, 32'hFFFF_FFFF);
    check_reg(A_HOT + 8'h1, 32'h7F, "HOT_THRESH mask");
    reg_write(A_EPOCH, 32'hFFFF_FFFF);
    check_reg(A_EPOCH, 32'hFFFF, "EPOCH mask");
    reg_write_aligned(A_AGE, 32'hFFFF_FF01);
    check_reg(A_AGE, 32'h1, "FILTER_AGE mask");
    reg_write_aligned(A_AGE, 32'hFFFF_FFFF);
    check_reg(A_AGE, 32'hFF, "FILTER_AGE mask");
    reg_write(A_HOLD, 32'hFFFF_FF00);
    check_reg(A_HOLD, 32'h0, "LEARN_HOLD mask");
    reg_write(A_HOLD, 32'hFFFF_FFFF);
    check_reg(A_HOLD, 32'hFF, "LEARN_HOLD mask");
    reg_write(8'h1C, 32'hFFFF_FFFF);
    check_reg(8'h1C, 32'h0, "unmapped address");
    reg_write(8'h4C, 32'hFFFF_FFFF);
    check_reg(8'h4C, 32'h0, "unmapped address");
    check_reg(8'hFC, 32'h0, "unmapped address");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    check_status("STATUS after a write of ones");
    reg_write(A_EPOCH, 32'h0);
    reg_write_aligned(A_AGE, 32'h10);
    reg_write(A_HOLD, 32'h80);
    reg_write(A_CONF, 32'h1);
    reg_write(A_HOT, 32'h1);

    // PF_EN and TRAIN_EN
    note("lookups and training disabled");
    reg_write(A_CTRL, 32'h2);
    fill_producer(pe, random_data::learnable_line());
    reg_write(A_CTRL, 32'h1);
    heat(c.consumer, 1);
    learn(pe);
    retire_chain(pe, c, R_PRODUCER);
    next(40);
    reg_write(A_CTRL, 32'h3);

    // confidence threshold 3
    note("confidence threshold 3");
    reg_write(A_CONF, 32'h3);
    consumer_on(c, pe, chain_source(c), 1'b1);
    fill_producer(pe, random_data::learnable_line());
    consumer_on(c, pe, chain_source(c), 1'b1);
    fill_producer(pe, random_data::learnable_line());
    reg_write(A_CONF, 32'h1);

    // hotness from misses and prefetch hits
    note("hot threshold with prefetch hits");
    cold = c;
    cold.consumer = pc_with_hash(16'h5A5A, 30'($urandom));
    reg_write(A_HOT, 32'h2);
    step();
    drive_retire(0, retire_op(cold.consumer, C_LOAD, R_SCRATCH, 0, 12'h0, random_data::word()));
    ret0_pfhit = 1'b1;
    next(12);
    consumer_on(cold, pe, chain_source(cold), 1'b0);
    heat(cold.consumer, 1);
    consumer_on(cold, pe, chain_source(cold), 1'b0);
    step();
    drive_retire(1, retire_op(cold.consumer, C_LOAD, R_SCRATCH, 0, 12'h0, random_data::word()));
    ret1_pfhit = 1'b1;
    next(12);
    consumer_on(cold, pe, chain_source(cold), 1'b1);

    // counts cleared at the end of an epoch
    note("epochs");
    cold.consumer = pc_with_hash(16'h6B6B, 30'($urandom));
    reg_write(A_HOT, 32'h1);
    reg_write(A_EPOCH, 32'h1);
    heat(cold.consumer, 1);
    next(600);
    consumer_on(cold, pe, chain_source(cold), 1'b0);
    reg_write(A_EPOCH, 32'h0);
    heat(cold.consumer, 1);
    next(600);
    consumer_on(cold, pe, chain_source(cold), 1'b1);
    settle();
    check_counters("configuration");
  endtask

  task automatic test_credits();
    producer_t pa;
    producer_t pe;
    chain_t c [2];
    chain_t single;
    setup_directed();
    pa = make_producer(16'h2A11, 1);
    pe = make_producer(16'h2E55, 5);
    c[0] = make_chain(1, operation(K_SH1, 12'h020), '0, 16'h3101, 12'h008);
    c[1] = make_chain(4, operation(K_AND, 12'hFC0), '0, 16'h3202, 12'h040);
    single = make_chain(6, operation(K_SH3, 12'h008), '0, 16'h3808, 12'h7F8);
    train(pa, c[0], 2);
    heat(c[1].consumer, 1);
    form_event(pa, c[1]);
    form_event(pa, c[1]);
    train(pe, single, 2);
    credits_overflow(pa, pe);
    credits_errors(pe);
    credits_counter_write();
    credits_config(pe, single);
    check_status("end of credits");
  endtask
