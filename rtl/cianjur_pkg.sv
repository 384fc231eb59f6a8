// Cianjur-PF shared types

package cianjur_pkg;

  // retire operation classes
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_LOAD   = 3'd1;
  localparam logic [2:0] OP_ADDI   = 3'd2;
  localparam logic [2:0] OP_SH1ADD = 3'd3;
  localparam logic [2:0] OP_SH2ADD = 3'd4;
  localparam logic [2:0] OP_SH3ADD = 3'd5;
  localparam logic [2:0] OP_ANDI   = 3'd6;
  localparam logic [2:0] OP_OTHER  = 3'd7;

  // chain operation kinds
  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_ADD    = 3'd1;
  localparam logic [2:0] KIND_SH1ADD = 3'd2;
  localparam logic [2:0] KIND_SH2ADD = 3'd3;
  localparam logic [2:0] KIND_SH3ADD = 3'd4;
  localparam logic [2:0] KIND_AND    = 3'd5;

  typedef struct packed {
    logic [2:0]  kind;
    logic [11:0] imm;
  } chain_op_t;

  // one correlation SRAM word
  typedef struct packed {
    logic [8:0]      ptag;
    logic [4:0]      ctag;
    logic [2:0]      offset;
    chain_op_t       op0;
    chain_op_t       op1;
    chain_op_t       op2;
    logic [1:0]      conf;
  } corr_entry_t;

  typedef struct packed {
    logic [15:0]     key;
    logic [4:0]      ctag;
    logic [2:0]      offset;
    chain_op_t       op0;
    chain_op_t       op1;
    chain_op_t       op2;
  } train_event_t;

  typedef struct packed {
    logic        pf_en;
    logic        train_en;
    logic [1:0]  conf_thresh;
    logic [6:0]  hot_thresh;
    logic [15:0] epoch;
    logic [7:0]  filter_age;
    logic [7:0]  learn_hold;
  } pf_config_t;

  function automatic logic [15:0] pc_hash(input logic [47:0] pc);
    return pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]};
  endfunction

  function automatic logic [4:0] consumer_tag(input logic [15:0] h);
    return h[4:0] ^ h[9:5] ^ h[14:10];
  endfunction

  function automatic logic [15:0] word_fold(input logic [63:0] w);
    return w[15:0] ^ w[31:16] ^ w[47:32] ^ w[63:48];
  endfunction

  function automatic logic kind_valid(input logic [2:0] kind);
    return (kind >= KIND_ADD) && (kind <= KIND_AND);
  endfunction

endpackage
