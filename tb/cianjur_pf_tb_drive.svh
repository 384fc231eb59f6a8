// Input drivers and register port

  // random payload on idle inputs, so the block must ignore it
  bit     junk_inputs = 1'b1;
  longint release_cycle;

  // inputs driven now are taken for certain
  // In test mode the reset synchronizers are bypassed, so the first cycle after the release counts.
  function automatic bit inputs_sure();
    return rst_n === 1'b1 && cycle >= release_cycle + (test_mode === 1'b1 ? 0 : 4);
  endfunction

  // wait for the next cycle; its inputs start idle
  task automatic step();
    @(cycle_ready);
  endtask

  task automatic next(int cycles = 1);
    repeat (cycles) @(cycle_ready);
  endtask

  function automatic void drive_retire(int slot, retire_t r);
    if (slot == 0) begin
      {ret0_valid, ret0_pc, ret0_op, ret0_rd, ret0_rs1, ret0_imm, ret0_data, ret0_pfhit} = r;
    end else begin
      {ret1_valid, ret1_pc, ret1_op, ret1_rd, ret1_rs1, ret1_imm, ret1_data, ret1_pfhit} = r;
    end
  endfunction

  function automatic retire_t retire_op(bit [47:0] pc, bit [2:0] op, int rd, int rs1, bit [11:0] imm,
                                        bit [63:0] data);
    retire_t r;
    r.valid = 1'b1;
    r.pc = pc;
    r.op = op;
    r.rd = 5'(rd);
    r.rs1 = 5'(rs1);
    r.imm = imm;
    r.data = data;
    r.pfhit = 1'b0;
    return r;
  endfunction

  function automatic void drive_miss(int mshr, bit [47:0] pc);
    miss_valid = 1'b1;
    miss_mshr = 6'(mshr);
    miss_pc = pc;
    if (rst_n === 1'b1) model.miss(mshr, pc, inputs_sure());
  endfunction

  // fill start; its beat follows two cycles later
  function automatic void drive_fill(int mshr, bit [511:0] data);
    fill_valid = 1'b1;
    fill_mshr = 6'(mshr);
    if (rst_n === 1'b1) model.fill(mshr, data, cycle, inputs_sure());
  endfunction

  // register port: one four-phase access in reg_clk
  longint reg_req_cycle;
  longint reg_ack_cycle;

  task automatic reg_access(input bit we, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req_cycle = cycle;
    if (we) model.write_begin(address, wdata, cycle - 3);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %h: no acknowledge", address));
    end else if (!we && $isunknown(reg_rdata)) begin
      fail($sformatf("register %h reads X", address));
    end
    if (we) model.write(address, wdata);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0) fail("acknowledge stays high");
  endtask

  // one process serves every register access in turn
  event      reg_go;
  event      reg_finished;
  bit        reg_busy;
  bit        reg_command_we;
  bit [7:0]  reg_command_address;
  bit [31:0] reg_command_data;
  bit [31:0] reg_command_result;

  initial begin : register_server
    forever begin
      @(reg_go);
      reg_access(reg_command_we, reg_command_address, reg_command_data, reg_command_result);
      reg_busy = 1'b0;
      -> reg_finished;
    end
  end

  task automatic reg_command(input bit we, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] result);
    while (reg_busy) @(reg_finished);
    reg_busy = 1'b1;
    reg_command_we = we;
    reg_command_address = address;
    reg_command_data = data;
    -> reg_go;
    @(reg_finished);
    result = reg_command_result;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    reg_command(1'b0, address, '0, data);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_command(1'b1, address, data, ignored);
  endtask

  // write FILTER_AGE or another register away from a unit boundary of the age timer
  // The write reaches the clk domain in a window of about 30 cycles, and a boundary in that
  // window could end an interval under either value.
  task automatic reg_write_aligned(input bit [7:0] address, input bit [31:0] data);
    while ((cycle - release_cycle - 2) % 256 < 4 || (cycle - release_cycle - 2) % 256 > 200) step();
    reg_write(address, data);
  endtask

  task automatic check_reg(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // core reset, asserted and released just after a falling edge
  task automatic core_reset_begin();
    #0.05;
    rst_n = 1'b0;
    model.reset();
    note("core reset asserted");
  endtask

  task automatic core_reset_end();
    #0.05;
    rst_n = 1'b1;
    release_cycle = cycle;
    // The reference's age timer starts two edges after the release, at the last reset edge of
    // function mode. In test mode the last reset edge is the one just before the release.
    model.release_edge = test_mode === 1'b1 ? cycle - 2 : cycle;
    model.init_sure_until = cycle + 120;
    note("core reset released");
  endtask

  // read STATUS until the init walk is over
  task automatic wait_init();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while (!status[0] && polls < 12);
    if (!status[0]) fail("INIT_DONE never set");
    if (cycle < release_cycle + 128) fail($sformatf("INIT_DONE already %0d cycles after reset", cycle - release_cycle));
    model.init_busy = 1'b0;
  endtask

  // STATUS during the init walk gives LANES
  task automatic check_walk_status(bit [31:0] status, string what);
    model.lanes = int'(status[17:16]);
    note($sformatf("STATUS %h %s, LANES %0d", status, what, model.lanes));
    if (model.lanes < 1 || model.lanes > 3) fail($sformatf("STATUS gives LANES %0d", model.lanes));
    if (status !== (32'(model.lanes) << 16 | 32'h1000)) fail($sformatf("STATUS %h %s", status, what));
  endtask

  // power-up: both resets, then the walk
  task automatic start_run();
    bit [31:0] status;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    model.reset();
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    step();
    core_reset_end();
    reg_read(A_STATUS, status);
    check_walk_status(status, "in the first access after reset");
    wait_init();
  endtask
