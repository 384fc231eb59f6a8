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

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && ack_was_low) begin
      ack_rises++;
      if (ack_watch && !request_at_edge) fail("reg_ack rises without a request");
    end
    ack_was_low = reg_ack !== 1'b1;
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
        2: if (rdata !== previous && rdata !== model_register(A_EPOCH)) begin
          fail($sformatf("%s: EPOCH reads %h, expected %h from before the reset or the reset value %h", what, rdata,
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
  endtask
