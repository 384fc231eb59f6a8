// Retire stage

module retire_stage
  import cianjur_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // retire slots
  input  logic             ret0_valid,
  input  logic [47:0]      ret0_pc,
  input  logic [2:0]       ret0_op,
  input  logic [4:0]       ret0_rd,
  input  logic [4:0]       ret0_rs1,
  input  logic [11:0]      ret0_imm,
  input  logic [63:0]      ret0_data,
  input  logic             ret0_pfhit,
  input  logic             ret1_valid,
  input  logic [47:0]      ret1_pc,
  input  logic [2:0]       ret1_op,
  input  logic [4:0]       ret1_rd,
  input  logic [4:0]       ret1_rs1,
  input  logic [11:0]      ret1_imm,
  input  logic [63:0]      ret1_data,
  input  logic             ret1_pfhit,

  // sampler and learner lookups
  output logic [1:0][15:0] lookup_hash,
  output logic [1:0][15:0] lookup_fold,
  output logic [1:0]       lookup_pfhit,
  input  logic [1:0]       hot,
  input  logic [1:0]       learn_match,
  input  logic [1:0][15:0] learn_key,
  input  logic [1:0][2:0]  learn_offset,

  // tracker inputs
  output logic [1:0][2:0]  rt_op,
  output logic [1:0][4:0]  rt_rd,
  output logic [1:0][4:0]  rt_rs1,
  output logic [1:0][11:0] rt_imm,
  output logic [1:0][4:0]  rt_ctag,
  output logic [1:0]       rt_hot,
  output logic [1:0]       rt_learned,
  output logic [1:0][15:0] rt_key,
  output logic [1:0][2:0]  rt_offset
);

  logic [1:0]       port_valid;
  logic [1:0][47:0] port_pc;
  logic [1:0][2:0]  port_op;
  logic [1:0][4:0]  port_rd;
  logic [1:0][4:0]  port_rs1;
  logic [1:0][11:0] port_imm;
  logic [1:0][63:0] port_data;
  logic [1:0]       port_pfhit;

  logic [1:0][2:0]  lookup_op;
  logic [1:0][4:0]  lookup_rd;
  logic [1:0][4:0]  lookup_rs1;
  logic [1:0][11:0] lookup_imm;
  logic [1:0]       lookup_load;

  assign port_valid = {ret1_valid, ret0_valid};
  assign port_pc = {ret1_pc, ret0_pc};
  assign port_op = {ret1_op, ret0_op};
  assign port_rd = {ret1_rd, ret0_rd};
  assign port_rs1 = {ret1_rs1, ret0_rs1};
  assign port_imm = {ret1_imm, ret0_imm};
  assign port_data = {ret1_data, ret0_data};
  assign port_pfhit = {ret1_pfhit, ret0_pfhit};

  // Register both slots, an idle slot as class none
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n) begin
        lookup_op[slot] <= OP_NONE;
        lookup_pfhit[slot] <= 1'b0;
      end else begin
        lookup_op[slot] <= port_valid[slot] ? port_op[slot] : OP_NONE;
        lookup_pfhit[slot] <= port_valid[slot] && port_op[slot] == OP_LOAD && port_pfhit[slot];
      end
    end
  end

  // Hash the PC and fold the result before the register
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      lookup_rd[slot] <= port_rd[slot];
      lookup_rs1[slot] <= port_rs1[slot];
      lookup_imm[slot] <= port_imm[slot];
      lookup_hash[slot] <= pc_hash(port_pc[slot]);
      lookup_fold[slot] <= word_fold(port_data[slot]);
    end
  end

  // Take lookup results for loads only
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      lookup_load[slot] = lookup_op[slot] == OP_LOAD;
    end
  end

  // Register the lookup results for the tracker
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n) begin
        rt_op[slot] <= OP_NONE;
        rt_hot[slot] <= 1'b0;
        rt_learned[slot] <= 1'b0;
      end else begin
        rt_op[slot] <= lookup_op[slot];
        rt_hot[slot] <= lookup_load[slot] && hot[slot];
        rt_learned[slot] <= lookup_load[slot] && learn_match[slot];
      end
    end
  end

  // Carry the operands, consumer tag and producer key
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      rt_rd[slot] <= lookup_rd[slot];
      rt_rs1[slot] <= lookup_rs1[slot];
      rt_imm[slot] <= lookup_imm[slot];
      rt_ctag[slot] <= consumer_tag(lookup_hash[slot]);
      rt_key[slot] <= learn_key[slot];
      rt_offset[slot] <= learn_offset[slot];
    end
  end

endmodule
