// Filter ageing, learner hold, word offsets and MSHR reuse

  localparam int AGE_OFFSET = 5;

  // counter values at the start of a step
  longint marked [N_COUNTERS];

  task automatic mark_counters(string what);
    check_counters(what);
    for (int i = 0; i < N_COUNTERS; i++) marked[i] = model.count_lo[i];
  endtask

  // change of one counter since the mark, as read by the last check
  function automatic void check_delta(int index, longint expected, string what);
    longint change;
    change = model.count_lo[index] - marked[index];
    if (change != expected) begin
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(index), change, expected));
    end
  endfunction

  // beat whose chain word gives a line, with the add of 0 as the only operation
  function automatic bit [511:0] beat_for(bit [41:0] vline);
    bit [511:0] data;
    data = random_data::line();
    data[64 * AGE_OFFSET +: 64] = {16'($urandom), vline, 6'($urandom)};
    return data;
  endfunction

  // miss and fill that ask for one line
  task automatic fill_line(producer_t pa, int mshr, bit [41:0] vline);
    step();
    drive_miss(mshr, pa.pc);
    next(3);
    drive_fill(mshr, beat_for(vline));
    next(12);
  endtask

  // sets whose two filter ways are both invalid
  function automatic void empty_sets(int count, ref int sets [$]);
    int s;
    int start;
    sets.delete();
    start = int'($urandom % 64);
    for (int n = 0; n < 64 && sets.size() < count; n++) begin
      s = (start + n) % 64;
      if (!model.filter_valid[s][0] && !model.filter_valid[s][1]) sets.push_back(s);
    end
    if (sets.size() < count) fail("bench hazard: too few empty filter sets");
  endfunction

  function automatic bit [41:0] line_in_set(int s);
    return {4'($urandom), 32'($urandom), 6'(s)};
  endfunction

  // heads around the clear of way 0: each fill gives one line, compared ten cycles after its fill
  // Sets: P, R and A share s1 (P in way 0, R in way 1, victim way 0), F and Q share s3 (way 0 and
  // way 1), C and D are alone in s2 and s4. A is issued one edge before the clear, so its insert is
  // written at the clear's edge and evicts P. The late variant compares A across the clear through
  // the in-flight bypass and P at the second edge after the clear.
  task automatic age_timeline(producer_t pa, bit late, string what);
    longint x;
    bit way;
    int sets [$];
    bit [41:0] p_line;
    bit [41:0] r_line;
    bit [41:0] a_line;
    bit [41:0] c_line;
    bit [41:0] d_line;
    bit [41:0] f_line;
    bit [41:0] q_line;
    bit [41:0] heads [10];
    int offsets [10];

    // find the clear of way 0 with time for the inserts before it
    forever begin
      x = model.age_end_after(cycle, 0, way);
      if (x < 0) begin
        fail("bench hazard: FILTER_AGE is 0 before a clear is timed");
        return;
      end
      if (way == 1'b0 && x - cycle >= 150) break;
      step_until(x + 4);
    end
    note($sformatf("%s: way 0 cleared at edge %0d, %0d cycles after the release", what, x, x - release_cycle));

    // place P and R in one set, F and Q in another
    empty_sets(4, sets);
    p_line = line_in_set(sets[0]);
    r_line = line_in_set(sets[0]);
    a_line = line_in_set(sets[0]);
    c_line = line_in_set(sets[1]);
    f_line = line_in_set(sets[2]);
    q_line = line_in_set(sets[2]);
    d_line = line_in_set(sets[3]);
    fill_line(pa, 40, p_line);
    fill_line(pa, 41, r_line);
    fill_line(pa, 42, f_line);
    fill_line(pa, 43, q_line);
    if (model.filter_way(p_line) != 0 || model.filter_way(r_line) != 1 || model.filter_way(f_line) != 0
        || model.filter_way(q_line) != 1) begin
      fail("bench hazard: filter lines not in the intended ways");
    end

    // misses ahead of the ten fills
    for (int i = 0; i < 10; i++) begin
      step();
      drive_miss(44 + i, pa.pc);
    end

    // one fill a cycle, heads compared from three edges before the clear to six after it
    heads = '{c_line, d_line, a_line, c_line, late ? a_line : p_line, late ? p_line : a_line, q_line, c_line,
              d_line, f_line};
    offsets = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6};
    for (int i = 0; i < 10; i++) begin
      step_until(x + longint'(offsets[i]) - 10);
      drive_fill(44 + i, beat_for(heads[i]));
    end
    next(12);

    // A kept its insert, the clear left the victim bit, so P's insert evicted R
    fill_line(pa, 54, a_line);
    fill_line(pa, 55, r_line);
    fill_line(pa, 56, q_line);
    settle();
    check_counters(what);
    check_delta(REQS, 12, what);
    check_delta(DUPS, 5, what);
  endtask

  // a line forgotten one interval after its insert, and kept while FILTER_AGE is 0
  task automatic age_forget(producer_t pa);
    longint e;
    bit way;
    int sets [$];
    bit [41:0] line;
    note("filter: a line forgotten after one interval of FILTER_AGE 1");
    mark_counters("before FILTER_AGE 1");
    reg_write_aligned(A_AGE, 32'h1);
    e = model.age_end_after(cycle, 0, way);
    if (way != 1'b1) e = model.age_end_after(cycle, 1, way);
    step_until(e + 4);
    empty_sets(1, sets);
    line = line_in_set(sets[0]);
    fill_line(pa, 40, line);
    if (model.filter_way(line) != 0) fail("bench hazard: line not in way 0");
    step_until(e + 120);
    fill_line(pa, 41, line);
    step_until(e + 256 + 4);
    fill_line(pa, 42, line);
    settle();
    check_counters("FILTER_AGE 1");
    check_delta(REQS, 2, "FILTER_AGE 1");
    check_delta(DUPS, 1, "FILTER_AGE 1");

    note("filter: a line kept over twelve units with FILTER_AGE 0");
    mark_counters("before FILTER_AGE 0");
    reg_write_aligned(A_AGE, 32'h0);
    empty_sets(1, sets);
    line = line_in_set(sets[0]);
    fill_line(pa, 43, line);
    next(12 * 256);
    fill_line(pa, 44, line);
    reg_write_aligned(A_AGE, 32'h1);
    e = model.age_end_after(cycle, 1, way);
    step_until(e + 4);
    fill_line(pa, 45, line);
    settle();
    check_counters("FILTER_AGE 0");
    check_delta(REQS, 2, "FILTER_AGE 0");
    check_delta(DUPS, 1, "FILTER_AGE 0");
  endtask

  // clears at the reset interval, at FILTER_AGE 3, and at 2 written after four units had run
  task automatic ageing_filter(producer_t pa);
    longint e;
    bit way;
    mark_counters("before the reset interval");
    age_timeline(pa, 1'b0, "clear at the reset interval");
    mark_counters("before FILTER_AGE 3");
    reg_write_aligned(A_AGE, 32'h3);
    age_timeline(pa, 1'b1, "clear at FILTER_AGE 3");

    // write 2 after four units of a long interval: it ends at the next boundary
    e = model.age_end_after(cycle, 0, way);
    step_until(e + 4);
    reg_write_aligned(A_AGE, 32'd200);
    mark_counters("before FILTER_AGE 2");
    step_until(e + 4 * 256 + 4);
    reg_write_aligned(A_AGE, 32'h2);
    age_timeline(pa, 1'b0, "clear after a write of FILTER_AGE 2");
    age_forget(pa);
    reg_write_aligned(A_AGE, 32'h10);
  endtask

  // wait until every learner record is free for fills from a few cycles on
  task automatic wait_learner_all();
    int waited;
    waited = 0;
    while ((!model.learner_quiet(cycle) || !model.learner_all_free(cycle + 4)) && waited < 600) begin
      step();
      waited++;
    end
    if (waited >= 600) fail("bench hazard: learner records stay held");
  endtask

  // fills of one producer on consecutive MSHRs, one a cycle
  task automatic fill_run(int first_mshr, bit [511:0] lines [$]);
    foreach (lines[i]) begin
      step();
      drive_fill(first_mshr + i, lines[i]);
    end
  endtask

  task automatic miss_run(producer_t p, int first_mshr, int count);
    for (int i = 0; i < count; i++) begin
      step();
      drive_miss(first_mshr + i, p.pc);
    end
  endtask

  // a producer that retires after eight or more newer fills, under the reset hold, 40, 0 and 1
  task automatic ageing_learner(producer_t pb, producer_t px);
    chain_t cb;
    chain_t cx;
    bit [511:0] first;
    bit [511:0] lines [$];
    longint start;
    cb = make_chain(3, '0, '0, 16'h6D6D, 12'h010);
    cx = make_chain(1, '0, '0, 16'h7C7C, 12'h020);
    heat(cb.consumer, 1);
    heat(cx.consumer, 1);

    // reset hold: the producer's record is kept and the last two fills are skipped
    note("learner: producer retires after nine newer fills, LEARN_HOLD 128");
    wait_learner_all();
    mark_counters("before the reset hold");
    first = random_data::learnable_line();
    lines.delete();
    for (int i = 0; i < 9; i++) lines.push_back(random_data::learnable_line());
    miss_run(pb, 20, 1);
    miss_run(px, 21, 9);
    step();
    drive_fill(20, first);
    fill_run(21, lines);
    next(40);
    step();
    drive_retire(0, producer_op(pb, first, R_PRODUCER, 3));
    consumer_on(cb, pb, R_PRODUCER, 1'b1);
    settle();
    check_counters("reset hold");
    check_delta(LSKIPS, 2, "reset hold");
    check_delta(TEVENTS, 1, "reset hold");

    // hold 40: a fill 39 edges after the record is skipped, one at 40 replaces it
    note("learner: LEARN_HOLD 40, fills 39 and 40 edges after the producer's record");
    reg_write(A_HOLD, 32'd40);
    wait_learner_all();
    mark_counters("before LEARN_HOLD 40");
    first = random_data::learnable_line();
    lines.delete();
    for (int i = 0; i < 9; i++) lines.push_back(random_data::learnable_line());
    miss_run(pb, 20, 1);
    miss_run(px, 21, 9);
    step();
    drive_fill(20, first);
    start = cycle;
    fill_run(21, lines[0:6]);
    step_until(start + 39);
    drive_fill(28, lines[7]);
    step();
    drive_fill(29, lines[8]);
    next(40);

    // the producer's record is gone, the next one is still there
    step();
    drive_retire(0, producer_op(pb, first, R_PRODUCER, 3, 1'b0));
    consumer_on(cb, pb, R_PRODUCER, 1'b0);
    step();
    drive_retire(0, producer_op(px, lines[0], R_FIRST, 1));
    consumer_on(cx, px, R_FIRST, 1'b1);
    settle();
    check_counters("LEARN_HOLD 40");
    check_delta(LSKIPS, 1, "LEARN_HOLD 40");
    check_delta(TEVENTS, 1, "LEARN_HOLD 40");

    // hold 0: every fill is recorded and the eighth replaces the producer's record
    note("learner: producer retires after eight newer fills, LEARN_HOLD 0");
    reg_write(A_HOLD, 32'd0);
    wait_learner_all();
    mark_counters("before LEARN_HOLD 0");
    first = random_data::learnable_line();
    lines.delete();
    for (int i = 0; i < 8; i++) lines.push_back(random_data::learnable_line());
    miss_run(pb, 20, 1);
    miss_run(px, 21, 8);
    step();
    drive_fill(20, first);
    fill_run(21, lines);
    next(40);
    step();
    drive_retire(0, producer_op(pb, first, R_PRODUCER, 3, 1'b0));
    consumer_on(cb, pb, R_PRODUCER, 1'b0);

    // hold 1 records ten fills in ten cycles too
    reg_write(A_HOLD, 32'd1);
    lines.delete();
    for (int i = 0; i < 10; i++) lines.push_back(random_data::learnable_line());
    miss_run(px, 21, 10);
    fill_run(21, lines);
    settle();
    check_counters("LEARN_HOLD 0 and 1");
    check_delta(LSKIPS, 0, "LEARN_HOLD 0 and 1");
    check_delta(TEVENTS, 0, "LEARN_HOLD 0 and 1");
    reg_write(A_HOLD, 32'h80);
  endtask

  // one consumer over eight pointers of one producer line
  task automatic ageing_pointers(producer_t pp);
    chain_t base;
    chain_t at;
    bit [15:0] key;
    note("pointer array: one producer and consumer, equal operations at word offsets 0 to 7");
    key = key_of(pp);
    for (int w = 0; w < 8; w++) begin
      if (kind_valid(model.corr[key[6:0]][w].op0.kind)) fail("bench hazard: pointer set not empty");
    end
    base = make_chain(0, '0, '0, 16'h5E5E, 12'h018);
    heat(base.consumer, 1);
    learn(pp);
    mark_counters("before the pointer array");
    repeat (2) begin
      for (int k = 0; k < 8; k++) begin
        at = base;
        at.offset = 3'(k);
        form_event(pp, at);
      end
    end
    fill_producer(pp, random_data::learnable_line());
    settle();
    check_counters("pointer array");
    check_delta(TWRITES, 16, "pointer array");
    check_delta(HITS, longint'(model.lanes), "pointer array");
    check_delta(LDROPS, longint'(8 - model.lanes), "pointer array");
    check_delta(REQS, longint'(model.lanes), "pointer array");
  endtask

  // an MSHR filled again without a miss allocation, as after a prefetch
  task automatic ageing_mshr_reuse(producer_t pd, producer_t pz);
    chain_t cd;
    bit [511:0] again;
    bit [511:0] later;
    bit [511:0] lines [$];
    note("MSHR reused by a prefetch: fills without a miss allocation");
    cd = make_chain(2, '0, '0, 16'h4F4F, 12'h028);
    train(pd, cd, 2);
    settle();
    wait_learner_all();
    mark_counters("before the MSHR reuse");
    again = random_data::learnable_line();
    later = random_data::learnable_line();
    step();
    drive_miss(33, pd.pc);
    next(3);
    drive_fill(33, random_data::learnable_line());
    step();
    drive_fill(33, again);
    next(20);
    drive_fill(33, later);
    next(40);

    // neither fill without a miss left a learner record
    step();
    drive_retire(0, producer_op(pd, again, R_PRODUCER, 2, 1'b0));
    consumer_on(cd, pd, R_PRODUCER, 1'b0);
    step();
    drive_retire(0, producer_op(pd, later, R_PRODUCER, 2, 1'b0));
    consumer_on(cd, pd, R_PRODUCER, 1'b0);
    settle();
    check_counters("MSHR reuse");
    check_delta(FILLS, 3, "MSHR reuse");
    check_delta(SKIPPED, 2, "MSHR reuse");
    check_delta(HITS, 1, "MSHR reuse");
    check_delta(REQS, 1, "MSHR reuse");
    check_delta(LSKIPS, 0, "MSHR reuse");
    check_delta(TEVENTS, 0, "MSHR reuse");

    // a new miss allocation serves the next fill
    fill_producer(pd, random_data::learnable_line());
    settle();
    check_counters("MSHR reuse, next miss");

    // with every record held, only the fill with a pending entry counts as skipped
    // A fill without one must not reach the learner at all, also when the beat it would record is an
    // older one, so the skip count is the check that sees it.
    note("MSHR reuse with every learner record held");
    wait_learner_all();
    mark_counters("before the MSHR reuse under held records");
    lines.delete();
    for (int i = 0; i < 8; i++) lines.push_back(random_data::learnable_line());
    miss_run(pz, 21, 8);
    fill_run(21, lines);
    step();
    drive_miss(33, pd.pc);
    next(3);
    drive_fill(33, random_data::learnable_line());
    step();
    drive_fill(33, random_data::learnable_line());
    next(20);
    drive_fill(33, random_data::learnable_line());
    settle();
    check_counters("MSHR reuse under held records");
    check_delta(FILLS, 11, "MSHR reuse under held records");
    check_delta(SKIPPED, 2, "MSHR reuse under held records");
    check_delta(LSKIPS, 1, "MSHR reuse under held records");
  endtask

  // errors of one part of a run; counts from here on start again
  function automatic void part_errors(string what, inout int errors_before);
    note($sformatf("%s: %0d errors", what, errors - errors_before));
    errors_before = errors;
  endfunction

  task automatic test_ageing();
    producer_t pa;
    producer_t pb;
    producer_t px;
    producer_t pp;
    producer_t pd;
    chain_t direct;
    int errors_before;
    string part;
    setup_directed();
    pa = make_producer(16'h3A01, 2);
    pb = make_producer(16'h3B02, 3);
    px = make_producer(16'h3C03, 4);
    pp = make_producer(16'h3D04, 5);
    pd = make_producer(16'h3E05, 6);
    direct = make_chain(AGE_OFFSET, '0, '0, 16'h2D2D, 12'h000);
    train(pa, direct, 2);
    settle();
    errors_before = errors;
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part == "all" || part == "filter") ageing_filter(pa);
    part_errors("filter ageing", errors_before);
    if (part == "all" || part == "learner") ageing_learner(pb, px);
    part_errors("learner hold", errors_before);
    if (part == "all" || part == "pointers") ageing_pointers(pp);
    part_errors("pointer array", errors_before);
    if (part == "all" || part == "mshr") ageing_mshr_reuse(pd, px);
    part_errors("MSHR reuse", errors_before);
    check_status("end of ageing");
  endtask
