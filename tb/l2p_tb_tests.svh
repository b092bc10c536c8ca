    // TEST ROUTINES
    bit [31:0] host_cursor;
    bit [31:0] rel_cursor;
    bit [31:0] fill_cursor;

    // Phases name map banks 0 to 7. With fewer banks a bank number folds onto the bank of that number modulo
    // NUM_BANKS, so that every phase runs on banks that exist.
    function automatic int slot_of(int bank, int entry);
      return (bank % NUM_BANKS) * BANK_ENTRIES + entry;
    endfunction

    function automatic bit [31:0] take(ref bit [31:0] cursor);
      bit [31:0] unit = cursor;
      cursor++;
      return unit;
    endfunction

    function automatic void push_lane(int lane, bit [3:0] opcode, int slot, bit [31:0] old_address,
                                      bit [31:0] new_address);
      lane_queue[lane].push_back(lane_word(lane, opcode, slot, old_address, new_address, 0));
      if (opcode == OP_WRITE || opcode == OP_RELOCATE) predicted[slot] = new_address;
      if (opcode == OP_TRIM) predicted[slot] = UNMAPPED;
    endfunction

    function automatic void push_host(bit [3:0] opcode, int slot, bit [31:0] old_address, bit [31:0] new_address);
      push_lane(HOST, opcode, slot, old_address, new_address);
    endfunction

    function automatic void push_rel(bit [3:0] opcode, int slot, bit [31:0] old_address, bit [31:0] new_address);
      push_lane(RELOCATION, opcode, slot, old_address, new_address);
    endfunction

    function automatic void push_drain(bit [3:0] opcode, bit [31:0] old_address, bit [31:0] new_address);
      lane_queue[HOST].push_back(lane_word(HOST, opcode, 0, old_address, new_address, 0));
    endfunction

    function automatic void read_count(int superblock);
      push_drain(OP_READ_COUNT, 0, 32'(superblock));
    endfunction

    function automatic void read_bucket(int bucket, int word);
      push_drain(OP_READ_BUCKET, 0, 32'(bucket * 32 + word));
    endfunction

    // Reads the bucket word that holds the superblock, in every bucket.
    function automatic void read_buckets_of(int superblock);
      for (int b = 0; b < 32; b++) read_bucket(b, superblock / 32);
    endfunction

    function automatic void read_register(bit [7:0] register_number);
      push_drain(OP_CONFIG_READ, {24'd0, register_number}, 0);
    endfunction

    function automatic void write_register(bit [7:0] register_number, bit [31:0] value);
      push_drain(OP_CONFIG_WRITE, {24'd0, register_number}, value);
    endfunction

    function automatic void map_fill(int slot, bit [33:0] entry);
      seg_queue.push_back(seg_map_fill(slot[11:0], entry));
      slot_filling[slot] = 1;
      predicted[slot] = entry[31:0];
    endfunction

    function automatic void count_load(int superblock, bit [31:0] count);
      seg_queue.push_back(seg_count_load(superblock, count));
    endfunction

    function automatic void want_line(bit [31:0] unit);
      fill_wanted[bitmap_bank_of(unit)].push_back(line_of(unit));
    endfunction

    // Present a seg_in line request by hand, bypassing the fill engines.
    function automatic void send_line(bit [3:0] kind, bit [31:0] line, bit [63:0] bits);
      seg_queue.push_back(seg_line(kind, line_of(line), bits));
    endfunction

    function automatic int recent_mark();
      return recent_base + recent.size();
    endfunction

    // Waits for a packet of the kind and address that arrived after the mark.
    task automatic wait_packet(int mark, bit [3:0] kind, bit [31:0] address, string what);
      int limit = 2000;
      forever begin
        for (int i = mark - recent_base; i < recent.size(); i++) begin
          if (i >= 0 && recent[i].kind == kind && recent[i].address == address) return;
        end
        tick();
        limit--;
        if (limit == 0) begin
          fail($sformatf("%s: packet type %0d for %08h not seen", what, kind, address));
          return;
        end
      end
    endtask

    function automatic bit saw_packet(int mark, bit [3:0] kind, bit [31:0] address);
      for (int i = mark - recent_base; i < recent.size(); i++) begin
        if (i >= 0 && recent[i].kind == kind && recent[i].address == address) return 1;
      end
      return 0;
    endfunction

    // Waits for the free event of the superblock that arrived after the mark.
    task automatic wait_free(int mark, int superblock, string what);
      wait_packet(mark, SO_FREE_SUPERBLOCK, 32'(superblock), what);
    endtask

    task automatic start_run(int reset_edges);
      int limit = 600;
      reset_left = reset_edges;
      tick();
      while (reset_low || sweep_pending) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail("block did not leave reset");
          finish_run();
        end
      end
    endtask

    task automatic fill_lines_now(string what);
      int installed = fills_installed;
      int wanted = 0;
      for (int b = 0; b < NUM_BANKS; b++) wanted += fill_wanted[b].size();
      wait_quiet(what);
      if (fills_installed - installed != wanted) begin
        fail($sformatf("%s: %0d of %0d line fills installed", what, fills_installed - installed, wanted));
      end
    endtask

    function automatic void set_ready_modes(int rsp_pattern, int rsp_pct, int out_pattern, int out_pct);
      rsp_mode = '{rsp_pattern, rsp_pattern};
      rsp_percent = '{rsp_pct, rsp_pct};
      out_mode = out_pattern;
      out_percent = out_pct;
    endfunction

    function automatic int random_slot_on_half(int bank, int half);
      return slot_of(bank, rand_below(256) * 2 + half);
    endfunction

    // Fresh units of a superblock, starting at a line index so that open superblocks do not collide.
    function automatic bit [31:0] unit_base(int superblock, int line_index);
      return {superblock[9:0], 22'd0} + 32'(line_index) * 512;
    endfunction

    // RANDOM TRAFFIC
    typedef struct {
      int host_percent;
      int rel_percent;
      int seg_percent;
      int hot_percent;
      bit drains;
      bit rejects;
      bit trims;
    } traffic_t;

    int  hot_slots[$];
    int  old_superblock;
    bit  used_fill_unit[bit [31:0]];

    // A slot of a map bank that the level lacks.
    function automatic int absent_slot();
      return ENTRIES + rand_below(SLOTS - ENTRIES);
    endfunction

    function automatic int pick_slot(int hot_percent);
      if (hot_slots.size() != 0 && chance(hot_percent)) return hot_slots[rand_below(hot_slots.size())];
      return rand_below(ENTRIES);
    endfunction

    function automatic bit slot_idle(int slot);
      for (int s = 0; s < 3; s++) if (pending[slot][s].size() != 0) return 0;
      if (hypotheses.exists(slot) || slot_filling[slot]) return 0;
      for (int l = 0; l < 2; l++) begin
        if (lane_hold_valid[l] && int'(lane_hold[l][85:74]) == slot && lane_hold[l][95:92] <= OP_READ_ENTRY) return 0;
        foreach (lane_queue[l][i]) if (int'(lane_queue[l][i][85:74]) == slot) return 0;
      end
      return 1;
    endfunction

    function automatic void random_host(traffic_t t);
      int r = rand_below(100);
      int slot;
      bit [31:0] unit;
      if (t.drains && r < 5) begin
        int which = rand_below(6);
        case (which)
          0: read_count(rand_below(2) == 0 ? superblock_of(host_cursor) : old_superblock + rand_below(4));
          1: read_bucket(rand_below(32), rand_below(32));
          2: read_register(rand_below(4) == 0 ? 8'(3 + rand_below(253)) : 8'(rand_below(3)));
          3: write_register(rand_below(3) == 0 ? REG_IDENTITY : REG_BUCKET_SHIFT, rand32());
          4: write_register(8'(rand_below(256)), rand32());
          default: read_count(superblock_of(rel_cursor));
        endcase
        return;
      end
      if (t.rejects && r < 9) begin
        bit [9:0] flags;
        bit [3:0] opcode;
        if (ENTRIES < SLOTS && chance(40)) begin
          lane_queue[HOST].push_back(lane_word(HOST, 4'(rand_below(4)), absent_slot(), rand32(), rand32(), 0));
          return;
        end
        flags = rand_below(2) == 0 ? 10'(1 << rand_below(10)) : 10'd0;
        opcode = flags != 0 ? 4'(rand_below(4)) : 4'(8 + rand_below(8));
        lane_queue[HOST].push_back(lane_word(HOST, opcode, rand_below(ENTRIES), rand32(), rand32(), flags));
        return;
      end
      for (int attempt = 0; attempt < 8; attempt++) begin
        slot = pick_slot(t.hot_percent);
        if (r < 55) begin
          unit = host_cursor;
          if (!request_allowed(slot, OP_WRITE, unit)) continue;
          host_cursor++;
          push_host(OP_WRITE, slot, 0, unit);
        end else if (r < 63 && t.trims) begin
          if (!request_allowed(slot, OP_TRIM, UNMAPPED)) continue;
          push_host(OP_TRIM, slot, 0, 0);
        end else if (r < 78) begin
          bit [31:0] old = chance(75) ? predicted[slot] : entry_value[slot][31:0] ^ 32'(1 << rand_below(32));
          unit = host_cursor;
          if (!request_allowed(slot, OP_RELOCATE, unit)) continue;
          host_cursor++;
          push_host(OP_RELOCATE, slot, old, unit);
        end else begin
          if (!request_allowed(slot, OP_READ_ENTRY, 0)) continue;
          push_host(OP_READ_ENTRY, slot, 0, 0);
        end
        return;
      end
    endfunction

    function automatic void random_rel(traffic_t t);
      int r = rand_below(100);
      int slot;
      bit [31:0] unit;
      if (t.rejects && r < 6) begin
        bit [3:0] opcode;
        if (ENTRIES < SLOTS && chance(40)) begin
          lane_queue[RELOCATION].push_back(lane_word(RELOCATION, 4'(rand_below(3)), absent_slot(), rand32(), rand32(), 0));
          return;
        end
        opcode = 4'(3 + rand_below(13));
        lane_queue[RELOCATION].push_back(lane_word(RELOCATION, opcode, rand_below(ENTRIES), rand32(), rand32(), 0));
        return;
      end
      for (int attempt = 0; attempt < 8; attempt++) begin
        slot = pick_slot(t.hot_percent);
        unit = rel_cursor;
        if (r < 75) begin
          bit [31:0] old = chance(85) ? predicted[slot] : entry_value[slot][31:0];
          if (!request_allowed(slot, OP_RELOCATE, unit)) continue;
          rel_cursor++;
          push_rel(OP_RELOCATE, slot, old, unit);
        end else if (r < 92 || !t.trims) begin
          if (!request_allowed(slot, OP_WRITE, unit)) continue;
          rel_cursor++;
          push_rel(OP_WRITE, slot, 0, unit);
        end else begin
          if (!request_allowed(slot, OP_TRIM, UNMAPPED)) continue;
          push_rel(OP_TRIM, slot, 0, 0);
        end
        return;
      end
    endfunction

    function automatic bit [31:0] fresh_fill_unit();
      bit [31:0] unit;
      do begin
        unit = {10'(old_superblock + rand_below(4)), rand32()[21:0]};
      end while (used_fill_unit.exists(unit) || unit == UNMAPPED);
      used_fill_unit[unit] = 1;
      return unit;
    endfunction

    function automatic void random_segment();
      int r = rand_below(100);
      if (r < 50 && ENTRIES < SLOTS && chance(10)) begin
        if (r < 30) seg_queue.push_back(seg_map_fill(12'(absent_slot()), {2'(rand_below(4)), rand32()}));
        else seg_queue.push_back(seg_writeback_request(12'(absent_slot())));
        return;
      end
      if (r < 30) begin
        int slot = rand_below(ENTRIES);
        if (!slot_idle(slot)) return;
        if (chance(6)) map_fill(slot, entry_of(fresh_fill_unit()) ^ {2'(1 + rand_below(3)), 32'd0});
        else map_fill(slot, entry_of(fresh_fill_unit()));
      end else if (r < 50) begin
        int slot = pick_slot(50);
        if (pending[slot][HOST].size() + pending[slot][RELOCATION].size() <= 2 && pending[slot][SRC_SEGMENT].size() == 0) begin
          seg_queue.push_back(seg_writeback_request(12'(slot)));
        end
      end else if (r < 70) begin
        bit [31:0] unit = chance(50) ? host_cursor + 32'(rand_below(1024)) : rel_cursor + 32'(rand_below(1024));
        if (chance(20)) unit = {10'(old_superblock + rand_below(4)), rand32()[21:0]};
        if (fill_wanted[bitmap_bank_of(unit)].size() < 2) want_line(unit);
      end else if (r < 90) begin
        int b = rand_below(NUM_BANKS);
        int i = rand_below(BANK_LINES);
        if (firmware_valid[b][i] && !frozen.exists(firmware_line[b][i]) && line_quiet(firmware_line[b][i]) &&
            !drivers_touch(firmware_line[b][i]) && fill_state[b] == 0) begin
          flush_line(firmware_line[b][i]);
        end
      end else begin
        bit [127:0] word = rand128();
        word[127:124] = rand_below(2) == 0 ? 4'd0 : 4'(7 + rand_below(9));
        seg_queue.push_back(word);
      end
    endfunction

    function automatic bit load_open(int superblock);
      foreach (loads[i]) if (loads[i].superblock == superblock) return 1;
      foreach (seg_queue[i]) begin
        if (seg_queue[i][127:124] == SI_COUNT_LOAD && int'(seg_queue[i][105:96]) == superblock) return 1;
      end
      return 0;
    endfunction

    function automatic void traffic_step(traffic_t t);
      if (lane_queue[HOST].size() == 0 && chance(t.host_percent)) random_host(t);
      if (lane_queue[RELOCATION].size() == 0 && chance(t.rel_percent)) random_rel(t);
      if (seg_queue.size() == 0 && chance(t.seg_percent)) random_segment();
    endfunction

    task automatic run_traffic(traffic_t t, int edges);
      for (int i = 0; i < edges; i++) begin
        traffic_step(t);
        tick();
      end
    endtask

    // Loads of the superblocks used by fills, so that their counts track the map.
    function automatic void load_fill_counts(int count[int]);
      foreach (count[sb]) count_load(sb, 32'(count[sb]));
    endfunction

    // TESTS

    task automatic test_workload();
      int pool[int];
      bit used[bit [31:0]];
      bit [31:0] host_base = unit_base(8, 0);
      bit [31:0] rel_base = unit_base(16, 64);
      int warmup = 300;
      int window = 2000;
      longint window_start;
      int rate;

      start_run(8);

      // every entry holds a random mapped address of the old superblocks
      for (int slot = 0; slot < ENTRIES; slot++) begin
        bit [31:0] unit;
        do begin
          unit = {10'(100 + rand_below(256)), rand32()[21:0]};
        end while (used.exists(unit));
        used[unit] = 1;
        pool[superblock_of(unit)] = pool.exists(superblock_of(unit)) ? pool[superblock_of(unit)] + 1 : 1;
        map_fill(slot, entry_of(unit));
      end
      wait_quiet("workload map fill");
      load_fill_counts(pool);
      wait_quiet("workload count load");

      // bitmap lines of both open superblocks, at line indexes 0 to 5 and 64 to 69
      for (int index = 0; index < 6; index++) begin
        for (int b = 0; b < 8; b++) begin
          want_line(host_base + 32'(index * 512 + b));
          want_line(rel_base + 32'(index * 512 + b));
        end
      end
      fill_lines_now("workload line fill");

      host_cursor = host_base;
      rel_cursor = rel_base;
      for (int i = 0; i < warmup + window; i++) begin
        while (lane_queue[HOST].size() < 2) push_host(OP_WRITE, rand_below(ENTRIES), 0, take(host_cursor));
        while (lane_queue[RELOCATION].size() < 2) begin
          int slot = rand_below(ENTRIES);
          push_rel(OP_RELOCATE, slot, predicted[slot], take(rel_cursor));
        end
        if (i == warmup) begin
          window_open = 1;
          window_commits = 0;
          window_start = edge_count;
        end
        tick();
      end
      window_open = 0;
      rate = window_commits * 1000 / window;
      $display("NOTE workload window of %0d cycles from edge %0d: %0d commits", window, window_start, window_commits);
      $display("FIGURE sustained_commits_per_kcycle %0d", rate);
      if (rate < RATE_LIMIT) fail($sformatf("sustained rate %0d commits per 1000 cycles, limit %0d", rate, RATE_LIMIT));

      sync(1);
      read_count(8);
      read_count(16);
      read_buckets_of(8);
      for (int i = 0; i < 8; i++) read_count(100 + rand_below(256));
      for (int w = 3; w < 12; w++) read_bucket(0, w);
      read_register(REG_BUCKET_POPULATION);
      sync(0);
    endtask

    task automatic test_latency();
      bit [31:0] unit = unit_base(200, 0);
      int expected = 0;
      start_run(8);
      latency_watch = 1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          for (int half = 0; half < 2; half++) begin
            for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
              int slot = random_slot_on_half(bank, half);
              if (repeat_index == 0) push_lane(lane, OP_WRITE, slot, 0, take(unit));
              else if (lane == HOST) push_host(OP_READ_ENTRY, slot, 0, 0);
              else push_rel(OP_RELOCATE, slot, predicted[slot], take(unit));
              expected++;
              wait_lanes();
              wait_edges(16);
            end
          end
        end
        for (int i = 0; i < 2; i++) begin
          lane_queue[lane].push_back(lane_word(lane, 4'(8 + rand_below(8)), rand_below(ENTRIES), rand32(), rand32(), 0));
          expected++;
          wait_lanes();
          wait_edges(16);
        end

        // map requests to the map banks that the level lacks
        for (int bank = NUM_BANKS; bank < 8; bank++) begin
          bit [3:0] opcode = lane == HOST ? OP_READ_ENTRY : OP_RELOCATE;
          lane_queue[lane].push_back(lane_word(lane, opcode, bank * BANK_ENTRIES + rand_below(BANK_ENTRIES), rand32(),
                                               rand32(), 0));
          expected++;
          wait_lanes();
          wait_edges(16);
        end
      end
      latency_watch = 0;
      if (latency_count != expected) fail($sformatf("latency run measured %0d of %0d requests", latency_count, expected));

      // one line per map bank and lane, map requests only; rejected requests count in the worst figure alone
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          string name;
          if (lane == HOST) name = "host";
          else name = "relocation";
          if (latency_requests[lane][bank] == 0) begin
            fail($sformatf("latency run sent no map request to bank %0d from the %s lane", bank, name));
          end else begin
            $display("LATENCY bank=%0d lane=%s min=%0d max=%0d", bank, name, latency_fastest[lane][bank],
                     latency_slowest[lane][bank]);
          end
        end
      end
      $display("FIGURE uncontended_latency_cycles %0d", latency_worst);
      if (latency_worst > LATENCY_LIMIT) fail($sformatf("uncontended latency %0d, limit %0d", latency_worst, LATENCY_LIMIT));
    endtask

    task automatic watch_stream(int lane, int transfers);
      ready_watch[lane] = transfers;
      rsp_watch_count[lane] = transfers;
      rsp_watch_first[lane] = -1;
    endtask

    // Responses of a stream with its response lane always ready leave one per edge.
    function automatic void check_stream_rate(int lane, int transfers, int spacing, string what);
      longint span = rsp_watch_last[lane] - rsp_watch_first[lane] + 1;
      if (ready_watch[lane] != 0) fail($sformatf("%s: %0d requests not taken", what, ready_watch[lane]));
      if (rsp_watch_count[lane] != 0) fail($sformatf("%s: %0d responses missing", what, rsp_watch_count[lane]));
      else if (span > spacing * (transfers - 1) + 3) begin
        fail($sformatf("%s: %0d responses took %0d edges with the response lane always ready", what, transfers, span));
      end
    endfunction

    // The host lane, the relocation lane and the fill port take turns on one entry of one half, one request a cycle,
    // as in the credit counterexamples of the map half model. Map fills go in while lane requests to the entry are in
    // flight, which firmware never does, so the fill packets bypass the bench's slot rule and each answer places
    // them in the serial order. The fill units lie in superblock 39, loaded high enough for their decrements.
    task automatic fill_port_stream(int slot);
      int fill_stalls = 0;
      int fills = 0;
      int writebacks = 0;
      count_load(39, 64);
      wait_quiet("fill-port stream load");
      watch_stream(HOST, 40);
      watch_stream(RELOCATION, 40);
      for (int i = 0; i < 120; i++) begin
        case (i % 3)
          0: push_host(OP_WRITE, slot, 0, take(host_cursor));
          1: push_rel(OP_WRITE, slot, 0, take(rel_cursor));
          default: begin
            if ((i / 3) % 2 == 0) begin
              seg_queue.push_back(seg_map_fill(slot[11:0], entry_of(unit_base(39, 0) + 32'(fills))));
              fills++;
            end else begin
              seg_queue.push_back(seg_writeback_request(slot[11:0]));
              writebacks++;
            end
          end
        endcase
        tick();
        if (seg_hold_valid && !seg_in_tready) fill_stalls++;
      end
      wait_quiet("fill-port stream");
      check_stream_rate(HOST, 40, 3, "host lane in a stream with the fill port");
      check_stream_rate(RELOCATION, 40, 3, "relocation lane in a stream with the fill port");
      if (fill_stalls != 0) fail($sformatf("fill port held for %0d edges in a same-entry stream", fill_stalls));
      $display("NOTE fill-port stream on slot %03h: %0d map fills and %0d write-back requests", slot, fills,
               writebacks);
      read_count(39);
      push_host(OP_READ_ENTRY, slot, 0, 0);
      sync(0);
    endtask

    task automatic test_same_entry();
      int slot;
      bit [31:0] host_base = unit_base(30, 0);
      bit [31:0] rel_base = unit_base(38, 8);
      start_run(8);
      slot = rand_below(ENTRIES);

      // the units of both streams hit cached lines
      for (int index = 0; index < 4; index++) begin
        for (int b = 0; b < 8; b++) begin
          want_line(host_base + 32'(index * 512 + b));
          want_line(rel_base + 32'(index * 512 + b));
        end
      end
      fill_lines_now("same-entry line fill");
      host_cursor = host_base;
      rel_cursor = rel_base;

      // host lane alone
      watch_stream(HOST, 200);
      for (int i = 0; i < 200; i++) push_host(OP_WRITE, slot, 0, take(host_cursor));
      wait_lanes();
      check_stream_rate(HOST, 200, 1, "host same-entry stream");

      // relocation lane alone, each relocation expecting the one before
      watch_stream(RELOCATION, 200);
      for (int i = 0; i < 200; i++) push_rel(OP_RELOCATE, slot, predicted[slot], take(host_cursor));
      wait_lanes();
      check_stream_rate(RELOCATION, 200, 1, "relocation same-entry stream");

      // both lanes taking turns on the entry, one commit per edge, the superblocks in one count bank
      watch_stream(HOST, 100);
      watch_stream(RELOCATION, 100);
      for (int i = 0; i < 200; i++) begin
        if (i % 2 == 0) push_host(OP_WRITE, slot, 0, take(host_cursor));
        else push_rel(OP_WRITE, slot, 0, take(rel_cursor));
        tick();
      end
      wait_lanes();
      check_stream_rate(HOST, 100, 2, "host stream taking turns with the relocation lane");
      check_stream_rate(RELOCATION, 100, 2, "relocation stream taking turns with the host lane");
      sync(0);
      read_count(30);
      read_count(38);

      // the same on an entry of every map bank, each commit moving a count between the two superblocks
      wait_lanes();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        int turn_slot = slot_of(bank, rand_below(512));
        watch_stream(HOST, 24);
        watch_stream(RELOCATION, 24);
        for (int i = 0; i < 48; i++) begin
          if (i % 2 == 0) push_host(OP_WRITE, turn_slot, 0, take(host_cursor));
          else push_rel(OP_WRITE, turn_slot, 0, take(rel_cursor));
          tick();
        end
        wait_lanes();
        check_stream_rate(HOST, 24, 2, $sformatf("host stream taking turns in map bank %0d", bank));
        check_stream_rate(RELOCATION, 24, 2, $sformatf("relocation stream taking turns in map bank %0d", bank));
      end
      sync(0);
      read_count(30);
      read_count(38);

      fill_port_stream(slot_of(5, 155));

      // single pairs on one entry in one cycle, either order allowed
      for (int i = 0; i < 24; i++) begin
        int pair_slot = i < 12 ? slot : rand_below(ENTRIES);
        bit [31:0] current = predicted[pair_slot];
        case (i % 4)
          0: begin
            push_host(OP_WRITE, pair_slot, 0, take(host_cursor));
            push_rel(OP_WRITE, pair_slot, 0, take(rel_cursor));
          end
          1: begin
            push_host(OP_WRITE, pair_slot, 0, take(host_cursor));
            push_rel(OP_RELOCATE, pair_slot, current, take(rel_cursor));
          end
          2: begin
            push_host(OP_READ_ENTRY, pair_slot, 0, 0);
            push_rel(OP_RELOCATE, pair_slot, current, take(rel_cursor));
          end
          default: begin
            push_host(OP_TRIM, pair_slot, 0, 0);
            push_rel(OP_RELOCATE, pair_slot, current, take(rel_cursor));
          end
        endcase
        wait_lanes();
        wait_edges(i % 5);
      end
      sync(1);
      read_count(30);
      read_count(38);
      read_buckets_of(30);
      read_buckets_of(38);
    endtask

    // A bank number that folds also flips the half, so that the six passes reach six distinct halves at four banks.
    task automatic half_pass(int bank, int half);
      int used[int];
      int slots[$];
      int pass_half = half ^ ((bank / NUM_BANKS) % 2);
      while (slots.size() < 96) begin
        int slot = random_slot_on_half(bank, pass_half);
        if (!used.exists(slot)) begin
          used[slot] = 1;
          slots.push_back(slot);
        end
      end

      // host lane, then relocation lane, then both on the half
      for (int i = 0; i < 32; i++) push_host(OP_WRITE, slots[i], 0, take(host_cursor));
      wait_lanes();
      for (int i = 0; i < 32; i++) push_rel(OP_RELOCATE, slots[i], predicted[slots[i]], take(rel_cursor));
      wait_lanes();
      for (int i = 0; i < 32; i++) begin
        push_host(OP_WRITE, slots[32 + i], 0, take(host_cursor));
        push_rel(OP_WRITE, slots[64 + i], 0, take(rel_cursor));
      end
      wait_lanes();

      // repeats at distances one to six among other entries of the half
      for (int distance = 1; distance <= 6; distance++) begin
        push_host(OP_WRITE, slots[distance], 0, take(host_cursor));
        for (int k = 1; k < distance; k++) push_host(OP_WRITE, slots[40 + k], 0, take(host_cursor));
        push_host(OP_RELOCATE, slots[distance], predicted[slots[distance]], take(host_cursor));
        push_rel(OP_READ_ENTRY, slots[distance], 0, 0);
        push_rel(OP_RELOCATE, slots[distance + 8], predicted[slots[distance + 8]], take(rel_cursor));
        for (int k = 1; k < distance; k++) push_rel(OP_WRITE, slots[70 + k], 0, take(rel_cursor));
        push_rel(OP_WRITE, slots[distance + 8], 0, take(rel_cursor));
      end
      wait_lanes();

      foreach (slots[i]) push_host(OP_READ_ENTRY, slots[i], 0, 0);
      wait_lanes();

      // both lanes back to back on four entries of the half, so that every forwarding distance occurs
      for (int i = 0; i < 160; i++) begin
        int host_slot = slots[rand_below(4)];
        int rel_slot = slots[rand_below(4)];
        case (rand_below(4))
          0: push_host(OP_WRITE, host_slot, 0, take(host_cursor));
          1: push_host(OP_RELOCATE, host_slot, predicted[host_slot], take(host_cursor));
          2: push_host(OP_READ_ENTRY, host_slot, 0, 0);
          default: push_host(OP_TRIM, host_slot, 0, 0);
        endcase
        if (rand_below(3) == 0) push_rel(OP_WRITE, rel_slot, 0, take(rel_cursor));
        else push_rel(OP_RELOCATE, rel_slot, chance(70) ? predicted[rel_slot] : UNMAPPED, take(rel_cursor));
      end
      wait_lanes();
    endtask

    task automatic test_half_stream();
      start_run(8);
      host_cursor = unit_base(40, 0);
      rel_cursor = unit_base(48, 0);
      half_pass(3, 0);
      half_pass(6, 1);
      half_pass(0, 1);
      half_pass(7, 0);
      sync(0);
      set_ready_modes(1, 50, 1, 60);
      half_pass(2, 1);
      half_pass(5, 0);
      set_ready_modes(0, 100, 0, 100);
      sync(1);
      read_count(40);
      read_count(48);
    endtask

    // BAD PARITY IN THE WRITE BUFFER
    // A map fill with bad parity and a lane request on the same unmapped entry enter at a chosen offset. The request
    // that X1 grants two cycles behind the fill reads while the fill's write waits in the write buffer, because the
    // read holds the macro port, so its answer rests on the parity flag stored with the buffered word. Offsets of
    // three edges before the fill to eight after it cover that grant distance from either lane. A request placed
    // ahead of the fill sees the entry unmapped, and one behind it answers parity error and changes nothing. Like the
    // fill-port stream these fills bypass the slot rule, and each answer places them in the serial order. A host
    // write placed ahead of its fill commits, so those units lie in superblock 65, whose count is read at the end.
    task automatic parity_race(int lane, bit [3:0] opcode, int slot, bit [33:0] word, bit [31:0] new_address,
                               int offset);
      if (offset >= 0) begin
        seg_queue.push_back(seg_map_fill(slot[11:0], word));
        wait_edges(offset);
        push_lane(lane, opcode, slot, word[31:0], new_address);
      end else begin
        push_lane(lane, opcode, slot, word[31:0], new_address);
        wait_edges(-offset);
        seg_queue.push_back(seg_map_fill(slot[11:0], word));
      end
      predicted[slot] = word[31:0];
      wait_quiet("parity race");
    endtask

    task automatic parity_races();
      int raced[$];
      int index = 0;
      bit [31:0] write_cursor = unit_base(65, 0);
      for (int offset = -3; offset <= 8; offset++) begin
        for (int variant = 0; variant < 3; variant++) begin
          int bank = (offset + 3 + variant) % 8;
          int slot = slot_of(bank, 2 * (160 + index / 2) + index % 2);
          bit [33:0] word = entry_of(unit_base(66, 0) + 32'(index)) ^ {2'(1 + index % 3), 32'd0};
          case (variant)
            0: parity_race(HOST, OP_READ_ENTRY, slot, word, 0, offset);
            1: parity_race(HOST, OP_WRITE, slot, word, take(write_cursor), offset);
            default: parity_race(RELOCATION, OP_RELOCATE, slot, word, take(rel_cursor), offset);
          endcase
          raced.push_back(slot);
          index++;
        end
      end

      // each raced entry still holds the fill's word, bad parity included
      foreach (raced[i]) seg_queue.push_back(seg_writeback_request(raced[i][11:0]));
      wait_quiet("parity race write-back");
      sync(1);
      read_count(65);
      read_count(66);
      sync(0);
    endtask

    // BAD PARITY HELD IN THE WRITE BUFFER
    // A host stream of entry reads, alternating between two other entries of the half, keeps its macro port busy, so
    // a map fill with bad parity lands in the write buffer and stays there for a few cycles, until a credit that the
    // buffered write holds leaves a cycle without a read. A relocation-lane request on the entry, sent three edges
    // behind the fill, is granted in that window and takes the buffered word with its parity flag. As in the races
    // above, the fill bypasses the slot rule. The fill is the half's only buffered write, so four rounds in a row
    // take the four buffer places in turn.
    task automatic buffered_parity(int bank, int half, int round);
      int reads[2] = '{slot_of(bank, 360 + half), slot_of(bank, 362 + half)};
      int filled = slot_of(bank, 2 * (182 + round) + half);
      bit [33:0] word = entry_of(unit_base(67, round) + 32'(bank * 2 + half)) ^ {2'(1 + round % 3), 32'd0};
      int next = 0;
      for (int step = 0; step < 200; step++) begin
        while (lane_queue[HOST].size() < 2) begin
          push_host(OP_READ_ENTRY, reads[next % 2], 0, 0);
          next++;
        end
        if (step == 8) seg_queue.push_back(seg_map_fill(filled[11:0], word));
        if (step == 11) begin
          case (round % 3)
            0: push_rel(OP_RELOCATE, filled, word[31:0], take(rel_cursor));
            1: push_rel(OP_WRITE, filled, 0, take(rel_cursor));
            default: push_rel(OP_TRIM, filled, 0, 0);
          endcase
        end
        if (step > 11 && lane_queue[RELOCATION].size() == 0 && !lane_hold_valid[RELOCATION] &&
            outstanding[RELOCATION].size() == 0) break;
        tick();
      end
      predicted[filled] = word[31:0];
      wait_quiet("buffered parity");
    endtask

    task automatic test_compare();
      int a = slot_of(4, 17);
      int b = slot_of(1, 300);
      int c = slot_of(6, 41);
      int bad[4];
      bit [31:0] u;
      bit [31:0] v;
      bit [31:0] w;
      start_run(8);
      host_cursor = unit_base(60, 0);
      rel_cursor = unit_base(61, 0);
      u = unit_base(62, 0) + 5;

      // relocation compare, success and failure
      map_fill(a, entry_of(u));
      wait_quiet("compare fill");
      push_rel(OP_RELOCATE, a, u ^ 32'h10, take(rel_cursor));
      wait_lanes();
      v = take(rel_cursor);
      push_rel(OP_RELOCATE, a, u, v);
      wait_lanes();

      // host write, then a stale relocation once the write has answered
      w = take(host_cursor);
      push_host(OP_WRITE, a, 0, w);
      wait_lanes();
      push_rel(OP_RELOCATE, a, v, take(rel_cursor));
      wait_lanes();

      // a host write and a stale relocation close together, in either order
      for (int gap = 0; gap < 4; gap++) begin
        bit [31:0] current = predicted[a];
        push_host(OP_WRITE, a, 0, take(host_cursor));
        wait_edges(gap);
        push_rel(OP_RELOCATE, a, current, take(rel_cursor));
        wait_lanes();
      end

      // unmapped expectations
      push_rel(OP_RELOCATE, b, UNMAPPED, take(rel_cursor));
      wait_lanes();
      push_rel(OP_RELOCATE, b, UNMAPPED, take(rel_cursor));
      push_rel(OP_RELOCATE, a, UNMAPPED, take(rel_cursor));
      push_rel(OP_RELOCATE, c, take(host_cursor), take(rel_cursor));
      wait_lanes();
      push_host(OP_TRIM, b, 0, 0);
      wait_lanes();
      push_rel(OP_RELOCATE, b, rel_cursor - 4, take(rel_cursor));
      push_host(OP_TRIM, c, 0, 0);
      wait_lanes();

      // entries filled with bad parity answer parity error and stay as they are
      bad = '{slot_of(0, 3), slot_of(2, 200), slot_of(5, 77), slot_of(7, 510)};
      map_fill(bad[0], entry_of(unit_base(63, 1)) ^ 34'h1_0000_0000);
      map_fill(bad[1], entry_of(unit_base(63, 2)) ^ 34'h2_0000_0000);
      map_fill(bad[2], entry_of(unit_base(63, 3)) ^ 34'h3_0000_0000);
      map_fill(bad[3], entry_of(UNMAPPED) ^ 34'h1_0000_0000);
      wait_quiet("parity fill");
      foreach (bad[i]) begin
        bit [31:0] stored = predicted[bad[i]];
        push_host(OP_WRITE, bad[i], 0, take(host_cursor));
        push_host(OP_TRIM, bad[i], 0, 0);
        push_host(OP_RELOCATE, bad[i], stored, take(host_cursor));
        push_host(OP_READ_ENTRY, bad[i], 0, 0);
        push_rel(OP_RELOCATE, bad[i], stored, take(rel_cursor));
        push_rel(OP_WRITE, bad[i], 0, take(rel_cursor));
        push_rel(OP_TRIM, bad[i], 0, 0);
        predicted[bad[i]] = stored;
      end
      wait_lanes();
      foreach (bad[i]) seg_queue.push_back(seg_writeback_request(bad[i][11:0]));
      wait_quiet("parity write-back");

      // bad parity filled while writes from both lanes keep the half's macro port busy, so that the fill passes
      // through the write buffer, and read at once after MAP_FILL_DONE
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int half = 0; half < 2; half++) begin
          for (int round = 0; round < 2; round++) begin
            int filled = slot_of(bank, 2 * (120 + round) + half);
            int limit = 400;
            map_fill(filled, entry_of(unit_base(64, round) + 32'(bank)) ^ {2'(1 + round % 3), 32'd0});
            while (slot_filling[filled] && limit > 0) begin
              if (lane_queue[HOST].size() == 0) push_host(OP_WRITE, slot_of(bank, 2 * rand_below(100) + half), 0, take(host_cursor));
              if (lane_queue[RELOCATION].size() == 0) push_rel(OP_WRITE, slot_of(bank, 2 * (100 + rand_below(20)) + half), 0, take(rel_cursor));
              tick();
              limit--;
            end
            push_host(OP_READ_ENTRY, filled, 0, 0);
            wait_lanes();
          end
        end
      end

      // bad parity in every place of every write buffer, each entry still holding the fill's word afterwards
      parity_races();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int half = 0; half < 2; half++) begin
          for (int round = 0; round < 4; round++) buffered_parity(bank, half, round);
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int i = 0; i < 8; i++) seg_queue.push_back(seg_writeback_request(12'(slot_of(bank, 364 + i))));
      end
      wait_quiet("buffered parity write-back");
      sync(0);

      // a fill with good parity puts the entry back in service
      map_fill(bad[0], entry_of(unit_base(63, 9)));
      wait_quiet("parity repair");
      push_host(OP_WRITE, bad[0], 0, take(host_cursor));
      push_rel(OP_RELOCATE, bad[0], predicted[bad[0]], take(rel_cursor));
      wait_lanes();
      sync(1);
      for (int sb = 60; sb < 67; sb++) read_count(sb);
      read_register(REG_BUCKET_POPULATION);
    endtask

    task automatic test_backpressure();
      traffic_t t = '{host_percent: 90, rel_percent: 90, seg_percent: 10, hot_percent: 20, drains: 0, rejects: 1,
                      trims: 1};
      int pool[int];
      start_run(8);
      host_cursor = unit_base(70, 0);
      rel_cursor = unit_base(78, 0);
      old_superblock = 80;
      for (int i = 0; i < 384; i++) begin
        bit [31:0] unit = fresh_fill_unit();
        int slot = rand_below(ENTRIES);
        if (slot_filling[slot]) continue;
        pool[superblock_of(unit)] = pool.exists(superblock_of(unit)) ? pool[superblock_of(unit)] + 1 : 1;
        map_fill(slot, entry_of(unit));
      end
      wait_quiet("backpressure fill");
      load_fill_counts(pool);
      for (int b = 0; b < 8; b++) want_line(host_cursor + 32'(b));
      fill_lines_now("backpressure line fill");

      // random readies
      set_ready_modes(1, 50, 1, 50);
      run_traffic(t, 500);

      // seg_out held low while the lanes push misses
      set_ready_modes(0, 100, 3, 0);
      run_traffic(t, 300);
      $display("NOTE backpressure: %0d host and %0d relocation requests taken by edge %0d with seg_out held",
               next_seq[HOST], next_seq[RELOCATION], edge_count);
      set_ready_modes(0, 100, 0, 100);
      run_traffic(t, 50);

      // readies that alternate every edge
      set_ready_modes(2, 0, 2, 0);
      run_traffic(t, 300);

      // one response lane held while the other runs
      rsp_mode = '{3, 0};
      out_mode = 4;
      out_percent = 10;
      run_traffic(t, 250);
      rsp_mode = '{0, 3};
      run_traffic(t, 250);

      // long bursts of ready and not ready
      set_ready_modes(4, 8, 4, 5);
      run_traffic(t, 400);
      set_ready_modes(0, 100, 0, 100);
      sync(1);
      for (int sb = 80; sb < 84; sb++) read_count(sb);
      read_count(70);
      read_count(78);
      read_register(REG_BUCKET_POPULATION);
    endtask

    task automatic line_flow(bit [31:0] line, bit [3:0] expect_answer, string what);
      int mark = recent_mark();
      send_line(SI_LINE_RESERVE, line, '0);
      wait_packet(mark, SO_RESERVE_ACK, line_of(line), what);
      send_line(SI_LINE_FILL, line, dram.exists(line_of(line)) ? dram[line_of(line)] : 64'd0);
      wait_packet(mark, expect_answer, line_of(line), what);
      wait_quiet(what);
    endtask

    // Answer of the last drain of the given opcode and operand, once it has arrived.
    task automatic drain_answer(bit [3:0] opcode, bit [31:0] operand, string what, output bit [31:0] data);
      int limit = 2000;
      data = '0;
      forever begin
        for (int i = drains.size() - 1; i >= 0; i--) begin
          if (drains[i].word[95:92] == opcode && drains[i].word[9:0] == operand[9:0]) begin
            data = drains[i].data;
            return;
          end
        end
        tick();
        limit--;
        if (limit == 0) begin
          fail($sformatf("%s: drain not answered", what));
          return;
        end
      end
    endtask

    // Holds the head of map bank 1 behind bitmap bank 5 with seg_out low: map bank 2 fills bitmap bank 5 with
    // misses, then three commits of map bank 1 into bitmap bank 5 take its slot and spare place. Operations of later
    // commits of map bank 1 then wait until seg_out runs again. Units come from the superblock given.
    task automatic hold_map_bank_1(int superblock, int entry_base);
      set_ready_modes(0, 100, 3, 0);
      for (int i = 0; i < 24; i++) push_rel(OP_WRITE, slot_of(2, entry_base + i), 0, unit_base(superblock, 0) + 32'(8 * i + 5));
      wait_edges(60);
      for (int k = 0; k < 3; k++) push_host(OP_WRITE, slot_of(1, entry_base + k), 0, unit_base(superblock, 1) + 32'(8 * k + 5));
    endtask

    task automatic wait_host(string what);
      int limit = 400;
      while (lane_queue[HOST].size() != 0 || lane_hold_valid[HOST] || outstanding[HOST].size() != 0) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail($sformatf("%s: host requests not answered", what));
          return;
        end
      end
    endtask

    // Position of the first packet of the kind and address that arrived after the mark, or -1.
    function automatic int packet_position(int mark, bit [3:0] kind, bit [31:0] address);
      for (int i = mark - recent_base; i < recent.size(); i++) begin
        if (i >= 0 && recent[i].kind == kind && recent[i].address == address) return i + recent_base;
      end
      return -1;
    endfunction

    // PAGE MOVE BETWEEN MAP BANKS
    // Page Q sits in entry 250 of map bank 1 and is written with unit A of superblock 100 while map bank 1 is held.
    // A lies in bitmap bank 5, so its set waits behind the misses there at least until ENTRY_WRITEBACK arrives.
    // Firmware then sends a read count, fills Q into entry 250 of map bank 0 only after its answer, and writes it
    // there with a unit of superblock 102, which clears A and takes 100 back to zero. Without the read count, map
    // bank 0's -1 and clear could overtake map bank 1's +1 and set.
    // The +1 of A leaves no packet, so a probe shows that it still waits after the write-back request is taken:
    // unit B of 100, mapped from map bank 0 before the hold, is trimmed then. Superblock 100 holds B's 1 with A's +1
    // in flight, so its count reaches zero and posts FREE_SUPERBLOCK only if B's -1 is applied ahead of A's +1.
    task automatic page_move();
      int old_slot = slot_of(1, 250);
      int new_slot = slot_of(0, 250);
      int probe_slot = slot_of(0, 251);
      bit [31:0] unit_a = unit_base(100, 0) + 5;
      bit [31:0] unit_b = unit_base(100, 1) + 2;
      bit [31:0] answer;
      int mark;

      map_fill(old_slot, entry_of(UNMAPPED));
      push_host(OP_WRITE, probe_slot, 0, unit_b);
      wait_quiet("page move fill");
      sync(0);
      hold_map_bank_1(101, 300);
      push_host(OP_WRITE, old_slot, 0, unit_a);
      wait_host("page move");
      mark = recent_mark();
      seg_queue.push_back(seg_writeback_request(old_slot[11:0]));
      wait_edges(10);
      push_host(OP_TRIM, probe_slot, 0, 0);
      wait_host("page move probe");
      wait_edges(10);
      set_ready_modes(0, 100, 0, 100);
      wait_packet(mark, SO_ENTRY_WRITEBACK, 32'(old_slot), "page move write-back");
      if (saw_packet(mark, SO_MISS_LOG, unit_a)) fail("page move not built: the set of A left seg_out before ENTRY_WRITEBACK");
      wait_free(mark, 100, "page move, free event of the probe while the +1 of A waits");

      // the read count that the page move rule asks for, then the fill into the other map bank
      read_count(100);
      drain_answer(OP_READ_COUNT, 100, "page move", answer);
      if (answer != 1) fail($sformatf("page move: read count of superblock 100 after the write-back returned %0d, expected 1", answer));
      wait_lanes();
      map_fill(new_slot, entry_of(unit_a));
      wait_quiet("page move refill");
      push_host(OP_WRITE, new_slot, 0, unit_base(102, 0) + 4);
      wait_lanes();
      read_count(100);
      read_count(102);
      read_buckets_of(100);
      sync(0);
      if (count_value[100] != 0) fail($sformatf("page move: superblock 100 ends at %0d, expected 0", count_value[100]));
    endtask

    // RECORD BEHIND A WRITE-BACK OF ITS LINE
    // Line L of unit A is cached and dirty with A set, and line M of the same index in bitmap bank 6 is reserved.
    // With seg_out low, bitmap bank 6 is filled with misses, the LINE_FILL of M waits at the bank, and a write that
    // clears A waits behind the misses. A waiting line request goes ahead of operations, so once seg_out runs the
    // fill evicts L with its write-back and the clear of A misses. The record must leave after the write-back, or the
    // DRAM copy of A ends at 1.
    task automatic record_behind_writeback();
      bit [31:0] unit_a = unit_base(103, 9) + 6;
      bit [31:0] line_l = line_of(unit_a);
      bit [31:0] line_m = line_of(unit_base(104, 9) + 6);
      int slot = slot_of(3, 270);
      int mark;
      int writeback_at;
      int record_at;

      line_flow(unit_a, SO_LINE_FILL_DONE, "record behind write-back, fill of L");
      push_host(OP_WRITE, slot, 0, unit_a);
      wait_lanes();
      barrier();
      mark = recent_mark();
      send_line(SI_LINE_RESERVE, line_m, '0);
      wait_packet(mark, SO_RESERVE_ACK, line_m, "record behind write-back, reservation of M");

      set_ready_modes(0, 100, 3, 0);
      for (int i = 0; i < 24; i++) push_rel(OP_WRITE, slot_of(2, 330 + i), 0, unit_base(105, 0) + 32'(8 * i + 6));
      wait_edges(60);
      send_line(SI_LINE_FILL, line_m, dram.exists(line_m) ? dram[line_m] : 64'd0);
      wait_edges(10);
      push_host(OP_WRITE, slot, 0, unit_base(103, 10) + 1);
      wait_host("record behind write-back");
      mark = recent_mark();
      wait_edges(10);
      set_ready_modes(0, 100, 0, 100);
      wait_packet(mark, SO_LINE_FILL_DONE, line_m, "record behind write-back, fill of M");
      wait_packet(mark, SO_MISS_LOG, unit_a, "record behind write-back, clear of A");
      writeback_at = packet_position(mark, SO_LINE_WRITEBACK, line_l);
      record_at = packet_position(mark, SO_MISS_LOG, unit_a);
      if (writeback_at < 0) fail("record behind write-back: dirty line L evicted without LINE_WRITEBACK");
      else if (record_at >= 0 && record_at < writeback_at) fail("record behind write-back: the clear of A left seg_out before the write-back of its line");
      if (dram[line_l][bit_of(unit_a)] != 1'b0) fail("record behind write-back: DRAM bit of A is 1 after seg_out was applied in order");
      wait_lanes();
      sync(0);
    endtask

    task automatic test_fills();
      int a = slot_of(3, 100);
      int b = slot_of(3, 101);
      bit [31:0] line1 = unit_base(90, 5) + 1;
      bit [31:0] line2 = unit_base(90, 6) + 2;
      bit [31:0] line3 = unit_base(91, 6) + 2;
      bit [31:0] line4 = unit_base(90, 7) + 4;
      bit [31:0] line5 = unit_base(92, 9) + 2;
      bit [31:0] line6 = unit_base(93, 9) + 2;
      bit [31:0] line7 = unit_base(94, 9) + 2;
      bit [31:0] line_x = unit_base(95, 20) + 3;
      bit [31:0] line_y = unit_base(96, 21) + 3;
      int mark;
      start_run(8);
      host_cursor = unit_base(97, 0);
      rel_cursor = unit_base(98, 0);

      // a map fill, its completion, and a write right after it
      map_fill(a, entry_of(unit_base(99, 0)));
      wait_quiet("fill completion");
      push_host(OP_WRITE, a, 0, take(host_cursor));
      push_rel(OP_RELOCATE, a, predicted[a], take(rel_cursor));
      wait_lanes();

      // fills and write-back requests back to back answer in grant order
      for (int i = 0; i < 16; i++) map_fill(slot_of(i % 8, 200 + i), entry_of(unit_base(99, 1) + 32'(i)));
      for (int i = 0; i < 16; i++) seg_queue.push_back(seg_writeback_request(12'(slot_of(i % 8, 200 + i))));
      wait_quiet("fill burst");

      // write-back requests among writes to the same entry, one open at a time
      for (int i = 0; i < 12; i++) begin
        push_lane(i % 3 == 0 ? RELOCATION : HOST, OP_WRITE, b, 0, take(host_cursor));
        wait_edges(i % 4);
        seg_queue.push_back(seg_writeback_request(b[11:0]));
        push_host(OP_WRITE, b, 0, take(host_cursor));
        while (segmap_fifo.size() != 0 || seg_queue.size() != 0 || seg_hold_valid) tick();
      end
      wait_quiet("write-back among writes");

      // reserve and fill, hit, flush dirty, flush clean, flush absent
      line_flow(line1, SO_LINE_FILL_DONE, "line fill");
      push_host(OP_WRITE, slot_of(2, 9), 0, line1 + 8);
      push_host(OP_WRITE, slot_of(2, 10), 0, line1 + 16);
      wait_lanes();
      barrier();
      mark = recent_mark();
      flush_line(line_of(line1));
      wait_packet(mark, SO_FLUSH_DONE, line_of(line1), "dirty flush");
      if (!saw_packet(mark, SO_LINE_WRITEBACK, line_of(line1))) fail("dirty flush without LINE_WRITEBACK");
      wait_quiet("dirty flush");
      mark = recent_mark();
      flush_line(line_of(line1));
      wait_packet(mark, SO_FLUSH_DONE, line_of(line1), "clean flush");
      mark = recent_mark();
      send_line(SI_LINE_FLUSH, line2, '0);
      wait_packet(mark, SO_FLUSH_DONE, line_of(line2), "absent flush");
      wait_quiet("flushes");

      // refusals: no reservation, a replaced reservation, a cached line
      mark = recent_mark();
      send_line(SI_LINE_FILL, line2, '0);
      wait_packet(mark, SO_LINE_FILL_REFUSED, line_of(line2), "fill without reservation");
      mark = recent_mark();
      send_line(SI_LINE_RESERVE, line2, '0);
      send_line(SI_LINE_RESERVE, line3, '0);
      wait_packet(mark, SO_RESERVE_ACK, line_of(line3), "replacing reservation");
      send_line(SI_LINE_FILL, line3, dram.exists(line_of(line3)) ? dram[line_of(line3)] : 64'd0);
      wait_packet(mark, SO_LINE_FILL_DONE, line_of(line3), "fill of the newer reservation");
      wait_quiet("replacing reservation");
      line_flow(line2, SO_LINE_FILL_DONE, "fill at an index just filled");
      line_flow(line1, SO_LINE_FILL_REFUSED, "fill of a cached line");

      // a miss on the reserved line cancels the reservation, and the retry installs
      mark = recent_mark();
      send_line(SI_LINE_RESERVE, line4, '0);
      wait_packet(mark, SO_RESERVE_ACK, line_of(line4), "reservation before a miss");
      push_host(OP_WRITE, slot_of(6, 60), 0, line4 + 8);
      wait_lanes();
      barrier();
      send_line(SI_LINE_FILL, line4, dram.exists(line_of(line4)) ? dram[line_of(line4)] : 64'd0);
      wait_packet(mark, SO_LINE_FILL_REFUSED, line_of(line4), "fill after a miss on its line");
      wait_quiet("cancelled reservation");
      line_flow(line4, SO_LINE_FILL_DONE, "retry after a refusal");

      // the same cancel in every bitmap bank, since each holds its own reservation
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bit [31:0] line_b = unit_base(88, 7) + 32'(bank);
        mark = recent_mark();
        send_line(SI_LINE_RESERVE, line_b, '0);
        wait_packet(mark, SO_RESERVE_ACK, line_of(line_b), "reservation before a miss, every bank");
        push_host(OP_WRITE, slot_of(6, 61 + bank), 0, line_b + 8);
        wait_lanes();
        barrier();
        send_line(SI_LINE_FILL, line_b, dram.exists(line_of(line_b)) ? dram[line_of(line_b)] : 64'd0);
        wait_packet(mark, SO_LINE_FILL_REFUSED, line_of(line_b), "fill after a miss on its line, every bank");
        wait_quiet("cancelled reservation, every bank");
      end

      // dirty eviction writes the victim back before the fill answers, clean eviction does not
      line_flow(line5, SO_LINE_FILL_DONE, "victim fill");
      push_host(OP_WRITE, slot_of(1, 70), 0, line5 + 24);
      wait_lanes();
      barrier();
      mark = recent_mark();
      line_flow(line6, SO_LINE_FILL_DONE, "dirty eviction");
      if (!saw_packet(mark, SO_LINE_WRITEBACK, line_of(line5))) fail("dirty victim not written back");
      mark = recent_mark();
      line_flow(line7, SO_LINE_FILL_DONE, "clean eviction");
      if (saw_packet(mark, SO_LINE_WRITEBACK, line_of(line6))) fail("clean victim written back");

      // a miss record that arose before a write-back leaves before it
      line_flow(line_y, SO_LINE_FILL_DONE, "write-back order fill");
      push_host(OP_WRITE, slot_of(4, 80), 0, line_y + 8);
      push_host(OP_WRITE, slot_of(5, 81), 0, line_x + 8);
      wait_lanes();
      barrier();
      flush_line(line_of(line_y));
      wait_quiet("record before write-back");

      // every bit of the line address, one and zero, in the answers and write-backs of every bank
      for (int b = 0; b < 8; b++) begin
        bit [31:0] ones = 32'hFFFF_FE00 | 32'(b);
        bit [31:0] ones_index = 32'h0000_FE00 | 32'(b);
        bit [31:0] zeros = 32'(b);
        bit [31:0] mixed = 32'hAAAA_AA00 | 32'(b);
        int entry = 400 + 4 * (b / NUM_BANKS);
        line_flow(ones, SO_LINE_FILL_DONE, "line of all ones");
        push_host(OP_WRITE, slot_of(b, entry), 0, ones + 8);
        wait_lanes();
        barrier();
        mark = recent_mark();
        line_flow(ones_index, SO_LINE_FILL_DONE, "eviction of the line of all ones");
        if (!saw_packet(mark, SO_LINE_WRITEBACK, ones)) fail("dirty line of all ones not written back");
        push_host(OP_WRITE, slot_of(b, entry + 1), 0, ones_index + 16);
        line_flow(zeros, SO_LINE_FILL_DONE, "line of all zeros");
        push_host(OP_WRITE, slot_of(b, entry + 2), 0, zeros + 24);
        line_flow(mixed, SO_LINE_FILL_DONE, "line of mixed bits");
        push_host(OP_WRITE, slot_of(b, entry + 3), 0, mixed + 32);
        wait_lanes();
        barrier();
        flush_line(ones_index);
        flush_line(zeros);
        flush_line(mixed);
        wait_quiet("flush of patterned lines");
        mark = recent_mark();
        send_line(SI_LINE_FILL, mixed ^ 32'hFFFF_FE00, '0);
        wait_packet(mark, SO_LINE_FILL_REFUSED, line_of(mixed ^ 32'hFFFF_FE00), "refusal of mixed bits");
      end

      record_behind_writeback();
      page_move();

      // count loads below and above the first boundary, to zero, and to the top
      sync(0);
      count_load(40, 5);
      count_load(41, 0);
      wait_quiet("count load");
      read_buckets_of(40);
      read_register(REG_BUCKET_POPULATION);
      sync(0);
      count_load(40, 131072);
      wait_quiet("count load");
      read_buckets_of(40);
      sync(0);
      count_load(40, 131071);
      wait_quiet("count load");
      read_bucket(0, 1);
      read_bucket(1, 1);
      sync(0);
      count_load(40, 32'hFFFF_FFFF);
      wait_quiet("count load");
      read_bucket(31, 1);
      read_count(40);
      sync(0);
      mark = recent_mark();
      count_load(40, 0);
      count_load(41, 0);
      wait_quiet("count load to zero");
      if (!saw_packet(mark, SO_FREE_SUPERBLOCK, 40)) fail("count load to zero without FREE_SUPERBLOCK");
      read_buckets_of(40);
      read_register(REG_BUCKET_POPULATION);
      sync(0);

      // loads to zero in every count bank, three times, so that the free flag is taken from every event place
      for (int round = 0; round < 3; round++) begin
        for (int sb = 48; sb < 56; sb++) count_load(sb, 32'(5 + round));
        wait_quiet("count load before zero");
        mark = recent_mark();
        for (int sb = 48; sb < 56; sb++) count_load(sb, 0);
        wait_quiet("count load to zero");
        for (int sb = 48; sb < 56; sb++) begin
          if (!saw_packet(mark, SO_FREE_SUPERBLOCK, 32'(sb))) fail($sformatf("count load of superblock %0d to zero without FREE_SUPERBLOCK", sb));
        end
      end
      read_register(REG_BUCKET_POPULATION);

      index_bit_lines();
      absent_bank_fills();
      held_fill_stream();

      // inbound types without meaning are taken and dropped
      for (int i = 0; i < 6; i++) begin
        bit [127:0] word = rand128();
        word[127:124] = i == 0 ? 4'd0 : 4'(6 + 2 * i);
        seg_queue.push_back(word);
      end
      wait_quiet("unknown inbound types");
      sync(1);
    endtask

    // TWO LINES ON ONE INDEX BIT
    // Units L and H = L + 4 lie in one bitmap bank at four banks, on indexes that differ in their top bit, and in two
    // banks at eight. Both lines are filled and dirtied and stay cached together, and each is written back under its
    // own line address. A fill of another tag at the index of H then evicts H alone. Last, with seg_out held, misses
    // on units of both index halves of one bank queue up, and at four banks some miss-log beat must pack both.
    task automatic index_bit_lines();
      bit [31:0] low = unit_base(106, 12) + 1;
      bit [31:0] high = low + 4;
      bit [31:0] other = line_of(high) + (32'd1 << (13 + BANK_BITS));
      bit [31:0] missed = unit_base(107, 20) + 1;
      int beats = index_bit_beats;
      int mark;

      line_flow(low, SO_LINE_FILL_DONE, "index bit, fill of L");
      push_host(OP_WRITE, slot_of(3, 440), 0, low + 8);
      wait_lanes();
      barrier();
      mark = recent_mark();
      line_flow(high, SO_LINE_FILL_DONE, "index bit, fill of H");
      if (saw_packet(mark, SO_LINE_WRITEBACK, line_of(low))) fail("index bit: the fill of H evicted L");
      push_host(OP_WRITE, slot_of(3, 441), 0, high + 8);
      push_rel(OP_WRITE, slot_of(3, 442), 0, low + 16);
      wait_lanes();
      barrier();

      // both written back, each under its own line address
      mark = recent_mark();
      flush_line(line_of(low));
      flush_line(line_of(high));
      wait_packet(mark, SO_FLUSH_DONE, line_of(low), "index bit, flush of L");
      wait_packet(mark, SO_FLUSH_DONE, line_of(high), "index bit, flush of H");
      if (!saw_packet(mark, SO_LINE_WRITEBACK, line_of(low))) fail("index bit: dirty line L flushed without LINE_WRITEBACK");
      if (!saw_packet(mark, SO_LINE_WRITEBACK, line_of(high))) fail("index bit: dirty line H flushed without LINE_WRITEBACK");
      wait_quiet("index bit flush");

      // another tag at the index of H, with both lines dirty
      push_host(OP_WRITE, slot_of(3, 443), 0, high + 24);
      push_rel(OP_WRITE, slot_of(3, 446), 0, low + 24);
      wait_lanes();
      barrier();
      mark = recent_mark();
      line_flow(other, SO_LINE_FILL_DONE, "index bit, fill at the index of H");
      if (!saw_packet(mark, SO_LINE_WRITEBACK, line_of(high))) fail("index bit: dirty line H not written back on eviction");
      if (saw_packet(mark, SO_LINE_WRITEBACK, line_of(low))) fail("index bit: a fill at the index of H wrote L back");
      push_host(OP_WRITE, slot_of(3, 444), 0, low + 32);
      push_host(OP_WRITE, slot_of(3, 445), 0, other + 40);
      wait_lanes();
      barrier();

      // misses of both index halves behind a held seg_out
      set_ready_modes(0, 100, 3, 0);
      for (int k = 0; k < 9; k++) push_lane(k % 2, OP_WRITE, slot_of(1, 440 + k), 0, missed + 32'(8 * k + 4 * (k % 2)));
      wait_edges(60);
      set_ready_modes(0, 100, 0, 100);
      sync(1);
      $display("NOTE index bit: %0d miss-log beats pack units of both index halves", index_bit_beats - beats);
      if (BANK_BITS < 3 && index_bit_beats == beats) fail("index bit: no miss-log beat packs units that differ in bit 2");
    endtask

    // FILL PORT BEHIND A HELD SEG_OUT
    // Sixteen map fills and then their write-back requests stream in back to back while seg_out is held low, so that
    // their answers back up and the fill port must stop before the answers' queue overflows. Every one must answer,
    // in grant order, once seg_out runs again.
    task automatic held_fill_stream();
      int slots[$];
      for (int i = 0; i < 16; i++) slots.push_back(slot_of(i % NUM_BANKS, 470 + i / NUM_BANKS));
      set_ready_modes(0, 100, 3, 0);
      foreach (slots[i]) map_fill(slots[i], entry_of(unit_base(109, 0) + 32'(i)));
      foreach (slots[i]) seg_queue.push_back(seg_writeback_request(slots[i][11:0]));
      wait_edges(100);
      $display("NOTE held seg_out: %0d of %0d fills and write-back requests still wait at seg_in", seg_queue.size() +
               int'(seg_hold_valid), 2 * slots.size());
      set_ready_modes(0, 100, 0, 100);
      wait_quiet("fills behind a held seg_out");
      foreach (slots[i]) push_host(OP_READ_ENTRY, slots[i], 0, 0);
      wait_lanes();
    endtask

    // MAP FILLS TO ABSENT MAP BANKS
    // A fill and a write-back request to entry E of each absent bank go between a fill and a write-back request of
    // entry E of the bank that its number folds onto. The absent slot answers in grant order with nothing written,
    // and the folded entry keeps its own word.
    task automatic absent_bank_fills();
      int answers = absent_answers;
      int sent = 0;
      for (int bank = NUM_BANKS; bank < 8; bank++) begin
        int entry = 460 + bank;
        int folded = slot_of(bank, entry);
        int absent = bank * BANK_ENTRIES + entry;
        map_fill(folded, entry_of(unit_base(108, bank)));
        seg_queue.push_back(seg_map_fill(absent[11:0], entry_of(unit_base(108, bank + 8))));
        seg_queue.push_back(seg_writeback_request(absent[11:0]));
        seg_queue.push_back(seg_writeback_request(folded[11:0]));
        sent += 2;
      end
      wait_quiet("absent bank fills");
      for (int bank = NUM_BANKS; bank < 8; bank++) push_host(OP_READ_ENTRY, slot_of(bank, 460 + bank), 0, 0);
      wait_lanes();
      if (absent_answers - answers != sent) begin
        fail($sformatf("%0d answers to %0d map fills and write-back requests of absent banks", absent_answers - answers,
                       sent));
      end
    endtask

    // REUSE ON A FREE EVENT
    // Superblock 66 holds one unit, B, mapped from map bank 0. Map bank 1 commits unit A of 66 while its head is held
    // behind a bitmap operation that cannot leave, and map bank 0 then trims B. The count reaches zero and posts
    // FREE_SUPERBLOCK while the +1 of A still waits behind the held head of map bank 1. A read count sent after the
    // event and after A's commit answered must return 1.
    task automatic reuse_race();
      int mark;
      bit [31:0] unit_a = unit_base(66, 0) + 3;
      bit [31:0] unit_b = unit_base(66, 0) + 2;
      bit [31:0] answer;

      push_host(OP_WRITE, slot_of(0, 210), 0, unit_b);
      wait_lanes();
      read_count(66);
      sync(0);

      hold_map_bank_1(67, 212);
      push_host(OP_WRITE, slot_of(1, 240), 0, unit_a);
      push_host(OP_TRIM, slot_of(0, 210), 0, 0);
      wait_host("reuse race");
      mark = recent_mark();
      wait_edges(20);
      set_ready_modes(0, 100, 0, 100);
      wait_free(mark, 66, "reuse race, free event while the increment of A waits");
      if (saw_packet(mark, SO_MISS_LOG, unit_a)) fail("reuse race not built: the commit of A left map bank 1 before the free event");
      wait_lanes();

      // firmware keeps 66: the count read after the event sees A
      read_count(66);
      read_bucket(0, 2);
      read_register(REG_BUCKET_POPULATION);
      drain_answer(OP_READ_COUNT, 66, "reuse race", answer);
      if (answer != 1) fail($sformatf("reuse race: read count of superblock 66 after its free event returned %0d, expected 1", answer));
      sync(0);

      // A trimmed, the next event, and a count read of zero allows the reuse
      mark = recent_mark();
      push_host(OP_TRIM, slot_of(1, 240), 0, 0);
      wait_lanes();
      wait_free(mark, 66, "reuse race, free event of the last unit");
      read_count(66);
      drain_answer(OP_READ_COUNT, 66, "reuse race", answer);
      if (answer != 0) fail($sformatf("reuse race: read count of superblock 66 after the trim of A returned %0d, expected 0", answer));
      push_host(OP_WRITE, slot_of(0, 210), 0, unit_b);
      wait_lanes();
      read_count(66);
      read_buckets_of(66);
      sync(0);
    endtask

    task automatic test_counts();
      int mark;
      int slots[$];
      bit [31:0] unit;
      start_run(8);
      host_cursor = unit_base(50, 0);
      rel_cursor = unit_base(51, 0);

      // first writes after reset replace unmapped entries and leave superblock 1023 alone
      for (int i = 0; i < 16; i++) push_host(OP_WRITE, slot_of(i % 8, i), 0, take(host_cursor));
      for (int i = 0; i < 4; i++) push_rel(OP_TRIM, slot_of(i, 400 + i), 0, 0);
      wait_lanes();
      read_count(1023);
      read_count(50);
      read_bucket(31, 31);
      read_bucket(0, 1);
      read_register(REG_BUCKET_POPULATION);
      sync(0);

      // trims of mapped and unmapped entries
      for (int i = 0; i < 4; i++) push_host(OP_TRIM, slot_of(i % 8, i), 0, 0);
      for (int i = 0; i < 4; i++) push_rel(OP_TRIM, slot_of(i, 450 + i), 0, 0);
      wait_lanes();
      read_count(50);
      read_count(1023);
      sync(0);

      // superblock 1023, whose top unit is reserved
      push_host(OP_WRITE, slot_of(3, 300), 0, 32'hFFFF_FFFE);
      push_host(OP_WRITE, slot_of(4, 301), 0, 32'hFFFF_FFFD);
      push_rel(OP_WRITE, slot_of(5, 302), 0, 32'hFFC0_0000);
      wait_lanes();
      read_count(1023);
      read_buckets_of(1023);
      sync(0);
      push_host(OP_WRITE, slot_of(3, 300), 0, UNMAPPED);
      push_host(OP_TRIM, slot_of(4, 301), 0, 0);
      push_rel(OP_RELOCATE, slot_of(5, 302), 32'hFFC0_0000, UNMAPPED);
      wait_lanes();
      read_count(1023);
      read_buckets_of(1023);
      sync(0);

      // one unit across the first boundary and back
      count_load(60, 131071);
      wait_quiet("boundary load");
      push_host(OP_WRITE, slot_of(1, 500), 0, unit_base(60, 3));
      wait_lanes();
      read_count(60);
      read_buckets_of(60);
      sync(0);
      push_host(OP_TRIM, slot_of(1, 500), 0, 0);
      wait_lanes();
      read_count(60);
      read_buckets_of(60);
      sync(0);

      // merged changes of several units across the boundary, from both lanes back to back
      for (int i = 0; i < 8; i++) begin
        map_fill(slot_of(i, 100 + i), entry_of(unit_base(61, 0) + 32'(i)));
        slots.push_back(slot_of(i, 100 + i));
      end
      wait_quiet("merge fill");
      count_load(61, 131074);
      wait_quiet("merge load");
      for (int i = 0; i < 8; i++) begin
        if (i % 2 == 0) push_host(OP_WRITE, slots[i], 0, unit_base(69, 0) + 32'(i));
        else push_rel(OP_RELOCATE, slots[i], predicted[slots[i]], unit_base(69, 0) + 32'(i));
      end
      wait_lanes();
      read_count(61);
      read_count(69);
      read_buckets_of(61);
      read_buckets_of(69);
      sync(0);

      // both operations of a commit in one count bank, from every map bank to every count bank, with superblocks
      // that differ from one commit of a map bank to the next
      slots.delete();
      for (int c = 0; c < 8; c++) begin
        for (int m = 0; m < NUM_BANKS; m++) begin
          map_fill(slot_of(m, 180 + c), entry_of(unit_base(200 + 9 * c, 0) + 32'(m)));
          slots.push_back(slot_of(m, 180 + c));
        end
      end
      wait_quiet("pair fill");
      for (int c = 0; c < 8; c++) count_load(200 + 9 * c, 8);
      wait_quiet("pair load");
      foreach (slots[i]) begin
        bit [31:0] target = unit_base(80 + 9 * (i / NUM_BANKS), 0) + 32'(i % NUM_BANKS);
        if (i % 2 == 0) push_host(OP_WRITE, slots[i], 0, target);
        else push_rel(OP_RELOCATE, slots[i], predicted[slots[i]], target);
      end
      wait_lanes();
      for (int c = 0; c < 8; c++) begin
        read_count(200 + 9 * c);
        read_count(80 + 9 * c);
      end
      read_buckets_of(80);
      read_buckets_of(200);
      read_register(REG_BUCKET_POPULATION);
      sync(0);

      // a burst that passes through zero, then a decay to zero
      slots.delete();
      for (int i = 0; i < 3; i++) begin
        map_fill(slot_of(i + 2, 120 + i), entry_of(unit_base(63, 0) + 32'(i)));
        slots.push_back(slot_of(i + 2, 120 + i));
      end
      wait_quiet("zero fill");
      count_load(63, 3);
      wait_quiet("zero load");
      push_host(OP_WRITE, slots[0], 0, unit_base(64, 0));
      push_rel(OP_WRITE, slot_of(7, 130), 0, unit_base(63, 0) + 100);
      push_host(OP_WRITE, slots[1], 0, unit_base(64, 0) + 1);
      push_rel(OP_RELOCATE, slots[2], predicted[slots[2]], unit_base(64, 0) + 2);
      push_host(OP_WRITE, slot_of(6, 131), 0, unit_base(63, 0) + 101);
      wait_lanes();
      read_count(63);
      read_buckets_of(63);
      sync(0);
      mark = recent_mark();
      push_host(OP_WRITE, slot_of(7, 130), 0, unit_base(64, 0) + 3);
      push_host(OP_TRIM, slot_of(6, 131), 0, 0);
      wait_lanes();
      wait_free(mark, 63, "decay to zero");

      // reuse: a count read sent after the free event returns zero, then the superblock is written again
      read_count(63);
      wait_lanes();
      for (int i = 0; i < 4; i++) push_host(OP_WRITE, slot_of(i, 140 + i), 0, unit_base(63, 0) + 32'(i));
      wait_lanes();
      read_count(63);
      read_buckets_of(63);
      sync(0);

      reuse_race();

      // counts wrap modulo 2^32
      map_fill(slot_of(2, 160), entry_of(unit_base(70, 0)));
      wait_quiet("wrap fill");
      push_host(OP_WRITE, slot_of(2, 160), 0, unit_base(71, 0));
      wait_lanes();
      read_count(70);
      read_bucket(31, 2);
      sync(0);
      mark = recent_mark();
      push_host(OP_WRITE, slot_of(2, 161), 0, unit_base(70, 1));
      wait_lanes();
      wait_free(mark, 70, "wrap to zero");
      read_count(70);
      read_bucket(31, 2);
      read_register(REG_BUCKET_POPULATION);
      sync(0);
      count_bank_words();
      sync(1);
    endtask

    // COUNT FILE WORDS
    // The first and last sixteen superblocks lie in the lowest and highest words of every count bank, two to a word,
    // since a word holds the counts of two superblocks whose bank indexes differ in bit 0. Each count gets that bit
    // of its superblock's bank index as its own bit 0, so that a write of one half that leaks into the other shows.
    // Each is read back, then loaded to zero, which must post FREE_SUPERBLOCK for every one.
    task automatic count_bank_words();
      int superblocks[$];
      for (int i = 0; i < 16; i++) begin
        superblocks.push_back(i);
        superblocks.push_back(SUPERBLOCKS - 16 + i);
      end
      foreach (superblocks[i]) count_load(superblocks[i], 32'(1000 + 2 * i + (superblocks[i] >> BANK_BITS) % 2));
      wait_quiet("count file load");
      foreach (superblocks[i]) read_count(superblocks[i]);
      read_bucket(0, 0);
      read_bucket(0, 31);
      read_register(REG_BUCKET_POPULATION);
      sync(0);

      // in two rounds, so that the packet log holds every FREE_SUPERBLOCK of a round
      for (int round = 0; round < 2; round++) begin
        int mark = recent_mark();
        for (int i = round; i < superblocks.size(); i += 2) count_load(superblocks[i], 0);
        wait_quiet("count file load to zero");
        for (int i = round; i < superblocks.size(); i += 2) begin
          if (!saw_packet(mark, SO_FREE_SUPERBLOCK, 32'(superblocks[i]))) begin
            fail($sformatf("count load of superblock %0d to zero without FREE_SUPERBLOCK", superblocks[i]));
          end
        end
      end
      foreach (superblocks[i]) read_count(superblocks[i]);
      read_register(REG_BUCKET_POPULATION);
    endtask

    // Under a shift of zero every count change moves a bucket, so the victim unit falls behind, the count banks'
    // queues fill and repeated superblocks merge in every queue entry. Sixty-four superblocks, spread evenly over the
    // count banks, take commits from both lanes on 192 entries spread over the map banks; their units miss and go to
    // the miss log.
    task automatic coalescing_stress();
      int stress_slots[$];
      bit [31:0] cursor[64];
      write_register(REG_BUCKET_SHIFT, 0);
      read_register(REG_BUCKET_SHIFT);
      sync(0);
      for (int s = 0; s < 64; s++) cursor[s] = unit_base(160 + s, 16);
      for (int m = 0; m < NUM_BANKS; m++) begin
        for (int k = 0; k < 192 / NUM_BANKS; k++) stress_slots.push_back(slot_of(m, 300 + k));
      end
      for (int round = 0; round < 5; round++) begin
        foreach (stress_slots[i]) begin
          int lane = rand_below(2);
          int s = round == 0 ? i % 64 : rand_below(64);
          while (lane_queue[HOST].size() >= 2 && lane_queue[RELOCATION].size() >= 2) tick();
          if (lane_queue[lane].size() >= 2) lane = 1 - lane;
          push_lane(lane, OP_WRITE, stress_slots[i], 0, take(cursor[s]));
        end
      end
      wait_lanes();
      for (int sb = 160; sb < 224; sb++) read_count(sb);
      for (int bucket = 0; bucket < 8; bucket++) begin
        read_bucket(bucket, 5);
        read_bucket(bucket, 6);
      end
      read_register(REG_BUCKET_POPULATION);
      sync(0);

      // trims empty the buckets again, so that the shift may change
      foreach (stress_slots[i]) push_host(OP_TRIM, stress_slots[i], 0, 0);
      wait_lanes();
      for (int sb = 160; sb < 224; sb++) read_count(sb);
      read_register(REG_BUCKET_POPULATION);
      sync(0);
    endtask

    task automatic test_config();
      int slots[$];
      int mark;
      bit waiting = 0;
      start_run(8);
      host_cursor = unit_base(80, 0);
      rel_cursor = unit_base(81, 0);

      // reset values, writes while no superblock is in a bucket
      read_register(REG_IDENTITY);
      read_register(REG_BUCKET_SHIFT);
      read_register(REG_BUCKET_POPULATION);
      write_register(REG_BUCKET_SHIFT, 4);
      read_register(REG_BUCKET_SHIFT);
      write_register(REG_BUCKET_SHIFT, 32'hFFFF_FFE5);
      read_register(REG_BUCKET_SHIFT);
      write_register(REG_BUCKET_SHIFT, 3);

      // read-only and unknown registers
      write_register(REG_IDENTITY, rand32());
      write_register(REG_BUCKET_POPULATION, 0);
      read_register(8'h03);
      read_register(8'h80);
      write_register(8'hFF, rand32());
      read_register(REG_BUCKET_SHIFT);
      sync(0);

      // buckets under a shift of three
      for (int i = 0; i < 40; i++) begin
        map_fill(slot_of(i % 8, 10 + i), entry_of(unit_base(82, 0) + 32'(i)));
        slots.push_back(slot_of(i % 8, 10 + i));
      end
      wait_quiet("config fill");
      count_load(82, 40);
      wait_quiet("config load");
      read_buckets_of(82);
      read_register(REG_BUCKET_POPULATION);

      // a shift write is refused while a superblock is in a bucket
      write_register(REG_BUCKET_SHIFT, 6);
      read_register(REG_BUCKET_SHIFT);
      sync(0);

      // decay through buckets five to zero
      foreach (slots[i]) begin
        push_host(OP_TRIM, slots[i], 0, 0);
        if (i % 8 == 7) begin
          wait_lanes();
          read_buckets_of(82);
        end
      end
      wait_lanes();
      read_register(REG_BUCKET_POPULATION);
      sync(0);
      coalescing_stress();
      write_register(REG_BUCKET_SHIFT, 17);
      read_register(REG_BUCKET_SHIFT);
      sync(0);

      // a bucket read during a relocation burst, with its latency
      for (int i = 0; i < 300; i++) begin
        while (lane_queue[RELOCATION].size() < 2) begin
          int slot = rand_below(ENTRIES);
          push_rel(OP_RELOCATE, slot, predicted[slot], take(rel_cursor));
        end
        if (i == 100) begin
          read_bucket(0, 2);
          mark = drain_count;
          waiting = 1;
        end
        if (i == 180) read_count(81);
        if (i == 240) read_register(REG_BUCKET_POPULATION);
        if (waiting && drain_count > mark) begin
          waiting = 0;
          $display("NOTE bucket read during a relocation burst answered after %0d cycles", last_drain_latency);
          if (last_drain_latency > DRAIN_LATENCY_BOUND) begin
            fail($sformatf("bucket read during a relocation burst took %0d cycles, bound %0d", last_drain_latency,
                           DRAIN_LATENCY_BOUND));
          end
        end
        if (waiting && i == 299) fail("bucket read during a relocation burst not answered in 200 cycles");
        tick();
      end
      wait_lanes();

      // rejected requests keep their place among the others
      for (int opcode = 8; opcode < 16; opcode++) begin
        lane_queue[HOST].push_back(lane_word(HOST, 4'(opcode), rand_below(ENTRIES), rand32(), rand32(), 0));
        push_host(OP_WRITE, rand_below(ENTRIES), 0, take(host_cursor));
        lane_queue[RELOCATION].push_back(lane_word(RELOCATION, 4'(opcode), rand_below(ENTRIES), rand32(), rand32(), 0));
        push_rel(OP_WRITE, rand_below(ENTRIES), 0, take(rel_cursor));
      end
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        lane_queue[HOST].push_back(lane_word(HOST, 4'(bit_index % 4), rand_below(ENTRIES), rand32(), rand32(),
                                             10'(1 << bit_index)));
        lane_queue[RELOCATION].push_back(lane_word(RELOCATION, 4'(bit_index % 3), rand_below(ENTRIES), rand32(),
                                                   rand32(), 10'(1 << bit_index)));
      end
      for (int opcode = 3; opcode < 8; opcode++) begin
        lane_queue[RELOCATION].push_back(lane_word(RELOCATION, 4'(opcode), rand_below(ENTRIES), rand32(), rand32(), 0));
        push_rel(OP_WRITE, rand_below(ENTRIES), 0, take(rel_cursor));
      end
      wait_lanes();
      absent_bank_requests();
      sync(1);
      read_register(REG_BUCKET_SHIFT);
      read_count(81);

      // shift writes against count loads, from a reset
      sync(1);
      set_ready_modes(0, 100, 0, 100);
      start_run(8);
      shift_races();
    endtask

    // MAP BANKS THAT THE LEVEL LACKS
    // Every map opcode of each lane goes to entry E of each absent bank, behind a write of entry E of the bank that
    // its number folds onto and ahead of a relocation there that expects the write's address. A request that reached
    // the folded bank would change that entry, and the relocation would fail its compare.
    function automatic bit [31:0] lane_unit(int lane);
      return lane == HOST ? take(host_cursor) : take(rel_cursor);
    endfunction

    task automatic absent_bank_requests();
      int sent = 0;
      for (int bank = NUM_BANKS; bank < 8; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int opcode = 0; opcode < (lane == HOST ? 4 : 3); opcode++) begin
            int entry = rand_below(BANK_ENTRIES);
            int folded = slot_of(bank, entry);
            bit [31:0] first = lane_unit(lane);
            push_lane(lane, OP_WRITE, folded, 0, first);
            lane_queue[lane].push_back(lane_word(lane, 4'(opcode), bank * BANK_ENTRIES + entry, first, lane_unit(lane),
                                                 0));
            push_lane(lane, OP_RELOCATE, folded, first, lane_unit(lane));
            sent++;
          end
        end
        wait_lanes();
      end
      if (sent != 0) $display("NOTE %0d map requests to absent map banks", sent);
    endtask

    // Starts a four-edge reset at an offset from the next host transfer.
    task automatic reset_during_traffic(int offset);
      traffic_t t = '{host_percent: 100, rel_percent: 100, seg_percent: 60, hot_percent: 30, drains: 0, rejects: 1,
                      trims: 1};
      int limit = 2000;
      reset_on_transfer = offset;
      while (reset_on_transfer >= 0 || reset_at_edge >= 0 || reset_left > 0) begin
        traffic_step(t);
        tick();
        limit--;
        if (limit == 0) begin
          fail("reset never started");
          return;
        end
      end
      lane_queue[HOST].delete();
      lane_queue[RELOCATION].delete();
      seg_queue.delete();
      // Words still held on the ports were made before the reset, and the model forgot their fills with it. They
      // go too, so the sources start again with the block and no later request meets a fill the model lost.
      lane_hold_valid = '{0, 0};
      seg_hold_valid = 0;
    endtask

    task automatic after_reset_checks(int slot, int superblock, bit [31:0] cached_unit);
      int limit = 600;
      push_host(OP_WRITE, slot, 0, take(host_cursor));
      push_rel(OP_WRITE, slot_of(5, 5), 0, take(rel_cursor));
      map_fill(slot_of(6, 6), entry_of(unit_base(120, 0)));
      while (reset_low || sweep_pending) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail("block did not leave reset");
          finish_run();
        end
      end
      wait_quiet("after reset");
      push_host(OP_READ_ENTRY, slot, 0, 0);
      push_host(OP_WRITE, slot_of(1, 1), 0, cached_unit);
      read_count(superblock);
      read_register(REG_BUCKET_SHIFT);
      read_register(REG_BUCKET_POPULATION);
      wait_lanes();
      sync(0);
    endtask

    // A line at every index of every bank is filled, dirtied, written back and flushed again clean. A reset must then
    // drop them all, so a write to each line after the sweep misses. Groups of sixteen indexes keep each wait short.
    // One value of address bits 15:9 with the eight values of bits 2:0 names eight lines on distinct bank and index
    // pairs, so NUM_BANKS x 16 values of bits 15:9 cover every index of every bank.
    task automatic every_line_index();
      int limit = 600;
      for (int group = 0; group < NUM_BANKS * 16; group += 16) begin
        for (int index = group; index < group + 16; index++) begin
          for (int b = 0; b < 8; b++) want_line(unit_base(130, index) + 32'(b));
        end
        fill_lines_now("every line index");
        for (int index = group; index < group + 16; index++) begin
          for (int b = 0; b < 8; b++) push_lane(b % 2, OP_WRITE, (index * 8 + b) * 4 + 1, 0, unit_base(130, index) + 32'(b + 8));
        end
        wait_lanes();
        barrier();
        for (int index = group; index < group + 16; index++) begin
          for (int b = 0; b < 8; b++) flush_line(unit_base(130, index) + 32'(b));
        end
        wait_quiet("write-back at every line index");
      end
      // the lines are clean now, so flushing them again writes nothing back
      sync(1);

      reset_left = 4;
      tick();
      while (reset_low || sweep_pending) begin
        tick();
        limit--;
        if (limit == 0) begin
          fail("block did not leave reset");
          finish_run();
        end
      end
      for (int index = 0; index < NUM_BANKS * 16; index++) begin
        for (int b = 0; b < 8; b++) push_lane(b % 2, OP_WRITE, (index * 8 + b) * 4 + 2, 0, unit_base(130, index) + 32'(b + 16));
      end
      wait_lanes();
      sync(0);
    endtask

    task automatic test_reset();
      traffic_t t = '{host_percent: 80, rel_percent: 80, seg_percent: 20, hot_percent: 30, drains: 1, rejects: 1,
                      trims: 1};
      int slot = slot_of(2, 33);
      bit [31:0] cached;
      int limit = 600;

      // power-up: rst_n low from time zero for the minimum four edges, with random inputs on every other port
      prereset_noise = 1;
      reset_left = 4;
      wait_edges(4);
      prereset_noise = 0;
      while (reset_left > 0 || reset_low) tick();
      // The clock's step from unknown to 0 at time zero is a falling edge, so the first service already drives edge 1
      // and rst_n is low at the ports at edges 1 to 4 alone.
      if (first_low != 1 || last_low != 4) begin
        fail($sformatf("power-up reset low at edges %0d to %0d, expected 1 to 4", first_low, last_low));
      end
      host_cursor = unit_base(110, 0);
      rel_cursor = unit_base(111, 0);
      old_superblock = 112;
      after_reset_checks(slot, 110, unit_base(113, 0));

      for (int offset = 0; offset < 10; offset++) begin
        // state that the reset must clear
        cached = unit_base(114 + offset, 2) + 32'(offset % 8);
        write_register(REG_BUCKET_SHIFT, 32'(5 + offset));
        for (int i = 0; i < 6; i++) push_host(OP_WRITE, slot_of(i, 40 + i), 0, take(host_cursor));
        want_line(cached);
        fill_lines_now("line before reset");
        push_host(OP_WRITE, slot, 0, take(host_cursor));
        wait_lanes();
        sync(0);
        count_load(SUPERBLOCKS - 8 + offset % 8, 32'(3 + offset));
        wait_quiet("count load before reset");
        run_traffic(t, 40 + offset * 3);
        reset_during_traffic(offset);
        after_reset_checks(slot, 110, cached + 8);
        read_count(SUPERBLOCKS - 8 + offset % 8);
      end
      sync(1);
      every_line_index();
    endtask

    task automatic test_random();
      traffic_t t;
      int pool[int];
      start_run(8);
      hot_slots.delete();
      for (int i = 0; i < 24; i++) hot_slots.push_back(rand_below(ENTRIES));
      host_cursor = unit_base(200 + rand_below(100), rand_below(64));
      rel_cursor = unit_base(300 + rand_below(100), 64 + rand_below(60));
      old_superblock = 400 + 4 * rand_below(100);
      write_register(REG_BUCKET_SHIFT, 32'(rand_below(6)));
      for (int i = 0; i < 512; i++) begin
        bit [31:0] unit = fresh_fill_unit();
        int slot = rand_below(ENTRIES);
        if (slot_filling[slot]) continue;
        pool[superblock_of(unit)] = pool.exists(superblock_of(unit)) ? pool[superblock_of(unit)] + 1 : 1;
        map_fill(slot, entry_of(unit));
      end
      wait_quiet("random fill");
      sync(0);
      load_fill_counts(pool);
      for (int b = 0; b < 8; b++) begin
        want_line(host_cursor + 32'(b));
        want_line(rel_cursor + 32'(b));
      end
      fill_lines_now("random line fill");

      for (int burst = 0; burst < 7; burst++) begin
        t.host_percent = 50 + rand_below(51);
        t.rel_percent = 50 + rand_below(51);
        t.seg_percent = 5 + rand_below(20);
        t.hot_percent = rand_below(60);
        t.drains = 1;
        t.rejects = 1;
        t.trims = 1;
        set_ready_modes(rand_below(5), 30 + rand_below(70), rand_below(5), 30 + rand_below(70));
        if (rsp_mode[0] == 3) rsp_mode = '{1, 1};
        if (out_mode == 3) out_mode = 1;
        run_traffic(t, 300);
        set_ready_modes(0, 100, 0, 100);
        sync(burst % 2);
        for (int i = 0; i < 3; i++) begin
          int sb = i == 0 ? old_superblock + rand_below(4) : rand_below(SUPERBLOCKS);
          bit [31:0] value;
          case (rand_below(4))
            0: value = 0;
            1: value = 32'(rand_below(40));
            2: value = 32'(131070 + rand_below(4));
            default: value = count_value[sb];
          endcase
          if (superblock_of(host_cursor) != sb && superblock_of(rel_cursor) != sb && !load_open(sb)) count_load(sb, value);
        end
        wait_quiet("random count load");
        read_register(REG_BUCKET_POPULATION);
        read_count(superblock_of(host_cursor));
      end
      sync(1);
    endtask

    // BUCKET SHIFT WRITE AGAINST A COUNT LOAD
    // A configuration write and a COUNT_LOAD sent without waiting for each other take either order (interface
    // specification, Drain packets), so the write's answer and the state read back afterwards must be those of the
    // load first or of the write first. The write's transfer is swept from six edges before the load's to eight after
    // it. Each offset uses its own superblock, so that a superblock left behind in a bucket spoils no later offset.
    typedef struct {
      bit [1:0]  status;
      bit [31:0] data;
      int        shift;
      int        bucket;    // -1 while the count is zero
    } race_outcome_t;

    // One drain packet sent alone on the host lane, and its answer.
    task automatic race_drain(bit [3:0] opcode, bit [31:0] old_field, bit [31:0] new_field, string what,
                              output bit [1:0] status, output bit [31:0] data);
      int mark = drains.size();
      status = ST_REJECTED;
      data = '0;
      push_drain(opcode, old_field, new_field);
      wait_host(what);
      if (drains.size() != mark + 1) begin
        fail($sformatf("%s: drain packet not answered", what));
        return;
      end
      status = drains[mark].status;
      data = drains[mark].data;
    endtask

    // The buckets of the list whose word holds the superblock's bit.
    task automatic buckets_holding(int superblock, int buckets[$], string what, output int holding[$]);
      bit [1:0] status;
      bit [31:0] word;
      holding.delete();
      foreach (buckets[i]) begin
        race_drain(OP_READ_BUCKET, 0, 32'(buckets[i] * 32 + superblock / 32), what, status, word);
        if (status != ST_DONE) fail($sformatf("%s: read bucket %0d answered status %0d", what, buckets[i], status));
        if (word[superblock % 32]) holding.push_back(buckets[i]);
      end
    endtask

    function automatic void add_bucket(ref int buckets[$], input int bucket);
      foreach (buckets[i]) if (buckets[i] == bucket) return;
      buckets.push_back(bucket);
    endfunction

    function automatic string bucket_list(int buckets[$]);
      string text = "";
      if (buckets.size() == 0) return "none";
      foreach (buckets[i]) text = {text, i == 0 ? "" : " and ", $sformatf("%0d", buckets[i])};
      return text;
    endfunction

    // The write refused or accepted by the population that it sees, then the load under the shift that stands.
    function automatic race_outcome_t race_order(bit load_first, int old_shift, int new_shift, bit [31:0] held,
                                                 bit [31:0] count);
      race_outcome_t outcome;
      bit [31:0] seen = load_first ? count : held;
      if (seen == 0) begin
        outcome.status = ST_DONE;
        outcome.data = 32'(old_shift);
        outcome.shift = new_shift;
      end else begin
        outcome.status = ST_REJECTED;
        outcome.data = '0;
        outcome.shift = old_shift;
      end
      outcome.bucket = count == 0 ? -1 : bucket_of(count, outcome.shift);
      return outcome;
    endfunction

    function automatic bit race_fits(race_outcome_t expected, race_outcome_t seen, int population, int holding[$],
                                     bit [31:0] count);
      if (seen.status != expected.status || seen.data != expected.data || seen.shift != expected.shift) return 0;
      if (population != (count != 0 ? 1 : 0)) return 0;
      if (expected.bucket < 0) return holding.size() == 0;
      return holding.size() == 1 && holding[0] == expected.bucket;
    endfunction

    function automatic string describe_order(race_outcome_t outcome);
      return $sformatf("status %0d data %08h, shift %0d, bucket %s", outcome.status, outcome.data, outcome.shift,
                       outcome.bucket < 0 ? "none" : $sformatf("%0d", outcome.bucket));
    endfunction

    // Shift old_shift stands and the superblock holds the count held (zero or in a bucket). The load of count and
    // the write of new_shift then go in at the offset, and a second load to 5 shows whether the superblock was left in
    // a bucket that its count no longer names.
    task automatic shift_race(int old_shift, int new_shift, int superblock, bit [31:0] held, bit [31:0] count,
                              int offset);
      int distance = offset < 0 ? -offset : offset;
      longint load_edge = -1;
      longint write_edge = -1;
      int limit = 64;
      int buckets[$];
      int holding[$];
      bit [1:0] status;
      bit [31:0] data;
      bit [31:0] population_read;
      bit [31:0] shift_read;
      race_outcome_t seen;
      race_outcome_t load_first;
      race_outcome_t write_first;
      string what = $sformatf("shift race %0d to %0d, superblock %0d loaded to %0d, write at %0d edges from the load",
                              old_shift, new_shift, superblock, count, offset);

      if (held != 0) begin
        count_load(superblock, held);
        wait_quiet(what);
      end
      if (shift != old_shift || population != (held != 0 ? 1 : 0)) begin
        fail($sformatf("%s not built: shift %0d and population %0d before the race", what, shift, population));
      end

      // the race
      for (int k = 0; k <= distance; k++) begin
        if (k == (offset < 0 ? distance : 0)) count_load(superblock, count);
        if (k == (offset < 0 ? 0 : distance)) write_register(REG_BUCKET_SHIFT, (rand32() & 32'hFFFF_FFE0) | 32'(new_shift));
        tick();
        if (seg_transfer) load_edge = edge_count + 1;
        if (lane_transfer[HOST]) write_edge = edge_count + 1;
      end
      while ((load_edge < 0 || write_edge < 0) && limit > 0) begin
        tick();
        if (seg_transfer && load_edge < 0) load_edge = edge_count + 1;
        if (lane_transfer[HOST] && write_edge < 0) write_edge = edge_count + 1;
        limit--;
      end
      if (write_edge - load_edge != offset) begin
        fail($sformatf("%s not built: load taken at edge %0d, write at edge %0d", what, load_edge, write_edge));
      end
      wait_quiet(what);
      if (drains.size() != 1) begin
        fail($sformatf("%s: %0d drain answers, expected the write's alone", what, drains.size()));
        return;
      end
      seen.status = drains[0].status;
      seen.data = drains[0].data;

      // the state that the race left
      race_drain(OP_CONFIG_READ, {24'd0, REG_BUCKET_SHIFT}, 0, what, status, shift_read);
      race_drain(OP_CONFIG_READ, {24'd0, REG_BUCKET_POPULATION}, 0, what, status, population_read);
      seen.shift = int'(shift_read);
      if (held != 0) begin
        add_bucket(buckets, bucket_of(held, old_shift));
        add_bucket(buckets, bucket_of(held, new_shift));
      end
      if (count != 0) begin
        add_bucket(buckets, bucket_of(count, old_shift));
        add_bucket(buckets, bucket_of(count, new_shift));
      end
      // Both counts zero name no bucket. A zero count filed by mistake lands in bucket 0 under any shift.
      if (held == 0 && count == 0) add_bucket(buckets, 0);
      buckets_holding(superblock, buckets, what, holding);
      seen.bucket = holding.size() == 1 ? holding[0] : -1;

      load_first = race_order(1, old_shift, new_shift, held, count);
      write_first = race_order(0, old_shift, new_shift, held, count);
      $display("NOTE %s: status %0d data %08h, shift %0d, population %0d, buckets %s", what, seen.status, seen.data,
               seen.shift, population_read, bucket_list(holding));
      if (race_fits(load_first, seen, int'(population_read), holding, count)) begin
        shift = load_first.shift;
      end else if (race_fits(write_first, seen, int'(population_read), holding, count)) begin
        shift = write_first.shift;
      end else begin
        fail($sformatf("%s: status %0d data %08h, shift %0d, population %0d, buckets %s fits neither order (load first %s; write first %s)",
                       what, seen.status, seen.data, seen.shift, population_read, bucket_list(holding),
                       describe_order(load_first), describe_order(write_first)));
        shift = seen.shift;
      end

      // Each answer above is judged here, so the checks of the next sync point leave them out.
      drains.delete();

      // a second load, which must leave the superblock in the bucket of 5 alone
      count_load(superblock, 5);
      wait_quiet(what);
      race_drain(OP_CONFIG_READ, {24'd0, REG_BUCKET_POPULATION}, 0, what, status, population_read);
      add_bucket(buckets, bucket_of(5, old_shift));
      add_bucket(buckets, bucket_of(5, new_shift));
      buckets_holding(superblock, buckets, what, holding);
      if (population_read != 1 || holding.size() != 1 || holding[0] != bucket_of(5, shift)) begin
        fail($sformatf("%s: after a second load to 5 the superblock is in buckets %s with population %0d, expected bucket %0d alone",
                       what, bucket_list(holding), population_read, bucket_of(5, shift)));
      end
      drains.delete();

      // back to an empty bucket and the old shift
      count_load(superblock, 0);
      wait_quiet(what);
      if (shift != old_shift) begin
        race_drain(OP_CONFIG_WRITE, {24'd0, REG_BUCKET_SHIFT}, 32'(old_shift), what, status, data);
        if (status != ST_DONE || data != 32'(shift)) begin
          fail($sformatf("%s: write of shift %0d with empty buckets answered status %0d data %08h, expected status 0 data %08h",
                         what, old_shift, status, data, shift));
        end
        shift = old_shift;
      end
      drains.delete();
    endtask

    // The phase starts from reset, with shift 17, population 0 and nothing in flight.
    task automatic shift_races();
      bit [1:0] status;
      bit [31:0] data;
      drains_judged_by_test = 1;

      // loads that add a superblock, against writes of shift 0 and 3 over the reset shift
      for (int offset = -6; offset <= 8; offset++) shift_race(RESET_SHIFT, 0, 651 + offset, 0, 1_000_000, offset);
      sync(0);
      for (int offset = -6; offset <= 8; offset++) shift_race(RESET_SHIFT, 3, 666 + offset, 0, 65_536, offset);
      sync(0);

      // loads of zero on a superblock at zero, which leave the population at zero in both orders
      for (int offset = -6; offset <= 8; offset++) shift_race(RESET_SHIFT, 0, 696 + offset, 0, 0, offset);
      sync(0);

      // loads that take a superblock out of its bucket under shift 5
      race_drain(OP_CONFIG_WRITE, {24'd0, REG_BUCKET_SHIFT}, 5, "shift 5 before the removal races", status, data);
      if (status != ST_DONE || data != 32'(shift)) fail("shift 5 before the removal races not accepted");
      shift = 5;
      drains.delete();
      for (int offset = -6; offset <= 8; offset++) shift_race(5, 0, 681 + offset, 300, 0, offset);
      drains_judged_by_test = 0;
    endtask

    task automatic run_test();
      host_cursor = unit_base(500, 0);
      rel_cursor = unit_base(501, 0);
      fill_cursor = unit_base(502, 0);
      old_superblock = 600;
      used_fill_unit.delete();
      hot_slots.delete();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "same_entry": test_same_entry();
        "half_stream": test_half_stream();
        "compare": test_compare();
        "backpressure": test_backpressure();
        "fills": test_fills();
        "counts": test_counts();
        "config": test_config();
        "reset": test_reset();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      sync(1);
      $display("NOTE %s: %0d host and %0d relocation requests, %0d line fills installed, %0d given up, edge %0d",
               test_name, next_seq[HOST], next_seq[RELOCATION], fills_installed, fills_given_up, edge_count);
    endtask
