// Resets in mid-traffic

  // registers as a core reset leaves them
  task automatic check_reset_values(string what);
    check_reg(A_CTRL, 32'h3, what);
    check_reg(A_CONF, 32'h1, what);
    check_reg(A_HOT, 32'h4, what);
    check_reg(A_EPOCH, 32'h40, what);
    check_reg(A_AGE, 32'h10, what);
    check_reg(A_HOLD, 32'h80, what);
    check_status(what);
    check_counters(what);
  endtask

  // consumer load on a register; an event only when one is expected
  task automatic consumer_on(chain_t c, producer_t p, int source, bit forms);
    step();
    drive_retire(0, retire_op(c.consumer, C_LOAD, R_SCRATCH, source, c.imm, random_data::word()));
    if (forms) begin
      model.count_add(TEVENTS, 1, 1);
      model.train(event_of(key_of(p), c));
    end
    next(40);
  endtask

  // power-up with fills from the first cycle, training held back by the init walk
  // Fills up to 115 cycles after the release have a pending entry and must still skip their lookup.
  // The learner records the first eight of them and skips the rest, all within the reset hold.
  task automatic resets_power_up(producer_t p, chain_t c);
    bit [511:0] lines [16];
    bit [31:0] status;
    note("power-up with fills from the first cycle after reset");
    for (int m = 0; m < 16; m++) lines[m] = random_data::learnable_line();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    model.reset();
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    step();
    core_reset_end();
    branch_done = 1'b0;
    fork
      begin
        reg_read(A_STATUS, status);
        branch_done = 1'b1;
      end
      begin
        for (int i = 0; i < 120; i++) begin
          if (i > 0) step();
          if (i >= 40 && i < 56) drive_fill(i - 40, lines[i - 40]);
          else if (i < 100) drive_fill(32 + i % 16, random_data::line());
          else if (i < 116) drive_fill(i - 84, random_data::learnable_line());
          if (i >= 10 && i < 26) drive_miss(i - 10, p.pc);
          if (i >= 60 && i < 64) drive_miss(HEAT_MSHR, c.consumer);
          if (i >= 64 && i < 80) drive_miss(i - 48, p.pc);
          if (i == 75) drive_retire(0, producer_op(p, lines[7], R_PRODUCER, 3));
          if (i == 77) drive_retire(0, producer_op(p, lines[15], R_FIRST, 3, 1'b0));
          if (i == 82) drive_retire(0, retire_op(c.consumer, C_LOAD, R_SCRATCH, R_FIRST, c.imm, random_data::word()));
          if (i == 80) begin
            drive_retire(0, retire_op(c.consumer, C_LOAD, R_SCRATCH, R_PRODUCER, c.imm, random_data::word()));
            model.count_add(TEVENTS, 1, 1);
            model.train(event_of(key_of(p), c));
          end
        end
        while (!branch_done) step();
      end
    join
    check_walk_status(status, "in the first access after reset");
    wait_init();
    check_reg(A_CTRL, 32'h3, "power-up");
    check_reg(A_CONF, 32'h1, "power-up");
    check_reg(A_HOT, 32'h4, "power-up");
    check_reg(A_EPOCH, 32'h40, "power-up");
    check_reg(A_AGE, 32'h10, "power-up");
    check_reg(A_HOLD, 32'h80, "power-up");
    check_status("power-up");
    check_counters("fills during the init walk");

    // the event held in its queue is in the table; one more makes it confident
    consumer_on(c, p, R_PRODUCER, 1'b1);
    fill_producer(p, random_data::learnable_line());
    settle();
    check_counters("training after the init walk");
  endtask

  // core reset alone with requests and credits outstanding
  task automatic resets_core(producer_t p, chain_t c, chain_t other);
    bit [511:0] saved;
    bit [511:0] data;
    bit [31:0] value;
    bit [31:0] status;
    note("core reset alone in mid-traffic");
    reg_write(A_HOT, 32'h9);
    reg_write(A_EPOCH, 32'h77);
    reg_write_aligned(A_AGE, 32'h3);
    reg_write(A_HOLD, 32'h5);
    heat(other.consumer, 4);
    hold_credits = 1'b1;
    step();
    drive_miss(40, p.pc);
    for (int n = 0; n < 14; n++) begin
      step();
      drive_miss(n, p.pc);
      next(2);
      data = random_data::learnable_line();
      if (n == 0) saved = data;
      drive_fill(n, data);
    end
    next(4);
    note($sformatf("%0d requests without a returned credit", owed.size()));

    // register read raised in reset, inputs and credits ignored meanwhile
    branch_done = 1'b0;
    fork
      begin
        reg_read(A_HOT, value);
        branch_done = 1'b1;
      end
      begin
        core_reset_begin();
        hold_credits = 1'b0;
        stray_credits = 3;
        for (int i = 0; i < 30; i++) begin
          step();
          drive_miss(i, p.pc);
          drive_fill(i + 1, random_data::line());
          drive_retire(0, retire_op(c.consumer, C_LOAD, R_SCRATCH, R_PRODUCER, c.imm, random_data::word()));
          drive_retire(1, retire_op(p.pc, C_LOAD, R_FIRST, 0, 12'h0, word_of(saved, 3)));
        end
        core_reset_end();
        while (!branch_done) step();
      end
    join
    if (value !== 32'h4) fail($sformatf("HOT_THRESH read in reset gives %h, expected the reset value 4", value));
    reg_read(A_STATUS, status);
    if (status !== (32'(model.lanes) << 16 | 32'h1000)) fail($sformatf("STATUS %h after the core reset", status));
    wait_init();
    check_reset_values("after the core reset");

    // pending entry, tracker, learner, sampler and table are cleared
    step();
    drive_fill(40, random_data::line());
    next(20);
    heat(c.consumer, 4);
    consumer_on(c, p, R_PRODUCER, 1'b0);
    step();
    drive_retire(0, producer_op(p, saved, R_FIRST, 3, 1'b0));
    consumer_on(c, p, R_FIRST, 1'b0);
    learn(p);
    step();
    drive_retire(0, producer_op(p, p.line, R_PRODUCER, int'(c.offset)));
    consumer_on(other, p, R_PRODUCER, 1'b0);
    consumer_on(c, p, R_PRODUCER, 1'b1);
    consumer_on(c, p, R_PRODUCER, 1'b1);

    // a line issued before the reset is issued again
    fill_producer(p, saved);
    settle();
    check_counters("after retraining");
    check_status("after retraining");

    // a credit at 16 sets CREDIT_ERR, a write of 1 clears it
    stray_credits = 1;
    next(8);
    if (!model.credit_err) fail("reference model missed the credit error");
    check_status("credit returned at 16");
    reg_write(A_STATUS, 32'h2);
    check_status("CREDIT_ERR cleared");
  endtask

  // register port reset alone while requests flow
  task automatic resets_port(producer_t p);
    bit [31:0] value;
    int waited;
    note("register port reset alone in mid-traffic");
    branch_done = 1'b0;
    fork
      begin
        for (int n = 0; !branch_done; n++) begin
          step();
          drive_miss(n % 32, p.pc);
          next(3);
          drive_fill(n % 32, random_data::line());
        end
      end
      begin
        // reset after the acknowledge: the write is carried out
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = A_HOT;
        reg_wdata = 32'h55;
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 100);
        if (reg_ack !== 1'b1) fail("no acknowledge before the port reset");
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        model.cfg_hot = 7'h55;
        repeat (2) @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack high in the port reset");
        repeat (3) @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack high in the port reset");
        reg_rst_n = 1'b1;
        reg_read(A_HOT, value);
        if (value !== 32'h55) fail($sformatf("HOT_THRESH %h after a port reset that followed its write", value));

        // reset just after the request: either outcome, and the port works on
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = A_EPOCH;
        reg_wdata = 32'h1234;
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (4) @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack high in the port reset");
        reg_rst_n = 1'b1;
        reg_read(A_EPOCH, value);
        note($sformatf("EPOCH %h after a write cut by the port reset", value));
        if (value !== 32'h40 && value !== 32'h1234) fail($sformatf("EPOCH %h after a cut write", value));
        model.cfg_epoch = value[15:0];
        reg_read(A_CTRL, value);
        if (value !== 32'h3) fail($sformatf("CTRL %h after the port reset", value));
        branch_done = 1'b1;
      end
    join
    settle();
    check_counters("after the port reset");
    check_status("after the port reset");
  endtask

  task automatic test_resets();
    producer_t p;
    chain_t c;
    chain_t other;
    exact_mode = 1'b1;
    p = make_producer(16'hA5FF, 15);
    c = make_chain(3, '0, '0, 16'h4C4C, 12'h028);
    other = make_chain(3, '0, '0, 16'h1B1B, 12'h030);
    resets_power_up(p, c);
    resets_core(p, c, other);
    resets_port(p);
  endtask
