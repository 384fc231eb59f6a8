// Register accesses caught by a core reset

  // places of a core reset against one register access
  typedef enum int {
    CATCH_WITH_REQUEST,
    CATCH_BEFORE_TAKE,
    CATCH_AFTER_TAKE,
    CATCH_ACK_CROSSING,
    CATCH_ACK_HIGH,
    CATCH_AFTER_HANDSHAKE
  } catch_point_t;

  localparam bit [31:0] CAUGHT_EPOCH = 32'h5A5A;
  localparam bit [31:0] CAUGHT_HOT = 32'h2A;

  // a read caught at step 2 must return the value from before the reset
  bit read_kept;

  // handshake state of the access under test
  longint    take_edge;
  bit        access_raised;
  bit        access_acked;
  bit        access_done;
  bit        reset_released;
  bit        traffic_on;

  // rising clk edges, to keep the registering reg_clk edge clear of them
  realtime   clk_rise_time;
  realtime   clk_rise_period = 1.111;

  always @(posedge clk) begin
    if (clk_rise_time > 0.0) clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // count acknowledges, and fail one that rises without a request
  bit ack_watch;
  bit ack_was_low = 1'b1;
  bit request_at_edge;
  int ack_rises;

  always @(posedge reg_clk) begin
    request_at_edge = reg_req === 1'b1;
  end

  // Judge reg_ack only once the port reset has acted, since a two-state start can leave it high.
  always @(negedge reg_clk) begin
    if (reg_reset_acted && reg_ack === 1'b1 && ack_was_low) begin
      ack_rises++;
      if (ack_watch && !request_at_edge) fail("reg_ack rises without a request");
    end
    ack_was_low = !reg_reset_acted || reg_ack !== 1'b1;
  end

  function automatic string catch_name(catch_point_t point);
    case (point)
      CATCH_WITH_REQUEST: return "reset with the request";
      CATCH_BEFORE_TAKE:  return "reset edge one edge before the take";
      CATCH_AFTER_TAKE:   return "reset edge two edges after the take";
      CATCH_ACK_CROSSING: return "reset edge while the acknowledge crosses";
      CATCH_ACK_HIGH:     return "reset while reg_ack is high";
      default:            return "reset after the handshake";
    endcase
  endfunction

  // handshake step that a reset at the point catches
  function automatic int catch_step(catch_point_t point);
    case (point)
      CATCH_WITH_REQUEST, CATCH_BEFORE_TAKE: return 1;
      CATCH_AFTER_TAKE, CATCH_ACK_CROSSING:  return 2;
      default:                               return 3;
    endcase
  endfunction

  function automatic bit [31:0] model_register(bit [7:0] address);
    case (address)
      A_CTRL:  return {30'd0, model.cfg_ctrl};
      A_CONF:  return {30'd0, model.cfg_conf};
      A_HOT:   return {25'd0, model.cfg_hot};
      A_EPOCH: return {16'd0, model.cfg_epoch};
      A_AGE:   return {24'd0, model.cfg_age};
      A_HOLD:  return {24'd0, model.cfg_hold};
      default: return '0;
    endcase
  endfunction

  // a rising reg_clk edge this far ahead meets a rising clk edge within 2 ps
  function automatic bit clk_edge_near(realtime ahead);
    realtime gap;
    gap = $realtime + ahead - clk_rise_time;
    gap = gap - clk_rise_period * $floor(gap / clk_rise_period);
    return gap < 0.002 || clk_rise_period - gap < 0.002;
  endfunction

  // raise one access now, wait for its acknowledge and lower the request
  task automatic raw_access(input bit we, input bit [7:0] address, input bit [31:0] wdata,
                            input string what, output bit [31:0] rdata, output bit acked);
    int waited;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    access_raised = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    acked = reg_ack === 1'b1;
    rdata = reg_rdata;
    if (!acked) fail($sformatf("%s: no acknowledge within 4 us", what));
    else if (!we && $isunknown(rdata)) fail($sformatf("%s: read data is X", what));
    access_acked = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0) fail($sformatf("%s: acknowledge stays high", what));
  endtask

  // raise the access on a port idle for three reg_clk cycles, and note its take edge
  // The bench places resets against the take, which the ports do not show, so it raises the request
  // where the interface gives its edges: registered at the next rising reg_clk edge and taken at the
  // third rising clk edge after that.
  task automatic caught_access(input bit we, input bit [7:0] address, input bit [31:0] wdata,
                               input catch_point_t point, input string what,
                               output bit [31:0] rdata, output bit acked);
    repeat (3) @(negedge reg_clk);
    while (clk_edge_near(5.0)) @(negedge reg_clk);
    if (we) model.write_begin(address, wdata, cycle - 3);
    fork
      raw_access(we, address, wdata, what, rdata, acked);
      begin
        @(posedge reg_clk);
        take_edge = cycle + 3;
      end

      // apply a write at its acknowledge, before a reset that follows it, unless a reset came
      // between its take and its acknowledge
      begin
        wait (access_acked);
        if (we && catch_step(point) != 2) model.write(address, wdata);
      end
      begin
        // check the acknowledge edge where no reset comes before it
        if (catch_step(point) == 3) begin
          wait (take_edge != 0);
          wait (cycle >= take_edge);
          repeat (2) @(posedge reg_clk);
          #0.001;
          if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack before the third reg_clk edge after the take", what));
          @(posedge reg_clk);
          #0.001;
          if (reg_ack !== 1'b1) fail($sformatf("%s: reg_ack not at the third reg_clk edge after the take", what));
        end
      end
    join
  endtask

  // assert the core reset at the point, hold it for some clk edges and release it
  task automatic catch_reset(catch_point_t point, int edges);
    longint target;
    case (point)
      CATCH_WITH_REQUEST: begin
        wait (access_raised);
        step();
      end
      CATCH_BEFORE_TAKE, CATCH_AFTER_TAKE: begin
        wait (take_edge != 0);
        target = take_edge - 1 + (point == CATCH_BEFORE_TAKE ? -1 : 2);
        step();
        if (cycle > target) fail($sformatf("bench hazard: reset for cycle %0d placed in cycle %0d", target, cycle));
        while (cycle < target) step();
      end

      // put the first reset edge after the second rising reg_clk edge after the take, when the
      // acknowledge has crossed but reg_ack has not risen
      CATCH_ACK_CROSSING: begin
        wait (take_edge != 0);
        wait (cycle >= take_edge);
        repeat (2) @(posedge reg_clk);
        step();
      end
      CATCH_ACK_HIGH: begin
        wait (access_acked);
        step();
      end
      default: begin
        wait (access_done);
        step();
      end
    endcase
    traffic_on = 1'b0;
    note($sformatf("%0d requests without a returned credit, take edge %0d", owed.size(), take_edge));
    core_reset_begin();
    next(edges);
    core_reset_end();
    reset_released = 1'b1;
  endtask

  // misses and fills of the trained producer, one fill a cycle until the reset
  task automatic caught_traffic(producer_t p);
    for (int n = 0; traffic_on; n++) begin
      step();
      if (!traffic_on) break;
      drive_miss(8 + n % 8, p.pc);
      if (n >= 3) drive_fill(8 + (n - 3) % 8, random_data::line());
    end
  endtask

  // one access caught by a core reset at one point, then checked against the reference
  task automatic catch_one(producer_t p, chain_t c, bit we, catch_point_t point, int edges, string mode);
    bit [31:0] rdata;
    bit [31:0] follow;
    bit [31:0] previous;
    bit [31:0] expected;
    bit acked;
    int rises;
    int step_number;
    string what;
    step_number = catch_step(point);
    what = $sformatf("%s, %s caught at step %0d (%s)", mode, we ? string'("write") : string'("read"), step_number,
                     catch_name(point));
    note(what);

    // set registers away from their reset values and train one correlation
    reg_write(A_HOT, 32'h1);
    reg_write(A_EPOCH, CAUGHT_EPOCH);
    train(p, c, 2);
    previous = model_register(we ? A_HOT : A_EPOCH);

    // caught access, reset and the first access after the release
    take_edge = 0;
    access_raised = 1'b0;
    access_acked = 1'b0;
    access_done = 1'b0;
    reset_released = 1'b0;
    traffic_on = 1'b1;
    rises = ack_rises;
    fork
      caught_traffic(p);
      catch_reset(point, edges);
      begin
        caught_access(we, we ? A_HOT : A_EPOCH, CAUGHT_HOT, point, what, rdata, acked);
        if (ack_rises - rises != 1) fail($sformatf("%s: %0d acknowledges", what, ack_rises - rises));
        note($sformatf("caught access acknowledged, read data %h", rdata));
        access_done = 1'b1;
        wait (reset_released);
        raw_access(1'b0, we ? A_HOT : A_EPOCH, '0, {what, ", first access after the release"}, follow, acked);
      end
    join

    note($sformatf("first access after the release reads %h", follow));

    // judge the caught read
    if (!we) begin
      case (step_number)
        1: if (rdata !== model_register(A_EPOCH)) begin
          fail($sformatf("%s: EPOCH reads %h, expected the reset value %h", what, rdata, model_register(A_EPOCH)));
        end
        2: if (rdata !== previous && (read_kept || rdata !== model_register(A_EPOCH))) begin
          if (read_kept) fail($sformatf("%s: EPOCH reads %h, expected %h from before the reset", what, rdata, previous));
          else fail($sformatf("%s: EPOCH reads %h, expected %h from before the reset or the reset value %h", what, rdata,
                              previous, model_register(A_EPOCH)));
        end
        default: if (rdata !== previous) begin
          fail($sformatf("%s: EPOCH reads %h, expected %h from before the reset", what, rdata, previous));
        end
      endcase
    end

    // judge the first access after the release, then follow the block if it differs
    expected = model_register(we ? A_HOT : A_EPOCH);
    if (follow !== expected) begin
      if (we && follow === CAUGHT_HOT) begin
        fail($sformatf("%s: HOT_THRESH reads %h after the release, expected %h: the write was carried out after the reset",
                       what, follow, expected));
      end else begin
        fail($sformatf("%s: register %h reads %h after the release, expected %h", what, we ? A_HOT : A_EPOCH,
                       follow, expected));
      end
      if (we) model.cfg_hot = follow[6:0];
    end

    // check every register once the walk is over
    wait_init();
    for (int i = 0; i < 7; i++) begin
      bit [7:0] address;
      address = 8'(4 * i);
      if (address != A_STATUS) check_reg(address, model_register(address), what);
    end
    check_status(what);
    check_counters(what);
  endtask

  // every point for a read and a write, with core resets of some edges
  task automatic catch_all(producer_t p, chain_t c, int edges, string mode);
    for (int point = CATCH_WITH_REQUEST; point <= CATCH_AFTER_HANDSHAKE; point++) begin
      catch_one(p, c, 1'b0, catch_point_t'(point), edges, mode);
      catch_one(p, c, 1'b1, catch_point_t'(point), edges, mode);
    end
  endtask

  task automatic test_reg_reset();
    producer_t p;
    chain_t c;
    ack_watch = 1'b1;

    // B1 keeps the read data through the reset, so +read_kept accepts only the value from before it
    read_kept = $test$plusargs("read_kept");
    p = make_producer(16'h3C96, 20);
    c = make_chain(3, '0, '0, 16'h7E11, 12'h048);

    // function mode, resets of 30 cycles
    note("function mode: register accesses caught by a core reset of 30 cycles");
    setup_directed();
    catch_all(p, c, 30, "function mode");

    // test mode with scan_en low, resets of one clk edge
    note("test mode: register accesses caught by a core reset of one clk edge");
    test_mode = 1'b1;
    setup_directed();
    catch_all(p, c, 1, "test mode");

    // test mode, port resets of one reg_clk edge
    note("test mode: register accesses cut by a port reset of one reg_clk edge");
    port_cut_all(1, "test mode");

    // function mode, port resets of two reg_clk edges
    note("function mode: register accesses cut by a port reset of two reg_clk edges");
    test_mode = 1'b0;
    setup_directed();
    port_cut_all(2, "function mode");
  endtask

  // places of a register port reset against one register access
  typedef enum int {
    PORT_WITH_REQUEST,
    PORT_AFTER_TAKE,
    PORT_AT_ACK,
    PORT_ACK_HIGH
  } port_point_t;

  function automatic string port_point_name(port_point_t point);
    case (point)
      PORT_WITH_REQUEST: return "port reset edge at the registering edge";
      PORT_AFTER_TAKE:   return "port reset edge one reg_clk edge after the take";
      PORT_AT_ACK:       return "port reset edge at the acknowledge edge";
      default:           return "port reset while reg_ack is high";
    endcase
  endfunction

  // configuration registers against the reference
  task automatic check_config(string what);
    for (int i = 0; i < 7; i++) begin
      bit [7:0] address;
      address = 8'(4 * i);
      if (address != A_STATUS) check_reg(address, model_register(address), what);
    end
  endtask

  // one access cut by a register port reset of some reg_clk edges, then the accesses after it
  // The requester holds reg_req through the reset and lowers it at the release, so the port must
  // ignore a request that stays high while it is in reset.
  task automatic port_cut_one(bit we, port_point_t point, int edges, string mode);
    bit [7:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit [31:0] follow;
    bit [31:0] expected;
    bit acked;
    bit taken;
    int rises;
    int waited;
    string what;
    address = we ? A_HOT : A_EPOCH;
    wdata = 32'h50 + 32'(point);
    taken = point != PORT_WITH_REQUEST;
    what = $sformatf("%s, %s cut by a port reset (%s)", mode, we ? string'("write") : string'("read"),
                     port_point_name(point));
    note(what);
    rises = ack_rises;

    // raise the access on an idle port, with its registering edge clear of clk edges
    repeat (3) @(negedge reg_clk);
    while (clk_edge_near(5.0)) @(negedge reg_clk);
    if (we) model.write_begin(address, wdata, cycle - 3);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;

    // assert the port reset before the reg_clk edge of the point
    case (point)
      PORT_WITH_REQUEST: ;
      PORT_AFTER_TAKE: @(negedge reg_clk);
      PORT_AT_ACK: repeat (3) @(negedge reg_clk);
      default: begin
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 10);
        if (reg_ack !== 1'b1) fail($sformatf("%s: no acknowledge", what));
        rdata = reg_rdata;
        if (!we && rdata !== model_register(address)) begin
          fail($sformatf("%s: EPOCH reads %h, expected %h", what, rdata, model_register(address)));
        end
      end
    endcase
    if (point != PORT_ACK_HIGH && reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high before the port reset", what));
    reg_rst_n = 1'b0;
    repeat (edges) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high in the port reset", what));
    end

    // release the port and drop the request
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    if (we && taken) model.write(address, wdata);
    if (ack_rises - rises != int'(point == PORT_ACK_HIGH)) begin
      fail($sformatf("%s: %0d acknowledges for the cut access", what, ack_rises - rises));
    end

    // read the register in the first reg_clk cycle after the release
    @(negedge reg_clk);
    expected = model_register(address);
    raw_access(1'b0, address, '0, {what, ", first access after the release"}, follow, acked);
    note($sformatf("first access after the release reads %h", follow));
    if (follow !== expected) begin
      if (we && taken) fail($sformatf("%s: HOT_THRESH reads %h, expected %h: the write taken before the reset was lost",
                                      what, follow, expected));
      else if (we) fail($sformatf("%s: HOT_THRESH reads %h, expected %h: a write never taken was carried out",
                                  what, follow, expected));
      else fail($sformatf("%s: EPOCH reads %h after the release, expected %h", what, follow, expected));
      if (we) model.cfg_hot = follow[6:0];
    end

    // write another value, which a late repeat of the cut write would overwrite
    if (we) begin
      @(negedge reg_clk);
      raw_access(1'b1, address, 32'h11 + 32'(point), {what, ", write after the release"}, follow, acked);
      model.write(address, 32'h11 + 32'(point));
    end
  endtask

  // every port reset point for a read and a write
  task automatic port_cut_all(int edges, string mode);
    reg_write(A_EPOCH, CAUGHT_EPOCH);
    for (int point = PORT_WITH_REQUEST; point <= PORT_ACK_HIGH; point++) begin
      port_cut_one(1'b0, port_point_t'(point), edges, mode);
      port_cut_one(1'b1, port_point_t'(point), edges, mode);
    end
    check_config({mode, ", after the port resets"});
    check_status(mode);
    check_counters({mode, ", after the port resets"});
  endtask

  // clk edges from the first port reset edge to the last core reset edge at power-up
  // The request synchronizer has no core reset, so the core must stay in reset until the cleared
  // request has crossed, or the first edge after the release can take a request from its start state.
  localparam int PORT_LEAD_EDGES = 3;

  // both resets from now, released in the given order, then the checks after the walk
  // The first sequence asserts them at time 0. A later one asserts them away from a clk edge.
  task automatic power_up_order(bit port_first, bit mode, bit at_start, bit [31:0] written);
    longint port_edge;
    bit [31:0] status;
    bit [31:0] value;
    bit acked;
    int rises;
    string what;
    what = $sformatf("%s power-up, %s released first", mode ? string'("test mode") : string'("function mode"),
                     port_first ? string'("port reset") : string'("core reset"));
    if (!at_start) begin
      @(negedge reg_clk);
      while (clk_edge_near(5.0)) @(negedge reg_clk);
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = mode;
    scan_en = 1'b0;
    model.reset();
    note(what);
    rises = ack_rises;

    // note the first port reset edge
    @(posedge reg_clk);
    port_edge = cycle;

    if (port_first) begin
      // release the port after one reset edge
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      note("port reset released");

      // raise an access while the core is in reset; it must be served once after the core release
      fork
        begin
          @(negedge reg_clk);
          raw_access(1'b0, at_start ? A_STATUS : A_HOT, '0, {what, ", access raised in the core reset"}, value, acked);
        end
        begin
          repeat (6) @(negedge reg_clk);
          step();
          if (ack_rises != rises || reg_ack !== 1'b0) fail($sformatf("%s: reg_ack rose in the core reset", what));
          core_reset_end();
        end
      join
      if (at_start) begin
        check_walk_status(value, "in the access raised in the core reset");
      end else if (value !== 32'h4) begin
        fail($sformatf("%s: HOT_THRESH reads %h in the access raised in the core reset, expected the reset value 4",
                       what, value));
      end
    end else begin
      // release the core so that its last reset edge is the lead edge after the first port reset edge
      // In function mode the synchronizer adds two reset edges after the release.
      while (cycle < port_edge + PORT_LEAD_EDGES - (mode ? 0 : 2)) step();
      core_reset_end();

      // release the port some reg_clk cycles later
      repeat (3) @(negedge reg_clk);
      if (ack_rises != rises) fail($sformatf("%s: reg_ack rose before the port release", what));
      reg_rst_n = 1'b1;
      note("port reset released");
      reg_read(A_STATUS, status);
      check_walk_status(status, "in the first access after the port release");
    end
    if (ack_rises - rises != 1) fail($sformatf("%s: %0d acknowledges for the first access", what, ack_rises - rises));

    // reset values and counters after the walk, then a write read back
    wait_init();
    check_config(what);
    check_status(what);
    check_counters(what);
    reg_write(A_HOT, written);
    check_reg(A_HOT, written, {what, ", write read back"});
  endtask

  task automatic test_reg_power_up();
    string order;
    bit port_first;
    ack_watch = 1'b1;
    exact_mode = 1'b1;
    if (!$value$plusargs("order=%s", order) || (order != "core_first" && order != "port_first")) begin
      fail("reg_power_up needs +order=core_first or +order=port_first");
      return;
    end
    port_first = order == "port_first";

    // core first: function mode then test mode; port first: test mode then function mode
    power_up_order(port_first, port_first, 1'b1, 32'h2B);
    power_up_order(port_first, !port_first, 1'b0, 32'h35);
  endtask

  // stop the traffic and reset the core for some clk edges from the next cycle
  task automatic workaround_reset(int edges);
    step();
    traffic_on = 1'b0;
    core_reset_begin();
    next(edges);
    core_reset_end();
  endtask

  // accesses in traffic, then a core reset as the erratum workaround allows it
  // Software waits for reg_ack of the access in flight before it asserts the reset, and makes the
  // next access only after the release. A gap below 0 asserts the reset while reg_ack is high.
  task automatic workaround_round(producer_t p, chain_t c, int gap, int edges, string what);
    bit [31:0] status;
    bit [31:0] rdata;
    bit acked;
    note(what);
    reg_write(A_HOT, 32'h1);
    reg_write(A_EPOCH, CAUGHT_EPOCH);
    train(p, c, 2);

    // accesses while misses and fills flow
    traffic_on = 1'b1;
    access_acked = 1'b0;
    fork
      caught_traffic(p);
      begin
        reg_write(A_HOT, 32'h33);
        check_reg(A_HOT, 32'h33, what);
        reg_write(A_EPOCH, 32'h1234);
        check_reg(A_EPOCH, 32'h1234, what);

        // last access, then the reset after its acknowledge
        if (gap < 0) begin
          model.write_begin(A_HOT, 32'h3C, cycle - 3);
          fork
            raw_access(1'b1, A_HOT, 32'h3C, what, rdata, acked);
            begin
              wait (access_acked);
              model.write(A_HOT, 32'h3C);
              workaround_reset(edges);
            end
          join
        end else begin
          reg_write(A_HOT, 32'h3C);
          next(gap);
          workaround_reset(edges);
        end

        // next access in the first reg_clk cycle after the release
        reg_read(A_STATUS, status);
        check_walk_status(status, "in the first access after the release");
      end
    join
    wait_init();
    check_config(what);
  endtask

  task automatic test_reg_workaround();
    producer_t p;
    chain_t c;
    ack_watch = 1'b1;
    p = make_producer(16'h5D21, 24);
    c = make_chain(5, '0, '0, 16'h62A7, 12'h018);

    // function mode, resets of 30, 2 and 8 cycles
    note("function mode: core resets under the register workaround");
    setup_directed();
    workaround_round(p, c, -1, 30, "function mode, reset while reg_ack is high");
    workaround_round(p, c, 0, 2, "function mode, reset in the cycle after the handshake");
    workaround_round(p, c, 20, 8, "function mode, reset 20 cycles after the handshake");
    check_status("function mode workaround");
    check_counters("function mode workaround");

    // test mode with scan_en low, resets of one and three clk edges
    note("test mode: core resets under the register workaround");
    test_mode = 1'b1;
    setup_directed();
    workaround_round(p, c, -1, 1, "test mode, reset while reg_ack is high");
    workaround_round(p, c, 0, 1, "test mode, reset in the cycle after the handshake");
    workaround_round(p, c, 20, 3, "test mode, reset 20 cycles after the handshake");
    check_status("test mode workaround");
    check_counters("test mode workaround");
  endtask
