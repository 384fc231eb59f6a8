// Scan shift bench

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int MAX_LENGTH = 4096;
  localparam int CYCLES = MAX_LENGTH + 2 * PATTERN_BITS;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         scan_reg_in = 1'b0;
  wire  [7:0]   scan_out;
  wire          scan_reg_out;
  wire  [CHAINS-1:0] outputs = {scan_reg_out, scan_out};

  bit   [CHAINS-1:0] driven [CYCLES];
  bit   [CHAINS-1:0] pattern [2 * PATTERN_BITS];
  int   errors [CHAINS];
  int   first_error [CHAINS];
  int   longest;

  cianjur_pf dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (1'b1),
    .reg_rst_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_reg_in (scan_reg_in),
    .scan_reg_out(scan_reg_out),
    .ret0_valid  (1'b0),
    .ret0_pc     ('0),
    .ret0_op     ('0),
    .ret0_rd     ('0),
    .ret0_rs1    ('0),
    .ret0_imm    ('0),
    .ret0_data   ('0),
    .ret0_pfhit  (1'b0),
    .ret1_valid  (1'b0),
    .ret1_pc     ('0),
    .ret1_op     ('0),
    .ret1_rd     ('0),
    .ret1_rs1    ('0),
    .ret1_imm    ('0),
    .ret1_data   ('0),
    .ret1_pfhit  (1'b0),
    .miss_valid  (1'b0),
    .miss_mshr   ('0),
    .miss_pc     ('0),
    .fill_valid  (1'b0),
    .fill_mshr   ('0),
    .fill_data   ('0),
    .pf_valid    (),
    .pf_vline    (),
    .pf_credit   (1'b0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   ()
  );

  initial begin
    // Form a random pattern followed by its complement
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    if (longest > MAX_LENGTH) begin
      $display("shift: a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      pattern[bit_index] = CHAINS'($urandom);
      pattern[PATTERN_BITS + bit_index] = ~pattern[bit_index];
    end

    // Shift the pattern in behind the chains' old contents and compare what leaves
    for (int cycle = 0; cycle < longest + 2 * PATTERN_BITS; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < 2 * PATTERN_BITS) begin
          if (outputs[chain] !== (driven[cycle - LENGTH[chain]][chain] ^ PARITY[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle - LENGTH[chain];
            end
            errors[chain]++;
          end
        end
      end
      driven[cycle] = cycle < 2 * PATTERN_BITS ? pattern[cycle] : CHAINS'($urandom);
      {scan_reg_in, scan_in} = driven[cycle];
      #4;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("shift: chain %0d passed, %0d bits out after %0d cycles", chain, 2 * PATTERN_BITS,
                 LENGTH[chain]);
      end else begin
        $display("shift: chain %0d failed, %0d of %0d bits wrong, first at bit %0d", chain, errors[chain],
                 2 * PATTERN_BITS, first_error[chain]);
      end
    end
    if (errors.sum() == 0) begin
      $display("shift: every chain passed");
    end
    $finish;
  end

endmodule
