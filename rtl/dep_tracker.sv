// Dependency tracker

module dep_tracker
  import cianjur_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             train_en,

  // retired operations with their lookups
  input  logic [1:0][2:0]  rt_op,
  input  logic [1:0][4:0]  rt_rd,
  input  logic [1:0][4:0]  rt_rs1,
  input  logic [1:0][11:0] rt_imm,
  input  logic [1:0][4:0]  rt_ctag,
  input  logic [1:0]       rt_hot,
  input  logic [1:0]       rt_learned,
  input  logic [1:0][15:0] rt_key,
  input  logic [1:0][2:0]  rt_offset,

  // training queue head
  output logic             tq_valid,
  output train_event_t     tq_event,
  input  logic             tq_pop,

  // counter events
  output logic [1:0]       ev_train_events,
  output logic [1:0]       ev_train_drops
);

  // Operations after the count hold kind none and a zero immediate, so the count is not stored.
  typedef struct packed {
    logic        valid;
    logic [15:0] key;
    logic [2:0]  offset;
    chain_op_t   op0;
    chain_op_t   op1;
  } chain_record_t;

  localparam int QUEUE_DEPTH = 4;

  chain_record_t [31:1]  record;
  chain_record_t [1:0]   read_record;
  chain_record_t [1:0]   source;
  chain_record_t         result0;
  chain_record_t         result1;
  chain_record_t [31:1]  write_data;
  logic [1:0][31:1]      read_select;
  logic [1:0][31:1]      write_select;
  logic [31:1]           write_enable;
  logic [1:0]            writes;
  logic                  bypass;

  train_event_t [1:0]             event_data;
  logic [1:0]                     event_valid;
  train_event_t [QUEUE_DEPTH-1:0] entry;
  train_event_t [QUEUE_DEPTH-1:0] entry_data;
  logic [QUEUE_DEPTH-1:0]         entry_enable;
  logic [2:0]                     queue_count;
  logic [2:0]                     kept_count;
  logic [1:0]                     accept;
  logic [1:0]                     drop;

  // Map a class to its chain operation kind
  function automatic logic [2:0] chain_kind(input logic [2:0] op);
    case (op)
      OP_ADDI:   return KIND_ADD;
      OP_SH1ADD: return KIND_SH1ADD;
      OP_SH2ADD: return KIND_SH2ADD;
      OP_SH3ADD: return KIND_SH3ADD;
      OP_ANDI:   return KIND_AND;
      default:   return KIND_NONE;
    endcase
  endfunction

  // Form the new record of rd from the record of rs1
  function automatic chain_record_t chain_update(
    input chain_record_t rs1_record,
    input logic [2:0]    op,
    input logic [11:0]   imm,
    input logic          learned,
    input logic [15:0]   key,
    input logic [2:0]    offset
  );
    chain_record_t updated;
    chain_op_t     appended;
    appended.kind = chain_kind(op);
    appended.imm = imm;
    updated = rs1_record;
    case (op)
      OP_LOAD: begin
        updated.valid = learned;
        updated.key = key;
        updated.offset = offset;
        updated.op0 = '0;
        updated.op1 = '0;
      end
      OP_ADDI, OP_SH1ADD, OP_SH2ADD, OP_SH3ADD, OP_ANDI: begin
        if (rs1_record.op0.kind == KIND_NONE) begin
          updated.op0 = appended;
        end else if (rs1_record.op1.kind == KIND_NONE) begin
          updated.op1 = appended;
        end else begin
          updated.valid = 1'b0;
        end
      end
      default: begin
        updated.valid = 1'b0;
      end
    endcase
    return updated;
  endfunction

  // Close a chain with the consumer's own immediate
  function automatic train_event_t close_chain(
    input logic [15:0] key,
    input logic [2:0]  offset,
    input chain_op_t   op0,
    input chain_op_t   op1,
    input logic [11:0] imm,
    input logic [4:0]  ctag
  );
    train_event_t formed;
    chain_op_t    consumer;
    consumer.kind = KIND_ADD;
    consumer.imm = imm;
    formed.key = key;
    formed.ctag = ctag;
    formed.offset = offset;
    formed.op0 = op0;
    formed.op1 = op1;
    formed.op2 = '0;
    if (op0.kind == KIND_NONE) begin
      formed.op0 = consumer;
    end else if (op1.kind == KIND_NONE) begin
      formed.op1 = consumer;
    end else begin
      formed.op2 = consumer;
    end
    return formed;
  endfunction

  // Decode register selects. Register x0 has no record, so it reads as invalid and is never written.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      writes[slot] = rt_op[slot] != OP_NONE && rt_rd[slot] != 5'd0;
      for (int index = 1; index < 32; index++) begin
        read_select[slot][index] = rt_rs1[slot] == 5'(index);
        write_select[slot][index] = writes[slot] && rt_rd[slot] == 5'(index);
      end
    end
  end

  assign bypass = writes[0] && rt_rs1[1] == rt_rd[0];

  // Read rs1 records
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      read_record[slot] = '0;
      for (int index = 1; index < 32; index++) begin
        if (read_select[slot][index]) begin
          read_record[slot] = read_record[slot] | record[index];
        end
      end
    end
  end

  // Update slot 0, then slot 1 through the bypass
  assign result0 = chain_update(read_record[0], rt_op[0], rt_imm[0], rt_learned[0], rt_key[0], rt_offset[0]);
  assign source[0] = read_record[0];
  assign source[1] = bypass ? result0 : read_record[1];
  assign result1 = chain_update(source[1], rt_op[1], rt_imm[1], rt_learned[1], rt_key[1], rt_offset[1]);

  // Write back, slot 1 last
  always_comb begin
    for (int index = 1; index < 32; index++) begin
      write_enable[index] = write_select[0][index] || write_select[1][index];
      write_data[index] = write_select[1][index] ? result1 : result0;
    end
  end

  // Store records x1 to x31, each behind its own clock gate
  for (genvar index = 1; index < 32; index++) begin : g_record
    logic        record_clk;
    logic        stored_valid;
    logic [15:0] stored_key;
    logic [2:0]  stored_offset;
    chain_op_t   stored_op0;
    chain_op_t   stored_op1;

    clock_gate u_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (write_enable[index]),
      .test_en(test_en),
      .gclk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= write_data[index].valid;
      end
    end

    always_ff @(posedge record_clk) begin
      stored_key <= write_data[index].key;
      stored_offset <= write_data[index].offset;
      stored_op0 <= write_data[index].op0;
      stored_op1 <= write_data[index].op1;
    end

    assign record[index] = '{valid: stored_valid, key: stored_key, offset: stored_offset,
                             op0: stored_op0, op1: stored_op1};
  end

  // Form training events from hot loads
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      event_valid[slot] = train_en && rt_op[slot] == OP_LOAD && rt_hot[slot] && source[slot].valid;
      event_data[slot] = close_chain(source[slot].key, source[slot].offset, source[slot].op0, source[slot].op1,
                                     rt_imm[slot], rt_ctag[slot]);
    end
  end

  // Accept slot 0 first. Free entries are counted before this edge's pop, which arrives late in the cycle.
  assign accept[0] = event_valid[0] && queue_count < 3'(QUEUE_DEPTH);
  assign accept[1] = event_valid[1] && queue_count + {2'b00, accept[0]} < 3'(QUEUE_DEPTH);
  assign drop = event_valid & ~accept;
  assign kept_count = queue_count - {2'b00, tq_pop};

  // Shift the queue on a pop and append behind the kept entries
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      entry_enable[index] = tq_pop;
      if (index < QUEUE_DEPTH - 1) begin
        entry_data[index] = entry[index + 1];
      end else begin
        entry_data[index] = entry[index];
      end
      if (accept[0] && kept_count == 3'(index)) begin
        entry_enable[index] = 1'b1;
        entry_data[index] = event_data[0];
      end else if (accept[1] && kept_count + {2'b00, accept[0]} == 3'(index)) begin
        entry_enable[index] = 1'b1;
        entry_data[index] = event_data[1];
      end
    end
  end

  // Store queue entries, the head in entry 0
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic         entry_clk;
    train_event_t stored;

    clock_gate u_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (entry_enable[index]),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_data[index];
    end

    assign entry[index] = stored;
  end

  // Track the occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= kept_count + {2'b00, accept[0]} + {2'b00, accept[1]};
    end
  end

  assign tq_valid = queue_count != 3'd0;
  assign tq_event = entry[0];

  // Count accepted and dropped events
  assign ev_train_events = {1'b0, accept[0]} + {1'b0, accept[1]};
  assign ev_train_drops = {1'b0, drop[0]} + {1'b0, drop[1]};

  // Check the queue handshake
  assert property (@(posedge clk) disable iff (!rst_n) tq_pop |-> tq_valid);
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'(QUEUE_DEPTH));

endmodule
