// C1 and C0 side by side

`timescale 1ns / 1ps

module side_by_side_tb;

  // retire stream
  logic         ret0_valid;
  logic [47:0]  ret0_pc;
  logic [2:0]   ret0_op;
  logic [4:0]   ret0_rd;
  logic [4:0]   ret0_rs1;
  logic [11:0]  ret0_imm;
  logic [63:0]  ret0_data;
  logic         ret0_pfhit;
  logic         ret1_valid;
  logic [47:0]  ret1_pc;
  logic [2:0]   ret1_op;
  logic [4:0]   ret1_rd;
  logic [4:0]   ret1_rs1;
  logic [11:0]  ret1_imm;
  logic [63:0]  ret1_data;
  logic         ret1_pfhit;

  // miss allocation and fill
  logic         miss_valid;
  logic [5:0]   miss_mshr;
  logic [47:0]  miss_pc;
  logic         fill_valid;
  logic [5:0]   fill_mshr;
  logic [511:0] fill_data;

  // request and register port inputs
  logic         pf_credit;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;

  // clocks, resets and test
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic         scan_reg_in;

  // outputs of each design
  logic         c1_pf_valid;
  logic [41:0]  c1_pf_vline;
  logic         c1_reg_ack;
  logic [31:0]  c1_reg_rdata;
  logic [7:0]   c1_scan_out;
  logic         c1_scan_reg_out;
  logic         c0_pf_valid;
  logic [41:0]  c0_pf_vline;
  logic         c0_reg_ack;
  logic [31:0]  c0_reg_rdata;
  logic [7:0]   c0_scan_out;
  logic         c0_scan_reg_out;

  cianjur_pf dut (
    .ret0_valid, .ret0_pc, .ret0_op, .ret0_rd, .ret0_rs1, .ret0_imm, .ret0_data, .ret0_pfhit,
    .ret1_valid, .ret1_pc, .ret1_op, .ret1_rd, .ret1_rs1, .ret1_imm, .ret1_data, .ret1_pfhit,
    .miss_valid, .miss_mshr, .miss_pc, .fill_valid, .fill_mshr, .fill_data,
    .pf_valid     (c1_pf_valid),
    .pf_vline     (c1_pf_vline),
    .pf_credit,
    .reg_req, .reg_we, .reg_addr, .reg_wdata,
    .reg_ack      (c1_reg_ack),
    .reg_rdata    (c1_reg_rdata),
    .clk, .reg_clk, .rst_n, .reg_rst_n, .test_mode, .scan_en, .scan_in,
    .scan_out     (c1_scan_out),
    .scan_reg_in,
    .scan_reg_out (c1_scan_reg_out)
  );

  c0_cianjur_pf c0 (
    .ret0_valid, .ret0_pc, .ret0_op, .ret0_rd, .ret0_rs1, .ret0_imm, .ret0_data, .ret0_pfhit,
    .ret1_valid, .ret1_pc, .ret1_op, .ret1_rd, .ret1_rs1, .ret1_imm, .ret1_data, .ret1_pfhit,
    .miss_valid, .miss_mshr, .miss_pc, .fill_valid, .fill_mshr, .fill_data,
    .pf_valid     (c0_pf_valid),
    .pf_vline     (c0_pf_vline),
    .pf_credit,
    .reg_req, .reg_we, .reg_addr, .reg_wdata,
    .reg_ack      (c0_reg_ack),
    .reg_rdata    (c0_reg_rdata),
    .clk, .reg_clk, .rst_n, .reg_rst_n, .test_mode, .scan_en, .scan_in,
    .scan_out     (c0_scan_out),
    .scan_reg_in,
    .scan_reg_out (c0_scan_reg_out)
  );

  // retire classes and chain kinds
  localparam logic [2:0] C_LOAD  = 3'd1;
  localparam logic [2:0] K_ADD   = 3'd1;
  localparam logic [2:0] K_AND   = 3'd5;

  // register addresses
  localparam logic [7:0] A_CTRL        = 8'h00;
  localparam logic [7:0] A_CONF_THRESH = 8'h04;
  localparam logic [7:0] A_HOT_THRESH  = 8'h08;
  localparam logic [7:0] A_EPOCH       = 8'h0C;
  localparam logic [7:0] A_STATUS      = 8'h10;
  localparam logic [7:0] A_FILTER_AGE  = 8'h14;
  localparam logic [7:0] A_LEARN_HOLD  = 8'h18;
  localparam logic [7:0] A_FIRST_COUNT = 8'h20;
  localparam int         COUNTERS      = 11;

  // program sizes
  localparam int PRODUCERS    = 6;
  localparam int CONSUMERS    = 8;
  localparam int COLD_PCS     = 48;
  localparam int CORRELATIONS = 16;
  localparam int THREADS      = 3;
  localparam int RECENT       = 8;
  localparam int POINTERS     = 32;

  typedef struct packed {
    logic        valid;
    logic [47:0] pc;
    logic [2:0]  op;
    logic [4:0]  rd;
    logic [4:0]  rs1;
    logic [11:0] imm;
    logic [63:0] data;
    logic        pfhit;
  } retire_t;

  // one trained chain
  typedef struct packed {
    logic [2:0]       producer;
    logic [2:0]       offset;
    logic [1:0]       operations;
    logic [1:0][2:0]  kind;
    logic [1:0][11:0] imm;
    logic [2:0]       consumer;
    logic [11:0]      consumer_imm;
  } correlation_t;

  // settings
  real          period_ns;
  real          reg_phase_ns;
  longint       seed;
  longint       cycles;
  longint       min_requests;
  int           core_reset_odds;
  int           port_reset_odds;

  // run state
  longint       cycle;
  bit           comparing;
  bit           draining;
  bit           clk_done;
  bit           reg_done;
  longint unsigned clk_random;
  longint unsigned reg_random;

  // summary counts
  longint       requests;
  longint       misses;
  longint       fills;
  longint       producer_fills;
  longint       retired;
  longint       producer_loads;
  longint       consumer_loads;
  longint       credits_returned;
  longint       core_resets;
  longint       port_resets;
  longint       reg_reads;
  longint       reg_writes;
  longint       reg_aborted;
  longint       most_outstanding;

  // draw from a process's own generator
  // Each process keeps its own generator, so the stimulus depends on the seed alone and not on the order
  // in which the simulator runs processes. Every draw is a statement of its own, or a default that a one-armed
  // if overrides, because the two-state simulator that sign-off uses makes the calls of both arms of an if-else
  // or a conditional operator whichever arm is taken.
  function automatic longint unsigned draw(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(inout longint unsigned state, input int limit);
    return int'(draw(state) % longint'(limit));
  endfunction

  function automatic bit chance(inout longint unsigned state, input int percent);
    return below(state, 100) < percent;
  endfunction

  function automatic int between(inout longint unsigned state, input int low, input int high);
    return low + below(state, high - low + 1);
  endfunction

  // build a PC with a chosen hash
  function automatic logic [47:0] pc_with_hash(logic [15:0] hash, logic [29:0] salt);
    logic [13:0] top;
    logic [15:0] middle;
    top = salt[29:16];
    middle = salt[15:0];
    return {top, middle, hash ^ middle ^ {2'b00, top}, 2'b00};
  endfunction

  // draw a PC, its hash first
  function automatic logic [47:0] random_pc();
    logic [15:0] hash;
    hash = 16'(draw(clk_random));
    return pc_with_hash(hash, 30'(draw(clk_random)));
  endfunction

  // seed a generator
  function automatic longint unsigned seeded(longint value, longint stream);
    longint unsigned state;
    state = 64'(value) * 64'h9E37_79B9_7F4A_7C15 + 64'(stream) * 64'hBF58_476D_1CE4_E5B9 + 64'h1234_5678_9ABC_DEF1;
    if (state == 0) state = 1;
    repeat (4) void'(draw(state));
    return state;
  endfunction

  // stop at the first differing port
  function automatic void mismatch(string port, logic [63:0] c1_value, logic [63:0] c0_value, string clock_name);
    $display("side by side: cycle %0d (%s), %s differs: C1 %h, C0 %h", cycle, clock_name, port, c1_value,
             c0_value);
    $display("BENCH FAIL");
    $error("side by side: %s differs at cycle %0d: C1 %h, C0 %h", port, cycle, c1_value, c0_value);
    $finish;
  endfunction

  function automatic void compare_ports(string clock_name);
    if (!comparing) return;
    if (c1_pf_valid !== c0_pf_valid) mismatch("pf_valid", 64'(c1_pf_valid), 64'(c0_pf_valid), clock_name);
    if (c1_pf_vline !== c0_pf_vline) mismatch("pf_vline", 64'(c1_pf_vline), 64'(c0_pf_vline), clock_name);
    if (c1_reg_ack !== c0_reg_ack) mismatch("reg_ack", 64'(c1_reg_ack), 64'(c0_reg_ack), clock_name);
    if (c1_reg_rdata !== c0_reg_rdata) mismatch("reg_rdata", 64'(c1_reg_rdata), 64'(c0_reg_rdata), clock_name);
    if (c1_scan_out !== c0_scan_out) mismatch("scan_out", 64'(c1_scan_out), 64'(c0_scan_out), clock_name);
    if (c1_scan_reg_out !== c0_scan_reg_out) begin
      mismatch("scan_reg_out", 64'(c1_scan_reg_out), 64'(c0_scan_reg_out), clock_name);
    end
  endfunction

  // program
  logic [47:0]  producer_pc [PRODUCERS];
  logic [47:0]  consumer_pc [CONSUMERS];
  logic [47:0]  cold_pc [COLD_PCS];
  correlation_t correlation [CORRELATIONS];
  logic [47:0]  pointer_pool [POINTERS];
  logic [47:0]  heap_base;

  // block state seen from the ports
  bit           mshr_pending [64];
  int           mshr_producer [64];
  int           recent_producer [RECENT];
  logic [511:0] recent_line [RECENT];
  longint       recent_from [RECENT];
  int           recent_next;
  bit           beat_due [2];
  logic [511:0] beat_line [2];
  int           outstanding;
  longint       credit_due [$];

  // chains on the retire stream
  bit           thread_active [THREADS];
  int           thread_correlation [THREADS];
  int           thread_step [THREADS];
  logic [4:0]   thread_register [THREADS];
  int           thread_next_register [THREADS];

  // current phase
  int           phase_left;
  int           fill_percent;
  int           miss_percent;
  int           retire_percent;
  int           thread_percent;
  int           credit_low;
  int           credit_high;
  int           core_reset_left;

  function automatic logic [2:0] class_of_kind(logic [2:0] kind);
    return kind + 3'd1;
  endfunction

  function automatic logic [11:0] operation_immediate(logic [2:0] kind);
    int pick;
    int step;
    logic [11:0] any;
    pick = below(clk_random, 100);
    step = between(clk_random, -16, 64);
    any = 12'(draw(clk_random));
    if (kind == K_AND) begin
      if (pick < 25) return 12'hFC0;
      if (pick < 50) return 12'hFF8;
      if (pick < 75) return 12'h7FF;
      return any;
    end
    if (pick < 70) return 12'(8 * step);
    return any;
  endfunction

  // draw a chain's operations
  function automatic void new_operations(inout correlation_t entry);
    entry.operations = 2'(below(clk_random, 3));
    for (int i = 0; i < 2; i++) begin
      entry.kind[i] = 3'(between(clk_random, K_ADD, K_AND));
      entry.imm[i] = operation_immediate(entry.kind[i]);
    end
    entry.consumer_imm = 12'(draw(clk_random));
    if (chance(clk_random, 70)) entry.consumer_imm = 12'(8 * below(clk_random, 16));
  endfunction

  function automatic correlation_t new_correlation();
    correlation_t entry;
    entry.producer = 3'(below(clk_random, PRODUCERS));
    entry.offset = 3'(below(clk_random, 8));
    entry.consumer = 3'(below(clk_random, CONSUMERS));
    new_operations(entry);
    return entry;
  endfunction

  // draw the program
  // Each odd producer shares the correlation set of the one before, so that their entries compete for ways.
  task automatic make_program();
    logic [15:0] hash;
    for (int i = 0; i < PRODUCERS; i++) begin
      hash = 16'(draw(clk_random));
      if (i % 2 == 1) hash[6:0] = producer_set(i - 1);
      producer_pc[i] = pc_with_hash(hash, 30'(draw(clk_random)));
    end
    for (int i = 0; i < CONSUMERS; i++) consumer_pc[i] = random_pc();
    for (int i = 0; i < COLD_PCS; i++) cold_pc[i] = random_pc();
    for (int i = 0; i < CORRELATIONS; i++) correlation[i] = new_correlation();
    heap_base = 48'h3a_5c00_0000 + 48'(below(clk_random, 1 << 20)) * 48'h40;
    for (int i = 0; i < POINTERS; i++) pointer_pool[i] = heap_base + 48'(below(clk_random, 1 << 16)) * 48'h8;
  endtask

  function automatic logic [6:0] producer_set(int index);
    logic [47:0] pc;
    pc = producer_pc[index];
    return 7'(pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]});
  endfunction

  // draw a word of a line
  function automatic logic [63:0] line_word(bit pointers);
    int pick;
    logic [47:0] heap_offset;
    int shared;
    logic [63:0] any;
    pick = below(clk_random, 100);
    heap_offset = 48'(below(clk_random, 1 << 18));
    shared = below(clk_random, POINTERS);
    any = draw(clk_random);
    if (pointers && pick < 55) return {16'h0000, heap_base + heap_offset * 48'h8};
    if (pointers && pick < 80) return {16'h0000, pointer_pool[shared]};
    if (pick < 85) return 64'h0;
    return any;
  endfunction

  function automatic logic [511:0] new_line(bit pointers);
    logic [511:0] line;
    for (int i = 0; i < 8; i++) line[64 * i +: 64] = line_word(pointers);
    return line;
  endfunction

  function automatic logic [511:0] junk_line();
    logic [511:0] line;
    for (int i = 0; i < 8; i++) line[64 * i +: 64] = draw(clk_random);
    return line;
  endfunction

  // find a producer's newest usable fill
  function automatic int recent_of(int producer);
    int index;
    for (int age = 1; age <= RECENT; age++) begin
      index = (recent_next - age + RECENT) % RECENT;
      if (recent_producer[index] == producer && recent_from[index] <= cycle) return index;
    end
    return -1;
  endfunction

  // pick the next phase
  // Now and then a chain changes its operations, so that trained entries meet a conflicting chain.
  function automatic void next_phase();
    int changed;
    phase_left = between(clk_random, 300, 4000);
    if (chance(clk_random, 30)) begin
      changed = below(clk_random, CORRELATIONS);
      new_operations(correlation[changed]);
    end
    case (below(clk_random, 5))
      0: begin
        fill_percent = 4;
        miss_percent = 10;
        retire_percent = 60;
        thread_percent = 30;
      end
      1, 2: begin
        fill_percent = 30;
        miss_percent = 35;
        retire_percent = 85;
        thread_percent = 60;
      end
      3: begin
        fill_percent = 95;
        miss_percent = 95;
        retire_percent = 90;
        thread_percent = 50;
      end
      default: begin
        fill_percent = 3;
        miss_percent = 25;
        retire_percent = 95;
        thread_percent = 90;
      end
    endcase
    case (below(clk_random, 4))
      0, 1: begin
        credit_low = 1;
        credit_high = 8;
      end
      2: begin
        credit_low = 10;
        credit_high = 90;
      end
      default: begin
        credit_low = 200;
        credit_high = 900;
      end
    endcase
  endfunction

  // forget what a core reset clears
  // The L2 is reset with the block, so every outstanding credit comes back with it.
  function automatic void core_reset_state();
    for (int i = 0; i < 64; i++) mshr_pending[i] = 1'b0;
    for (int i = 0; i < RECENT; i++) recent_producer[i] = -1;
    for (int i = 0; i < THREADS; i++) thread_active[i] = 1'b0;
    outstanding = 0;
    credit_due.delete();
  endfunction

  // draw an operation outside the chains
  function automatic retire_t background_op();
    retire_t r;
    r.valid = 1'b1;
    r.pc = 48'(draw(clk_random));
    if (chance(clk_random, 50)) r.pc = cold_pc[below(clk_random, COLD_PCS)];
    r.op = 3'(below(clk_random, 8));
    r.rd = 5'(between(clk_random, 13, 31));
    if (chance(clk_random, 3)) r.rd = 5'(between(clk_random, 0, 12));
    r.rs1 = 5'(below(clk_random, 32));
    r.imm = 12'(draw(clk_random));
    r.data = draw(clk_random);
    if (r.op == C_LOAD) begin
      if (chance(clk_random, 40)) r.data = line_word(1'b1);
    end
    r.pfhit = chance(clk_random, 10);
    return r;
  endfunction

  function automatic logic [4:0] thread_target(int thread);
    logic [4:0] target;
    target = 5'(1 + 4 * thread + thread_next_register[thread]);
    thread_next_register[thread] = (thread_next_register[thread] + 1) % 4;
    return target;
  endfunction

  // start a chain at its producer load
  function automatic bit start_thread(int thread, output retire_t r);
    int pick;
    int index;
    correlation_t entry;
    pick = below(clk_random, CORRELATIONS);
    entry = correlation[pick];
    index = recent_of(int'(entry.producer));
    if (index < 0) return 1'b0;
    r.valid = 1'b1;
    r.pc = producer_pc[entry.producer];
    r.op = C_LOAD;
    r.rd = thread_target(thread);
    r.rs1 = 5'(between(clk_random, 13, 31));
    r.imm = 12'(8 * int'(entry.offset));
    r.data = recent_line[index][64 * entry.offset +: 64];
    r.pfhit = chance(clk_random, 10);
    thread_active[thread] = 1'b1;
    thread_correlation[thread] = pick;
    thread_step[thread] = 0;
    thread_register[thread] = r.rd;
    producer_loads++;
    return 1'b1;
  endfunction

  // advance a chain
  function automatic retire_t thread_op(int thread);
    retire_t r;
    correlation_t entry;
    int follow;
    int index;
    entry = correlation[thread_correlation[thread]];
    r.valid = 1'b1;
    r.rs1 = thread_register[thread];
    r.pfhit = chance(clk_random, 10);
    r.data = draw(clk_random);
    if (thread_step[thread] < int'(entry.operations)) begin
      r.pc = producer_pc[entry.producer] + 48'(4 * thread_step[thread] + 4);
      r.op = class_of_kind(entry.kind[thread_step[thread]]);
      r.imm = entry.imm[thread_step[thread]];
      r.rd = thread_target(thread);
      thread_register[thread] = r.rd;
      thread_step[thread]++;
      return r;
    end

    // end with the consumer load, whose value may feed the next chain
    r.pc = consumer_pc[entry.consumer];
    r.op = C_LOAD;
    r.imm = entry.consumer_imm;
    r.rd = 5'd0;
    if (!chance(clk_random, 5)) r.rd = thread_target(thread);
    r.pfhit = chance(clk_random, 25);
    consumer_loads++;
    thread_active[thread] = 1'b0;
    follow = below(clk_random, CORRELATIONS);
    index = recent_of(int'(correlation[follow].producer));
    r.data = line_word(1'b1);
    if (chance(clk_random, 40) && r.rd != 5'd0 && index >= 0) begin
      r.data = recent_line[index][64 * correlation[follow].offset +: 64];
      thread_active[thread] = 1'b1;
      thread_correlation[thread] = follow;
      thread_step[thread] = 0;
      thread_register[thread] = r.rd;
      producer_loads++;
    end
    return r;
  endfunction

  // fill one retire slot
  function automatic retire_t retire_slot();
    retire_t r;
    int thread;
    r = background_op();
    if (!chance(clk_random, retire_percent)) begin
      r.valid = 1'b0;
      return r;
    end
    if (chance(clk_random, thread_percent)) begin
      thread = below(clk_random, THREADS);
      if (thread_active[thread]) return thread_op(thread);
      if (start_thread(thread, r)) return r;
    end
    return background_op();
  endfunction

  // allocate a miss
  function automatic void drive_miss();
    int mshr;
    int reuse;
    int pick;
    int producer;
    int consumer;
    int cold;
    mshr = below(clk_random, 64);
    reuse = below(clk_random, 100);
    pick = below(clk_random, 100);
    producer = below(clk_random, PRODUCERS);
    consumer = below(clk_random, CONSUMERS);
    cold = below(clk_random, COLD_PCS);
    if (reuse >= 5) begin
      for (int i = 0; i < 64 && mshr_pending[mshr]; i++) mshr = (mshr + 1) % 64;
    end
    miss_valid = 1'b1;
    miss_mshr = 6'(mshr);
    mshr_producer[mshr] = -1;
    miss_pc = cold_pc[cold];
    if (pick < 45) begin
      mshr_producer[mshr] = producer;
      miss_pc = producer_pc[producer];
    end
    if (pick >= 45 && pick < 75) miss_pc = consumer_pc[consumer];
    mshr_pending[mshr] = 1'b1;
    misses++;
  endfunction

  // start a fill
  function automatic void drive_fill();
    int mshr;
    logic [511:0] line;
    mshr = below(clk_random, 64);
    if (!chance(clk_random, 4)) begin
      for (int i = 0; i < 64 && !mshr_pending[mshr]; i++) mshr = (mshr + 1) % 64;
      if (!mshr_pending[mshr]) return;
    end
    fill_valid = 1'b1;
    fill_mshr = 6'(mshr);
    line = new_line(mshr_pending[mshr] && mshr_producer[mshr] >= 0);
    beat_due[1] = 1'b1;
    beat_line[1] = line;
    if (mshr_pending[mshr]) begin
      recent_producer[recent_next] = mshr_producer[mshr];
      recent_line[recent_next] = line;
      recent_from[recent_next] = cycle + 6;
      recent_next = (recent_next + 1) % RECENT;
      if (mshr_producer[mshr] >= 0) producer_fills++;
    end
    mshr_pending[mshr] = 1'b0;
    fills++;
  endfunction

  // count requests and return credits
  // A request still on pf_valid in the cycle in which rst_n falls is dropped by the L2 with its credit.
  function automatic void drive_credit();
    pf_credit = 1'b0;
    if (rst_n !== 1'b1) begin
      pf_credit = chance(clk_random, 30);
      return;
    end
    if (c1_pf_valid === 1'b1) begin
      outstanding++;
      credit_due.push_back(cycle + longint'(between(clk_random, credit_low, credit_high)));
      if (outstanding > most_outstanding) most_outstanding = outstanding;
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle && outstanding > 0) begin
      void'(credit_due.pop_front());
      pf_credit = 1'b1;
      outstanding--;
      credits_returned++;
    end
  endfunction

  // assert and release the core reset
  function automatic void drive_core_reset();
    int length;
    int short_length;
    int long_length;
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) rst_n = 1'b1;
    end else if (below(clk_random, core_reset_odds) == 0 && !draining) begin
      length = below(clk_random, 3);
      short_length = between(clk_random, 2, 5);
      long_length = between(clk_random, 6, 40);
      rst_n = 1'b0;
      core_reset_left = long_length;
      if (length == 0) core_reset_left = 1;
      if (length == 1) core_reset_left = short_length;
      core_resets++;
    end
    if (rst_n !== 1'b1) core_reset_state();
  endfunction

  // drive one clk cycle at the falling edge
  task automatic drive_clk_cycle();
    retire_t slot0;
    retire_t slot1;

    // deliver the beat that is due
    fill_data = junk_line();
    if (beat_due[0]) fill_data = beat_line[0];
    beat_due[0] = beat_due[1];
    beat_line[0] = beat_line[1];
    beat_due[1] = 1'b0;

    drive_core_reset();
    drive_credit();

    if (--phase_left <= 0) next_phase();

    // put junk on the idle inputs
    miss_valid = 1'b0;
    miss_mshr = 6'(draw(clk_random));
    miss_pc = 48'(draw(clk_random));
    fill_valid = 1'b0;
    fill_mshr = 6'(draw(clk_random));

    slot0 = background_op();
    slot1 = background_op();
    slot0.valid = 1'b0;
    slot1.valid = 1'b0;
    if (!draining) begin
      if (chance(clk_random, miss_percent)) drive_miss();
      if (chance(clk_random, fill_percent)) drive_fill();
      slot0 = retire_slot();
      slot1 = retire_slot();
      retired += longint'(slot0.valid) + longint'(slot1.valid);
    end
    {ret0_valid, ret0_pc, ret0_op, ret0_rd, ret0_rs1, ret0_imm, ret0_data, ret0_pfhit} = slot0;
    {ret1_valid, ret1_pc, ret1_op, ret1_rd, ret1_rs1, ret1_imm, ret1_data, ret1_pfhit} = slot1;
  endtask

  // register port traffic
  logic [7:0]  access_address;
  logic [31:0] access_data;
  bit          access_write;
  bit          restore_ctrl;

  function automatic void pick_access();
    int pick;
    int kind;
    int level;
    int counter;
    logic [7:0] any_address;
    access_write = 1'b1;
    access_data = draw(reg_random);
    any_address = 8'(draw(reg_random));
    pick = below(reg_random, 100);
    kind = below(reg_random, 4);
    level = below(reg_random, 9);
    counter = below(reg_random, COUNTERS);
    access_address = any_address;

    // restore CTRL after a write that turned lookups or training off
    if (restore_ctrl && pick < 60) begin
      access_address = A_CTRL;
      access_data = 32'h3;
      restore_ctrl = 1'b0;
      return;
    end

    // read STATUS, configuration, a counter or any address, with junk in the byte offset
    if (pick < 45) begin
      access_write = 1'b0;
      if (kind == 0) access_address = A_STATUS;
      if (kind == 1) access_address = 8'(4 * (level % 7));
      if (kind == 2) access_address = A_FIRST_COUNT + 8'(4 * counter);
      access_address[1:0] = access_data[1:0];
      return;
    end

    // write a threshold or setting, mostly to values that change what the block does
    if (pick < 55) begin
      access_address = A_CONF_THRESH;
      access_data[1:0] = level < 6 ? 2'(level % 2) : 2'(level % 4);
    end else if (pick < 63) begin
      access_address = A_HOT_THRESH;
      access_data[6:0] = 7'(1 + level % 6);
    end else if (pick < 69) begin
      access_address = A_EPOCH;
      access_data[15:0] = kind == 0 ? 16'h0 : kind == 1 ? 16'(1 + level % 8) : 16'h40;
    end else if (pick < 75) begin
      access_address = A_FILTER_AGE;
      if (kind == 0) access_data[7:0] = 8'h0;
      if (kind == 1) access_data[7:0] = 8'(1 + level % 3);
      if (kind == 2) access_data[7:0] = 8'h10;
    end else if (pick < 81) begin
      access_address = A_LEARN_HOLD;
      if (kind == 0) access_data[7:0] = 8'(level);
      if (kind == 1) access_data[7:0] = 8'h80;
    end else if (pick < 86) begin
      access_address = A_CTRL;
      access_data[1:0] = level < 5 ? 2'h3 : 2'(level % 3);
      restore_ctrl = access_data[1:0] != 2'h3;
    end else if (pick < 91) begin
      access_address = A_STATUS;
    end else if (pick < 97) begin
      access_address = A_FIRST_COUNT + 8'(4 * counter);
    end
  endfunction

  // run the register port
  typedef enum int { PORT_IDLE, PORT_REQUEST, PORT_RELEASE } port_state_t;

  task automatic run_register_port();
    port_state_t state;
    int idle_left;
    int waited;
    int reset_left;
    state = PORT_IDLE;
    idle_left = 4;
    reset_left = 0;
    while (!(clk_done && state == PORT_IDLE && reset_left == 0)) begin
      @(negedge reg_clk);

      // hold or end a port reset
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          reg_rst_n = 1'b1;
          idle_left = 0;
          if (!chance(reg_random, 50)) idle_left = between(reg_random, 1, 20);
        end
        continue;
      end
      if (below(reg_random, port_reset_odds) == 0 && !clk_done) begin
        reg_rst_n = 1'b0;
        reset_left = between(reg_random, 1, 6);
        if (state != PORT_IDLE) reg_aborted++;
        state = PORT_IDLE;
        reg_req = 1'b0;
        port_resets++;
        continue;
      end

      case (state)
        PORT_IDLE: begin
          if (idle_left > 0) begin
            idle_left--;
          end else if (!clk_done && c1_reg_ack === 1'b0) begin
            pick_access();
            reg_req = 1'b1;
            reg_we = access_write;
            reg_addr = access_address;
            reg_wdata = access_data;
            if (access_write) reg_writes++;
            else reg_reads++;
            state = PORT_REQUEST;
            waited = 0;
          end
        end
        PORT_REQUEST: begin
          if (c1_reg_ack === 1'b1) begin
            reg_req = 1'b0;
            reg_we = 1'(draw(reg_random));
            reg_addr = 8'(draw(reg_random));
            reg_wdata = 32'(draw(reg_random));
            state = PORT_RELEASE;
            waited = 0;
          end else if (++waited > 400) begin
            $display("BENCH FAIL");
            $error("side by side: no acknowledge at cycle %0d for register %h", cycle, reg_addr);
            $finish;
          end
        end
        default: begin
          if (c1_reg_ack === 1'b0) begin
            state = PORT_IDLE;
            idle_left = 0;
            if (!chance(reg_random, 30)) idle_left = between(reg_random, 1, 40);
          end else if (++waited > 400) begin
            $display("BENCH FAIL");
            $error("side by side: acknowledge stays high at cycle %0d", cycle);
            $finish;
          end
        end
      endcase
    end
    read_counters();
    reg_done = 1'b1;
  endtask

  // read a register at the end
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge reg_clk);
    while (c1_reg_ack !== 1'b0) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    do @(negedge reg_clk); while (c1_reg_ack !== 1'b1);
    value = c1_reg_rdata;
    reg_req = 1'b0;
  endtask

  // print the counters
  task automatic read_counters();
    string names [COUNTERS];
    string text;
    logic [31:0] value;
    names = '{"FILLS", "FILLS_SKIPPED", "LOOKUP_HITS", "LANE_DROPS", "REQUESTS", "DUPLICATES", "QUEUE_OVFL",
              "TRAIN_EVENTS", "TRAIN_DROPS", "TRAIN_WRITES", "LEARN_SKIPS"};
    read_register(A_STATUS, value);
    text = $sformatf("STATUS %h", value);
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(A_FIRST_COUNT + 8'(4 * i), value);
      text = {text, $sformatf(", %s %0d", names[i], value)};
    end
    $display("side by side: registers at the end, counters since their last clear: %s", text);
  endtask

  // count cycles
  always @(posedge clk) cycle <= cycle + 1;

  // compare late in each cycle of both clocks
  initial begin
    forever begin
      @(posedge clk);
      #(0.75 * period_ns);
      compare_ports("clk");
      if (comparing && c1_pf_valid === 1'b1) requests++;
    end
  end

  initial begin
    forever begin
      @(posedge reg_clk);
      #7.5;
      compare_ports("reg_clk");
    end
  end

  // run
  initial begin
    period_ns = 1.0;
    seed = 1;
    cycles = 200000;
    min_requests = -1;
    core_reset_odds = 25000;
    port_reset_odds = 2500;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("min_requests=%d", min_requests));
    void'($value$plusargs("core_reset_odds=%d", core_reset_odds));
    void'($value$plusargs("port_reset_odds=%d", port_reset_odds));
    if (min_requests < 0) min_requests = cycles / 1000;
    clk_random = seeded(seed, 1);
    reg_random = seeded(seed, 2);

    // start both clocks
    // The reg_clk phase keeps its edges clear of the clk edges, so that no input changes at an edge of either.
    reg_phase_ns = 0.1 * period_ns + 0.01 * real'(below(reg_random, 30)) * period_ns;
    clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #5.0 reg_clk = ~reg_clk;
      end
    join_none

    {requests, misses, fills, producer_fills, retired, producer_loads, consumer_loads} = '0;
    {credits_returned, core_resets, port_resets, reg_reads, reg_writes, reg_aborted, most_outstanding} = '0;
    cycle = 0;
    comparing = 1'b0;
    draining = 1'b0;
    clk_done = 1'b0;
    reg_done = 1'b0;
    recent_next = 0;
    beat_due = '{1'b0, 1'b0};
    core_reset_left = 0;
    restore_ctrl = 1'b0;
    for (int i = 0; i < THREADS; i++) thread_next_register[i] = 0;
    make_program();
    core_reset_state();
    next_phase();

    // power up with both resets
    // Each reset falls from 1 before the first clock edge, because flops that start from random values take
    // their asynchronous clear from that edge alone. The core reset is held past the third clk edge after the
    // port reset.
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_reg_in = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pf_credit = 1'b0;
    {ret0_valid, ret1_valid, miss_valid, fill_valid} = '0;
    {ret0_pc, ret0_op, ret0_rd, ret0_rs1, ret0_imm, ret0_data, ret0_pfhit} = '0;
    {ret1_pc, ret1_op, ret1_rd, ret1_rs1, ret1_imm, ret1_data, ret1_pfhit} = '0;
    {miss_mshr, miss_pc, fill_mshr, fill_data} = '0;
    $display("side by side: seed %0d, %0d cycles, clk %0.3f ns, reg_clk phase %0.3f ns", seed, cycles, period_ns,
             reg_phase_ns);
    #(0.05 * period_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    comparing = 1'b1;
    $display("side by side: both resets released at cycle %0d, comparing from here", cycle);

    fork
      run_register_port();
    join_none

    // drive the core side, then drain
    while (cycle < cycles + 200) begin
      @(negedge clk);
      if (cycle >= cycles && !draining) begin
        draining = 1'b1;
        $display("side by side: stimulus ends at cycle %0d", cycle);
      end
      drive_clk_cycle();
      if (cycle % 50000 == 0) begin
        $display("side by side: cycle %0d, %0d requests, %0d fills, %0d core and %0d port resets", cycle, requests,
                 fills, core_resets, port_resets);
      end
    end
    clk_done = 1'b1;
    while (!reg_done) @(negedge clk);
    repeat (4) @(negedge clk);

    // summary
    $display("side by side: %0d cycles compared, from %0d retired operations (%0d producer and %0d consumer loads)",
             cycle, retired, producer_loads, consumer_loads);
    $display("side by side: %0d misses, %0d fills (%0d of producers), %0d requests issued, %0d credits returned",
             misses, fills, producer_fills, requests, credits_returned);
    $display("side by side: at most %0d requests outstanding, %0d register reads and %0d writes (%0d dropped)",
             most_outstanding, reg_reads, reg_writes, reg_aborted);
    $display("side by side: %0d core resets, %0d port resets", core_resets, port_resets);
    if (requests < min_requests) begin
      $display("BENCH FAIL");
      $error("side by side: only %0d requests issued, fewer than %0d", requests, min_requests);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    real limit_ns;
    #1;
    limit_ns = (real'(cycles) + 20000.0) * period_ns * 2.0;
    #(limit_ns);
    $display("BENCH FAIL");
    $error("side by side: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
