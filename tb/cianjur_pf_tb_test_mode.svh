// Core reset in test mode

  // train three correlations of one producer twice each, so every fill keeps three lanes busy
  task automatic train_lanes(producer_t p, chain_t c [3]);
    for (int i = 0; i < 3; i++) heat(c[i].consumer, 1);
    learn(p);
    repeat (2) begin
      for (int i = 0; i < 3; i++) form_event(p, c[i]);
    end
  endtask

  // fill six times one a cycle, and reset the core for some clk edges while every lane holds work
  // The reset's first edge comes 12 cycles after the first fill. Lane stage 2 then holds the
  // sixth fill and the lane outputs the fifth, while the first fill's third request is due.
  // The reset cycle carries a miss and a fill that must be ignored, and the first cycle after
  // it a miss, a fill and a credit that must be taken.
  task automatic reset_in_burst(producer_t p, int edges, output bit [511:0] taken, output bit [511:0] ignored);
    taken = random_data::learnable_line();
    ignored = random_data::learnable_line();
    for (int i = 0; i < 7; i++) begin
      step();
      drive_miss(i, p.pc);
    end
    next(4);
    for (int i = 0; i < 12; i++) begin
      step();
      if (i < 6) drive_fill(i, random_data::line());
    end
    note($sformatf("%0d requests without a returned credit", owed.size()));

    // drive a miss and a fill in the reset cycle, which must be ignored
    core_reset_begin();
    drive_miss(42, p.pc);
    drive_fill(6, random_data::line());
    next(edges);

    // drive a miss, a fill and a credit in the first cycle after it, which must be taken
    core_reset_end();
    drive_miss(40, p.pc);
    drive_fill(41, random_data::line());
    pf_credit = 1'b1;
    model.credit(cycle);
    next(3);
    drive_fill(40, taken);
    next(3);
    drive_fill(42, ignored);
    next(4);
  endtask

  // check after the walk: reset values, cleared records, and a learner record of the fill taken only
  task automatic check_after_reset(producer_t p, chain_t c [3], bit [511:0] taken, bit [511:0] ignored,
                                   string what);
    wait_init();
    check_reset_values(what);
    reg_write(A_STATUS, 32'h2);
    check_status({what, ", CREDIT_ERR cleared"});
    reg_write(A_EPOCH, 32'h0);
    reg_write(A_HOT, 32'h1);

    // check that the tracker's records, each behind its own clock gate, were cleared
    heat(c[0].consumer, 1);
    heat(c[1].consumer, 1);
    consumer_on(c[1], p, R_FIRST, 1'b0);

    // check that the fill of the miss in the reset cycle left no learner record
    step();
    drive_retire(0, producer_op(p, ignored, R_PRODUCER, int'(c[0].offset), 1'b0));
    consumer_on(c[0], p, R_PRODUCER, 1'b0);

    // check that the fill of the miss in the first cycle after it trains
    step();
    drive_retire(0, producer_op(p, taken, R_PRODUCER, int'(c[0].offset)));
    consumer_on(c[0], p, R_PRODUCER, 1'b1);
    settle();
    check_counters({what, ", training from the fill taken"});
  endtask

  task automatic test_mode_reset();
    producer_t p;
    chain_t c [3];
    bit [511:0] taken;
    bit [511:0] ignored;

    // hold test_mode high and scan_en low from power-up on
    test_mode = 1'b1;
    scan_en = 1'b0;
    note("test mode: resets act at the clk edges at which they are low");
    setup_directed();
    p = make_producer(16'h6A5C, 20);
    c[0] = make_chain(2, '0, '0, 16'h0101, 12'h040);
    c[1] = make_chain(5, operation(K_ADD, 12'h010), '0, 16'h0202, 12'h008);
    c[2] = make_chain(7, operation(K_SH3, 12'h100), '0, 16'h0303, 12'hFF0);
    train_lanes(p, c);
    fill_producer(p, random_data::learnable_line());
    settle();
    check_counters("three lanes trained");

    // reset for one edge while all three lanes hold results
    note("core reset of one clk edge in mid-traffic");
    reset_in_burst(p, 1, taken, ignored);
    check_after_reset(p, c, taken, ignored, "after a one-edge core reset");

    // retrain the lanes and use them
    train_lanes(p, c);
    fill_producer(p, random_data::learnable_line());
    fill_producer(p, random_data::learnable_line());
    settle();
    check_counters("lanes retrained after the one-edge reset");
    check_status("lanes retrained after the one-edge reset");

    // reset for four edges, which must give the same
    note("core reset of four clk edges in mid-traffic");
    reset_in_burst(p, 4, taken, ignored);
    check_after_reset(p, c, taken, ignored, "after a four-edge core reset");
    train_lanes(p, c);
    fill_producer(p, random_data::learnable_line());
    settle();
    check_counters("lanes retrained after the four-edge reset");
    check_status("lanes retrained after the four-edge reset");
  endtask
