// Training sequences shared by the tests

  localparam int R_PRODUCER = 5;
  localparam int R_FIRST    = 6;
  localparam int R_SECOND   = 7;
  localparam int R_SCRATCH  = 31;
  localparam int HEAT_MSHR  = 63;

  // set by one branch of a fork when the other may stop
  bit branch_done;

  function automatic producer_t make_producer(bit [15:0] key, int mshr);
    producer_t p;
    p.pc = pc_with_hash(key, 30'($urandom));
    p.mshr = mshr;
    p.line = random_data::learnable_line();
    return p;
  endfunction

  function automatic chain_t make_chain(int offset, op_t first, op_t second, bit [15:0] consumer_hash,
                                        bit [11:0] imm);
    chain_t c;
    c.offset = 3'(offset);
    c.first = first;
    c.second = second;
    c.consumer = pc_with_hash(consumer_hash, 30'($urandom));
    c.imm = imm;
    return c;
  endfunction

  // register that holds a chain once its operations have retired
  function automatic int chain_source(chain_t c);
    if (c.second.kind != K_NONE) return R_SECOND;
    if (c.first.kind != K_NONE) return R_FIRST;
    return R_PRODUCER;
  endfunction

  function automatic bit [15:0] key_of(producer_t p);
    return pc_hash(p.pc);
  endfunction

  // sampler misses that make a consumer hot
  task automatic heat(bit [47:0] pc, int misses);
    repeat (misses) begin
      step();
      drive_miss(HEAT_MSHR, pc);
    end
    next(10);
  endtask

  // producer load of one word of a line; the reference learner must give the producer's key and offset
  // A load that the test expects to match nothing is checked for that too, so that every training
  // event that a test enters follows from the learner records that the reference holds.
  function automatic retire_t producer_op(producer_t p, bit [511:0] line, int rd, int offset, bit must_match = 1'b1);
    bit [15:0] key;
    int found_offset;
    bit found;
    found = model.learner_match(word_of(line, offset), key, found_offset);
    if (!model.learner_quiet(cycle)) begin
      fail($sformatf("bench hazard: producer load of %h next to a learner write", key_of(p)));
    end else if (must_match && !(found && key == key_of(p) && found_offset == offset)) begin
      fail($sformatf("bench hazard: no learner record gives producer %h word %0d", key_of(p), offset));
    end else if (!must_match && found) begin
      fail($sformatf("bench hazard: learner record of %h matches a load that must not train", key));
    end
    return retire_op(p.pc, C_LOAD, rd, 0, 12'h0, word_of(line, offset));
  endfunction

  // wait until a fill driven four cycles from now is recorded by the learner
  // Every record is held for LEARN_HOLD cycles after its write, so a test that trains from its
  // next fill first lets the oldest record become free.
  task automatic wait_learner();
    int waited;
    waited = 0;
    while ((!model.learner_quiet(cycle) || model.learner_free_from() > cycle + 8) && waited < 600) begin
      step();
      waited++;
    end
    if (waited >= 600) fail("bench hazard: learner records stay held");
  endtask

  // miss and fill of a producer, recorded by the offset learner
  task automatic learn(producer_t p);
    wait_learner();
    step();
    drive_miss(p.mshr, p.pc);
    next(3);
    drive_fill(p.mshr, p.line);
    next(16);
  endtask

  // producer load, register operations and the consumer load
  task automatic retire_chain(producer_t p, chain_t c, int base);
    int source;
    step();
    drive_retire(0, producer_op(p, p.line, base, int'(c.offset)));
    source = base;
    if (c.first.kind != K_NONE) begin
      step();
      drive_retire(0, retire_op(p.pc + 4, class_of_kind(c.first.kind), R_FIRST, source, c.first.imm, '0));
      source = R_FIRST;
    end
    if (c.second.kind != K_NONE) begin
      step();
      drive_retire(0, retire_op(p.pc + 8, class_of_kind(c.second.kind), R_SECOND, source, c.second.imm, '0));
      source = R_SECOND;
    end
    step();
    drive_retire(0, retire_op(c.consumer, C_LOAD, R_SCRATCH, source, c.imm, random_data::word()));
  endtask

  // one training event, entered into the reference table now or later
  task automatic form_event(producer_t p, chain_t c, bit later = 1'b0);
    event_t ev;
    retire_chain(p, c, R_PRODUCER);
    ev = event_of(key_of(p), c);
    model.count_add(TEVENTS, 1, 1);
    if (later) model.deferred.push_back(ev);
    else model.train(ev);
    next(40);
  endtask

  // a chain trained a number of times from one learner record
  task automatic train(producer_t p, chain_t c, int times);
    heat(c.consumer, 1);
    learn(p);
    repeat (times) form_event(p, c);
  endtask

  // a fill of the producer with new data; gives the data
  task automatic fill_producer(producer_t p, bit [511:0] data, int gap = 24);
    step();
    drive_miss(p.mshr, p.pc);
    next(3);
    drive_fill(p.mshr, data);
    next(gap);
  endtask

  // common start of the directed tests
  task automatic setup_directed();
    exact_mode = 1'b1;
    start_run();
    reg_write(A_EPOCH, 32'h0);
    reg_write(A_HOT, 32'h1);
  endtask
