// Cianjur-PF testbench package

package cianjur_pf_tb_pkg;

  // retire operation classes
  localparam bit [2:0] C_NONE   = 3'd0;
  localparam bit [2:0] C_LOAD   = 3'd1;
  localparam bit [2:0] C_ADDI   = 3'd2;
  localparam bit [2:0] C_SH1ADD = 3'd3;
  localparam bit [2:0] C_SH2ADD = 3'd4;
  localparam bit [2:0] C_SH3ADD = 3'd5;
  localparam bit [2:0] C_ANDI   = 3'd6;
  localparam bit [2:0] C_OTHER  = 3'd7;

  // chain operation kinds
  localparam bit [2:0] K_NONE = 3'd0;
  localparam bit [2:0] K_ADD  = 3'd1;
  localparam bit [2:0] K_SH1  = 3'd2;
  localparam bit [2:0] K_SH2  = 3'd3;
  localparam bit [2:0] K_SH3  = 3'd4;
  localparam bit [2:0] K_AND  = 3'd5;

  // register map
  localparam bit [7:0] A_CTRL   = 8'h00;
  localparam bit [7:0] A_CONF   = 8'h04;
  localparam bit [7:0] A_HOT    = 8'h08;
  localparam bit [7:0] A_EPOCH  = 8'h0C;
  localparam bit [7:0] A_STATUS = 8'h10;
  localparam bit [7:0] A_AGE    = 8'h14;
  localparam bit [7:0] A_HOLD   = 8'h18;

  // counters, one word each from 0x20
  localparam int N_COUNTERS = 11;
  localparam int FILLS   = 0;
  localparam int SKIPPED = 1;
  localparam int HITS    = 2;
  localparam int LDROPS  = 3;
  localparam int REQS    = 4;
  localparam int DUPS    = 5;
  localparam int QOVFL   = 6;
  localparam int TEVENTS = 7;
  localparam int TDROPS  = 8;
  localparam int TWRITES = 9;
  localparam int LSKIPS  = 10;

  function automatic bit [7:0] counter_addr(int index);
    return 8'h20 + 8'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      FILLS:   return "FILLS";
      SKIPPED: return "FILLS_SKIPPED";
      HITS:    return "LOOKUP_HITS";
      LDROPS:  return "LANE_DROPS";
      REQS:    return "REQUESTS";
      DUPS:    return "DUPLICATES";
      QOVFL:   return "QUEUE_OVFL";
      TEVENTS: return "TRAIN_EVENTS";
      TDROPS:  return "TRAIN_DROPS";
      TWRITES: return "TRAIN_WRITES";
      default: return "LEARN_SKIPS";
    endcase
  endfunction

  typedef struct packed {
    bit        valid;
    bit [47:0] pc;
    bit [2:0]  op;
    bit [4:0]  rd;
    bit [4:0]  rs1;
    bit [11:0] imm;
    bit [63:0] data;
    bit        pfhit;
  } retire_t;

  typedef struct packed {
    bit [2:0]  kind;
    bit [11:0] imm;
  } op_t;

  typedef struct packed {
    bit [15:0] key;
    bit [4:0]  ctag;
    bit [2:0]  offset;
    op_t       op0;
    op_t       op1;
    op_t       op2;
  } event_t;

  typedef struct packed {
    bit [8:0]  ptag;
    bit [4:0]  ctag;
    bit [2:0]  offset;
    op_t       op0;
    op_t       op1;
    op_t       op2;
    bit [1:0]  conf;
  } entry_t;

  // one line address in the request queue
  typedef struct packed {
    bit [41:0] line;
    longint    written;
    longint    beat;
    int        fill;
    int        position;
    bit        waited;
  } queued_t;

  // lane results of one fill, due at the queue
  typedef struct packed {
    longint    edge_number;
    bit [41:0] line;
    longint    beat;
    int        fill;
    int        position;
  } arrival_t;

  // a fill between its MSHR number and its beat
  typedef struct packed {
    longint     cycle;
    bit [511:0] data;
    bit         pending;
    bit         sure;
    bit [15:0]  key;
    int         fill;
  } beat_t;

  // one chain to train: register operations, then the consumer's add
  typedef struct packed {
    bit [2:0]  offset;
    op_t       first;
    op_t       second;
    bit [47:0] consumer;
    bit [11:0] imm;
  } chain_t;

  typedef struct packed {
    bit [47:0]  pc;
    int         mshr;
    bit [511:0] line;
  } producer_t;

  function automatic bit [15:0] pc_hash(bit [47:0] pc);
    return pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]};
  endfunction

  function automatic bit [4:0] ctag_of_hash(bit [15:0] h);
    return h[4:0] ^ h[9:5] ^ h[14:10];
  endfunction

  function automatic bit [4:0] ctag_of(bit [47:0] pc);
    return ctag_of_hash(pc_hash(pc));
  endfunction

  function automatic bit [15:0] fold(bit [63:0] w);
    return w[15:0] ^ w[31:16] ^ w[47:32] ^ w[63:48];
  endfunction

  function automatic bit [47:0] sext(bit [11:0] imm);
    return {{36{imm[11]}}, imm};
  endfunction

  function automatic bit kind_valid(bit [2:0] kind);
    return kind >= K_ADD && kind <= K_AND;
  endfunction

  // build a PC whose hash is h, with salt in the upper bits
  function automatic bit [47:0] pc_with_hash(bit [15:0] h, bit [29:0] salt);
    bit [13:0] top = salt[29:16];
    bit [15:0] mid = salt[15:0];
    return {top, mid, h ^ mid ^ {2'b00, top}, 2'b00};
  endfunction

  function automatic bit [63:0] word_of(bit [511:0] line, int index);
    return line[64 * index +: 64];
  endfunction

  function automatic bit [2:0] kind_of_class(bit [2:0] op);
    case (op)
      C_ADDI:   return K_ADD;
      C_SH1ADD: return K_SH1;
      C_SH2ADD: return K_SH2;
      C_SH3ADD: return K_SH3;
      C_ANDI:   return K_AND;
      default:  return K_NONE;
    endcase
  endfunction

  // evaluate a chain on a producer word and give the line address
  function automatic bit [41:0] chain_line(bit [63:0] w, op_t op0, op_t op1, op_t op2);
    op_t ops [3];
    bit [47:0] v;
    bit stop;
    ops[0] = op0;
    ops[1] = op1;
    ops[2] = op2;
    v = w[47:0];
    stop = 0;
    for (int i = 0; i < 3; i++) begin
      if (!stop) begin
        case (ops[i].kind)
          K_ADD:   v = v + sext(ops[i].imm);
          K_SH1:   v = (v << 1) + sext(ops[i].imm);
          K_SH2:   v = (v << 2) + sext(ops[i].imm);
          K_SH3:   v = (v << 3) + sext(ops[i].imm);
          K_AND:   v = v & sext(ops[i].imm);
          default: stop = 1;
        endcase
      end
    end
    return v[47:6];
  endfunction

  function automatic bit [2:0] class_of_kind(bit [2:0] kind);
    case (kind)
      K_ADD:   return C_ADDI;
      K_SH1:   return C_SH1ADD;
      K_SH2:   return C_SH2ADD;
      K_SH3:   return C_SH3ADD;
      K_AND:   return C_ANDI;
      default: return C_OTHER;
    endcase
  endfunction

  function automatic op_t operation(bit [2:0] kind, bit [11:0] imm);
    op_t o;
    o.kind = kind;
    o.imm = imm;
    return o;
  endfunction

  // training event that a chain gives for a producer key
  function automatic event_t event_of(bit [15:0] key, chain_t c);
    op_t ops [3];
    int n;
    event_t ev;
    n = 0;
    ops[0] = '0;
    ops[1] = '0;
    ops[2] = '0;
    if (c.first.kind != K_NONE) begin
      ops[n] = c.first;
      n++;
    end
    if (c.second.kind != K_NONE) begin
      ops[n] = c.second;
      n++;
    end
    ops[n] = operation(K_ADD, c.imm);
    ev.key = key;
    ev.ctag = ctag_of(c.consumer);
    ev.offset = c.offset;
    ev.op0 = ops[0];
    ev.op1 = ops[1];
    ev.op2 = ops[2];
    return ev;
  endfunction

  function automatic bit [41:0] event_line(event_t ev, bit [511:0] line);
    return chain_line(word_of(line, int'(ev.offset)), ev.op0, ev.op1, ev.op2);
  endfunction

  // an entry's identity is its producer tag, consumer tag and word offset
  function automatic bit same_owner(entry_t e, event_t ev);
    return kind_valid(e.op0.kind) && e.ptag == ev.key[15:7] && e.ctag == ev.ctag && e.offset == ev.offset;
  endfunction

  function automatic bit same_chain(entry_t e, event_t ev);
    return e.op0 == ev.op0 && e.op1 == ev.op1 && e.op2 == ev.op2;
  endfunction

  function automatic entry_t entry_of(event_t ev, bit [1:0] conf);
    entry_t e;
    e.ptag = ev.key[15:7];
    e.ctag = ev.ctag;
    e.offset = ev.offset;
    e.op0 = ev.op0;
    e.op1 = ev.op1;
    e.op2 = ev.op2;
    e.conf = conf;
    return e;
  endfunction

  // stimulus record fields of the case files
  function automatic retire_t record_slot(bit [1023:0] r, int base);
    retire_t s;
    s.valid = r[base];
    s.pc    = r[base + 1 +: 48];
    s.op    = r[base + 49 +: 3];
    s.rd    = r[base + 52 +: 5];
    s.rs1   = r[base + 57 +: 5];
    s.imm   = r[base + 62 +: 12];
    s.data  = r[base + 74 +: 64];
    s.pfhit = r[base + 138];
    return s;
  endfunction

  // random data, kept out of line so that each call site stays small
  class random_data;
    static function bit [63:0] word();
      return {$urandom, $urandom};
    endfunction

    static function bit [511:0] line();
      bit [511:0] value;
      for (int k = 0; k < 16; k++) begin
        value[32 * k +: 32] = $urandom;
      end
      return value;
    endfunction

    // line whose eight words have distinct nonzero folds, so the learner picks the intended word
    static function bit [511:0] learnable_line();
      bit [511:0] value;
      bit clash;
      do begin
        value = line();
        clash = 1'b0;
        for (int a = 0; a < 8; a++) begin
          if (fold(word_of(value, a)) == 16'h0) clash = 1'b1;
          for (int b = 0; b < a; b++) begin
            if (fold(word_of(value, a)) == fold(word_of(value, b))) clash = 1'b1;
          end
        end
      end while (clash);
      return value;
    endfunction
  endclass

endpackage
