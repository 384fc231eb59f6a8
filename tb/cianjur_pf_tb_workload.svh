// Sustained workload

  // PC whose hash is none of the trained or hot ones
  function automatic bit [47:0] cold_pc(bit [15:0] avoid [$]);
    bit [15:0] h;
    bit clash;
    do begin
      h = 16'($urandom);
      clash = 1'b0;
      foreach (avoid[i]) if (avoid[i] == h) clash = 1'b1;
    end while (clash);
    return pc_with_hash(h, 30'($urandom));
  endfunction

  // random register traffic on x16 to x30 that never forms a training event
  function automatic retire_t background_op(bit [47:0] pool [$]);
    retire_t r;
    bit [2:0] classes [6];
    classes = '{C_NONE, C_ADDI, C_SH1ADD, C_ANDI, C_OTHER, C_LOAD};
    r = retire_op(pool[$urandom % pool.size()], classes[$urandom % 6], 16 + int'($urandom % 15),
                  16 + int'($urandom % 15), 12'($urandom), random_data::word());
    r.pfhit = 1'($urandom);
    r.valid = 1'($urandom);
    return r;
  endfunction

  task automatic test_workload();
    producer_t p;
    producer_t q;
    chain_t c;
    chain_t d;
    bit [15:0] avoid [$];
    bit [47:0] pool [$];
    bit [47:0] base;
    bit [511:0] data;
    int fills;
    int events;
    int j;
    longint events_before;
    longint drops_before;
    longint writes_before;
    longint skips_before;
    longint accepted;
    longint dropped;
    longint written;
    int rate;

    fills = 2400;
    void'($value$plusargs("fills=%d", fills));
    exact_mode = 1'b1;
    start_run();
    reg_write(A_EPOCH, 32'h0);

    // train the producer of the workload and one for the training traffic
    p = make_producer(16'h1234, 0);
    q = make_producer(16'h5678, 1);
    c = make_chain(2, operation(K_SH3, 12'h010), '0, 16'h2222, 12'hFF8);
    d = make_chain(5, '0, '0, 16'h3333, 12'h020);
    note("training the workload correlation");
    heat(c.consumer, 4);
    heat(d.consumer, 4);
    learn(p);
    form_event(p, c);
    form_event(p, c);
    fill_producer(p, random_data::learnable_line());
    learn(q);
    step();
    drive_retire(0, producer_op(q, q.line, 10, 5));
    next(20);
    settle();
    check_counters("after training");

    // background traffic pool
    avoid = '{key_of(p), key_of(q), pc_hash(c.consumer), pc_hash(d.consumer)};
    for (int i = 0; i < 8; i++) pool.push_back(cold_pc(avoid));

    // one fill a cycle, each miss 32 cycles ahead of its fill
    note($sformatf("sustained window of %0d fills", fills));
    events_before = model.count_lo[TEVENTS];
    drops_before = model.count_lo[TDROPS];
    writes_before = model.count_lo[TWRITES];
    skips_before = model.count_lo[LSKIPS];
    base = 48'h3a_5c00_0000 + 48'($urandom) * 48'h40;
    events = 0;
    for (int i = 0; i < fills + 32; i++) begin
      step();
      if (i < fills) drive_miss(i % 64, p.pc);
      if (i >= 32) begin
        j = i - 32;
        data = random_data::line();
        data[128 +: 64] = {16'($urandom), base + 48'(j) * 48'd8};
        drive_fill(j % 64, data);
        if (j == 0) begin
          rate_from = cycle + 10;
          rate_to = cycle + 10 + fills;
        end
        if (j == fills - 1) rate_to = cycle + 10;
      end
      drive_retire(0, background_op(pool));
      drive_retire(1, background_op(pool));
      if (i % 100 == 50 && i >= 150 && i < fills) begin
        drive_retire(0, retire_op(d.consumer, C_LOAD, R_SCRATCH, 10, d.imm, random_data::word()));
        events++;
      end
    end

    // queued events are written once the fills stop, the rest were dropped
    model.count_add(TEVENTS, events >= 5 ? 4 : events, events >= 5 ? 5 : events);
    model.count_add(TDROPS, events >= 5 ? events - 5 : 0, events >= 4 ? events - 4 : 0);
    model.count_add(TWRITES, events >= 5 ? 4 : events, events >= 5 ? 5 : events);
    settle(64);
    check_counters("after the sustained window");
    accepted = model.count_lo[TEVENTS] - events_before;
    dropped = model.count_lo[TDROPS] - drops_before;
    written = model.count_lo[TWRITES] - writes_before;
    note($sformatf("training under sustained fills: %0d events, %0d queued, %0d dropped, %0d written",
                   events, accepted, dropped, written));
    if (accepted + dropped != events) fail("training events and drops do not add up");
    if (written != accepted) fail("queued training events not all written after the window");
    note($sformatf("learner under sustained fills: %0d of %0d fills recorded",
                   longint'(fills) - model.count_lo[LSKIPS] + skips_before, fills));
    if (dropped == 0) fail("no training event dropped under sustained fills");
    check_status("after the workload");

    // figures
    rate = int'(rate_requests * 100 / (rate_to - rate_from + 1));
    $display("FIGURE issue_rate_pct %0d", rate);
    $display("FIGURE fill_to_request_cycles %0d", worst_latency);
    note($sformatf("%0d requests in the window of %0d cycles, %0d fills timed", rate_requests,
                   rate_to - rate_from + 1, timed_fills));
    if (rate < 99) fail($sformatf("issue rate %0d per 100 cycles", rate));
    if (worst_latency < 0 || worst_latency > 9) fail($sformatf("fill to request %0d cycles", worst_latency));
  endtask
