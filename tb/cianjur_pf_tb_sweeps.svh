// Sweeps over tracker registers, sampler entries, epochs and pending entries

  localparam bit [2:0] SWEEP_KINDS [5] = '{K_ADD, K_SH1, K_SH2, K_SH3, K_AND};

  // every register holds a two-operation chain built from both slots
  task automatic sweep_registers(producer_t p);
    chain_t c;
    bit [47:0] consumer;
    bit [511:0] data;
    int slot;
    note("two-operation chains in every register x1 to x31");
    consumer = pc_with_hash(16'h7171, 30'($urandom));
    reg_write(A_CONF, 32'h0);
    heat(consumer, 1);
    learn(p);
    for (int r = 1; r < 32; r++) begin
      c = make_chain(r % 8, operation(SWEEP_KINDS[r % 5], 12'($urandom)),
                     operation(SWEEP_KINDS[(r + 2) % 5], 12'($urandom)), 16'h7171, 12'($urandom));
      c.consumer = consumer;
      slot = r % 2;

      // load and first operation in one cycle, slot 1 reading slot 0's result
      step();
      drive_retire(0, producer_op(p, p.line, r, int'(c.offset)));
      drive_retire(1, retire_op(p.pc + 4, class_of_kind(c.first.kind), r, r, c.first.imm, random_data::word()));
      step();
      drive_retire(slot, retire_op(p.pc + 8, class_of_kind(c.second.kind), r, r, c.second.imm, random_data::word()));
      drive_retire(1 - slot, retire_op(p.pc + 12, C_OTHER, 0, r, 12'h0, random_data::word()));

      // the record must hold through idle cycles before the consumer reads it
      next(3);
      step();
      drive_retire(1 - slot, retire_op(consumer, C_LOAD, r == 30 ? 29 : 30, r, c.imm, random_data::word()));
      model.count_add(TEVENTS, 1, 1);
      model.train(event_of(key_of(p), c));
      next(40);

      // the fill's line depends on every field of the register's record
      data = random_data::learnable_line();
      wait_learner();
      fill_producer(p, data);
      p.line = data;
    end
    reg_write(A_CONF, 32'h1);
    settle();
    check_counters("register sweep");
  endtask

  // every sampler entry at the threshold, then one replacement
  task automatic sweep_sampler(producer_t p);
    chain_t c [32];
    chain_t fresh;
    note("sampler: 32 entries at the hot threshold and one replacement");
    reg_write(A_HOT, 32'h7);
    learn(p);
    step();
    drive_retire(0, producer_op(p, p.line, R_PRODUCER, 4));
    next(12);
    for (int i = 0; i < 32; i++) begin
      c[i] = make_chain(4, '0, '0, 16'h8000 + 16'(i * 16'h0421), 12'(i * 8 + 8));
      heat(c[i].consumer, 7);
    end
    for (int i = 0; i < 32; i++) consumer_on(c[i], p, R_PRODUCER, 1'b1);

    // a hit makes entry 0 the most recent, so a new PC replaces entry 1
    fresh = make_chain(4, '0, '0, 16'h9999, 12'h100);
    heat(c[0].consumer, 1);
    heat(fresh.consumer, 7);
    consumer_on(c[1], p, R_PRODUCER, 1'b0);
    consumer_on(c[0], p, R_PRODUCER, 1'b1);
    consumer_on(fresh, p, R_PRODUCER, 1'b1);
    for (int i = 2; i < 32; i++) consumer_on(c[i], p, R_PRODUCER, 1'b1);
    reg_write(A_HOT, 32'h1);
    settle();
    check_counters("sampler sweep");
  endtask

  // counts restart at each epoch end, even while a PC misses every cycle
  task automatic sweep_epochs(producer_t p);
    chain_t c;
    int loads;
    longint events_before;
    longint formed;
    note("epoch ends under a miss every cycle");
    c = make_chain(2, '0, '0, 16'hA1A1, 12'h040);
    learn(p);
    step();
    drive_retire(0, producer_op(p, p.line, R_PRODUCER, 2));
    next(12);
    reg_write(A_HOT, 32'd40);
    reg_write(A_EPOCH, 32'h1);
    events_before = model.count_lo[TEVENTS];
    loads = 0;
    for (int i = 0; i < 1100; i++) begin
      step();
      drive_miss(62, c.consumer);
      if (i % 16 == 15) begin
        drive_retire(0, consumer_load(c, R_PRODUCER));
        loads++;
      end
    end
    reg_write(A_EPOCH, 32'h0);
    reg_write(A_HOT, 32'h1);
    model.count_add(TEVENTS, 0, loads);
    model.count_add(TWRITES, 0, loads);
    settle();
    check_counters("epochs under misses");
    formed = model.count_lo[TEVENTS] - events_before;
    note($sformatf("%0d of %0d consumer loads hot across four epoch ends", formed, loads));
    if (formed > loads - 6 || formed < loads - 20) fail($sformatf("%0d of %0d loads hot across epoch ends", formed, loads));
    if (model.count_lo[TWRITES] != model.count_lo[TEVENTS]) fail("training writes and events differ");
  endtask

  // a pending entry waits while idle cycles show its MSHR number
  task automatic sweep_pending(producer_t p, producer_t zero_tag);
    int mshrs [3];
    note("pending entries held under idle MSHR numbers");
    mshrs = '{0, 17, 42};
    foreach (mshrs[i]) begin
      step();
      drive_miss(mshrs[i], p.pc);
      for (int n = 0; n < 40; n++) begin
        step();
        fill_mshr = 6'(mshrs[i]);
        miss_mshr = 6'(mshrs[i]);
      end
      drive_fill(mshrs[i], random_data::learnable_line());
      next(24);
    end

    // every MSHR re-allocated one to three cycles after its fill, while the fill bus keeps its number
    note("every MSHR re-allocated right after its fill");
    for (int m = 0; m < 64; m++) begin
      step();
      drive_miss(m, zero_tag.pc);
      next(3);
      drive_fill(m, random_data::learnable_line());
      for (int n = 0; n < 20; n++) begin
        step();
        fill_mshr = 6'(m);
        if (n == m % 3) drive_miss(m, p.pc);
      end
      drive_fill(m, random_data::learnable_line());
      next(24);
    end

    // cleared words never match, even at threshold 0 with producer tag 0
    note("cleared entries at threshold 0");
    reg_write(A_CONF, 32'h0);
    fill_producer(zero_tag, random_data::learnable_line());
    reg_write(A_CONF, 32'h1);
    settle();
    check_counters("pending sweep");
  endtask

  // port cycle of the miss whose sampler update closes the last cycle of an epoch, at or after a cycle
  // The first epoch starts in the first cycle closed by an edge out of reset, two edges after the
  // release, so with an EPOCH of 1 that miss is driven 256 cycles after the release and every 256 after.
  function automatic longint epoch_last_miss(longint earliest);
    longint units;
    units = (earliest - release_cycle + 255) / 256;
    if (units < 1) units = 1;
    return release_cycle + 256 * units;
  endfunction

  task automatic step_until(longint target);
    if (cycle >= target) fail($sformatf("bench hazard: cycle %0d already passed", target));
    while (cycle < target) step();
  endtask

  // training events since the last reading, with the reference brought up to the reading
  task automatic events_since(output longint formed);
    bit [31:0] value;
    reg_read(counter_addr(TEVENTS), value);
    formed = longint'(value) - model.count_lo[TEVENTS];
    model.count_set(TEVENTS, longint'(value), longint'(value));
  endtask

  // one miss swept over the last cycles of an epoch at hot threshold 1
  task automatic epoch_alignment(producer_t b);
    chain_t c;
    longint last;
    longint formed;
    note("epoch end: one miss swept across the last cycles of an epoch");
    c = make_chain(2, '0, '0, 16'hD5D5, 12'h0C8);
    heat(c.consumer, 1);
    reg_write(A_HOT, 32'h1);
    reg_write(A_EPOCH, 32'h1);
    for (int offset = -3; offset <= 2; offset++) begin
      last = epoch_last_miss(cycle + 64);
      step_until(last + offset);
      drive_miss(HEAT_MSHR, c.consumer);
      step_until(last + 24);
      drive_retire(0, consumer_load(c, R_PRODUCER));
      next(40);
      events_since(formed);
      note($sformatf("miss %0d cycles from the last one of its epoch: %0d events", offset, formed));
      if (formed != (offset >= 0 ? 1 : 0)) begin
        fail($sformatf("miss %0d cycles from the last one of its epoch gives %0d events, expected %0d",
                       offset, formed, offset >= 0 ? 1 : 0));
      end
      if (formed == 1) model.train(event_of(key_of(b), c));
    end
  endtask

  // every sampler entry at hot threshold 2 across one epoch end, then past it with epochs off
  task automatic epoch_entries(producer_t b);
    chain_t c [32];
    longint last;
    longint formed;
    note("epoch end: 32 sampler entries, one miss each around the end");
    for (int j = 0; j < 32; j++) c[j] = make_chain(2, '0, '0, 16'hE100 + 16'(j * 16'h0247), 12'(j * 8 + 8));
    reg_write(A_HOT, 32'h2);
    last = epoch_last_miss(cycle + 160);

    // allocate all 32 entries in the old epoch, then miss each from 16 cycles before to 15 after
    for (int j = 0; j < 32; j++) begin
      step_until(last - 96 + j);
      drive_miss(HEAT_MSHR, c[j].consumer);
    end
    for (int j = 0; j < 32; j++) begin
      step_until(last - 16 + j);
      drive_miss(HEAT_MSHR, c[j].consumer);
    end

    // each count is 1 in the new epoch, so no load is hot
    for (int j = 0; j < 32; j++) begin
      step_until(last + 24 + j);
      drive_retire(0, consumer_load(c[j], R_PRODUCER));
    end
    next(8);
    reg_write(A_EPOCH, 32'h0);
    if (cycle > last + 200) fail("bench hazard: EPOCH written too close to the next epoch end");
    next(32);
    events_since(formed);
    note($sformatf("%0d events after the epoch end, expected 0", formed));
    if (formed != 0) fail($sformatf("%0d loads hot after the epoch end, expected none", formed));

    // one more miss makes hot exactly the loads whose earlier miss counted in the new epoch
    for (int j = 0; j < 32; j++) begin
      step();
      drive_miss(HEAT_MSHR, c[j].consumer);
    end
    next(10);
    for (int j = 0; j < 32; j++) begin
      step();
      drive_retire(0, consumer_load(c[j], R_PRODUCER));
      if (j >= 16) model.train(event_of(key_of(b), c[j]));
      next(7);
    end
    next(32);
    events_since(formed);
    note($sformatf("%0d loads hot after one more miss, expected 16", formed));
    if (formed != 16) fail($sformatf("%0d loads hot after one more miss, expected 16", formed));

    // a second miss makes every load hot
    for (int j = 0; j < 32; j++) begin
      step();
      drive_miss(HEAT_MSHR, c[j].consumer);
    end
    next(10);
    for (int j = 0; j < 32; j++) begin
      step();
      drive_retire(0, consumer_load(c[j], R_PRODUCER));
      model.train(event_of(key_of(b), c[j]));
      next(7);
    end
    next(32);
    events_since(formed);
    note($sformatf("%0d loads hot after two more misses, expected 32", formed));
    if (formed != 32) fail($sformatf("%0d loads hot after two more misses, expected 32", formed));
  endtask

  // the epoch ends at its last cycle, for a swept miss and for every sampler entry
  task automatic sweep_epoch_ends(producer_t b);
    learn(b);
    step();
    drive_retire(0, producer_op(b, b.line, R_PRODUCER, 2));
    next(12);
    epoch_alignment(b);
    epoch_entries(b);
    reg_write(A_HOT, 32'h1);
    fill_producer(b, random_data::learnable_line());
    settle();
    check_counters("epoch ends");
  endtask

  // least confident way replaced in a full set, at confidence 0, 1 and 2
  task automatic sweep_replacement(producer_t r);
    chain_t k [11];
    note("replacement in a full set");
    for (int i = 0; i < 11; i++) begin
      k[i] = make_chain(3, '0, '0, 16'hC000 + 16'(i * 16'h0111), 12'(i * 8 + 16'h020));
      heat(k[i].consumer, 1);
    end
    learn(r);
    step();
    drive_retire(0, producer_op(r, r.line, R_PRODUCER, 3));
    next(12);

    // a new chain takes the first invalid way, not the way at confidence 0
    consumer_on(k[0], r, R_PRODUCER, 1'b1);
    consumer_on(k[0], r, R_PRODUCER, 1'b1);
    consumer_on(k[1], r, R_PRODUCER, 1'b1);
    consumer_on(k[2], r, R_PRODUCER, 1'b1);
    reg_write(A_CONF, 32'h0);
    fill_producer(r, random_data::learnable_line());
    reg_write(A_CONF, 32'h1);

    // every way at confidence 1, then a ninth chain
    consumer_on(k[1], r, R_PRODUCER, 1'b1);
    consumer_on(k[2], r, R_PRODUCER, 1'b1);
    for (int i = 3; i < 8; i++) begin
      consumer_on(k[i], r, R_PRODUCER, 1'b1);
      consumer_on(k[i], r, R_PRODUCER, 1'b1);
    end
    consumer_on(k[8], r, R_PRODUCER, 1'b1);
    fill_producer(r, random_data::learnable_line());

    // every way at confidence 2, then a tenth chain
    for (int i = 1; i < 8; i++) consumer_on(k[i], r, R_PRODUCER, 1'b1);
    consumer_on(k[8], r, R_PRODUCER, 1'b1);
    consumer_on(k[8], r, R_PRODUCER, 1'b1);
    consumer_on(k[9], r, R_PRODUCER, 1'b1);
    fill_producer(r, random_data::learnable_line());

    // every way at confidence 3, then an eleventh chain
    for (int i = 1; i < 8; i++) consumer_on(k[i], r, R_PRODUCER, 1'b1);
    repeat (3) consumer_on(k[9], r, R_PRODUCER, 1'b1);
    consumer_on(k[10], r, R_PRODUCER, 1'b1);
    fill_producer(r, random_data::learnable_line());
    settle();
    check_counters("replacement sweep");
  endtask

  // prefetch-hit counts saturate at 63 and add to the miss count
  task automatic sweep_prefetch_hits(producer_t r);
    chain_t c;
    note("prefetch-hit count saturation");
    c = make_chain(3, '0, '0, 16'hD3D3, 12'h0A8);
    heat(c.consumer, 1);
    for (int i = 0; i < 40; i++) begin
      step();
      drive_retire(0, retire_op(c.consumer, C_LOAD, R_SCRATCH, 0, 12'h0, random_data::word()));
      drive_retire(1, retire_op(c.consumer, C_LOAD, R_SCRATCH, 0, 12'h0, random_data::word()));
      ret0_pfhit = 1'b1;
      ret1_pfhit = 1'b1;
    end
    next(12);
    reg_write(A_HOT, 32'd65);
    consumer_on(c, r, R_PRODUCER, 1'b0);
    reg_write(A_HOT, 32'd64);
    consumer_on(c, r, R_PRODUCER, 1'b1);
    reg_write(A_HOT, 32'h1);
    settle();
    check_counters("prefetch-hit sweep");
  endtask

  task automatic test_sweeps();
    producer_t p;
    producer_t q;
    producer_t e;
    producer_t z;
    producer_t r;
    producer_t b;
    chain_t c;
    setup_directed();
    p = make_producer(16'h4321, 3);
    q = make_producer(16'h5432, 4);
    e = make_producer(16'h6543, 9);
    z = make_producer(16'h0033, 12);
    r = make_producer(16'h7654, 13);
    b = make_producer(16'h2E5D, 14);
    sweep_registers(p);
    c = make_chain(5, operation(K_ADD, 12'h018), '0, 16'hB2B2, 12'h008);
    train(p, c, 2);
    sweep_pending(p, z);
    sweep_sampler(q);
    sweep_epochs(e);
    sweep_epoch_ends(b);
    sweep_replacement(r);
    sweep_prefetch_hits(r);
    check_status("end of sweeps");
  endtask
