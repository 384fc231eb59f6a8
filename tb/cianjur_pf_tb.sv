// Cianjur-PF testbench

`timescale 1ns / 1ps

module cianjur_pf_tb;
  import cianjur_pf_tb_pkg::*;
  import cianjur_pf_tb_reference::*;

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

  // prefetch request
  logic         pf_valid;
  logic [41:0]  pf_vline;
  logic         pf_credit;

  // register port
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // clocks, resets and test
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_reg_in;
  logic         scan_reg_out;

  cianjur_pf dut (.*);

  // run state
  int             errors;
  int             max_errors = 20;
  longint         cycle;
  string          test_name;
  reference_model model = new();
  event           cycle_ready;

  // report progress
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // end the run
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  // report a mismatch
  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0d] %s", cycle, text);
    if (errors >= max_errors) begin
      finish_run();
    end
  endfunction

  `include "tb/cianjur_pf_tb_drive.svh"
  `include "tb/cianjur_pf_tb_monitor.svh"
  `include "tb/cianjur_pf_tb_flows.svh"
  `include "tb/cianjur_pf_tb_workload.svh"
  `include "tb/cianjur_pf_tb_resets.svh"
  `include "tb/cianjur_pf_tb_collisions.svh"
  `include "tb/cianjur_pf_tb_credits.svh"
  `include "tb/cianjur_pf_tb_sweeps.svh"
  `include "tb/cianjur_pf_tb_ageing.svh"
  `include "tb/cianjur_pf_tb_test_mode.svh"
  `include "tb/cianjur_pf_tb_reg_reset.svh"
  `include "tb/cianjur_pf_tb_cases.svh"

  // core clock from the period plusarg
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // register clock at an unrelated phase
  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // count cycles at the rising edge
  initial cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // stop a run that hangs
  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still busy after %0.1f us", limit_us));
    finish_run();
  end

  // select the test
  initial begin
    string case_name;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_reg_in = 1'b0;
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("test=%s", test_name)) begin
      note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
      case (test_name)
        "workload":        test_workload();
        "resets":          test_resets();
        "collisions":      test_collisions();
        "credits":         test_credits();
        "sweeps":          test_sweeps();
        "ageing":          test_ageing();
        "test_mode_reset": test_mode_reset();
        "reg_reset":       test_reg_reset();
        "reg_power_up":    test_reg_power_up();
        "reg_workaround":  test_reg_workaround();
        default:           fail($sformatf("unknown test %s", test_name));
      endcase
    end else if ($value$plusargs("case=%s", case_name)) begin
      test_name = case_name;

      // a comma-separated list replays several cases, each after its own power-up
      case_name = {case_name, ","};
      for (int start = 0, i = 0; i < case_name.len(); i++) begin
        if (case_name[i] == ",") begin
          if (i > start) begin
            note($sformatf("case %s, clk period %0.3f ns", case_name.substr(start, i - 1), period_ns));
            run_case(case_name.substr(start, i - 1));
          end
          start = i + 1;
        end
      end
    end else begin
      fail("no +test or +case given");
    end
    finish_run();
  end

endmodule
