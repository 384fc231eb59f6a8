// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real REG_CLK_PERIOD = 10.0;
  localparam int TRAFFIC_CYCLES = 1500;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Core clock at 1.111 ns, or at the period that +clk_period_ns gives
  real clk_period = 1.111;

  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Inputs
  logic         ret0_valid = 1'b0;
  logic [47:0]  ret0_pc = '0;
  logic [2:0]   ret0_op = '0;
  logic [4:0]   ret0_rd = '0;
  logic [4:0]   ret0_rs1 = '0;
  logic [11:0]  ret0_imm = '0;
  logic [63:0]  ret0_data = '0;
  logic         ret0_pfhit = 1'b0;
  logic         ret1_valid = 1'b0;
  logic [47:0]  ret1_pc = '0;
  logic [2:0]   ret1_op = '0;
  logic [4:0]   ret1_rd = '0;
  logic [4:0]   ret1_rs1 = '0;
  logic [11:0]  ret1_imm = '0;
  logic [63:0]  ret1_data = '0;
  logic         ret1_pfhit = 1'b0;
  logic         miss_valid = 1'b0;
  logic [5:0]   miss_mshr = '0;
  logic [47:0]  miss_pc = '0;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_mshr = '0;
  logic [511:0] fill_data = '0;
  logic         pf_credit = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         scan_reg_in = 1'b0;

  // Outputs
  wire          pf_valid;
  wire  [41:0]  pf_vline;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;
  wire          scan_reg_out;

  cianjur_pf dut (.*);

  // Retire and miss traffic from a small set of load PCs, so that some grow hot
  function automatic logic [47:0] load_pc();
    return 48'h4000_0000 + 48'($urandom_range(0, 15)) * 48'h40;
  endfunction

  bit random_traffic = 1'b0;
  int outstanding = 0;

  always @(negedge clk) begin
    if (random_traffic) begin
      ret0_valid <= $urandom_range(0, 3) != 0;
      ret0_pc <= load_pc();
      ret0_op <= 3'($urandom);
      ret0_rd <= 5'($urandom);
      ret0_rs1 <= 5'($urandom);
      ret0_imm <= 12'($urandom);
      ret0_data <= {$urandom, $urandom};
      ret0_pfhit <= $urandom_range(0, 7) == 0;
      ret1_valid <= $urandom_range(0, 3) != 0;
      ret1_pc <= load_pc();
      ret1_op <= 3'($urandom);
      ret1_rd <= 5'($urandom);
      ret1_rs1 <= 5'($urandom);
      ret1_imm <= 12'($urandom);
      ret1_data <= {$urandom, $urandom};
      ret1_pfhit <= $urandom_range(0, 7) == 0;
      miss_valid <= $urandom_range(0, 3) == 0;
      miss_mshr <= 6'($urandom);
      miss_pc <= load_pc();
      fill_valid <= $urandom_range(0, 2) == 0;
      fill_mshr <= 6'($urandom);
      for (int word = 0; word < 16; word++) begin
        fill_data[word * 32 +: 32] <= $urandom;
      end
      scan_in <= 8'($urandom);
      scan_reg_in <= 1'($urandom);
    end
  end

  // Replay a case of the reference model, one record a cycle after its idle gap. It trains the
  // table, so requests flow when the resets come.
  logic [1023:0] records [0:2047];

  task automatic idle_inputs();
    ret0_valid = 1'b0;
    ret1_valid = 1'b0;
    miss_valid = 1'b0;
    fill_valid = 1'b0;
  endtask

  task automatic replay(string name);
    logic [1023:0] record;
    int count;
    for (int index = 0; index < 2048; index++) begin
      records[index] = {16'hFFFF, 1008'b0};
    end
    $readmemh({"tests/cases/", name, ".stim"}, records);
    count = 0;
    for (int index = 0; index < 2048; index++) begin
      record = records[index];
      if (record[1023:1008] == 16'hFFFF) begin
        break;
      end
      if (record[852]) begin
        register_access(1'b1, record[860:853], record[892:861]);
      end
      repeat (int'(record[1023:1008]) + 1) begin
        @(negedge clk);
        idle_inputs();
      end
      {ret0_pfhit, ret0_data, ret0_imm, ret0_rs1, ret0_rd, ret0_op, ret0_pc, ret0_valid} = record[138:0];
      {ret1_pfhit, ret1_data, ret1_imm, ret1_rs1, ret1_rd, ret1_op, ret1_pc, ret1_valid} = record[277:139];
      {miss_pc, miss_mshr, miss_valid} = record[332:278];
      {fill_data, fill_mshr, fill_valid} = record[851:333];
      count++;
    end
    @(negedge clk);
    idle_inputs();
    $display("four-state: %0d records of %s replayed by %0.3f ns", count, name, $realtime);
  endtask

  // Return credits some cycles after the requests, and all of them in a core reset
  always @(negedge clk) begin
    if (!rst_n) begin
      outstanding = 0;
      pf_credit <= 1'b0;
    end else begin
      if (pf_valid === 1'b1) begin
        outstanding++;
      end
      if (outstanding > 0 && $urandom_range(0, 3) == 0) begin
        outstanding--;
        pf_credit <= 1'b1;
      end else begin
        pf_credit <= 1'b0;
      end
    end
  end

  // Register accesses in four phases, one at a time, given up after a reset of either side
  semaphore port = new(1);
  bit register_traffic = 1'b0;
  int accesses = 0;

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    int wait_cycles;
    port.get(1);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 64) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    accesses += reg_ack === 1'b1;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 64) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    port.put(1);
  endtask

  // Read any register, or clear a counter, while the traffic runs
  initial begin
    forever begin
      @(negedge reg_clk);
      if (register_traffic && $urandom_range(0, 3) == 0) begin
        if ($urandom_range(0, 3) == 0) begin
          register_access(1'b1, 8'($urandom_range(8, 17)) << 2, 32'h0);
        end else begin
          register_access(1'b0, 8'($urandom_range(0, 17)) << 2, 32'h0);
        end
      end
    end
  end

  // Sample the control outputs just before each rising edge of their clock
  bit checking = 1'b0;
  int core_samples = 0;
  int port_samples = 0;
  int unknowns = 0;
  int requests = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      requests += pf_valid === 1'b1;
      if ($isunknown(pf_valid) || $isunknown(scan_out)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("four-state: at %0.3f ns pf_valid %b scan_out %b", $realtime, pf_valid, scan_out);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      port_samples++;
      if ($isunknown(reg_ack) || $isunknown(scan_reg_out)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("four-state: at %0.3f ns reg_ack %b scan_reg_out %b", $realtime, reg_ack, scan_reg_out);
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    // Reset both domains together, then check from their release on
    $display("four-state: both resets asserted");
    #(4 * REG_CLK_PERIOD);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: both resets released at %0.3f ns", $realtime);

    // Train and prefetch after the init walk, with register reads beside
    core_cycles(200);
    register_traffic = 1'b1;
    replay("linked_list");

    // Reset the core alone while requests flow
    fork
      replay("matches");
      begin
        core_cycles(300);
        @(negedge clk);
        rst_n = 1'b0;
        $display("four-state: core reset asserted at %0.3f ns", $realtime);
        core_cycles(40);
        @(negedge clk);
        rst_n = 1'b1;
        $display("four-state: core reset released at %0.3f ns", $realtime);
      end
    join

    // Reset the register port alone while requests flow
    core_cycles(200);
    fork
      replay("linked_list");
      begin
        core_cycles(300);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        $display("four-state: register port reset asserted at %0.3f ns", $realtime);
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("four-state: register port reset released at %0.3f ns", $realtime);
      end
    join

    // Run random inputs on every port
    random_traffic = 1'b1;
    $display("four-state: random traffic from %0.3f ns", $realtime);
    core_cycles(TRAFFIC_CYCLES);
    random_traffic = 1'b0;
    register_traffic = 1'b0;

    $display("four-state: %0d requests issued and %0d register accesses acknowledged", requests, accesses);
    $display("four-state: %0d core and %0d register port samples, %0d with an unknown control output",
             core_samples, port_samples, unknowns);
    if (unknowns == 0 && requests > 0 && core_samples > TRAFFIC_CYCLES) begin
      $display("four-state: every control output known after reset");
    end else begin
      $error("four-state: a control output is unknown after reset");
    end
    $finish;
  end

endmodule
