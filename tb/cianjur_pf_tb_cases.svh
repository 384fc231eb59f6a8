// Replay of the reference model's cases

  logic [1023:0] stimulus [0:2047];
  logic [63:0]   expectation [0:1023];

  // LANES that a case file was generated for, from its third comment line
  function automatic int case_lanes(string path);
    int fd;
    int found;
    int value;
    string text;
    found = -1;
    fd = $fopen(path, "r");
    if (fd == 0) return -2;
    for (int n = 0; n < 3; n++) begin
      text = "";
      void'($fgets(text, fd));
      if ($sscanf(text, "// LANES = %d", value) == 1) found = value;
    end
    $fclose(fd);
    return found;
  endfunction

  // one record applied for one cycle
  function automatic void apply_record(logic [1023:0] r);
    drive_retire(0, record_slot(r, 0));
    drive_retire(1, record_slot(r, 139));
    miss_valid = r[278];
    miss_mshr = r[284:279];
    miss_pc = r[332:285];
    fill_valid = r[333];
    fill_mshr = r[339:334];
    fill_data = r[851:340];
  endfunction

  task automatic run_case(string name);
    string stim_path;
    string exp_path;
    int made_for;
    int checks;
    int records;
    logic [1023:0] r;
    logic [63:0] word;
    bit [7:0] check_address [$];
    bit [31:0] check_value [$];
    bit [31:0] value;
    bit ended;

    requests_seen = 0;
    expected_lines.delete();
    stim_path = {"tests/cases/", name, ".stim"};
    exp_path = {"tests/cases/", name, ".exp"};
    made_for = case_lanes(stim_path);
    if (made_for == -2) begin
      fail($sformatf("cannot open %s", stim_path));
      return;
    end
    for (int i = 0; i < 2048; i++) stimulus[i] = {16'hFFFF, 1008'b0};
    for (int i = 0; i < 1024; i++) expectation[i] = 64'hFF00_0000_0000_0000;
    $readmemh(stim_path, stimulus);
    $readmemh(exp_path, expectation);

    // expected requests in order and the final register values
    ended = 1'b0;
    for (int i = 0; i < 1024 && !ended; i++) begin
      word = expectation[i];
      case (word[63:56])
        8'h01: expected_lines.push_back(word[41:0]);
        8'h02: begin
          check_address.push_back(word[47:40]);
          check_value.push_back(word[31:0]);
        end
        8'hFF: ended = 1'b1;
        default: fail($sformatf("%s: unknown tag %h", exp_path, word[63:56]));
      endcase
    end
    if (!ended) fail($sformatf("%s has no end word", exp_path));
    note($sformatf("%s: %0d requests and %0d register checks expected", name, expected_lines.size(),
                   check_address.size()));

    // stimulus from the end of the init walk, idle inputs at zero
    exact_mode = 1'b0;
    junk_inputs = 1'b0;
    start_run();
    if (made_for != model.lanes) begin
      fail($sformatf("%s was generated for LANES = %0d, the block has %0d", name, made_for, model.lanes));
      return;
    end
    records = 0;
    ended = 1'b0;
    note($sformatf("%s: records start %0d cycles after the release", name, cycle - release_cycle));
    if (cycle - release_cycle < 128 || cycle - release_cycle > 400) begin
      fail($sformatf("bench hazard: %s starts %0d cycles after the release, outside 128 to 400", name,
                     cycle - release_cycle));
    end
    for (int i = 0; i < 2048 && !ended; i++) begin
      r = stimulus[i];
      if (r[1023:1008] == 16'hFFFF) begin
        ended = 1'b1;
      end else begin
        if (r[852]) reg_write(r[860:853], r[892:861]);
        next(int'(r[1023:1008]));
        step();
        apply_record(r);
        records++;
      end
    end
    if (!ended) fail($sformatf("%s has no end record", stim_path));
    note($sformatf("%s: %0d records applied", name, records));

    // registers after 64 idle cycles
    next(64);
    while (owed.size() != 0) step();
    checks = 0;
    foreach (check_address[i]) begin
      reg_read(check_address[i], value);
      checks++;
      if (value !== check_value[i]) begin
        fail($sformatf("%s: register %h reads %h, expected %h", name, check_address[i], value, check_value[i]));
      end
    end
    if (expected_lines.size() != 0) begin
      fail($sformatf("%s: %0d expected requests never came, next %h", name, expected_lines.size(),
                     expected_lines[0]));
    end
    note($sformatf("%s: %0d requests and %0d registers compared", name, requests_seen, checks));
  endtask
