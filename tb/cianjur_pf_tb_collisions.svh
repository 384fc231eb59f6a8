// Meeting requests: lookups, training and the filter

  // retire slots driven at given cycles of a fill burst
  retire_t burst_slot0 [int];
  retire_t burst_slot1 [int];

  // one fill a cycle, each miss 32 cycles ahead of its fill
  task automatic fill_burst(producer_t p, int length);
    for (int i = 0; i < length + 32; i++) begin
      step();
      if (i < length) drive_miss(i % 64, p.pc);
      if (i >= 32) drive_fill((i - 32) % 64, random_data::line());
      if (burst_slot0.exists(i)) drive_retire(0, burst_slot0[i]);
      if (burst_slot1.exists(i)) drive_retire(1, burst_slot1[i]);
    end
    burst_slot0.delete();
    burst_slot1.delete();
  endtask

  function automatic retire_t consumer_load(chain_t c, int source);
    return retire_op(c.consumer, C_LOAD, R_SCRATCH, source, c.imm, random_data::word());
  endfunction

  // fill of a producer on a given MSHR without a new miss
  task automatic fill_only(int mshr, bit [511:0] data, int gap = 24);
    step();
    drive_fill(mshr, data);
    next(gap);
  endtask

  // one to four matches ranked by confidence, and the three training rules
  task automatic collide_matches(producer_t pa);
    chain_t c [5];
    chain_t conflicting;
    chain_t replacing;
    chain_t moved;
    note("matches ranked by confidence then way");
    c[0] = make_chain(1, operation(K_SH1, 12'h020), '0, 16'h0101, 12'h008);
    c[1] = make_chain(4, operation(K_AND, 12'hFC0), '0, 16'h0202, 12'h040);
    c[2] = make_chain(6, operation(K_SH2, 12'h100), operation(K_SH3, 12'h7F0), 16'h0303, 12'hFF0);
    c[3] = make_chain(0, '0, '0, 16'h0404, 12'h7FF);
    c[4] = make_chain(7, operation(K_ADD, 12'h800), '0, 16'h0505, 12'h001);
    learn(pa);
    for (int i = 0; i < 5; i++) heat(c[i].consumer, 1);
    form_event(pa, c[1]);
    form_event(pa, c[1]);
    form_event(pa, c[0]);
    form_event(pa, c[0]);
    form_event(pa, c[0]);
    form_event(pa, c[2]);
    form_event(pa, c[2]);
    form_event(pa, c[3]);
    form_event(pa, c[3]);
    form_event(pa, c[4]);
    fill_producer(pa, random_data::learnable_line());
    fill_producer(pa, random_data::learnable_line());

    // a different chain of one consumer loses confidence, then replaces it
    note("conflicting chains lose confidence and are replaced");
    conflicting = c[1];
    conflicting.first = '0;
    learn(pa);
    form_event(pa, conflicting);
    fill_producer(pa, random_data::learnable_line());
    learn(pa);
    form_event(pa, conflicting);
    form_event(pa, conflicting);
    fill_producer(pa, random_data::learnable_line());
    form_event(pa, conflicting);
    fill_producer(pa, random_data::learnable_line());
    replacing = c[3];
    replacing.imm = 12'h0C0;
    learn(pa);
    form_event(pa, replacing);
    fill_producer(pa, random_data::learnable_line());

    // equal operations at another word offset train an entry of their own
    note("one chain at another word offset");
    moved = c[2];
    moved.offset = 3'd2;
    form_event(pa, moved);
    form_event(pa, moved);
    fill_producer(pa, random_data::learnable_line());
    settle();
    check_counters("matches and training rules");
  endtask

  // miss and fill of one MSHR in one cycle, and two misses in a row
  task automatic collide_misses(producer_t pa, producer_t pb);
    note("miss allocation and fill of one MSHR in one cycle");
    step();
    drive_miss(10, pa.pc);
    next(4);
    drive_fill(10, random_data::learnable_line());
    drive_miss(10, pb.pc);
    next(24);
    fill_only(10, random_data::learnable_line());
    step();
    drive_fill(11, random_data::learnable_line());
    drive_miss(11, pa.pc);
    next(24);
    fill_only(11, random_data::learnable_line());

    note("two miss allocations of one MSHR in consecutive cycles");
    step();
    drive_miss(12, pb.pc);
    step();
    drive_miss(12, pa.pc);
    next(3);
    drive_fill(12, random_data::learnable_line());
    next(24);
    step();
    drive_miss(13, pa.pc);
    step();
    drive_miss(13, pb.pc);
    next(3);
    drive_fill(13, random_data::learnable_line());
    next(24);
    settle();
    check_counters("pending table collisions");
  endtask

  // one line met again at the filter through each bypass and through the array
  task automatic collide_filter(producer_t ps, producer_t pd);
    chain_t c [2];
    bit [511:0] data;
    note("filter insert and lookup of one line");
    for (int gap = 1; gap <= 4; gap++) begin
      data = random_data::learnable_line();
      step();
      drive_miss(20, ps.pc);
      step();
      drive_miss(21, ps.pc);
      next(3);
      drive_fill(20, data);
      next(gap);
      drive_fill(21, data);
      next(24);
    end
    fill_producer(ps, data);

    note("two lanes of one fill give one line");
    c[0] = make_chain(2, '0, '0, 16'h0606, 12'h008);
    c[1] = make_chain(2, '0, '0, 16'h0707, 12'h010);
    heat(c[0].consumer, 1);
    heat(c[1].consumer, 1);
    learn(pd);
    form_event(pd, c[0]);
    form_event(pd, c[0]);
    form_event(pd, c[1]);
    form_event(pd, c[1]);
    data = random_data::learnable_line();
    data[128 +: 6] = 6'h0;
    fill_producer(pd, data);
    settle();
    check_counters("filter collisions");
  endtask

  // a training write waits while fills look the set up every cycle
  task automatic collide_training(producer_t pe, chain_t c);
    bit [31:0] writes;
    note("training write meets fill lookups of its set");
    heat(c.consumer, 1);
    learn(pe);
    form_event(pe, c);
    burst_slot0[50] = consumer_load(c, chain_source(c));
    model.count_add(TEVENTS, 1, 1);
    model.deferred.push_back(event_of(key_of(pe), c));
    branch_done = 1'b0;
    fork
      fill_burst(pe, 160);
      begin
        repeat (60) @(negedge clk);
        reg_read(counter_addr(TWRITES), writes);
        if (longint'(writes) != model.count_lo[TWRITES]) begin
          fail($sformatf("TRAIN_WRITES %0d while lookups hold the SRAMs, expected %0d", writes, model.count_lo[TWRITES]));
        end
      end
    join
    settle();
    model.apply_deferred();
    next(40);
    fill_producer(pe, random_data::learnable_line());
    settle();
    check_counters("training under lookups");
  endtask

  // two events in one cycle with one free entry in the training queue
  task automatic collide_train_queue(producer_t pe, producer_t pf, producer_t pg);
    chain_t single [6];
    chain_t taken;
    chain_t lost;
    longint events_before;
    longint capacity;
    note("training queue: two events with one free entry");
    for (int n = 0; n < 6; n++) begin
      single[n] = make_chain(1, '0, '0, 16'h0909 + 16'(n * 16'h0123), 12'(16 * n + 16'h018));
      heat(single[n].consumer, 1);
    end
    taken = make_chain(2, '0, '0, 16'h0A0A, 12'h020);
    lost = make_chain(2, '0, '0, 16'h0B0B, 12'h028);
    heat(taken.consumer, 1);
    heat(lost.consumer, 1);
    learn(pf);
    step();
    drive_retire(0, producer_op(pf, pf.line, 8, 2));
    learn(pg);
    step();
    drive_retire(0, producer_op(pg, pg.line, 9, 1));
    next(20);

    // six different events find how many the queue holds while lookups block the engine
    for (int n = 0; n < 6; n++) burst_slot0[60 + 20 * n] = consumer_load(single[n], 9);
    model.count_add(TEVENTS, 4, 6);
    model.count_add(TDROPS, 0, 2);
    model.count_add(TWRITES, 4, 6);
    events_before = model.count_lo[TEVENTS];
    fill_burst(pe, 240);
    settle(64);
    check_counters("six events under lookups");
    capacity = model.count_lo[TEVENTS] - events_before + 4;
    note($sformatf("training queue took %0d of six events under lookups", capacity));
    if (capacity < 4 || capacity > 5) fail($sformatf("training queue took %0d events", capacity));
    for (int n = 0; n < capacity; n++) model.train(event_of(key_of(pg), single[n]));
    model.count_set(TWRITES, model.count_lo[TWRITES] - capacity, model.count_hi[TWRITES] - capacity);

    // the queued events were kept apart: each is in the table
    reg_write(A_CONF, 32'h0);
    fill_producer(pg, random_data::learnable_line());
    reg_write(A_CONF, 32'h1);

    // fill all but one entry with other events, then two events in one cycle
    for (int n = 0; n < capacity - 1; n++) begin
      burst_slot0[60 + 20 * n] = consumer_load(single[5 - n], 9);
      model.deferred.push_back(event_of(key_of(pg), single[5 - n]));
    end
    burst_slot0[60 + 20 * capacity] = consumer_load(taken, 8);
    burst_slot1[60 + 20 * capacity] = consumer_load(lost, 8);
    model.deferred.push_back(event_of(key_of(pf), taken));
    model.count_add(TEVENTS, int'(capacity), int'(capacity));
    model.count_add(TDROPS, 1, 1);
    fill_burst(pe, 240);
    settle(64);
    model.apply_deferred();
    check_counters("two events with one free entry");

    // the slot 0 event is in the table, the slot 1 event is not
    reg_write(A_CONF, 32'h0);
    fill_producer(pf, random_data::learnable_line());
    fill_producer(pg, random_data::learnable_line());
    reg_write(A_CONF, 32'h1);
    settle();
    check_counters("slot 0 event kept");
  endtask

  // both retire slots in one cycle
  task automatic collide_slots(producer_t ph);
    chain_t bypass;
    chain_t late;
    chain_t second;
    note("retire slots: bypass and one register written twice");
    bypass = make_chain(2, operation(K_ADD, 12'h030), '0, 16'h0C0C, 12'h008);
    late = make_chain(5, '0, '0, 16'h0D0D, 12'h010);
    second = make_chain(5, operation(K_SH1, 12'h018), '0, 16'h0E0E, 12'h020);
    heat(bypass.consumer, 1);
    heat(late.consumer, 1);
    heat(second.consumer, 1);
    learn(ph);
    repeat (2) begin
      step();
      drive_retire(0, producer_op(ph, ph.line, R_PRODUCER, 2));
      drive_retire(1, retire_op(ph.pc + 4, C_ADDI, R_FIRST, R_PRODUCER, 12'h030, random_data::word()));
      consumer_on(bypass, ph, R_FIRST, 1'b1);
    end

    // slot 1 writes the register last: invalid, then valid
    step();
    drive_retire(0, producer_op(ph, ph.line, R_PRODUCER, 5));
    drive_retire(1, retire_op(ph.pc + 4, C_OTHER, R_PRODUCER, 3, 12'h0, random_data::word()));
    consumer_on(late, ph, R_PRODUCER, 1'b0);
    step();
    drive_retire(0, retire_op(ph.pc + 4, C_OTHER, R_PRODUCER, 3, 12'h0, random_data::word()));
    drive_retire(1, producer_op(ph, ph.line, R_PRODUCER, 5));
    consumer_on(late, ph, R_PRODUCER, 1'b1);

    // consumer in slot 1 behind an operation in slot 0
    repeat (2) begin
      step();
      drive_retire(0, retire_op(ph.pc + 8, C_SH1ADD, R_SECOND, R_PRODUCER, 12'h018, random_data::word()));
      drive_retire(1, consumer_load(second, R_SECOND));
      model.count_add(TEVENTS, 1, 1);
      model.train(event_of(key_of(ph), second));
      next(40);
    end
    fill_producer(ph, random_data::learnable_line());
    settle();
    check_counters("retire slot collisions");
  endtask

  task automatic test_collisions();
    producer_t pa;
    producer_t pb;
    producer_t pd;
    producer_t pe;
    producer_t pf;
    producer_t pg;
    producer_t ph;
    chain_t single;
    setup_directed();
    pa = make_producer(16'h0A11, 1);
    pb = make_producer(16'h0B22, 2);
    pd = make_producer(16'h0D44, 4);
    pe = make_producer(16'h0E55, 5);
    pf = make_producer(16'h0F66, 6);
    pg = make_producer(16'h1077, 7);
    ph = make_producer(16'h1188, 8);
    single = make_chain(6, operation(K_SH3, 12'h008), '0, 16'h0808, 12'h7F8);
    collide_matches(pa);
    collide_misses(pa, pb);
    collide_training(pe, single);
    collide_filter(pe, pd);
    collide_train_queue(pe, pf, pg);
    collide_slots(ph);
    check_status("end of collisions");
  endtask
