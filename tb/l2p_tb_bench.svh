  // PORTS
  logic         clk;
  logic         rst_n;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [95:0]  host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [39:0]  host_rsp_data;
  logic         rel_req_valid;
  logic         rel_req_ready;
  logic [95:0]  rel_req_data;
  logic         rel_rsp_valid;
  logic         rel_rsp_ready;
  logic [39:0]  rel_rsp_data;
  logic         seg_in_tvalid;
  logic         seg_in_tready;
  logic [127:0] seg_in_tdata;
  logic         seg_in_tlast;
  logic         seg_out_tvalid;
  logic         seg_out_tready;
  logic [127:0] seg_out_tdata;
  logic         seg_out_tlast;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  localparam int HOST = 0;
  localparam int RELOCATION = 1;
  localparam int KIND_MAP = 0;
  localparam int KIND_REJECT = 1;
  localparam int KIND_DRAIN = 2;
  localparam int IDLE_FOR_SYNC = 64;
  localparam int SPEC_LATENCY = 7;
  localparam int LATENCY_LIMIT = 8;
  localparam int RATE_LIMIT = NUM_BANKS >= 8 ? 1800 : 1200;   // the specification's rates, 1.8 and 1.2 a cycle
  localparam int DRAIN_LATENCY_BOUND = 256;
  localparam int READY_RISE_LIMIT = 264;
  localparam int SWEEP_EDGES = 250;         // the 256-cycle sweep, less the reset pipeline

  // BANK COUNT
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int ENTRIES = NUM_BANKS * BANK_ENTRIES;
  localparam bit [31:0] IDENTITY_VALUE = IDENTITY_PREFIX | 32'(NUM_BANKS);

  real    period_ns;
  longint edge_count;

  // Arrays of queues have power-of-two sizes: the simulator loses the value of pop_front on an array
  // whose index needs a range check.

  // HYPOTHESES OF ONE ENTRY
  // Each holds one serial order of the requests answered so far on the entry, with the value that it
  // leaves and the answers that it predicts for requests it has already placed.
  class Hypothesis;
    bit [33:0]    value;
    int           placed[3];
    answer_t      predicted[4][$];
    map_request_t history[$];
    answer_t      history_answer[$];

    function Hypothesis copy();
      Hypothesis other = new();
      other.value = value;
      other.placed = placed;
      other.predicted = predicted;
      other.history = history;
      other.history_answer = history_answer;
      return other;
    endfunction

    function string key();
      string text = $sformatf("%09h/%0d/%0d/%0d", value, placed[0], placed[1], placed[2]);
      for (int s = 0; s < 3; s++) begin
        foreach (predicted[s][i]) text = {text, $sformatf(":%09h", predicted[s][i])};
        text = {text, "|"};
      end
      return text;
    endfunction
  endclass

  // BENCH
  // The whole bench lives in one class so that the simulator compiles each task once.
  class Bench;

    // RUN SETTINGS
    string test_name;
    int    seed;
    bit    trace;
    longint max_edges;

    // ERRORS AND RANDOM NUMBERS
    int errors;
    longint unsigned rng_state;

    // A run stops at its tenth error, since later ones mostly follow from the first.
    function automatic void fail(string message);
      errors++;
      $display("ERROR edge %0d: %s", edge_count + 1, message);
      if (errors >= 10) finish_run();
    endfunction

    function automatic bit [31:0] rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[47:16];
    endfunction

    function automatic int rand_below(int limit);
      return limit <= 1 ? 0 : int'(rand32() % limit);
    endfunction

    function automatic bit chance(int percent);
      return rand_below(100) < percent;
    endfunction

    function automatic bit [127:0] rand128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // ADDRESS FIELDS AT THIS BANK COUNT
    function automatic int bitmap_bank_of(bit [31:0] address);
      return int'(address[2:0]) % NUM_BANKS;
    endfunction

    // The address bits between the bank and bit 3 become the top of the line index, so that a line holds the same
    // 64 units at every bank count.
    function automatic int line_index_of(bit [31:0] address);
      int upper = int'(address[2:0]) >> BANK_BITS;
      int lower = int'(address[15:9]) % (1 << (4 + BANK_BITS));
      return (upper << (4 + BANK_BITS)) | lower;
    endfunction

    // Slots at or above ENTRIES name a map bank that the level does not have.
    function automatic bit slot_exists(int slot);
      return slot < ENTRIES;
    endfunction

    // LANE DRIVERS
    bit [95:0]  lane_queue[2][$];
    bit         lane_hold_valid[2];
    bit [95:0]  lane_hold[2];
    bit         lane_transfer[2];
    int         lane_id[2];
    int         rsp_mode[2];
    int         rsp_percent[2];
    bit         rsp_ready_now[2];
    bit         rsp_valid_before[2];
    bit         rsp_ready_before[2];
    bit [39:0]  rsp_data_before[2];
    int         ready_watch[2];

    // SEGMENT DRIVERS
    bit [127:0] seg_queue[$];
    bit         seg_hold_valid;
    bit [127:0] seg_hold;
    bit         seg_transfer;
    int         out_mode;
    int         out_percent;
    bit         out_ready_now;
    bit         burst_state[3];
    bit         out_valid_before;
    bit         out_ready_before;
    bit [127:0] out_data_before;
    bit         out_force_ready;
    int         out_idle_edges;
    bit         scramble_unused;

    // INPUTS FOR THE NEXT EDGE
    bit         started;
    event       serviced;
    bit         drive_rst_n;
    bit         drive_host_req_valid;
    bit [95:0]  drive_host_req_data;
    bit         drive_host_rsp_ready;
    bit         drive_rel_req_valid;
    bit [95:0]  drive_rel_req_data;
    bit         drive_rel_rsp_ready;
    bit         drive_seg_in_tvalid;
    bit [127:0] drive_seg_in_tdata;
    bit         drive_seg_in_tlast;
    bit         drive_seg_out_tready;

    // RESET STATE
    int     reset_left;
    longint reset_at_edge;
    bit     reset_seen;
    bit     reset_low;
    longint first_low;
    longint last_low;
    longint first_high;
    bit     sweep_pending;
    bit     ready_risen[3];
    bit     any_ready_risen;

    // OUTSTANDING LANE REQUESTS
    typedef struct {
      int        serial;
      int        lane_seq;
      int        kind;
      bit [95:0] word;
      longint    transfer_edge;
      int        watermark;
      int        relocation_low;
    } outstanding_t;

    outstanding_t outstanding[2][$];
    int next_serial;
    int next_seq[2];
    int snap_watermark;
    int snap_relocation_low;
    int snap_relocation_next;

    // MAP MODEL
    bit [33:0]    entry_value[ENTRIES];
    bit [31:0]    predicted[ENTRIES];
    map_request_t pending[ENTRIES][4][$];
    Hypothesis    hypotheses[int][$];
    Hypothesis    extension[$];
    bit           slot_filling[ENTRIES];

    typedef struct {
      int        serial;
      int        lane;
      int        lane_seq;
      int        slot;
      bit [31:0] previous;
      bit [31:0] next;
    } commit_t;

    commit_t commits[$];

    // DRAINS
    typedef struct {
      int     host_seq;
      int     watermark;
      longint response_edge;
    } barrier_t;

    typedef struct {
      int        lane_seq;
      bit [95:0] word;
      longint    request_edge;
      longint    response_edge;
      bit [1:0]  status;
      bit [31:0] data;
      int        relocation_low;
      int        relocation_high;
    } drain_t;

    barrier_t barriers[$];
    drain_t   drains[$];
    int       last_drain_latency;

    // LINE TOUCHES
    typedef struct {
      int host_seq;
      int relocation_serial;
    } touch_t;

    touch_t touches[bit [31:0]];
    int     frozen[bit [31:0]];
    bit     flush_open[bit [31:0]];

    // COUNTS
    bit [31:0] count_value[SUPERBLOCKS];
    int        population;
    int        shift;
    int        free_seen[int];
    bit        drains_judged_by_test;   // the test checks its own drain answers

    typedef struct {
      int        superblock;
      bit [31:0] count;
      bit [31:0] old;
      int        frees;
    } load_t;

    load_t loads[$];

    // SEGMENT MAP ANSWERS
    typedef struct {
      bit [3:0]  kind;
      bit [11:0] slot;
      bit        absent;    // a slot of a map bank that the level lacks
    } segmap_t;

    segmap_t segmap_fifo[$];

    // BITMAP REPLAY
    typedef struct {
      bit        valid;
      bit [31:0] line;
      bit        dirty;
      bit [63:0] bits;
    } cache_line_t;

    typedef struct {
      bit [3:0]  kind;
      bit [31:0] address;
      bit        set;
      bit [63:0] bits;
    } stream_item_t;

    typedef struct {
      bit [3:0]  kind;
      bit [31:0] line;
      bit [63:0] bits;
      int        epoch;
    } line_request_t;

    typedef struct {
      bit [31:0] unit;
      bit        set;
      int        commit;
      int        order_queue;
      bit        done;
    } bitmap_op_t;

    typedef struct {
      longint key;
      int     index;
    } order_t;

    cache_line_t   replay_cache[NUM_BANKS][BANK_LINES];
    bit            replay_reserved[NUM_BANKS];
    bit [31:0]     replay_reservation[NUM_BANKS];
    stream_item_t  stream[NUM_BANKS][$];
    line_request_t line_requests[NUM_BANKS][$];
    bitmap_op_t    bank_ops[NUM_BANKS][$];
    int            queue_list[NUM_BANKS][16][$];
    int            queue_head[NUM_BANKS][16];
    int            unit_list[bit [31:0]][$];
    int            unit_head[bit [31:0]];
    int            line_outstanding;

    // FIRMWARE VIEW
    bit [63:0] dram[bit [31:0]];
    bit [63:0] truth[bit [31:0]];
    bit        firmware_valid[NUM_BANKS][BANK_LINES];
    bit [31:0] firmware_line[NUM_BANKS][BANK_LINES];

    // LINE FILL ENGINES
    bit [31:0] fill_wanted[NUM_BANKS][$];
    int        fill_state[NUM_BANKS];
    bit [31:0] fill_current[NUM_BANKS];
    bit [31:0] fill_victim[NUM_BANKS];
    bit        fill_victim_valid[NUM_BANKS];
    int        fill_tries[NUM_BANKS];
    int        fill_barrier_mark[NUM_BANKS];
    int        fill_waits[NUM_BANKS];
    int        fills_installed;
    int        fills_given_up;
    bit        barrier_wanted;
    int        barrier_request_mark;

    // LIVE PACKET LOG
    stream_item_t recent[$];
    int           recent_base;

    // MEASUREMENT
    bit     prereset_noise;
    bit     first_service_done;
    longint early_low;
    int     reset_on_transfer;
    int     rsp_watch_count[2];
    longint rsp_watch_first[2];
    longint rsp_watch_last[2];
    int     drain_count;
    bit     latency_watch;
    int     latency_worst;
    int     latency_count;
    int     latency_requests[2][NUM_BANKS];
    int     latency_fastest[2][NUM_BANKS];
    int     latency_slowest[2][NUM_BANKS];
    bit     window_open;
    int     window_commits;
    int     stall_edges;
    int     absent_answers;
    int     index_bit_beats;

    // INITIAL STATE
    // Every bench variable is set here, because gate-level runs start them from random values.
    function automatic void init_bench();
      errors = 0;
      drains_judged_by_test = 0;
      edge_count = 0;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (rng_state == 0) rng_state = 1;
      for (int l = 0; l < 2; l++) begin
        lane_queue[l].delete();
        lane_hold_valid[l] = 0;
        lane_hold[l] = '0;
        lane_transfer[l] = 0;
        lane_id[l] = 0;
        rsp_mode[l] = 0;
        rsp_percent[l] = 100;
        rsp_ready_now[l] = 1;
        rsp_valid_before[l] = 0;
        rsp_ready_before[l] = 0;
        rsp_data_before[l] = '0;
        ready_watch[l] = 0;
        outstanding[l].delete();
        next_seq[l] = 0;
      end
      seg_queue.delete();
      seg_hold_valid = 0;
      seg_hold = '0;
      seg_transfer = 0;
      out_mode = 0;
      out_percent = 100;
      out_ready_now = 1;
      burst_state = '{1, 1, 1};
      out_valid_before = 0;
      out_ready_before = 0;
      out_data_before = '0;
      out_force_ready = 0;
      out_idle_edges = 0;
      scramble_unused = 1;
      reset_left = 0;
      reset_at_edge = -1;
      reset_seen = 0;
      reset_low = 0;
      first_low = -100;
      last_low = -100;
      first_high = -100;
      sweep_pending = 0;
      ready_risen = '{0, 0, 0};
      any_ready_risen = 0;
      next_serial = 0;
      snap_watermark = 0;
      snap_relocation_low = 0;
      snap_relocation_next = 0;
      last_drain_latency = 0;
      line_outstanding = 0;
      dram.delete();
      truth.delete();
      fills_installed = 0;
      fills_given_up = 0;
      barrier_wanted = 0;
      barrier_request_mark = 0;
      recent.delete();
      recent_base = 0;
      prereset_noise = 0;
      first_service_done = 0;
      early_low = 0;
      reset_on_transfer = -1;
      rsp_watch_count = '{0, 0};
      rsp_watch_first = '{-1, -1};
      rsp_watch_last = '{-1, -1};
      drain_count = 0;
      latency_watch = 0;
      latency_worst = 0;
      latency_count = 0;
      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          latency_requests[l][b] = 0;
          latency_fastest[l][b] = 0;
          latency_slowest[l][b] = 0;
        end
      end
      window_open = 0;
      window_commits = 0;
      stall_edges = 0;
      absent_answers = 0;
      index_bit_beats = 0;
      reset_model();
    endfunction

    // Model state that a reset of the block clears.
    function automatic void reset_model();
      for (int l = 0; l < 2; l++) outstanding[l].delete();
      for (int slot = 0; slot < ENTRIES; slot++) begin
        entry_value[slot] = entry_of(UNMAPPED);
        predicted[slot] = UNMAPPED;
        slot_filling[slot] = 0;
        for (int s = 0; s < 3; s++) pending[slot][s].delete();
      end
      hypotheses.delete();
      commits.delete();
      barriers.delete();
      drains.delete();
      touches.delete();
      frozen.delete();
      flush_open.delete();
      for (int sb = 0; sb < SUPERBLOCKS; sb++) count_value[sb] = 0;
      population = 0;
      shift = RESET_SHIFT;
      free_seen.delete();
      loads.delete();
      segmap_fifo.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < BANK_LINES; i++) begin
          replay_cache[b][i] = '{valid: 0, line: '0, dirty: 0, bits: '0};
          firmware_valid[b][i] = 0;
          firmware_line[b][i] = '0;
        end
        replay_reserved[b] = 0;
        replay_reservation[b] = '0;
        stream[b].delete();
        line_requests[b].delete();
        bank_ops[b].delete();
        fill_wanted[b].delete();
        fill_state[b] = 0;
        fill_current[b] = '0;
        fill_victim[b] = '0;
        fill_victim_valid[b] = 0;
        fill_tries[b] = 0;
        fill_barrier_mark[b] = 0;
        fill_waits[b] = 0;
      end
      unit_list.delete();
      unit_head.delete();
      line_outstanding = 0;
      barrier_wanted = 0;
      truth = dram;
    endfunction

    // LINE TOUCHES AND QUIET LINES
    function automatic void mark_touch(bit [31:0] unit, int lane, int seq, int serial);
      bit [31:0] line;
      if (unit == UNMAPPED) return;
      line = line_of(unit);
      if (!touches.exists(line)) touches[line] = '{host_seq: -1, relocation_serial: -1};
      if (lane == HOST) begin
        if (seq > touches[line].host_seq) touches[line].host_seq = seq;
      end else begin
        if (serial > touches[line].relocation_serial) touches[line].relocation_serial = serial;
      end
    endfunction

    // Units that a commit on the slot may clear: its settled value and every value in flight.
    function automatic void slot_candidates(int slot, ref bit [31:0] units[$]);
      units.push_back(entry_value[slot][31:0]);
      units.push_back(predicted[slot]);
      for (int s = 0; s < 3; s++) begin
        foreach (pending[slot][s][i]) begin
          if (pending[slot][s][i].kind == K_FILL) units.push_back(pending[slot][s][i].fill[31:0]);
          else if (pending[slot][s][i].kind == int'(OP_WRITE) || pending[slot][s][i].kind == int'(OP_RELOCATE))
            units.push_back(pending[slot][s][i].new_address);
        end
      end
      if (hypotheses.exists(slot)) begin
        foreach (hypotheses[slot][i]) units.push_back(hypotheses[slot][i].value[31:0]);
      end
    endfunction

    function automatic bit line_quiet(bit [31:0] line);
      barrier_t last;
      if (!touches.exists(line)) return 1;
      if (barriers.size() == 0) return 0;
      last = barriers[barriers.size() - 1];
      return touches[line].host_seq < last.host_seq && touches[line].relocation_serial < last.watermark;
    endfunction

    function automatic bit word_touches(bit [95:0] word, bit [31:0] line, bit check_frozen);
      bit [31:0] units[$];
      bit [3:0] opcode = word[95:92];
      int slot = int'(word[85:74]);
      if (opcode > OP_RELOCATE || word[73:64] != 0 || !slot_exists(slot)) return 0;
      slot_candidates(slot, units);
      if (opcode != OP_TRIM) units.push_back(word[31:0]);
      foreach (units[i]) begin
        if (units[i] == UNMAPPED) continue;
        if (check_frozen && frozen.exists(line_of(units[i]))) return 1;
        if (!check_frozen && line_of(units[i]) == line) return 1;
      end
      return 0;
    endfunction

    // A request waiting in a driver that may touch the line once it is sent.
    function automatic bit drivers_touch(bit [31:0] line);
      for (int l = 0; l < 2; l++) begin
        if (lane_hold_valid[l] && word_touches(lane_hold[l], line, 0)) return 1;
        foreach (lane_queue[l][i]) if (word_touches(lane_queue[l][i], line, 0)) return 1;
      end
      return 0;
    endfunction

    function automatic bit request_allowed(int slot, bit [3:0] opcode, bit [31:0] new_address);
      bit [95:0] word = request_word(opcode, 0, slot[11:0], 0, 0, new_address);
      if (slot_filling[slot] || pending[slot][SRC_SEGMENT].size() != 0) return 0;
      return !word_touches(word, 0, 1);
    endfunction

    function automatic void freeze(bit [31:0] line);
      if (frozen.exists(line)) frozen[line]++;
      else frozen[line] = 1;
    endfunction

    function automatic void thaw(bit [31:0] line);
      if (!frozen.exists(line)) return;
      frozen[line]--;
      if (frozen[line] == 0) frozen.delete(line);
    endfunction

    // REQUESTS ENTERING THE BLOCK
    function automatic void on_request(int lane, bit [95:0] word, longint at_edge);
      outstanding_t item;
      map_request_t request;
      bit [3:0] opcode = word[95:92];
      bit [9:0] flags = word[73:64];
      int slot = int'(word[85:74]);
      bit [7:0] register_number = word[39:32];
      bit [31:0] units[$];

      item.serial = next_serial;
      item.lane_seq = next_seq[lane];
      item.word = word;
      item.transfer_edge = at_edge;
      item.watermark = snap_watermark;
      item.relocation_low = snap_relocation_low;
      next_serial++;
      next_seq[lane]++;

      if (opcode >= 8 || flags != 0 || (lane == RELOCATION && opcode >= OP_READ_ENTRY)) item.kind = KIND_REJECT;
      else if (opcode <= OP_READ_ENTRY) item.kind = slot_exists(slot) ? KIND_MAP : KIND_REJECT;
      else if (opcode == OP_CONFIG_READ && register_number > REG_BUCKET_POPULATION) item.kind = KIND_REJECT;
      else if (opcode == OP_CONFIG_WRITE && register_number != REG_BUCKET_SHIFT) item.kind = KIND_REJECT;
      else item.kind = KIND_DRAIN;
      outstanding[lane].push_back(item);

      if (item.kind != KIND_MAP) return;

      if (slot_filling[slot]) fail($sformatf("bench hazard: request to slot %03h while its map fill is open", slot));
      if (opcode <= OP_RELOCATE) begin
        if (word_touches(word, 0, 1)) fail("bench hazard: request touches a line under fill or flush");
        slot_candidates(slot, units);
        if (opcode != OP_TRIM) units.push_back(word[31:0]);
        foreach (units[i]) mark_touch(units[i], lane, item.lane_seq, item.serial);
        if (opcode != OP_TRIM) begin
          for (int s = 0; s < 2; s++) begin
            foreach (pending[slot][s][i]) mark_touch(word[31:0], s, pending[slot][s][i].lane_seq, pending[slot][s][i].serial);
          end
        end
      end

      request.serial = item.serial;
      request.source = lane;
      request.lane_seq = item.lane_seq;
      request.kind = int'(opcode);
      request.old_address = word[63:32];
      request.new_address = word[31:0];
      request.fill = '0;
      pending[slot][lane].push_back(request);
    endfunction

    function automatic void on_segment_in(bit [127:0] word);
      bit [3:0] kind = word[127:124];
      map_request_t request;
      int slot = int'(word[123:112]);
      bit [31:0] line = {word[95:73], 6'd0, word[66:64]};
      int bank = bitmap_bank_of(line);
      int superblock = int'(word[105:96]);

      case (kind)
        SI_MAP_FILL, SI_WRITEBACK_REQUEST: begin
          bit [3:0] answer_kind = kind == SI_MAP_FILL ? SO_MAP_FILL_DONE : SO_ENTRY_WRITEBACK;
          if (!slot_exists(slot)) begin
            segmap_fifo.push_back('{kind: answer_kind, slot: slot[11:0], absent: 1});
            return;
          end
          request.serial = -1;
          request.source = SRC_SEGMENT;
          request.lane_seq = 0;
          request.kind = kind == SI_MAP_FILL ? K_FILL : K_WRITEBACK;
          request.old_address = '0;
          request.new_address = '0;
          request.fill = word[33:0];
          pending[slot][SRC_SEGMENT].push_back(request);
          segmap_fifo.push_back('{kind: answer_kind, slot: slot[11:0], absent: 0});
        end
        SI_LINE_RESERVE, SI_LINE_FILL, SI_LINE_FLUSH: begin
          line_requests[bank].push_back('{kind: kind, line: line, bits: word[63:0], epoch: barriers.size()});
          line_outstanding++;
        end
        SI_COUNT_LOAD: begin
          if ((drains.size() != 0 && !drains_judged_by_test) || commits.size() != 0) begin
            fail("bench hazard: count load before the last sync point was processed");
          end
          foreach (loads[i]) begin
            if (loads[i].superblock == superblock) fail("bench hazard: two count loads of one superblock open");
          end
          loads.push_back('{superblock: superblock, count: word[31:0], old: count_value[superblock], frees: 0});
        end
        default: ;
      endcase
    endfunction

    // MAP ANSWERS
    function automatic void log_commit(map_request_t request, int slot, answer_t answer);
      commit_t c;
      c.serial = request.serial;
      c.lane = request.source;
      c.lane_seq = request.lane_seq;
      c.slot = slot;
      c.previous = answer[31:0];
      c.next = committed_address(request);
      commits.push_back(c);
    endfunction

    function automatic void settle(int slot, Hypothesis h);
      foreach (h.history[i]) begin
        if (is_commit(h.history[i], h.history_answer[i])) log_commit(h.history[i], slot, h.history_answer[i]);
      end
      entry_value[slot] = h.value;
      hypotheses.delete(slot);
    endfunction

    // Every way to place requests of the other sources ahead of the answered one.
    function automatic void extend(Hypothesis h, int slot, int source, answer_t actual);
      Hypothesis c;
      bit [33:0] next;
      answer_t answer;
      map_request_t request;

      request = pending[slot][source][0];
      apply_map(request, h.value, next, answer);
      if (answer == actual) begin
        c = h.copy();
        c.value = next;
        c.history.push_back(request);
        c.history_answer.push_back(answer);
        extension.push_back(c);
      end

      for (int other = 0; other < 3; other++) begin
        if (other == source || h.placed[other] >= pending[slot][other].size()) continue;
        if (extension.size() > 512) return;
        c = h.copy();
        request = pending[slot][other][c.placed[other]];
        apply_map(request, c.value, next, answer);
        c.value = next;
        c.predicted[other].push_back(answer);
        c.placed[other]++;
        c.history.push_back(request);
        c.history_answer.push_back(answer);
        extend(c, slot, source, actual);
      end
    endfunction

    function automatic string describe_answer(answer_t answer);
      return $sformatf("status %0d data %09h", answer[35:34], answer[33:0]);
    endfunction

    function automatic void entry_answer(int slot, int source, answer_t actual, string what);
      Hypothesis survivors[$];
      Hypothesis start;
      bit [33:0] next;
      answer_t expected;
      map_request_t request;
      bit others;
      bit unique_key[string];
      bit all_placed_zero;

      if (pending[slot][source].size() == 0) begin
        fail($sformatf("%s on slot %03h with no request in flight", what, slot));
        return;
      end

      others = pending[slot][(source + 1) % 3].size() != 0 || pending[slot][(source + 2) % 3].size() != 0;
      if (!hypotheses.exists(slot) && !others) begin
        request = pending[slot][source].pop_front();
        apply_map(request, entry_value[slot], next, expected);
        if (expected != actual) begin
          fail($sformatf("%s on slot %03h: expected %s, seen %s (kind %0d old %08h new %08h, entry %09h)",
                         what, slot, describe_answer(expected), describe_answer(actual), request.kind,
                         request.old_address, request.new_address, entry_value[slot]));
        end
        entry_value[slot] = next;
        if (is_commit(request, expected)) log_commit(request, slot, expected);
        return;
      end

      if (!hypotheses.exists(slot)) begin
        start = new();
        start.value = entry_value[slot];
        start.placed = '{0, 0, 0};
        hypotheses[slot].push_back(start);
      end

      foreach (hypotheses[slot][i]) begin
        Hypothesis h = hypotheses[slot][i];
        if (h.placed[source] > 0) begin
          if (h.predicted[source][0] == actual) begin
            h.predicted[source].pop_front();
            h.placed[source]--;
            survivors.push_back(h);
          end
        end else begin
          extension.delete();
          extend(h, slot, source, actual);
          foreach (extension[j]) survivors.push_back(extension[j]);
        end
      end
      request = pending[slot][source].pop_front();

      if (survivors.size() == 0) begin
        fail($sformatf("%s on slot %03h: %s fits no serial order of the requests in flight (kind %0d old %08h new %08h)",
                       what, slot, describe_answer(actual), request.kind, request.old_address, request.new_address));
        start = hypotheses[slot][0];
        apply_map(request, start.value, next, expected);
        start.value = next;
        survivors.push_back(start);
      end

      hypotheses[slot].delete();
      foreach (survivors[i]) begin
        string k = survivors[i].key();
        if (!unique_key.exists(k)) begin
          unique_key[k] = 1;
          hypotheses[slot].push_back(survivors[i]);
        end
      end
      if (hypotheses[slot].size() > 256) fail($sformatf("slot %03h: too many serial orders to follow", slot));

      all_placed_zero = 1;
      for (int s = 0; s < 3; s++) if (hypotheses[slot][0].placed[s] != 0) all_placed_zero = 0;
      if (hypotheses[slot].size() == 1 && all_placed_zero) settle(slot, hypotheses[slot][0]);
    endfunction

    // Called when every request has its answer: any order left gives the same commits.
    function automatic void settle_all();
      int slots[$];
      int slot;
      if (hypotheses.first(slot)) begin
        do slots.push_back(slot); while (hypotheses.next(slot));
      end
      foreach (slots[i]) begin
        for (int s = 0; s < 3; s++) begin
          if (pending[slots[i]][s].size() != 0) fail($sformatf("slot %03h: request without answer at sync", slots[i]));
        end
        settle(slots[i], hypotheses[slots[i]][0]);
      end
    endfunction

    // RESPONSES
    function automatic void on_response(int lane, bit [39:0] data, longint at_edge);
      outstanding_t item;
      bit [1:0] status = data[33:32];
      drain_t drain;
      string name = lane == HOST ? "host" : "relocation";
      int latency;

      if (outstanding[lane].size() == 0) begin
        fail($sformatf("%s response %010h with no request in flight", name, data));
        return;
      end
      item = outstanding[lane].pop_front();
      latency = int'(at_edge - item.transfer_edge);
      if (rsp_watch_count[lane] > 0) begin
        if (rsp_watch_first[lane] < 0) rsp_watch_first[lane] = at_edge;
        rsp_watch_last[lane] = at_edge;
        rsp_watch_count[lane]--;
      end
      if (data[39:34] != item.word[91:86]) begin
        fail($sformatf("%s response id %0d, expected %0d (responses out of order or lost)", name, data[39:34],
                       item.word[91:86]));
      end

      if (latency_watch && item.kind != KIND_DRAIN) begin
        latency_count++;
        if (latency > latency_worst) latency_worst = latency;
        if (item.kind == KIND_MAP) begin
          int bank = int'(item.word[85:83]);
          if (latency_requests[lane][bank] == 0 || latency < latency_fastest[lane][bank]) latency_fastest[lane][bank] = latency;
          if (latency > latency_slowest[lane][bank]) latency_slowest[lane][bank] = latency;
          latency_requests[lane][bank]++;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("%s request to slot %03h answered after %0d cycles, over the limit of %0d", name,
                         item.word[85:74], latency, LATENCY_LIMIT));
        end else if (latency != SPEC_LATENCY) begin
          fail($sformatf("%s request to slot %03h answered after %0d cycles, the specification gives %0d", name,
                         item.word[85:74], latency, SPEC_LATENCY));
        end
      end

      case (item.kind)
        KIND_REJECT: begin
          if (status != ST_REJECTED || data[31:0] != 0) begin
            fail($sformatf("%s request %024h should be rejected, seen status %0d data %08h", name, item.word, status,
                           data[31:0]));
          end
        end
        KIND_MAP: begin
          entry_answer(int'(item.word[85:74]), lane, answer_of(status, {2'b00, data[31:0]}), {name, " response"});
          if (window_open && status == ST_DONE && item.word[95:92] <= OP_RELOCATE) window_commits++;
        end
        default: begin
          drain.lane_seq = item.lane_seq;
          drain.word = item.word;
          drain.request_edge = item.transfer_edge;
          drain.response_edge = at_edge;
          drain.status = status;
          drain.data = data[31:0];
          drain.relocation_low = item.relocation_low;
          drain.relocation_high = snap_relocation_next;
          drains.push_back(drain);
          drain_count++;
          last_drain_latency = latency;
          if (status == ST_DONE) begin
            barriers.push_back('{host_seq: item.lane_seq, watermark: item.watermark, response_edge: at_edge});
          end
        end
      endcase
    endfunction

    // OUTBOUND SEGMENT PACKETS
    function automatic void check_zero(bit [127:0] word, bit [127:0] used, string what);
      if ((word & ~used) != 0) fail($sformatf("%s packet %032h has unused bits set", what, word));
    endfunction

    function automatic void log_recent(stream_item_t item);
      recent.push_back(item);
      if (recent.size() > 64) begin
        void'(recent.pop_front());
        recent_base++;
      end
    endfunction

    function automatic void on_segment_out(bit [127:0] word);
      bit [3:0] kind = word[127:124];
      bit [127:0] used = '0;
      bit [31:0] line = word[95:64];
      int bank = bitmap_bank_of(line);
      int superblock = int'(word[105:96]);
      int slot = int'(word[123:112]);
      stream_item_t item;
      segmap_t head;
      int found;

      used[127:124] = 4'hF;
      item = '{kind: kind, address: line, set: 0, bits: word[63:0]};
      if (kind == SO_FREE_SUPERBLOCK || kind == SO_COUNT_LOAD_DONE) item.address = 32'(superblock);
      if (kind == SO_ENTRY_WRITEBACK || kind == SO_MAP_FILL_DONE) item.address = 32'(slot);

      case (kind)
        SO_MISS_LOG: begin
          int records = int'(word[123:122]);
          int record_bank;
          bit index_bit_mixed = 0;
          used[123:122] = 2'b11;
          used[98:0] = '1;
          check_zero(word, used, "MISS_LOG");
          if (records == 0) fail("MISS_LOG with a record count of zero");
          for (int k = 0; k < 3; k++) begin
            bit [32:0] record = word[33 * k +: 33];
            if (k >= records) begin
              if (record != 0) fail($sformatf("MISS_LOG record %0d unused but not zero", k));
              continue;
            end
            if (k == 0) record_bank = bitmap_bank_of(record[31:0]);
            else if (bitmap_bank_of(record[31:0]) != record_bank) fail("MISS_LOG packs records of two bitmap banks");
            if (k > 0 && record[2] != word[2]) index_bit_mixed = 1;
            item = '{kind: SO_MISS_LOG, address: record[31:0], set: record[32], bits: '0};
            stream[record_bank].push_back(item);
            log_recent(item);
            if (record[31:0] == UNMAPPED) fail("MISS_LOG record of the reserved unit");
            if (!dram.exists(line_of(record[31:0]))) dram[line_of(record[31:0])] = '0;
            dram[line_of(record[31:0])][bit_of(record[31:0])] = record[32];
          end
          if (index_bit_mixed) index_bit_beats++;
          return;
        end
        SO_LINE_WRITEBACK: begin
          used[95:64] = '1;
          used[63:0] = '1;
          check_zero(word, used, "LINE_WRITEBACK");
          if (line[8:3] != 0) fail("LINE_WRITEBACK line address with bits 8:3 set");
          stream[bank].push_back(item);
          dram[line] = word[63:0];
        end
        SO_ENTRY_WRITEBACK, SO_MAP_FILL_DONE: begin
          used[123:112] = '1;
          if (kind == SO_ENTRY_WRITEBACK) used[33:0] = '1;
          check_zero(word, used, kind == SO_ENTRY_WRITEBACK ? "ENTRY_WRITEBACK" : "MAP_FILL_DONE");
          if (segmap_fifo.size() == 0) begin
            fail($sformatf("segment packet %032h with no map fill or write-back request open", word));
            return;
          end
          head = segmap_fifo.pop_front();
          if (head.kind != kind || int'(head.slot) != slot) begin
            fail($sformatf("seg_out type %0d slot %03h, expected type %0d slot %03h (grant order)", kind, slot,
                           head.kind, head.slot));
            return;
          end
          if (head.absent) begin
            absent_answers++;
            if (kind == SO_ENTRY_WRITEBACK && word[33:0] != 0) begin
              fail($sformatf("ENTRY_WRITEBACK of slot %03h, whose map bank is absent, carries entry %09h", slot,
                             word[33:0]));
            end
          end else if (kind == SO_MAP_FILL_DONE) begin
            slot_filling[slot] = 0;
            entry_answer(slot, SRC_SEGMENT, '0, "MAP_FILL_DONE");
          end else begin
            entry_answer(slot, SRC_SEGMENT, answer_of(ST_DONE, word[33:0]), "ENTRY_WRITEBACK");
          end
        end
        SO_FREE_SUPERBLOCK, SO_COUNT_LOAD_DONE: begin
          used[105:96] = '1;
          check_zero(word, used, kind == SO_FREE_SUPERBLOCK ? "FREE_SUPERBLOCK" : "COUNT_LOAD_DONE");
          found = -1;
          foreach (loads[i]) if (loads[i].superblock == superblock && found < 0) found = i;
          if (kind == SO_FREE_SUPERBLOCK) begin
            if (found >= 0) loads[found].frees++;
            else if (free_seen.exists(superblock)) free_seen[superblock]++;
            else free_seen[superblock] = 1;
          end else begin
            if (found < 0) begin
              fail($sformatf("COUNT_LOAD_DONE for superblock %0d with no load open", superblock));
              return;
            end
            count_load_done(found);
          end
        end
        SO_RESERVE_ACK, SO_LINE_FILL_DONE, SO_LINE_FILL_REFUSED, SO_FLUSH_DONE: begin
          used[95:64] = '1;
          check_zero(word, used, "line answer");
          if (line[8:3] != 0) fail("line answer with bits 8:3 of the line address set");
          stream[bank].push_back(item);
          line_outstanding--;
          if (kind == SO_FLUSH_DONE && flush_open.exists(line)) begin
            thaw(line);
            flush_open.delete(line);
          end
          if (kind == SO_LINE_FILL_DONE) begin
            firmware_valid[bank][line_index_of(line)] = 1;
            firmware_line[bank][line_index_of(line)] = line;
          end
          engine_answer(bank, kind, line);
        end
        default: begin
          fail($sformatf("seg_out packet of unknown type %0d: %032h", kind, word));
          return;
        end
      endcase
      log_recent(item);
    endfunction

    // COUNT LOADS
    function automatic void count_load_done(int index);
      load_t load = loads[index];
      int expected = (load.old != 0 && load.count == 0) ? 1 : 0;
      if (load.frees != expected) begin
        fail($sformatf("count load of superblock %0d from %0d to %0d posted %0d FREE_SUPERBLOCK before its done, expected %0d",
                       load.superblock, load.old, load.count, load.frees, expected));
      end
      if (count_value[load.superblock] != 0) population--;
      count_value[load.superblock] = load.count;
      if (load.count != 0) population++;
      loads.delete(index);
    endfunction

    // LINE FILL ENGINES
    // Each bank reserves, waits for the acknowledgement, fills with the DRAM copy and retries a refusal.
    function automatic void engine_answer(int bank, bit [3:0] kind, bit [31:0] line);
      if (fill_state[bank] == 1 && kind == SO_RESERVE_ACK && line == fill_current[bank]) begin
        fill_state[bank] = 2;
        fill_barrier_mark[bank] = -1;
        fill_waits[bank] = 0;
      end else if (fill_state[bank] == 3 && line == fill_current[bank] &&
                   (kind == SO_LINE_FILL_DONE || kind == SO_LINE_FILL_REFUSED)) begin
        if (fill_victim_valid[bank]) thaw(fill_victim[bank]);
        fill_victim_valid[bank] = 0;
        if (kind == SO_LINE_FILL_DONE) begin
          fills_installed++;
          fill_state[bank] = 0;
        end else if (fill_tries[bank] < 6) begin
          fill_wanted[bank].push_front(line);
          fill_state[bank] = 0;
        end else begin
          fills_given_up++;
          fill_state[bank] = 0;
          fill_tries[bank] = 0;
        end
      end
    endfunction

    function automatic void engine_step();
      bit barrier_needed = 0;
      if (barrier_wanted && barriers.size() > barrier_request_mark) barrier_wanted = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        case (fill_state[b])
          0: begin
            if (fill_wanted[b].size() != 0) begin
              bit [31:0] line = fill_wanted[b].pop_front();
              if (line != fill_current[b]) fill_tries[b] = 0;
              fill_current[b] = line;
              fill_tries[b]++;
              seg_queue.push_back(seg_line(SI_LINE_RESERVE, line, '0));
              fill_state[b] = 1;
            end
          end
          2: begin
            int index = line_index_of(fill_current[b]);
            bit has_victim = firmware_valid[b][index] && firmware_line[b][index] != fill_current[b];
            bit [31:0] victim = firmware_line[b][index];
            if (has_victim && (!line_quiet(victim) || drivers_touch(victim) || frozen.exists(victim))) begin
              if (fill_barrier_mark[b] < 0 || barriers.size() > fill_barrier_mark[b]) begin
                fill_barrier_mark[b] = barriers.size();
                fill_waits[b]++;
                barrier_needed = 1;
              end
              if (fill_waits[b] > 8) begin
                fills_given_up++;
                fill_state[b] = 0;
                fill_tries[b] = 0;
              end
            end else begin
              if (has_victim) begin
                freeze(victim);
                fill_victim[b] = victim;
                fill_victim_valid[b] = 1;
              end
              seg_queue.push_back(seg_line(SI_LINE_FILL, fill_current[b],
                                           dram.exists(fill_current[b]) ? dram[fill_current[b]] : 64'd0));
              fill_state[b] = 3;
            end
          end
          default: ;
        endcase
      end
      if (barrier_needed && !barrier_wanted) begin
        barrier_wanted = 1;
        barrier_request_mark = barriers.size();
        lane_queue[HOST].push_back(host_word(OP_CONFIG_READ, 0, {24'd0, REG_IDENTITY}, 0));
      end
    endfunction

    function automatic bit engines_idle();
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (fill_state[b] != 0 || fill_wanted[b].size() != 0) return 0;
      end
      return 1;
    endfunction

    // REQUEST WORDS
    // Fields that an opcode leaves unused carry noise, since the block must ignore them.
    function automatic bit [95:0] host_word(bit [3:0] opcode, int slot, bit [31:0] old_address,
                                            bit [31:0] new_address);
      return lane_word(HOST, opcode, slot, old_address, new_address, 0);
    endfunction

    function automatic bit [95:0] lane_word(int lane, bit [3:0] opcode, int slot, bit [31:0] old_address,
                                            bit [31:0] new_address, bit [9:0] flags);
      bit [31:0] old_field = old_address;
      bit [31:0] new_field = new_address;
      bit [11:0] slot_field = slot[11:0];
      bit [5:0] id = lane_id[lane][5:0];
      lane_id[lane]++;
      if (scramble_unused && flags == 0) begin
        case (opcode)
          OP_WRITE, OP_READ_ENTRY: begin
            old_field = rand32();
            if (opcode == OP_READ_ENTRY) new_field = rand32();
          end
          OP_TRIM: begin
            old_field = rand32();
            new_field = rand32();
          end
          OP_READ_COUNT, OP_READ_BUCKET: begin
            old_field = rand32();
            slot_field = rand32();
            new_field[31:10] = rand32();
          end
          OP_CONFIG_READ: begin
            old_field[31:8] = rand32();
            new_field = rand32();
            slot_field = rand32();
          end
          OP_CONFIG_WRITE: begin
            old_field[31:8] = rand32();
            slot_field = rand32();
          end
          default: ;
        endcase
      end
      return request_word(opcode, id, slot_field, flags, old_field, new_field);
    endfunction

    // PER-EDGE SERVICE
    // Runs at the falling edge: reads the outputs, chooses the inputs for the next edge and books the transfers
    // that will happen at it.
    function automatic bit pattern_ready(int mode, int percent, int which);
      case (mode)
        0: return 1;
        1: return chance(percent);
        2: return edge_count[0];
        3: return 0;
        default: begin
          if (chance(percent)) burst_state[which] = !burst_state[which];
          return burst_state[which];
        end
      endcase
    endfunction

    function automatic int watermark();
      int w = next_serial;
      for (int l = 0; l < 2; l++) begin
        if (outstanding[l].size() != 0 && outstanding[l][0].serial < w) w = outstanding[l][0].serial;
      end
      return w;
    endfunction

    task automatic service();
      longint e = edge_count + 1;
      bit discard;
      bit judge;
      bit [2:0] readies;
      bit host_out;
      bit rel_out;
      bit seg_out_now;

      // snapshots of what was answered before this edge
      snap_watermark = watermark();
      snap_relocation_low = outstanding[RELOCATION].size() != 0 ? outstanding[RELOCATION][0].lane_seq
                                                                : next_seq[RELOCATION];
      snap_relocation_next = next_seq[RELOCATION];

      // reset, possibly timed from the host transfer at this edge
      if (reset_on_transfer >= 0 && host_req_ready &&
          ((lane_hold_valid[HOST] && !lane_transfer[HOST]) || lane_queue[HOST].size() != 0)) begin
        reset_at_edge = e + reset_on_transfer;
        reset_on_transfer = -1;
      end
      if (reset_at_edge == e) begin
        reset_left = 4;
        reset_at_edge = -1;
      end

      // rst_n is low from time zero and the first service comes after edge 1, so the edges before it count toward
      // the reset asked for then.
      if (!first_service_done) begin
        first_service_done = 1;
        if (reset_left > e - 1) begin
          reset_left = reset_left - int'(e - 1);
          early_low = e - 1;
        end
      end

      if (reset_left > 0) begin
        reset_left--;
        drive_rst_n = 1'b0;
        if (!reset_low) begin
          reset_low = 1;
          first_low = e - early_low;
          early_low = 0;
          sweep_pending = 1;
          ready_risen = '{0, 0, 0};
          any_ready_risen = 0;
        end
        last_low = e;
        reset_seen = 1;
        reset_model();
        if (trace) $display("T %0d RST", e);
      end else begin
        drive_rst_n = 1'b1;
        if (reset_low) begin
          reset_low = 0;
          first_high = e;
        end
      end
      discard = !reset_seen || e <= last_low + 1;
      judge = reset_seen && e >= first_low + 2;

      // reset and sweep
      readies = {seg_in_tready, rel_req_ready, host_req_ready};
      if (judge && sweep_pending) begin
        for (int i = 0; i < 3; i++) begin
          if (readies[i] && !reset_low && e > first_high) begin
            if (!ready_risen[i] && e - first_high > READY_RISE_LIMIT) begin
              fail($sformatf("ready %0d rose %0d edges after reset, limit %0d", i, e - first_high, READY_RISE_LIMIT));
            end
            if (!ready_risen[i] && e - first_high < SWEEP_EDGES) begin
              fail($sformatf("ready %0d rose %0d edges after reset, inside the sweep of 256 cycles", i, e - first_high));
            end
            ready_risen[i] = 1;
            any_ready_risen = 1;
          end else if (readies[i] && !ready_risen[i]) begin
            fail($sformatf("ready %0d high during reset", i));
            ready_risen[i] = 1;
          end
          if (!ready_risen[i] && !reset_low && e - first_high == READY_RISE_LIMIT + 1) begin
            fail($sformatf("ready %0d still low %0d edges after reset", i, READY_RISE_LIMIT + 1));
          end
        end
        if (!any_ready_risen && (host_rsp_valid || rel_rsp_valid || seg_out_tvalid)) begin
          fail("valid output high during reset or sweep");
        end
        if (ready_risen[0] && ready_risen[1] && ready_risen[2]) sweep_pending = 0;
      end

      // outputs held while not taken
      if (judge && e > last_low + 2) begin
        bit [1:0] valid_now = {rel_rsp_valid, host_rsp_valid};
        bit [79:0] data_now = {rel_rsp_data, host_rsp_data};
        for (int l = 0; l < 2; l++) begin
          if (rsp_valid_before[l] && !rsp_ready_before[l] &&
              (!valid_now[l] || data_now[40 * l +: 40] != rsp_data_before[l])) begin
            fail($sformatf("%s response changed or dropped before its transfer", l == HOST ? "host" : "relocation"));
          end
        end
        if (out_valid_before && !out_ready_before && (!seg_out_tvalid || seg_out_tdata != out_data_before)) begin
          fail("seg_out beat changed or dropped before its transfer");
        end
        if (seg_out_tvalid && !seg_out_tlast) fail("seg_out_tlast low on a beat");
      end

      // response and seg_out readies
      for (int l = 0; l < 2; l++) begin
        rsp_ready_now[l] = out_force_ready ? 1'b1 : pattern_ready(rsp_mode[l], rsp_percent[l], l);
      end
      out_ready_now = out_force_ready ? 1'b1 : pattern_ready(out_mode, out_percent, 2);
      drive_host_rsp_ready = rsp_ready_now[HOST];
      drive_rel_rsp_ready = rsp_ready_now[RELOCATION];
      drive_seg_out_tready = out_ready_now;

      // outbound transfers
      host_out = host_rsp_valid && rsp_ready_now[HOST];
      rel_out = rel_rsp_valid && rsp_ready_now[RELOCATION];
      seg_out_now = seg_out_tvalid && out_ready_now;
      if (trace) begin
        if (host_out) $display("T %0d HS %010h", e, host_rsp_data);
        if (rel_out) $display("T %0d RS %010h", e, rel_rsp_data);
        if (seg_out_now) $display("T %0d SO %032h", e, seg_out_tdata);
      end
      if (!discard) begin
        if (host_out) on_response(HOST, host_rsp_data, e);
        if (rel_out) on_response(RELOCATION, rel_rsp_data, e);
        if (seg_out_now) on_segment_out(seg_out_tdata);
      end
      if (seg_out_tvalid) out_idle_edges = 0;
      else out_idle_edges++;
      rsp_valid_before = '{host_rsp_valid, rel_rsp_valid};
      rsp_ready_before = rsp_ready_now;
      rsp_data_before = '{host_rsp_data, rel_rsp_data};
      out_valid_before = seg_out_tvalid;
      out_ready_before = out_ready_now;
      out_data_before = seg_out_tdata;

      engine_step();

      // request lanes
      for (int l = 0; l < 2; l++) begin
        bit ready_now = l == HOST ? host_req_ready : rel_req_ready;
        if (lane_hold_valid[l] && lane_transfer[l]) lane_hold_valid[l] = 0;
        if (!lane_hold_valid[l] && lane_queue[l].size() != 0) begin
          lane_hold[l] = lane_queue[l].pop_front();
          lane_hold_valid[l] = 1;
        end
        lane_transfer[l] = lane_hold_valid[l] && ready_now;
        if (ready_watch[l] > 0 && lane_hold_valid[l] && !ready_now && !discard) begin
          fail($sformatf("%s request ready low during a same-entry stream", l == HOST ? "host" : "relocation"));
          ready_watch[l] = 0;
        end
        if (lane_transfer[l] && ready_watch[l] > 0) ready_watch[l]--;
      end
      drive_host_req_valid = lane_hold_valid[HOST];
      drive_host_req_data = lane_hold_valid[HOST] ? lane_hold[HOST] : {rand32(), rand32(), rand32()};
      drive_rel_req_valid = lane_hold_valid[RELOCATION];
      drive_rel_req_data = lane_hold_valid[RELOCATION] ? lane_hold[RELOCATION] : {rand32(), rand32(), rand32()};
      if (trace) begin
        if (lane_transfer[HOST]) $display("T %0d HQ %024h", e, lane_hold[HOST]);
        if (lane_transfer[RELOCATION]) $display("T %0d RQ %024h", e, lane_hold[RELOCATION]);
      end
      if (!discard) begin
        if (lane_transfer[HOST]) on_request(HOST, lane_hold[HOST], e);
        if (lane_transfer[RELOCATION]) on_request(RELOCATION, lane_hold[RELOCATION], e);
      end

      // segment stream in
      if (seg_hold_valid && seg_transfer) seg_hold_valid = 0;
      if (!seg_hold_valid && seg_queue.size() != 0) begin
        seg_hold = seg_queue.pop_front();
        if (scramble_unused) seg_hold = seg_scramble(seg_hold, rand128());
        seg_hold_valid = 1;
      end
      seg_transfer = seg_hold_valid && seg_in_tready;
      drive_seg_in_tvalid = seg_hold_valid;
      drive_seg_in_tdata = seg_hold_valid ? seg_hold : rand128();
      drive_seg_in_tlast = rand32() % 2 == 1;
      if (trace && seg_transfer) $display("T %0d SI %032h", e, seg_hold);
      if (!discard && seg_transfer) on_segment_in(seg_hold);

      // random inputs before the first reset
      if (prereset_noise) begin
        drive_host_req_valid = rand32() % 2 == 1;
        drive_rel_req_valid = rand32() % 2 == 1;
        drive_seg_in_tvalid = rand32() % 2 == 1;
        drive_host_rsp_ready = rand32() % 2 == 1;
        drive_rel_rsp_ready = rand32() % 2 == 1;
        drive_seg_out_tready = rand32() % 2 == 1;
        lane_transfer = '{0, 0};
        seg_transfer = 0;
      end

      if (e > max_edges) begin
        fail($sformatf("watchdog: run passed %0d edges", max_edges));
        finish_run();
      end
    endtask

    // The module's falling-edge block runs service and then sets the ports.
    task automatic tick();
      @(serviced);
    endtask

    task automatic wait_edges(int n);
      repeat (n) tick();
    endtask

    // Inputs at time zero, before any edge. Every run starts with rst_n low, as at power-up.
    function automatic void drive_idle();
      drive_rst_n = 1'b0;
      drive_host_req_valid = 0;
      drive_host_req_data = '0;
      drive_host_rsp_ready = 0;
      drive_rel_req_valid = 0;
      drive_rel_req_data = '0;
      drive_rel_rsp_ready = 0;
      drive_seg_in_tvalid = 0;
      drive_seg_in_tdata = '0;
      drive_seg_in_tlast = 0;
      drive_seg_out_tready = 0;
    endfunction

    `include "l2p_tb_check.svh"
    `include "l2p_tb_tests.svh"

    function automatic void prepare();
      if (!$value$plusargs("test=%s", test_name)) test_name = "random";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      trace = $test$plusargs("trace");
      if (trace) $display("T 0 BANKS %0d", NUM_BANKS);
      max_edges = 60000;
      init_bench();
      // fields unused by a request or packet carry noise unless +plain is given
      if ($test$plusargs("plain")) scramble_unused = 0;
      drive_idle();
    endfunction

    task automatic main();
      started = 1;
      run_test();
      finish_run();
    endtask

  endclass

  Bench bench;

  // CLOCK
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) edge_count = edge_count + 1;

  // DRIVERS
  // Inputs are set here, in module code, at the falling edge. The simulator does not pass an input that a class
  // task writes between edges through continuous assignments before the next edge, so netlists and the RTL as
  // synthesis reads it would sample it one edge late.
  function automatic void apply_inputs();
    rst_n = bench.drive_rst_n;
    host_req_valid = bench.drive_host_req_valid;
    host_req_data = bench.drive_host_req_data;
    host_rsp_ready = bench.drive_host_rsp_ready;
    rel_req_valid = bench.drive_rel_req_valid;
    rel_req_data = bench.drive_rel_req_data;
    rel_rsp_ready = bench.drive_rel_rsp_ready;
    seg_in_tvalid = bench.drive_seg_in_tvalid;
    seg_in_tdata = bench.drive_seg_in_tdata;
    seg_in_tlast = bench.drive_seg_in_tlast;
    seg_out_tready = bench.drive_seg_out_tready;
  endfunction

  // The clock's step from unknown to 0 at time zero is not a fall of the run. Some simulators wake this block there
  // and others don't, so it is skipped, and every simulator drives the same inputs at every edge.
  always @(negedge clk) begin
    if (bench != null && bench.started && $time > 0) begin
      bench.service();
      apply_inputs();
      -> bench.serviced;
    end
  end

  // MAIN
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    bench = new();
    bench.prepare();
    apply_inputs();
    bench.main();
  end

  // Wall-clock guard in case the clock or the service loop stops.
  initial begin
    #(200_000);
    $display("ERROR watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end
