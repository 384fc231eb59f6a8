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
    bit [7:0]  cfg_age;
    bit [7:0]  cfg_hold;

    // register write between its request and its acknowledge
    bit        write_open;
    bit [7:0]  open_address;
    bit [31:0] open_data;
    longint    open_from;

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
    longint    filter_edge [64][2];
    longint    evicted_at [bit [41:0]];
    bit        evicted_way [bit [41:0]];

    // filter age timer, in units of 256 cycles from the release of rst_n
    longint    release_edge;
    longint    age_units;
    bit        age_next_way;
    longint    last_edge;

    // offset learner ring
    bit        rec_written [8];
    bit [15:0] rec_key [8];
    bit [15:0] rec_fold [8][8];
    longint    rec_edge [8];
    int        rec_hold [8];
    int        rec_next;
    longint    last_offer;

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
      cfg_age = 8'h10;
      cfg_hold = 8'h80;
      write_open = 1'b0;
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
      evicted_way.delete();
      age_units = 0;
      age_next_way = 1'b0;
      last_edge = 0;
      for (int r = 0; r < 8; r++) rec_written[r] = 1'b0;
      rec_next = 0;
      last_offer = -1000;
    endfunction

    // register write requested; it takes effect between from_edge and the acknowledge
    function void write_begin(bit [7:0] address, bit [31:0] data, longint from_edge);
      write_open = 1'b1;
      open_address = {address[7:2], 2'b00};
      open_data = data;
      open_from = from_edge;
    endfunction

    // register write, applied when it is acknowledged
    function void write(bit [7:0] address, bit [31:0] data);
      bit [7:0] a;
      a = {address[7:2], 2'b00};
      write_open = 1'b0;
      case (a)
        A_CTRL:   cfg_ctrl = data[1:0];
        A_CONF:   cfg_conf = data[1:0];
        A_HOT:    cfg_hot = data[6:0];
        A_EPOCH:  cfg_epoch = data[15:0];
        A_AGE:    cfg_age = data[7:0];
        A_HOLD:   cfg_hold = data[7:0];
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
        if (owner < 0 && same_owner(corr[index][w], ev)) owner = w;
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
      learner_offer(b.key, b.data, b.cycle + 2);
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

    // fill offered to the learner at its edge 2
    function void learner_offer(bit [15:0] key, bit [511:0] data, longint edge_number);
      int r;
      r = rec_next;
      last_offer = edge_number;
      if (rec_written[r] && edge_number < rec_edge[r] + longint'(rec_hold[r])) begin
        count_add(LSKIPS, 1, 1);
        return;
      end
      if (write_open && open_address == A_HOLD && edge_number >= open_from && open_data[7:0] != cfg_hold) begin
        hazard($sformatf("learner record written at edge %0d while LEARN_HOLD is being written", edge_number));
      end
      rec_written[r] = 1'b1;
      rec_key[r] = key;
      for (int k = 0; k < 8; k++) rec_fold[r][k] = fold(word_of(data, k));
      rec_edge[r] = edge_number;
      rec_hold[r] = int'(cfg_hold);
      rec_next = (r + 1) % 8;
    endfunction

    // record that a retiring load with this value matches: newest record, then lowest word
    function bit learner_match(bit [63:0] value, output bit [15:0] key, output int offset);
      int r;
      key = '0;
      offset = -1;
      for (int age = 1; age <= 8; age++) begin
        r = (rec_next + 8 - age) % 8;
        if (rec_written[r]) begin
          for (int k = 7; k >= 0; k--) begin
            if (rec_fold[r][k] == fold(value)) offset = k;
          end
          if (offset >= 0) begin
            key = rec_key[r];
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // no learner write near this edge, none still to come from a fill in flight
    function bit learner_quiet(longint edge_number);
      foreach (beats[i]) if (beats[i].pending) return 1'b0;
      return last_offer < edge_number - 3;
    endfunction

    // every record free for a fill offered at this edge
    function bit learner_all_free(longint edge_number);
      for (int r = 0; r < 8; r++) begin
        if (rec_written[r] && edge_number < rec_edge[r] + longint'(rec_hold[r])) return 1'b0;
      end
      return 1'b1;
    endfunction

    // edge at which a fill offered now or later can be recorded
    function longint learner_free_from();
      if (!rec_written[rec_next]) return 0;
      return rec_edge[rec_next] + longint'(rec_hold[rec_next]);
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

    // insert of a line issued at edge_number, written at the next edge
    function void filter_insert(bit [41:0] line, longint edge_number);
      int s;
      int w;
      s = int'(line[5:0]);
      if (!filter_valid[s][0]) w = 0;
      else if (!filter_valid[s][1]) w = 1;
      else w = int'(filter_victim[s]);
      if (filter_valid[s][w]) begin
        evicted_at[{filter_tag[s][w], line[5:0]}] = edge_number;
        evicted_way[{filter_tag[s][w], line[5:0]}] = w[0];
      end
      filter_tag[s][w] = line[41:6];
      filter_valid[s][w] = 1'b1;
      filter_edge[s][w] = edge_number;
      filter_victim[s] = (w == 0);
    endfunction

    // a line evicted by an insert issued at edge I still reads as held at I + 1 and I + 2
    function bit evicted_held(bit [41:0] line, longint edge_number);
      return evicted_at.exists(line) && edge_number - evicted_at[line] <= 2;
    endfunction

    // way that holds a line, or -1
    function int filter_way(bit [41:0] line);
      int s;
      s = int'(line[5:0]);
      for (int w = 0; w < 2; w++) begin
        if (filter_valid[s][w] && filter_tag[s][w] == line[41:6]) return w;
      end
      return -1;
    endfunction

    // clear of one way at an edge; the insert written at that edge keeps its line
    function void filter_clear(bit way, longint edge_number);
      bit [41:0] gone [$];
      for (int s = 0; s < 64; s++) begin
        if (filter_valid[s][way] && filter_edge[s][way] != edge_number - 1) filter_valid[s][way] = 1'b0;
      end
      foreach (evicted_way[line]) if (evicted_way[line] == way) gone.push_back(line);
      foreach (gone[i]) begin
        evicted_at.delete(gone[i]);
        evicted_way.delete(gone[i]);
      end
    endfunction

    // whether an interval ends at a unit boundary, with the units run counted at that boundary
    function bit age_ends(bit [7:0] age, longint units);
      return age != 0 && units >= longint'(age);
    endfunction

    // filter age timer at one edge
    function void age_step(longint k);
      longint since;
      bit ends;
      since = k - release_edge - 2;
      if (since <= 0 || since % 256 != 0) return;
      age_units++;
      ends = age_ends(cfg_age, age_units);
      if (write_open && open_address == A_AGE && k >= open_from && age_ends(open_data[7:0], age_units) != ends) begin
        hazard($sformatf("filter age interval may or may not end at edge %0d while FILTER_AGE is written", k));
      end
      if (ends) begin
        filter_clear(age_next_way, k);
        age_next_way = !age_next_way;
        age_units = 0;
      end
    endfunction

    // n-th interval end (from 0) after an edge, for the present FILTER_AGE, and the way it clears
    function longint age_end_after(longint after, int n, output bit way);
      longint boundary;
      longint units;
      bit next_way;
      int found;
      next_way = age_next_way;
      way = next_way;
      units = age_units;
      found = 0;
      if (cfg_age == 0) return -1;
      boundary = release_edge + 2 + 256 * ((last_edge - release_edge - 2) / 256 + 1);
      if (boundary <= release_edge + 2) boundary = release_edge + 2 + 256;
      forever begin
        units++;
        if (age_ends(cfg_age, units)) begin
          if (boundary > after) begin
            if (found == n) begin
              way = next_way;
              return boundary;
            end
            found++;
          end
          next_way = !next_way;
          units = 0;
        end
        boundary += 256;
      end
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
      last_edge = k;
      occupancy = queue.size();

      // decide the head
      if (queue.size() != 0 && queue[0].written <= k - 2) begin
        head = queue[0];
        if (filter_has(head.line) || evicted_held(head.line, k)) begin
          void'(queue.pop_front());
          popped = 1'b1;
          count_add(DUPS, 1, 1);
        end else if (credit_count >= 1) begin
          void'(queue.pop_front());
          popped = 1'b1;
          issue = 1'b1;
          credit_count--;
          count_add(REQS, 1, 1);
          issued = head;
          issued.waited = head.waited || (k > head.written + 2);
        end else begin
          queue[0].waited = 1'b1;
        end
      end

      // the age clear acts after this edge's comparison and before the issued line is written
      age_step(k);
      if (issue) filter_insert(issued.line, k);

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
