// Cianjur-PF testbench reference model

package cianjur_pf_tb_reference;
  import cianjur_pf_tb_pkg::*;

  class reference_model;

    // configuration as the block holds it
    int        lanes = 2;
    bit [1:0]  cfg_ctrl;
    bit [1:0]  cfg_conf;
    bit [6:0]  cfg_hot;
    bit [15:0] cfg_epoch;

    // init walk: lookups are skipped for certain up to init_sure_until
    bit        init_busy;
    longint    init_sure_until;

    // counters, each expected within a range
    longint    count_lo [N_COUNTERS];
    longint    count_hi [N_COUNTERS];

    // pending table, with the miss of the current cycle entered at the next
    bit        pend_valid [64];
    bit        pend_sure [64];
    bit [15:0] pend_key [64];
    bit        miss_next;
    int        miss_next_mshr;
    bit [15:0] miss_next_key;
    bit        miss_next_sure;

    // correlation table
    entry_t    corr [128][8];
    event_t    deferred [$];

    // fills on their way to the queue
    beat_t     beats [$];
    arrival_t  arrivals [$];
    int        fills_started;

    // request queue, credits and filter
    queued_t   queue [$];
    int        credit_count;
    bit        credit_err;
    longint    credit_cycles [$];
    bit [35:0] filter_tag [64][2];
    bit        filter_valid [64][2];
    bit        filter_victim [64];
    longint    evicted_at [bit [41:0]];

    // faults of the bench itself, reported by the testbench
    string     problems [$];

    function void hazard(string text);
      problems.push_back({"bench hazard: ", text});
    endfunction

    function void count_add(int index, longint low, longint high);
      count_lo[index] += low;
      count_hi[index] += high;
    endfunction

    function void count_set(int index, longint low, longint high);
      count_lo[index] = low;
      count_hi[index] = high;
    endfunction

    // state after a core reset
    function void reset();
      cfg_ctrl = 2'b11;
      cfg_conf = 2'd1;
      cfg_hot = 7'd4;
      cfg_epoch = 16'h40;
      init_busy = 1'b1;
      init_sure_until = 0;
      for (int i = 0; i < N_COUNTERS; i++) count_set(i, 0, 0);
      for (int m = 0; m < 64; m++) begin
        pend_valid[m] = 1'b0;
        pend_sure[m] = 1'b1;
        pend_key[m] = '0;
      end
      miss_next = 1'b0;
      for (int s = 0; s < 128; s++) begin
        for (int w = 0; w < 8; w++) corr[s][w] = '0;
      end
      deferred.delete();
      beats.delete();
      arrivals.delete();
      queue.delete();
      credit_count = 16;
      credit_err = 1'b0;
      credit_cycles.delete();
      for (int s = 0; s < 64; s++) begin
        filter_valid[s][0] = 1'b0;
        filter_valid[s][1] = 1'b0;
        filter_victim[s] = 1'b0;
      end
      evicted_at.delete();
    endfunction

    // register write, applied when it is acknowledged
    function void write(bit [7:0] address, bit [31:0] data);
      bit [7:0] a;
      a = {address[7:2], 2'b00};
      case (a)
        A_CTRL:   cfg_ctrl = data[1:0];
        A_CONF:   cfg_conf = data[1:0];
        A_HOT:    cfg_hot = data[6:0];
        A_EPOCH:  cfg_epoch = data[15:0];
        A_STATUS: if (data[1]) credit_err = 1'b0;
        default: begin
          for (int i = 0; i < N_COUNTERS; i++) begin
            if (a == counter_addr(i)) count_set(i, 0, 0);
          end
        end
      endcase
    endfunction

    // training read-modify-write of one event
    function void train(event_t ev);
      int index;
      int owner;
      int way;
      entry_t e;
      index = int'(ev.key[6:0]);
      owner = -1;
      for (int w = 0; w < 8; w++) begin
        e = corr[index][w];
        if (owner < 0 && kind_valid(e.op0.kind) && e.ptag == ev.key[15:7] && e.ctag == ev.ctag) owner = w;
      end
      if (owner >= 0) begin
        e = corr[index][owner];
        if (same_chain(e, ev)) begin
          if (e.conf != 2'd3) e.conf = e.conf + 2'd1;
        end else if (e.conf != 2'd0) begin
          e.conf = e.conf - 2'd1;
        end else begin
          e = entry_of(ev, 2'd0);
        end
        corr[index][owner] = e;
      end else begin
        way = -1;
        for (int w = 0; w < 8; w++) begin
          if (way < 0 && !kind_valid(corr[index][w].op0.kind)) way = w;
        end
        for (int c = 0; c < 4 && way < 0; c++) begin
          for (int w = 0; w < 8; w++) begin
            if (way < 0 && corr[index][w].conf == 2'(c)) way = w;
          end
        end
        corr[index][way] = entry_of(ev, 2'd0);
      end
      count_add(TWRITES, 1, 1);
    endfunction

    function void apply_deferred();
      while (deferred.size() != 0) train(deferred.pop_front());
    endfunction

    // lines of the first LANES matches of a key, ranked by confidence then way; gives all matches
    function int lookup_lines(bit [15:0] key, bit [511:0] data, ref bit [41:0] lines [$]);
      entry_t e;
      int found;
      found = 0;
      lines.delete();
      for (int c = 3; c >= 0; c--) begin
        for (int w = 0; w < 8; w++) begin
          e = corr[key[6:0]][w];
          if (kind_valid(e.op0.kind) && e.ptag == key[15:7] && e.conf == 2'(c) && c >= int'(cfg_conf)) begin
            if (found < lanes) lines.push_back(chain_line(word_of(data, int'(e.offset)), e.op0, e.op1, e.op2));
            found++;
          end
        end
      end
      return found;
    endfunction

    // miss allocation driven in the current cycle
    function void miss(int mshr, bit [47:0] pc, bit sure);
      miss_next = 1'b1;
      miss_next_mshr = mshr;
      miss_next_key = pc_hash(pc);
      miss_next_sure = sure;
    endfunction

    // fill start driven in a cycle; its beat follows two cycles later
    function void fill(int mshr, bit [511:0] data, longint cycle_number, bit sure);
      beat_t b;
      count_add(FILLS, sure ? 1 : 0, 1);
      b.cycle = cycle_number + 2;
      b.data = data;
      b.pending = pend_valid[mshr];
      b.sure = sure && pend_sure[mshr];
      b.key = pend_key[mshr];
      b.fill = fills_started;
      fills_started++;
      if (sure) pend_valid[mshr] = 1'b0;
      else if (pend_valid[mshr]) pend_sure[mshr] = 1'b0;
      beats.push_back(b);
    endfunction

    // start of a cycle: the last cycle's miss enters the pending table
    function void next_cycle();
      if (miss_next) begin
        pend_valid[miss_next_mshr] = 1'b1;
        pend_key[miss_next_mshr] = miss_next_key;
        pend_sure[miss_next_mshr] = miss_next_sure;
        miss_next = 1'b0;
      end
    endfunction

    // lookup at the beat: lane results are due at the queue six edges later
    function void beat(beat_t b);
      arrival_t a;
      bit [41:0] lines [$];
      int found;
      if (!b.pending) begin
        count_add(SKIPPED, b.sure ? 1 : 0, 1);
        return;
      end
      if (!b.sure) begin
        hazard($sformatf("fill %0d may or may not have a pending entry", b.fill));
        return;
      end
      if (init_busy) begin
        if (b.cycle + 1 > init_sure_until) hazard($sformatf("fill %0d looks up near the end of the init walk", b.fill));
        count_add(SKIPPED, 1, 1);
        return;
      end
      if (!cfg_ctrl[0]) begin
        count_add(SKIPPED, 1, 1);
        return;
      end
      found = lookup_lines(b.key, b.data, lines);
      foreach (lines[i]) begin
        a.edge_number = b.cycle + 6;
        a.line = lines[i];
        a.beat = b.cycle;
        a.fill = b.fill;
        a.position = i;
        arrivals.push_back(a);
      end
      count_add(HITS, lines.size(), lines.size());
      count_add(LDROPS, found - lines.size(), found - lines.size());
    endfunction

    function void credit(longint cycle_number);
      credit_cycles.push_back(cycle_number);
    endfunction

    // filter content including every issue so far
    function bit filter_has(bit [41:0] line);
      int s;
      s = int'(line[5:0]);
      for (int w = 0; w < 2; w++) begin
        if (filter_valid[s][w] && filter_tag[s][w] == line[41:6]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void filter_insert(bit [41:0] line, longint edge_number);
      int s;
      int w;
      s = int'(line[5:0]);
      if (!filter_valid[s][0]) w = 0;
      else if (!filter_valid[s][1]) w = 1;
      else w = int'(filter_victim[s]);
      if (filter_valid[s][w]) evicted_at[{filter_tag[s][w], line[5:0]}] = edge_number;
      filter_tag[s][w] = line[41:6];
      filter_valid[s][w] = 1'b1;
      filter_victim[s] = (w == 0);
    endfunction

    // one rising edge of the queue, filter and issue; gives the request launched there
    function bit edge_step(longint k, output queued_t issued);
      bit issue;
      bit popped;
      bit credit_in;
      int occupancy;
      int free;
      queued_t head;
      arrival_t a;
      issue = 1'b0;
      popped = 1'b0;
      issued = '0;
      occupancy = queue.size();

      // decide the head
      if (queue.size() != 0 && queue[0].written <= k - 2) begin
        head = queue[0];
        if (!filter_has(head.line) && evicted_at.exists(head.line) && evicted_at[head.line] >= k - 2) begin
          hazard($sformatf("line %h compared just after its eviction", head.line));
        end
        if (filter_has(head.line)) begin
          void'(queue.pop_front());
          popped = 1'b1;
          count_add(DUPS, 1, 1);
        end else if (credit_count >= 1) begin
          void'(queue.pop_front());
          popped = 1'b1;
          issue = 1'b1;
          credit_count--;
          count_add(REQS, 1, 1);
          filter_insert(head.line, k);
          issued = head;
          issued.waited = head.waited || (k > head.written + 2);
        end else begin
          queue[0].waited = 1'b1;
        end
      end

      // add a credit registered at the previous edge
      credit_in = 1'b0;
      while (credit_cycles.size() != 0 && credit_cycles[0] <= k - 2) begin
        if (credit_in) hazard("two credits in one cycle");
        void'(credit_cycles.pop_front());
        credit_in = 1'b1;
      end
      if (credit_in) begin
        if (issue) credit_count++;
        else if (credit_count == 16) credit_err = 1'b1;
        else credit_count++;
      end

      // write the lane results
      free = 16 - occupancy;
      while (arrivals.size() != 0 && arrivals[0].edge_number <= k) begin
        a = arrivals.pop_front();
        if (a.edge_number < k) hazard("lane result missed its edge");
        if (free > 0) begin
          queue.push_back('{line: a.line, written: k, beat: a.beat, fill: a.fill, position: a.position,
                            waited: 1'b0});
          free--;
        end else begin
          if (popped) hazard("lane result meets a full queue at a pop");
          count_add(QOVFL, 1, 1);
        end
      end
      return issue;
    endfunction

    // nothing in flight
    function bit idle();
      return beats.size() == 0 && arrivals.size() == 0 && queue.size() == 0 && credit_cycles.size() == 0;
    endfunction

  endclass

endpackage
