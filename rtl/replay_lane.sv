// Replay lane

module replay_lane
  import cianjur_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] in_word,
  input  chain_op_t   in_op0,
  input  chain_op_t   in_op1,
  input  chain_op_t   in_op2,
  output logic        out_valid,
  output logic [41:0] out_vline
);

  // Compute one chain operation
  function automatic logic [47:0] apply_op(input logic [47:0] value, input chain_op_t op, input logic live);
    logic [47:0] immediate;
    logic [47:0] shifted;
    logic [47:0] result;
    immediate = {{36{op.imm[11]}}, op.imm};
    case (op.kind)
      KIND_SH1ADD: shifted = {value[46:0], 1'b0};
      KIND_SH2ADD: shifted = {value[45:0], 2'b00};
      KIND_SH3ADD: shifted = {value[44:0], 3'b000};
      default:     shifted = value;
    endcase
    if (!live) begin
      result = value;
    end else if (op.kind == KIND_AND) begin
      result = value & immediate;
    end else begin
      result = shifted + immediate;
    end
    return result;
  endfunction

  logic        input_valid;
  logic [47:0] input_word;
  chain_op_t   input_op0;
  chain_op_t   input_op1;
  chain_op_t   input_op2;

  logic        first_valid;
  logic        first_live;
  logic [47:0] first_value;
  chain_op_t   first_op1;
  chain_op_t   first_op2;

  logic        second_valid;
  logic        second_live;
  logic [47:0] second_value;
  chain_op_t   second_op2;

  logic        live0;
  logic        live1;
  logic        live2;
  logic [41:0] third_line;
  logic [5:0]  third_offset_unused;

  // Register the lane input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= in_word;
    input_op0 <= in_op0;
    input_op1 <= in_op1;
    input_op2 <= in_op2;
  end

  // Apply operation 0
  assign live0 = kind_valid(input_op0.kind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_live <= live0;
    first_value <= apply_op(input_word, input_op0, live0);
    first_op1 <= input_op1;
    first_op2 <= input_op2;
  end

  // Apply operation 1 unless the chain has ended
  assign live1 = first_live & kind_valid(first_op1.kind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_live <= live1;
    second_value <= apply_op(first_value, first_op1, live1);
    second_op2 <= first_op2;
  end

  // Apply operation 2 and keep the line address
  assign live2 = second_live & kind_valid(second_op2.kind);
  assign {third_line, third_offset_unused} = apply_op(second_value, second_op2, live2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_vline <= third_line;
  end

endmodule
