    // CHECKS AT SYNC POINTS
    // Between two sync points the bench books answers and packets as they arrive. At a sync point every
    // request has its answer and a drain has applied every operation, so the orders that the
    // specification leaves free can be settled and the bitmap streams replayed.

    int replay_depth;

    function automatic bit covered(int commit_index, int epoch);
      barrier_t last;
      commit_t c;
      if (epoch <= 0) return 0;
      last = barriers[epoch - 1];
      c = commits[commit_index];
      return (c.lane == HOST && c.lane_seq < last.host_seq) || c.serial < last.watermark;
    endfunction

    function automatic int commit_delta(commit_t c, int superblock);
      bit previous_mapped = c.previous != UNMAPPED;
      bit next_mapped = c.next != UNMAPPED;
      int delta = 0;
      if (previous_mapped && next_mapped && superblock_of(c.previous) == superblock_of(c.next)) return 0;
      if (previous_mapped && superblock_of(c.previous) == superblock) delta--;
      if (next_mapped && superblock_of(c.next) == superblock) delta++;
      return delta;
    endfunction

    // DRAIN PACKETS
    // Relocation requests in flight when a drain arrives may fall on either side of it, in lane order,
    // so each prefix of them is tried.
    function automatic bit drain_includes(commit_t c, drain_t d, int prefix);
      if (c.lane == HOST) return c.lane_seq < d.lane_seq;
      return c.lane_seq < d.relocation_low + prefix;
    endfunction

    function automatic void evaluate_drain(drain_t d);
      bit [3:0] opcode = d.word[95:92];
      bit [31:0] new_field = d.word[31:0];
      bit [7:0] register_number = d.word[39:32];
      int window = d.relocation_high - d.relocation_low;
      bit matched = 0;
      string tried = "";

      if (window < 0) window = 0;
      for (int prefix = 0; prefix <= window && !matched; prefix++) begin
        int delta[int];
        int expected_population = population;
        bit [1:0] expected_status = ST_DONE;
        bit [31:0] expected_data = '0;
        int next_shift = shift;

        foreach (commits[i]) begin
          if (!drain_includes(commits[i], d, prefix)) continue;
          if (commits[i].previous != UNMAPPED) begin
            int sb = superblock_of(commits[i].previous);
            if (!delta.exists(sb)) delta[sb] = 0;
            delta[sb] += commit_delta(commits[i], sb);
          end
          if (commits[i].next != UNMAPPED) begin
            int sb = superblock_of(commits[i].next);
            if (!delta.exists(sb)) delta[sb] = 0;
            if (commits[i].previous == UNMAPPED || superblock_of(commits[i].previous) != sb) delta[sb] += commit_delta(commits[i], sb);
          end
        end
        foreach (delta[sb]) begin
          bit [31:0] after = count_value[sb] + 32'(delta[sb]);
          expected_population += (after != 0 ? 1 : 0) - (count_value[sb] != 0 ? 1 : 0);
        end

        case (opcode)
          OP_READ_COUNT: begin
            int sb = int'(new_field[9:0]);
            expected_data = count_value[sb] + 32'(delta.exists(sb) ? delta[sb] : 0);
          end
          OP_READ_BUCKET: begin
            for (int i = 0; i < 32; i++) begin
              int sb = 32 * int'(new_field[4:0]) + i;
              bit [31:0] value = count_value[sb] + 32'(delta.exists(sb) ? delta[sb] : 0);
              expected_data[i] = in_bucket(value, shift, int'(new_field[9:5]));
            end
          end
          OP_CONFIG_READ: begin
            case (register_number)
              REG_IDENTITY: expected_data = IDENTITY_VALUE;
              REG_BUCKET_SHIFT: expected_data = 32'(shift);
              default: expected_data = 32'(expected_population);
            endcase
          end
          default: begin
            if (expected_population == 0) begin
              expected_data = 32'(shift);
              next_shift = int'(new_field[4:0]);
            end else begin
              expected_status = ST_REJECTED;
            end
          end
        endcase

        if (expected_status == d.status && expected_data == d.data) begin
          matched = 1;
          shift = next_shift;
        end else begin
          tried = {tried, $sformatf(" status %0d data %08h;", expected_status, expected_data)};
        end
      end

      if (!matched) begin
        fail($sformatf("drain %024h answered at edge %0d with status %0d data %08h, expected one of%s", d.word,
                       d.response_edge, d.status, d.data, tried));
      end
    endfunction

    // COUNTS AND FREE EVENTS
    // Operations of one map bank keep their order and may merge; between map banks the order is free.
    // A monotone change posts an exact number of events, a mixed one is held to bounds.
    function automatic void apply_counts();
      commit_t ordered[$];
      int increments[int];
      int decrements[int];
      longint running[int];
      longint lowest[int];
      bit touched[int];

      ordered = commits;
      ordered.sort() with (longint'(item.lane) * 64'h1_0000_0000 + longint'(item.lane_seq));
      foreach (ordered[i]) begin
        commit_t c = ordered[i];
        int order_queue = (c.slot >> 9) * 2 + c.lane;
        bit previous_mapped = c.previous != UNMAPPED;
        bit next_mapped = c.next != UNMAPPED;
        if (previous_mapped && next_mapped && superblock_of(c.previous) == superblock_of(c.next)) continue;
        if (previous_mapped) begin
          int sb = superblock_of(c.previous);
          int key = sb * 16 + order_queue;
          decrements[sb] = decrements.exists(sb) ? decrements[sb] + 1 : 1;
          if (!running.exists(key)) begin
            running[key] = 0;
            lowest[key] = 0;
          end
          running[key]--;
          if (running[key] < lowest[key]) lowest[key] = running[key];
          touched[sb] = 1;
        end
        if (next_mapped) begin
          int sb = superblock_of(c.next);
          int key = sb * 16 + order_queue;
          increments[sb] = increments.exists(sb) ? increments[sb] + 1 : 1;
          if (!running.exists(key)) begin
            running[key] = 0;
            lowest[key] = 0;
          end
          running[key]++;
          touched[sb] = 1;
        end
      end
      foreach (free_seen[sb]) touched[sb] = 1;

      foreach (touched[sb]) begin
        bit [31:0] start = count_value[sb];
        int up = increments.exists(sb) ? increments[sb] : 0;
        int down = decrements.exists(sb) ? decrements[sb] : 0;
        bit [31:0] finish = start + 32'(up) - 32'(down);
        int events = free_seen.exists(sb) ? free_seen[sb] : 0;
        int low = (start != 0 && finish == 0) ? 1 : 0;
        int high;

        if (up == 0 || down == 0) begin
          bit zero_on_path = 0;
          if (down > 0) zero_on_path = start != 0 && start <= 32'(down);
          if (up > 0) zero_on_path = start != 0 && (32'd0 - start) <= 32'(up);
          high = zero_on_path ? 1 : 0;
        end else begin
          longint reach = longint'(start);
          for (int q = 0; q < 16; q++) begin
            if (lowest.exists(sb * 16 + q)) reach += lowest[sb * 16 + q];
          end
          high = (start != 0 && reach > 0) ? 0 : down;
        end
        if (events < low || events > high) begin
          fail($sformatf("superblock %0d went from %0d to %0d (%0d up, %0d down) and posted %0d FREE_SUPERBLOCK, expected %0d to %0d",
                         sb, start, finish, up, down, events, low, high));
        end

        if (start != 0) population--;
        if (finish != 0) population++;
        count_value[sb] = finish;
      end
      free_seen.delete();
    endfunction

    // BITMAP REPLAY
    // Each bank's packets are replayed in their seg_out order. A miss record places its operation there;
    // an operation without a record is a hit, placed as late as its queue order, its unit order and the
    // drains allow.
    function automatic bit replay_cached(int bank, bit [31:0] line);
      int index = line_index_of(line);
      return replay_cache[bank][index].valid && replay_cache[bank][index].line == line;
    endfunction

    function automatic void process_op(int bank, int index, bit as_miss);
      bitmap_op_t op = bank_ops[bank][index];
      int order_queue = op.order_queue;
      int line_index = line_index_of(op.unit);

      if (op.done) return;
      replay_depth++;
      if (replay_depth > 20000) begin
        fail("bitmap replay found a cycle between queue order and unit order");
        bank_ops[bank][index].done = 1;
        replay_depth--;
        return;
      end
      while (!bank_ops[bank][index].done && queue_list[bank][order_queue][queue_head[bank][order_queue]] != index) begin
        process_op(bank, queue_list[bank][order_queue][queue_head[bank][order_queue]], 0);
      end
      while (!bank_ops[bank][index].done && unit_list[op.unit][unit_head[op.unit]] != index) begin
        process_op(bank, unit_list[op.unit][unit_head[op.unit]], 0);
      end
      replay_depth--;
      if (bank_ops[bank][index].done) return;

      if (as_miss) begin
        if (replay_cached(bank, line_of(op.unit))) begin
          fail($sformatf("miss record of unit %08h (%s) while its line is cached", op.unit, op.set ? "set" : "clear"));
        end
        if (replay_reserved[bank] && replay_reservation[bank] == line_of(op.unit)) replay_reserved[bank] = 0;
      end else begin
        if (!replay_cached(bank, line_of(op.unit))) begin
          fail($sformatf("%s of unit %08h has no miss record in its place, and its line is not cached",
                         op.set ? "set" : "clear", op.unit));
        end else begin
          replay_cache[bank][line_index].bits[bit_of(op.unit)] = op.set;
          replay_cache[bank][line_index].dirty = 1;
        end
      end
      bank_ops[bank][index].done = 1;
      queue_head[bank][order_queue]++;
      unit_head[op.unit]++;
    endfunction

    // Operations that a drain answered before the request was sent were applied before it.
    function automatic void force_covered(int bank, int epoch);
      if (epoch <= 0) return;
      for (int i = 0; i < bank_ops[bank].size(); i++) begin
        if (!bank_ops[bank][i].done && covered(bank_ops[bank][i].commit, epoch)) process_op(bank, i, 0);
      end
    endfunction

    function automatic void add_op(bit [31:0] unit, bit set, int commit_index, int order_queue, ref order_t orders[NUM_BANKS][16][$]);
      int bank = bitmap_bank_of(unit);
      int index = bank_ops[bank].size();
      bank_ops[bank].push_back('{unit: unit, set: set, commit: commit_index, order_queue: order_queue, done: 0});
      if (!unit_list.exists(unit)) unit_head[unit] = 0;
      unit_list[unit].push_back(index);
      orders[bank][order_queue].push_back('{key: longint'(commits[commit_index].lane_seq) * 2 + set, index: index});
    endfunction

    function automatic bit fill_installs(int bank, line_request_t request);
      return replay_reserved[bank] && replay_reservation[bank] == request.line && !replay_cached(bank, request.line);
    endfunction

    function automatic void install(int bank, line_request_t request);
      int index = line_index_of(request.line);
      replay_cache[bank][index] = '{valid: 1, line: request.line, dirty: 0, bits: request.bits};
    endfunction

    function automatic string line_kind_name(bit [3:0] kind);
      case (kind)
        SI_LINE_RESERVE: return "LINE_RESERVE";
        SI_LINE_FILL: return "LINE_FILL";
        default: return "LINE_FLUSH";
      endcase
    endfunction

    function automatic void replay_bank(int bank);
      int next_request = 0;
      bit awaiting_done = 0;
      line_request_t request;

      foreach (stream[bank][k]) begin
        stream_item_t p = stream[bank][k];
        int index = line_index_of(p.address);

        if (p.kind == SO_MISS_LOG) begin
          int op_index;
          if (!unit_list.exists(p.address) || unit_head[p.address] >= unit_list[p.address].size()) begin
            fail($sformatf("miss record %s of unit %08h matches no operation", p.set ? "set" : "clear", p.address));
            continue;
          end
          op_index = unit_list[p.address][unit_head[p.address]];
          if (bank_ops[bank][op_index].set != p.set) begin
            fail($sformatf("miss record %s of unit %08h, the next operation on the unit is a %s", p.set ? "set" : "clear",
                           p.address, p.set ? "clear" : "set"));
          end
          process_op(bank, op_index, 1);
          continue;
        end

        if (awaiting_done) begin
          bit [3:0] want = request.kind == SI_LINE_FLUSH ? SO_FLUSH_DONE : SO_LINE_FILL_DONE;
          awaiting_done = 0;
          if (p.kind != want || p.address != request.line) begin
            fail($sformatf("bank %0d: LINE_WRITEBACK not followed by the answer of its %s %08h", bank,
                           line_kind_name(request.kind), request.line));
          end
          next_request++;
          continue;
        end

        if (next_request >= line_requests[bank].size()) begin
          fail($sformatf("bank %0d: packet type %0d for line %08h with no line request open", bank, p.kind, p.address));
          continue;
        end
        request = line_requests[bank][next_request];
        force_covered(bank, request.epoch);

        case (p.kind)
          SO_RESERVE_ACK: begin
            if (request.kind != SI_LINE_RESERVE || request.line != p.address) begin
              fail($sformatf("bank %0d: RESERVE_ACK %08h, the open request is %s %08h", bank, p.address,
                             line_kind_name(request.kind), request.line));
            end
            replay_reserved[bank] = 1;
            replay_reservation[bank] = request.line;
            next_request++;
          end
          SO_LINE_WRITEBACK: begin
            cache_line_t victim = replay_cache[bank][index];
            if (!victim.valid || victim.line != p.address) begin
              fail($sformatf("bank %0d: LINE_WRITEBACK of %08h, which is not cached", bank, p.address));
            end else begin
              if (!victim.dirty) fail($sformatf("bank %0d: LINE_WRITEBACK of clean line %08h", bank, p.address));
              if (victim.bits != p.bits) begin
                fail($sformatf("bank %0d: LINE_WRITEBACK of %08h carries %016h, expected %016h", bank, p.address,
                               p.bits, victim.bits));
              end
            end
            if (request.kind == SI_LINE_FLUSH && request.line == p.address) begin
              replay_cache[bank][index].dirty = 0;
            end else if (request.kind == SI_LINE_FILL && line_index_of(request.line) == index &&
                         request.line != p.address) begin
              if (!fill_installs(bank, request)) begin
                fail($sformatf("bank %0d: LINE_WRITEBACK for a fill of %08h that must be refused", bank, request.line));
              end
              install(bank, request);
              replay_reserved[bank] = 0;
            end else begin
              fail($sformatf("bank %0d: LINE_WRITEBACK of %08h while the open request is %s %08h", bank, p.address,
                             line_kind_name(request.kind), request.line));
            end
            awaiting_done = 1;
          end
          SO_FLUSH_DONE: begin
            if (request.kind != SI_LINE_FLUSH || request.line != p.address) begin
              fail($sformatf("bank %0d: FLUSH_DONE %08h, the open request is %s %08h", bank, p.address,
                             line_kind_name(request.kind), request.line));
            end
            if (replay_cached(bank, p.address) && replay_cache[bank][index].dirty) begin
              fail($sformatf("bank %0d: dirty line %08h flushed without LINE_WRITEBACK", bank, p.address));
            end
            next_request++;
          end
          SO_LINE_FILL_DONE: begin
            if (request.kind != SI_LINE_FILL || request.line != p.address) begin
              fail($sformatf("bank %0d: LINE_FILL_DONE %08h, the open request is %s %08h", bank, p.address,
                             line_kind_name(request.kind), request.line));
            end else begin
              if (!fill_installs(bank, request)) begin
                fail($sformatf("bank %0d: fill of %08h installed, it must be refused (%s)", bank, p.address,
                               replay_cached(bank, p.address) ? "line cached" : "reservation not held"));
              end
              if (replay_cache[bank][index].valid && replay_cache[bank][index].dirty) begin
                fail($sformatf("bank %0d: fill of %08h evicted dirty line %08h without LINE_WRITEBACK", bank,
                               p.address, replay_cache[bank][index].line));
              end
              install(bank, request);
            end
            replay_reserved[bank] = 0;
            next_request++;
          end
          SO_LINE_FILL_REFUSED: begin
            if (request.kind != SI_LINE_FILL || request.line != p.address) begin
              fail($sformatf("bank %0d: LINE_FILL_REFUSED %08h, the open request is %s %08h", bank, p.address,
                             line_kind_name(request.kind), request.line));
            end else if (fill_installs(bank, request)) begin
              fail($sformatf("bank %0d: fill of %08h refused although its reservation is held", bank, p.address));
            end
            replay_reserved[bank] = 0;
            next_request++;
          end
          default: fail($sformatf("bank %0d: unexpected packet type %0d", bank, p.kind));
        endcase
      end

      if (awaiting_done) fail($sformatf("bank %0d: LINE_WRITEBACK without its answer", bank));
      if (next_request != line_requests[bank].size()) begin
        fail($sformatf("bank %0d: %0d line requests without answer", bank, line_requests[bank].size() - next_request));
      end
      for (int i = 0; i < bank_ops[bank].size(); i++) begin
        if (!bank_ops[bank][i].done) process_op(bank, i, 0);
      end
    endfunction

    function automatic void replay_bitmaps();
      order_t orders[NUM_BANKS][16][$];
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_ops[b].delete();
        for (int q = 0; q < 16; q++) begin
          queue_list[b][q].delete();
          queue_head[b][q] = 0;
        end
      end
      unit_list.delete();
      unit_head.delete();

      foreach (commits[i]) begin
        int order_queue = (commits[i].slot >> 9) * 2 + commits[i].lane;
        if (commits[i].previous != UNMAPPED) add_op(commits[i].previous, 0, i, order_queue, orders);
        if (commits[i].next != UNMAPPED) add_op(commits[i].next, 1, i, order_queue, orders);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int q = 0; q < 16; q++) begin
          orders[b][q].sort() with (item.key);
          foreach (orders[b][q][i]) queue_list[b][q].push_back(orders[b][q][i].index);
        end
      end

      replay_depth = 0;
      for (int b = 0; b < NUM_BANKS; b++) replay_bank(b);

      foreach (commits[i]) begin
        if (commits[i].previous != UNMAPPED) set_truth(commits[i].previous, 0);
        if (commits[i].next != UNMAPPED) set_truth(commits[i].next, 1);
      end
    endfunction

    function automatic void set_truth(bit [31:0] unit, bit value);
      bit [31:0] line = line_of(unit);
      if (!truth.exists(line)) truth[line] = '0;
      truth[line][bit_of(unit)] = value;
    endfunction

    function automatic void process_interval();
      settle_all();
      foreach (drains[i]) evaluate_drain(drains[i]);
      drains.delete();
      apply_counts();
      replay_bitmaps();
      commits.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        stream[b].delete();
        line_requests[b].delete();
      end
    endfunction

    // The DRAM copy, with every record and write-back applied, must equal the bitmap that the commits
    // define once every cached line has been flushed.
    function automatic void check_dram();
      bit [31:0] line;
      int mismatches = 0;
      bit [31:0] lines[$];
      if (truth.first(line)) begin
        do lines.push_back(line); while (truth.next(line));
      end
      if (dram.first(line)) begin
        do if (!truth.exists(line)) lines.push_back(line); while (dram.next(line));
      end
      foreach (lines[i]) begin
        bit [63:0] expected = truth.exists(lines[i]) ? truth[lines[i]] : 64'd0;
        bit [63:0] seen = dram.exists(lines[i]) ? dram[lines[i]] : 64'd0;
        if (expected != seen) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("bitmap line %08h: DRAM copy %016h after flush, the commits give %016h", lines[i], seen,
                           expected));
          end
        end
      end
    endfunction

    // WAITING
    function automatic bit block_quiet();
      for (int l = 0; l < 2; l++) begin
        if (lane_queue[l].size() != 0 || lane_hold_valid[l] || outstanding[l].size() != 0) return 0;
      end
      return seg_queue.size() == 0 && !seg_hold_valid && segmap_fifo.size() == 0 && line_outstanding == 0 &&
             loads.size() == 0 && engines_idle();
    endfunction

    task automatic wait_quiet(string why);
      int limit = 6000;
      while (!block_quiet()) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail($sformatf("%s: block not quiet after 6000 edges (host %0d, relocation %0d in flight, %0d map answers, %0d line answers, %0d loads, queues %0d %0d %0d, holds %0d %0d %0d, engines idle %0d)",
                         why, outstanding[HOST].size(), outstanding[RELOCATION].size(), segmap_fifo.size(),
                         line_outstanding, loads.size(), lane_queue[HOST].size(), lane_queue[RELOCATION].size(),
                         seg_queue.size(), lane_hold_valid[HOST], lane_hold_valid[RELOCATION], seg_hold_valid,
                         engines_idle()));
          for (int b = 0; b < NUM_BANKS; b++) begin
            int index = line_index_of(fill_current[b]);
            bit [31:0] victim = firmware_line[b][index];
            $display("  engine %0d state %0d line %08h victim %0d %08h quiet %0d frozen %0d touch %0d waits %0d mark %0d barriers %0d wanted %0d",
                     b, fill_state[b], fill_current[b], firmware_valid[b][index], victim, line_quiet(victim),
                     frozen.exists(victim), drivers_touch(victim), fill_waits[b], fill_barrier_mark[b], barriers.size(),
                     barrier_wanted);
          end
          finish_run();
        end
      end
    endtask

    task automatic wait_lanes();
      int limit = 6000;
      while (lane_queue[HOST].size() != 0 || lane_queue[RELOCATION].size() != 0 || lane_hold_valid[HOST] ||
             lane_hold_valid[RELOCATION] || outstanding[HOST].size() != 0 || outstanding[RELOCATION].size() != 0) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail("lanes not idle after 6000 edges");
          finish_run();
        end
      end
    endtask

    task automatic barrier();
      int mark = barriers.size();
      int limit = 4000;
      lane_queue[HOST].push_back(host_word(OP_CONFIG_READ, 0, {24'd0, REG_IDENTITY}, 0));
      while (barriers.size() <= mark) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail("drain packet not answered after 4000 edges");
          finish_run();
        end
      end
    endtask

    function automatic void flush_line(bit [31:0] line);
      if (!line_quiet(line) || drivers_touch(line)) fail($sformatf("bench hazard: flush of busy line %08h", line));
      freeze(line);
      flush_open[line] = 1;
      seg_queue.push_back(seg_line(SI_LINE_FLUSH, line, rand32()));
    endfunction

    function automatic void flush_all();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < BANK_LINES; i++) begin
          if (firmware_valid[b][i]) flush_line(firmware_line[b][i]);
        end
      end
    endfunction

    task automatic wait_seg_out_idle();
      int limit = 4000;
      while (out_idle_edges < IDLE_FOR_SYNC) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail("seg_out never idle");
          finish_run();
        end
      end
    endtask

    task automatic sync(bit flush);
      bit saved = out_force_ready;
      out_force_ready = 1;
      wait_quiet("sync");
      barrier();
      wait_quiet("sync");
      // packets of the last operations may still be on their way when the drain answers
      out_idle_edges = 0;
      wait_seg_out_idle();
      process_interval();
      if (flush) begin
        flush_all();
        wait_quiet("flush");
        wait_seg_out_idle();
        process_interval();
        check_dram();
      end
      out_force_ready = saved;
    endtask

    function automatic void finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d checks failed", errors);
      end
      $finish;
    endfunction
