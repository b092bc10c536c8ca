// Center register X1: request decode, credit checks, arbitration of the map halves and drain packets.
module l2p_req_xbar
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int HALVES = 2 * NUM_BANKS,
  localparam int HALF_BITS = $clog2(HALVES)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // LANE HEADS
  input  logic        host_head_valid,
  input  logic [95:0] host_head_data,
  output logic        host_pop,
  input  logic        rel_head_valid,
  input  logic [95:0] rel_head_data,
  output logic        rel_pop,
  input  logic        host_credit_return,
  input  logic        rel_credit_return,

  // MAP FILL PORT
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic        fill_write,
  input  logic [11:0] fill_slot,
  input  logic [33:0] fill_word,
  input  logic        entry_event_credit,

  // X1 TO THE MAP BANKS
  output logic [HALVES-1:0] grant_host,
  output logic [HALVES-1:0] grant_rel,
  output logic [HALVES-1:0] grant_fill,
  output logic [1:0]  host_kind,
  output logic [7:0]  host_entry,           // entry bits 8:1, bit 0 picks the half
  output logic [31:0] host_old,
  output logic [31:0] host_new,
  output logic [1:0]  rel_kind,
  output logic [7:0]  rel_entry,
  output logic [31:0] rel_old,
  output logic [31:0] rel_new,
  output logic        fill_x1_write,
  output logic [7:0]  fill_x1_entry,
  output logic [33:0] fill_x1_word,

  // X1 TAGS TO X2
  output logic        host_tag_valid,
  output logic        host_tag_rejected,
  output logic [5:0]  host_tag_id,
  output logic [HALF_BITS-1:0] host_tag_half,
  output logic        rel_tag_valid,
  output logic        rel_tag_rejected,
  output logic [5:0]  rel_tag_id,
  output logic [HALF_BITS-1:0] rel_tag_half,
  output logic        fill_tag_valid,
  output logic [11:0] fill_tag_slot,
  output logic        fill_tag_bankless,

  // CREDIT RETURNS
  input  logic [HALVES-1:0][1:0]    half_credit_return,
  input  logic [NUM_BANKS-1:0][1:0] commit_credit,
  input  logic [HALVES-1:0]         commit_refund,     // granted, did not commit

  // DRAIN PACKETS
  input  logic        update_idle,
  output logic        query_valid,
  output logic        query_bucket,
  output logic [9:0]  query_index,
  input  logic        query_done,
  input  logic [31:0] query_data,
  output logic [1:0]  config_register,
  output logic        config_write,
  output logic [4:0]  config_value,
  input  logic [31:0] config_read_data,
  input  logic        shift_write_allowed,
  output logic        drain_response_valid,
  output logic [39:0] drain_response_data
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int LANES = 2;                  // 0 host, 1 relocation
  localparam int HALF_CREDITS = 6;           // X1, B0, macro, B1, the return register and one write in the buffer
  localparam int RESPONSE_CREDITS = 8;       // entries of a lane's response queue
  localparam int BANK_CREDIT_BITS = $clog2(COMMIT_CREDITS + 1);
  localparam int EVENT_CREDIT_BITS = $clog2(ENTRY_EVENT_CREDITS + 1);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_RELOCATE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  // DECODE
  logic [95:0]          head_data [LANES];
  logic [LANES-1:0]     head_valid;
  logic [LANES-1:0]     is_map;
  logic [LANES-1:0]     is_commit;
  logic [LANES-1:0]     rejected;
  logic [BANK_BITS-1:0] bank [LANES];
  logic [HALF_BITS-1:0] half [LANES];
  logic [1:0]           kind [LANES];
  logic [31:0]          new_address [LANES];

  assign head_data[0] = host_head_data;
  assign head_data[1] = rel_head_data;
  assign head_valid = {rel_head_valid, host_head_valid};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    logic [3:0] opcode;
    logic [2:0] bank_field;
    logic [7:0] register_number;
    logic       register_unknown;
    logic       register_read_only;
    logic       lane_refuses;

    assign opcode = head_data[lane][95:92];
    assign bank_field = head_data[lane][85:83];
    assign register_number = head_data[lane][39:32];

    assign is_map[lane] = opcode <= OP_READ_ENTRY;
    assign is_commit[lane] = opcode <= OP_RELOCATE;
    assign register_unknown = register_number > REG_BUCKET_POPULATION;
    assign register_read_only = register_number != REG_BUCKET_SHIFT;

    // The relocation lane takes writes, trims and relocations only.
    if (lane == 0) begin : g_host
      assign lane_refuses = 1'b0;
    end else begin : g_relocation
      assign lane_refuses = opcode >= OP_READ_ENTRY;
    end

    assign rejected[lane] = opcode[3]
                          | (head_data[lane][73:64] != '0)
                          | (is_map[lane] & (32'(bank_field) >= NUM_BANKS))
                          | lane_refuses
                          | (((opcode == OP_CONFIG_READ) | (opcode == OP_CONFIG_WRITE)) & register_unknown)
                          | ((opcode == OP_CONFIG_WRITE) & register_read_only);

    assign bank[lane] = bank_field[BANK_BITS-1:0];
    assign half[lane] = {bank[lane], head_data[lane][74]};

    always_comb begin
      case (opcode[1:0])
        OP_WRITE[1:0], OP_TRIM[1:0]:
          kind[lane] = KIND_WRITE;
        OP_RELOCATE[1:0]:
          kind[lane] = KIND_RELOCATE;
        default:
          kind[lane] = KIND_READ;
      endcase
    end

    assign new_address[lane] = (opcode == OP_TRIM) ? UNMAPPED : head_data[lane][31:0];
  end

  logic [BANK_BITS-1:0] fill_bank;
  logic [HALF_BITS-1:0] fill_half;
  logic                 fill_bankless;

  assign fill_bank = fill_slot[9+BANK_BITS-1:9];
  assign fill_half = {fill_bank, fill_slot[0]};
  assign fill_bankless = 32'(fill_slot[11:9]) >= NUM_BANKS;

  // CREDIT STATE
  logic [LANES-1:0][3:0]     response_credit;
  logic [HALVES-1:0][2:0]    half_credit;
  logic [NUM_BANKS-1:0][BANK_CREDIT_BITS-1:0] bank_credit;
  logic [EVENT_CREDIT_BITS-1:0] event_credit;
  logic [LANES-1:0]     response_ok;
  logic [HALVES-1:0]    half_ok;
  logic [NUM_BANKS-1:0] bank_ok;
  logic [NUM_BANKS-1:0] bank_ok_twice;
  logic                 event_ok;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_response_ok
    assign response_ok[lane] = response_credit[lane] != '0;
  end

  // The half, bank and event counters learn of a grant one cycle late, from the X1 registers, so that no grant
  // reaches a counter. What is left counts the grant that X1 holds.
  logic [HALVES-1:0]         half_held;
  logic [NUM_BANKS-1:0][1:0] bank_held;

  for (genvar h = 0; h < HALVES; h++) begin : g_half_ok
    assign half_held[h] = grant_host[h] | grant_rel[h] | grant_fill[h];
    assign half_ok[h] = half_credit[h] > 3'(half_held[h]);
  end

  // A credit that returns at this edge is spent in the same cycle, which takes one cycle off each credit loop.
  // A counter never holds fewer credits than X1 holds grants, so one returned credit covers one more grant and
  // the return needs no adder. The held grants come late from heavily loaded registers, so each check is prepared
  // for every count of held grants and the count only selects.
  logic [NUM_BANKS-1:0][2:0] bank_returned;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_ok
    logic       host_held;
    logic       relocation_held;
    logic       held_one;
    logic       held_two;
    logic       one_back;
    logic       two_back;
    logic [2:0] ok_if_held;                 // by held grants, 0 to 2
    logic [2:0] twice_if_held;

    assign host_held = (grant_host[2*b] | grant_host[2*b+1]) & (host_kind != KIND_READ);
    assign relocation_held = (grant_rel[2*b] | grant_rel[2*b+1]) & (rel_kind != KIND_READ);
    assign bank_held[b] = 2'(host_held) + 2'(relocation_held);
    assign bank_returned[b] = 3'(commit_credit[b]) + 3'(commit_refund[2*b]) + 3'(commit_refund[2*b+1]);
    assign one_back = bank_returned[b] != '0;
    assign two_back = bank_returned[b] > 3'd1;

    for (genvar held = 0; held < 3; held++) begin : g_held
      assign ok_if_held[held] = (bank_credit[b] > BANK_CREDIT_BITS'(held)) | one_back;
      assign twice_if_held[held] = (bank_credit[b] > BANK_CREDIT_BITS'(held + 1))
                                 | (one_back & (bank_credit[b] > BANK_CREDIT_BITS'(held)))
                                 | two_back;
    end

    assign held_two = host_held & relocation_held;
    assign held_one = host_held ^ relocation_held;
    assign bank_ok[b] = held_two ? ok_if_held[2] : (held_one ? ok_if_held[1] : ok_if_held[0]);
    assign bank_ok_twice[b] = held_two ? twice_if_held[2] : (held_one ? twice_if_held[1] : twice_if_held[0]);
  end

  assign event_ok = fill_tag_valid ? (event_credit > EVENT_CREDIT_BITS'(1)) | entry_event_credit
                                   : (event_credit != '0) | entry_event_credit;

  // ARBITRATION
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_QUERY,
    DRAIN_ANSWER
  } drain_state_type;

  drain_state_type      drain_state;
  logic                 drain_request;
  logic                 drain_accept;
  logic                 stop;
  logic                 prefer_relocation;
  logic                 fill_waiting;
  logic                 fill_ok;
  logic [LANES-1:0]     fill_claim;
  logic [LANES-1:0]     map_eligible;
  logic [LANES-1:0]     map_grant;
  logic [LANES-1:0]     reject_grant;
  logic [LANES-1:0]     pop;
  logic                 same_half;
  logic                 bank_tight;
  logic                 conflict;
  logic                 fill_grant;
  logic                 fill_to_half;

  // A drain packet at the host head stops every requester in the same cycle.
  // Reserved opcodes above the drain packets are rejected.
  assign drain_request = host_head_valid & (host_head_data[95:92] >= OP_READ_COUNT) & ~rejected[0];
  assign stop = (drain_state != DRAIN_IDLE) | drain_request;
  assign drain_accept = drain_request & (drain_state == DRAIN_IDLE) & response_ok[0];

  // A fill refused once takes its half ahead of both lanes in the next cycle.
  assign fill_ok = fill_valid & ~stop & event_ok & (fill_bankless | half_ok[fill_half]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_eligible
    assign fill_claim[lane] = fill_waiting & fill_ok & ~fill_bankless & (fill_half == half[lane]);
    assign map_eligible[lane] = head_valid[lane] & is_map[lane] & ~rejected[lane] & ~stop & response_ok[lane]
                              & half_ok[half[lane]] & (~is_commit[lane] | bank_ok[bank[lane]]) & ~fill_claim[lane];
    assign reject_grant[lane] = head_valid[lane] & rejected[lane] & ~stop & response_ok[lane];
  end

  // Both lanes on one half, or on one bank with a single commit credit left, go in round-robin order.
  assign same_half = half[0] == half[1];
  assign bank_tight = is_commit[0] & is_commit[1] & (bank[0] == bank[1]) & ~bank_ok_twice[bank[0]];
  assign conflict = map_eligible[0] & map_eligible[1] & (same_half | bank_tight);
  assign map_grant[0] = map_eligible[0] & ~(conflict & prefer_relocation);
  assign map_grant[1] = map_eligible[1] & ~(conflict & ~prefer_relocation);

  assign pop[0] = map_grant[0] | reject_grant[0] | drain_accept;
  assign pop[1] = map_grant[1] | reject_grant[1];
  assign host_pop = pop[0];
  assign rel_pop = pop[1];

  assign fill_to_half = ~fill_bankless;
  assign fill_ready = fill_ok
                    & ~(map_grant[0] & fill_to_half & (half[0] == fill_half))
                    & ~(map_grant[1] & fill_to_half & (half[1] == fill_half));
  assign fill_grant = fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_relocation <= 1'b0;
      fill_waiting <= 1'b0;
    end else begin
      if (conflict)
        prefer_relocation <= map_grant[0];
      fill_waiting <= fill_valid & ~fill_ready;
    end
  end

  // GRANTS TO THE HALVES
  logic [HALVES-1:0] grant_host_next;
  logic [HALVES-1:0] grant_rel_next;
  logic [HALVES-1:0] grant_fill_next;

  for (genvar h = 0; h < HALVES; h++) begin : g_grant
    assign grant_host_next[h] = map_grant[0] & (half[0] == HALF_BITS'(h));
    assign grant_rel_next[h] = map_grant[1] & (half[1] == HALF_BITS'(h));
    assign grant_fill_next[h] = fill_grant & fill_to_half & (fill_half == HALF_BITS'(h));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_host <= '0;
      grant_rel <= '0;
      grant_fill <= '0;
      host_tag_valid <= 1'b0;
      rel_tag_valid <= 1'b0;
      fill_tag_valid <= 1'b0;
    end else begin
      grant_host <= grant_host_next;
      grant_rel <= grant_rel_next;
      grant_fill <= grant_fill_next;
      host_tag_valid <= map_grant[0] | reject_grant[0];
      rel_tag_valid <= map_grant[1] | reject_grant[1];
      fill_tag_valid <= fill_grant;
    end
  end

  // X1 REQUEST REGISTERS
  logic host_clk;
  logic rel_clk;
  logic fill_clk;

  l2p_clock_gate u_host_gate (
    .clk(clk),
    .enable(map_grant[0] | reject_grant[0]),
    .test_enable(test_enable),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_kind <= kind[0];
    host_entry <= host_head_data[82:75];
    host_old <= host_head_data[63:32];
    host_new <= new_address[0];
    host_tag_rejected <= rejected[0];
    host_tag_id <= host_head_data[91:86];
    host_tag_half <= half[0];
  end

  l2p_clock_gate u_rel_gate (
    .clk(clk),
    .enable(map_grant[1] | reject_grant[1]),
    .test_enable(test_enable),
    .gated_clk(rel_clk)
  );

  always_ff @(posedge rel_clk) begin
    rel_kind <= kind[1];
    rel_entry <= rel_head_data[82:75];
    rel_old <= rel_head_data[63:32];
    rel_new <= new_address[1];
    rel_tag_rejected <= rejected[1];
    rel_tag_id <= rel_head_data[91:86];
    rel_tag_half <= half[1];
  end

  l2p_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_grant),
    .test_enable(test_enable),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_x1_write <= fill_write;
    fill_tag_slot <= fill_slot;
    fill_x1_word <= fill_word;
    fill_tag_bankless <= fill_bankless;
  end

  assign fill_x1_entry = fill_tag_slot[8:1];

  // CREDIT COUNTERS
  // A pop comes late in the cycle, so a response counter prepares its values with and without it and the pop only
  // selects.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_response_credit
    logic       credit_back;
    logic [3:0] kept;
    logic [3:0] taken;

    if (lane == 0) begin : g_host
      assign credit_back = host_credit_return;
    end else begin : g_relocation
      assign credit_back = rel_credit_return;
    end

    assign kept = response_credit[lane] + 4'(credit_back);
    assign taken = kept - 4'd1;

    always_ff @(posedge clk) begin
      if (reset)
        response_credit[lane] <= 4'(RESPONSE_CREDITS);
      else
        response_credit[lane] <= pop[lane] ? taken : kept;
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half_credit
    always_ff @(posedge clk) begin
      if (reset)
        half_credit[h] <= 3'(HALF_CREDITS);
      else
        half_credit[h] <= half_credit[h] + 3'(half_credit_return[h]) - 3'(half_held[h]);
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_credit
    always_ff @(posedge clk) begin
      if (reset)
        bank_credit[b] <= BANK_CREDIT_BITS'(COMMIT_CREDITS);
      else
        bank_credit[b] <= bank_credit[b] + BANK_CREDIT_BITS'(bank_returned[b]) - BANK_CREDIT_BITS'(bank_held[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      event_credit <= EVENT_CREDIT_BITS'(ENTRY_EVENT_CREDITS);
    else
      event_credit <= event_credit + EVENT_CREDIT_BITS'(entry_event_credit) - EVENT_CREDIT_BITS'(fill_tag_valid);
  end

  // PIPELINE OCCUPANCY
  // One bit for each of X1, B0, macro, B1 and X2, so that a drain packet knows when no request is left before it.
  logic [4:0] in_flight;
  logic       pipeline_empty;

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= '0;
    else
      in_flight <= {in_flight[3:0], |map_grant | |reject_grant | fill_grant};
  end

  assign pipeline_empty = in_flight == '0;

  // DRAIN PACKETS
  // The update path's idle flag is low in the cycle after a commit leaves X2, so once the pipeline is empty it
  // already covers the last commit.
  logic [1:0]  drain_kind;                  // opcode bits 1:0, count, bucket, configuration read, write
  logic [5:0]  drain_id;
  logic [9:0]  drain_index;
  logic [1:0]  drain_status;
  logic [31:0] drain_result;
  logic        drain_ready;
  logic        drain_config;                // configuration read or write
  logic        drain_finish;
  logic        request_clk;
  logic        result_clk;

  assign drain_config = drain_kind[1];
  assign drain_ready = (drain_state == DRAIN_WAIT) & pipeline_empty & update_idle;
  assign drain_finish = (drain_ready & drain_config) | ((drain_state == DRAIN_QUERY) & query_done);
  assign config_write = drain_ready & (drain_kind == OP_CONFIG_WRITE[1:0]) & shift_write_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_state <= DRAIN_IDLE;
      query_valid <= 1'b0;
    end else begin
      query_valid <= drain_ready & ~drain_config;
      case (drain_state)
        DRAIN_IDLE:
          if (drain_accept)
            drain_state <= DRAIN_WAIT;
        DRAIN_WAIT:
          if (drain_ready)
            drain_state <= drain_config ? DRAIN_ANSWER : DRAIN_QUERY;
        DRAIN_QUERY:
          if (query_done)
            drain_state <= DRAIN_ANSWER;
        default:
          drain_state <= DRAIN_IDLE;
      endcase
    end
  end

  l2p_clock_gate u_request_gate (
    .clk(clk),
    .enable(drain_accept),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    drain_kind <= host_head_data[93:92];
    drain_id <= host_head_data[91:86];
    config_register <= host_head_data[33:32];
    drain_index <= host_head_data[9:0];
  end

  l2p_clock_gate u_result_gate (
    .clk(clk),
    .enable(drain_finish),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  // A refused shift write answers rejected with zero data.
  always_ff @(posedge result_clk) begin
    if (drain_state == DRAIN_QUERY) begin
      drain_status <= STATUS_DONE;
      drain_result <= query_data;
    end else if ((drain_kind == OP_CONFIG_WRITE[1:0]) & ~shift_write_allowed) begin
      drain_status <= STATUS_REJECTED;
      drain_result <= '0;
    end else begin
      drain_status <= STATUS_DONE;
      drain_result <= config_read_data;
    end
  end

  assign query_bucket = drain_kind == OP_READ_BUCKET[1:0];
  assign query_index = drain_index;
  assign config_value = drain_index[4:0];
  assign drain_response_valid = drain_state == DRAIN_ANSWER;
  assign drain_response_data = {drain_id, drain_status, drain_result};

  // CHECKS
  fill_stable: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(fill_valid & ~fill_ready) || fill_valid);
  one_grant_per_half: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (grant_host_next & grant_rel_next) == '0 && (grant_host_next & grant_fill_next) == '0
      && (grant_rel_next & grant_fill_next) == '0);
  response_credit_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    response_credit[0] <= 4'(RESPONSE_CREDITS) && response_credit[1] <= 4'(RESPONSE_CREDITS));
  event_credit_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    event_credit <= EVENT_CREDIT_BITS'(ENTRY_EVENT_CREDITS));

  for (genvar h = 0; h < HALVES; h++) begin : g_half_check
    half_credit_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      half_credit[h] <= 3'(HALF_CREDITS));
  end

  event_credit_covers: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    event_credit >= EVENT_CREDIT_BITS'(fill_tag_valid));

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_check
    bank_credit_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      bank_credit[b] <= BANK_CREDIT_BITS'(COMMIT_CREDITS));
    bank_credit_covers: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      bank_credit[b] >= BANK_CREDIT_BITS'(bank_held[b]));
  end

endmodule
