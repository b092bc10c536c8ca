// Outbound segment stream: arbitration over the bank queues and the entry events, packing and the output register.
module l2p_seg_out
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int UNIT_BITS = 32 - BANK_BITS,
  localparam int ENTRY_BITS = UNIT_BITS + 5,
  localparam int SUPERBLOCK_BITS = 10 - BANK_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic test_enable,

  // SEGMENT STREAM
  output logic         seg_out_tvalid,
  input  logic         seg_out_tready,
  output logic [127:0] seg_out_tdata,
  output logic         seg_out_tlast,

  // BITMAP BANK QUEUES
  input  logic [NUM_BANKS-1:0]                      bitmap_valid,
  input  logic [NUM_BANKS-1:0][1:0]                 bitmap_records,
  input  logic [NUM_BANKS-1:0]                      bitmap_complete,
  input  logic [NUM_BANKS-1:0][2:0][ENTRY_BITS-1:0] bitmap_entry,
  input  logic [NUM_BANKS-1:0][63:0]                bitmap_writeback,
  output logic [NUM_BANKS-1:0][1:0]                 bitmap_pop,

  // COUNT BANK EVENTS
  input  logic [NUM_BANKS-1:0]                      event_valid,
  input  logic [NUM_BANKS-1:0][SUPERBLOCK_BITS-1:0] event_superblock,
  input  logic [NUM_BANKS-1:0]                      event_free,
  input  logic [NUM_BANKS-1:0]                      event_done,
  output logic [NUM_BANKS-1:0][1:0]                 event_pop,

  // ENTRY EVENTS FROM THE MAP HALVES
  input  logic        entry_event_valid,
  input  logic        entry_event_writeback,
  input  logic [11:0] entry_event_slot,
  input  logic [33:0] entry_event_word,
  output logic        entry_event_credit
);

  localparam int SOURCES = NUM_BANKS + 2;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int ENTRY_SOURCE = NUM_BANKS;
  localparam int COUNT_SOURCE = NUM_BANKS + 1;

  // ROUND ROBIN
  // The first request at or after the pointer, else the first of all.
  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] request);
    logic [SOURCES-1:0] grant;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      grant[i] = request[i] & !seen;
      seen = seen | request[i];
    end
    return grant;
  endfunction

  function automatic logic [SOURCES-1:0] source_round_robin(input logic [SOURCES-1:0] request, input logic [SOURCE_BITS-1:0] pointer);
    logic [SOURCES-1:0] upper;
    upper = request & ({SOURCES{1'b1}} << pointer);
    return (upper != '0) ? lowest(upper) : lowest(request);
  endfunction

  function automatic logic [NUM_BANKS-1:0] round_robin(input logic [NUM_BANKS-1:0] request, input logic [BANK_BITS-1:0] pointer);
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] candidates;
    logic [NUM_BANKS-1:0] grant;
    logic                 seen;
    upper = request & ({NUM_BANKS{1'b1}} << pointer);
    candidates = (upper != '0) ? upper : request;
    seen = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      grant[i] = candidates[i] & !seen;
      seen = seen | candidates[i];
    end
    return grant;
  endfunction

  function automatic logic [SOURCE_BITS-1:0] next_source(input logic [SOURCES-1:0] onehot);
    logic [SOURCE_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (onehot[i]) begin
        index = (i == SOURCES - 1) ? '0 : SOURCE_BITS'(i + 1);
      end
    end
    return index;
  endfunction

  function automatic logic [BANK_BITS-1:0] encode(input logic [NUM_BANKS-1:0] onehot);
    logic [BANK_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (onehot[i]) begin
        index = index | BANK_BITS'(i);
      end
    end
    return index;
  endfunction

  // UNIT ADDRESS
  // A bitmap bank names a unit by its tag, line index and bit within the line, from the top. The address bits
  // between the bank bits and bit 3 come back from the top of the line index. At eight banks the bank's name is
  // address bits 31:3 as they stand.
  function automatic logic [31:0] unit_address(input logic [UNIT_BITS-1:0] name, input logic [BANK_BITS-1:0] bank);
    logic [12:0] low;
    low = 13'({name[12:0], name[12:0]} >> (10 + BANK_BITS));
    return {name[UNIT_BITS-1:13], low, bank};
  endfunction

  // ENTRY EVENT BUFFER
  // The buffer holds EARLY_CREDITS entries beyond the front's credits. A credit goes back as soon as its event lands
  // while fewer than EARLY_CREDITS landed events have had their credit returned, so the buffer never overflows.
  // Returning every credit at the pop would hold the map fill port to ENTRY_EVENT_CREDITS fills per round trip
  // through the map pipeline.
  localparam int EARLY_CREDITS = 4;
  localparam int ENTRY_DEPTH = ENTRY_EVENT_CREDITS + EARLY_CREDITS;
  localparam int POINTER_BITS = $clog2(ENTRY_DEPTH);
  localparam int ENTRY_SLOTS = 2 ** POINTER_BITS;
  localparam int COUNT_BITS = $clog2(ENTRY_DEPTH + 1);
  localparam int OWED_BITS = $clog2(ENTRY_EVENT_CREDITS + 1);

  logic [POINTER_BITS-1:0] entry_write_pointer;
  logic [POINTER_BITS-1:0] entry_read_pointer;
  logic [COUNT_BITS-1:0]   entry_count;
  logic [OWED_BITS-1:0]    entry_owed;
  logic [46:0]             entry_buffer [ENTRY_SLOTS];
  logic [46:0]             entry_head;
  logic                    entry_pop;
  logic [OWED_BITS-1:0]    owed_landed;
  logic [COUNT_BITS-1:0]   credited_held;
  logic [COUNT_BITS-1:0]   credited_after_pop;
  logic                    credit_now;

  for (genvar e = 0; e < ENTRY_DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [46:0] entry_q;

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable((entry_event_valid & (entry_write_pointer == POINTER_BITS'(e))) | reset),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {entry_event_writeback, entry_event_slot, entry_event_word};
    end

    assign entry_buffer[e] = entry_q;
  end

  // Places past the depth read as zero, so that no pointer value selects outside the array.
  for (genvar e = ENTRY_DEPTH; e < ENTRY_SLOTS; e++) begin : g_entry_spare
    assign entry_buffer[e] = '0;
  end

  assign entry_head = entry_buffer[entry_read_pointer];

  // CREDIT RETURN
  // A pop takes a credited entry while there is one, else an owed one, whose credit must then go back.
  assign owed_landed = entry_owed + OWED_BITS'(entry_event_valid);
  assign credited_held = entry_count - COUNT_BITS'(entry_owed);
  assign credited_after_pop = credited_held - COUNT_BITS'(entry_pop & (credited_held != '0));
  assign credit_now = (owed_landed != '0) & (credited_after_pop < COUNT_BITS'(EARLY_CREDITS));

  // Sent in the cycle the event lands, from the front's event register through a few gates, to keep the credit
  // loop short.
  assign entry_event_credit = credit_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write_pointer <= '0;
      entry_read_pointer <= '0;
      entry_count <= '0;
      entry_owed <= '0;
    end else begin
      if (entry_event_valid) begin
        entry_write_pointer <= (entry_write_pointer == POINTER_BITS'(ENTRY_DEPTH - 1)) ? '0 : entry_write_pointer + 1'b1;
      end
      if (entry_pop) begin
        entry_read_pointer <= (entry_read_pointer == POINTER_BITS'(ENTRY_DEPTH - 1)) ? '0 : entry_read_pointer + 1'b1;
      end
      entry_count <= entry_count + COUNT_BITS'(entry_event_valid) - COUNT_BITS'(entry_pop);
      entry_owed <= owed_landed - OWED_BITS'(credit_now);
    end
  end

  // OUTPUT STAGES
  // stage holds the beat just fetched, skid the one behind the output register. A fetch needs only that stage can
  // move on whatever seg_out_tready does, so the fetch never waits on the ready input. Bits 111:106 belong to no
  // field and are not stored.
  logic         stage_valid;
  logic         skid_valid;
  logic         out_valid;
  logic [121:0] stage_data;
  logic [121:0] skid_data;
  logic [127:0] out_data;
  logic         fetch_allowed;

  assign fetch_allowed = !(stage_valid & skid_valid) & !port_reset;

  // ARBITRATION
  // Beats that are full, or that cannot grow, go first. A partly filled miss-log beat is sent only in a cycle that
  // nothing else wants. A bank sees its pop one cycle late, so it is skipped in the cycle after it is picked.
  logic [SOURCE_BITS-1:0] pointer;
  logic [BANK_BITS-1:0]   count_pointer;
  logic [NUM_BANKS-1:0]   bitmap_masked;
  logic [NUM_BANKS-1:0]   count_masked;
  logic [NUM_BANKS-1:0]   count_eligible;
  logic [NUM_BANKS-1:0]   count_choice;
  logic [SOURCES-1:0]     full_request;
  logic [SOURCES-1:0]     partial_request;
  logic [SOURCES-1:0]     pick;
  logic                   fetch;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_mask
    assign bitmap_masked[b] = bitmap_pop[b] != 2'd0;
    assign count_masked[b] = event_pop[b] != 2'd0;
  end

  assign count_eligible = event_valid & ~count_masked;
  assign count_choice = round_robin(count_eligible, count_pointer);
  assign full_request = {|count_eligible, entry_count != '0, bitmap_valid & bitmap_complete & ~bitmap_masked};
  assign partial_request = {2'b00, bitmap_valid & ~bitmap_complete & ~bitmap_masked};
  assign pick = !fetch_allowed ? '0 : source_round_robin((|full_request) ? full_request : partial_request, pointer);
  assign fetch = |pick;
  assign entry_pop = pick[ENTRY_SOURCE];

  // BEAT FROM A BITMAP BANK
  logic [2:0][ENTRY_BITS-1:0] chosen_entry;
  logic [1:0]                 chosen_records;
  logic [63:0]                chosen_writeback;
  logic [BANK_BITS-1:0]       chosen_bank;
  logic [127:0]               bitmap_beat;
  logic [3:0]                 chosen_type;

  always_comb begin
    chosen_entry = '0;
    chosen_records = '0;
    chosen_writeback = '0;
    chosen_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen_entry = chosen_entry | ({(3 * ENTRY_BITS){pick[b]}} & bitmap_entry[b]);
      chosen_records = chosen_records | ({2{pick[b]}} & bitmap_records[b]);
      chosen_writeback = chosen_writeback | ({64{pick[b]}} & bitmap_writeback[b]);
      chosen_bank = chosen_bank | ({BANK_BITS{pick[b]}} & BANK_BITS'(b));
    end
  end

  assign chosen_type = chosen_entry[0][ENTRY_BITS-1:ENTRY_BITS-4];

  always_comb begin
    bitmap_beat = '0;
    if (chosen_records != 2'd0) begin
      bitmap_beat[127:124] = SEG_OUT_MISS_LOG;
      bitmap_beat[123:122] = chosen_records;
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < chosen_records) begin
          bitmap_beat[33*i +: 33] = {chosen_entry[i][UNIT_BITS], unit_address(chosen_entry[i][UNIT_BITS-1:0], chosen_bank)};
        end
      end
    end else begin
      bitmap_beat[127:124] = chosen_type;
      bitmap_beat[95:64] = unit_address({chosen_entry[0][UNIT_BITS-7:0], 6'b0}, chosen_bank);    // bits 8:3 zero
      bitmap_beat[63:0] = (chosen_type == SEG_OUT_LINE_WRITEBACK) ? chosen_writeback : 64'd0;
    end
  end

  // BEAT FROM THE ENTRY EVENTS
  logic [127:0] entry_beat;

  always_comb begin
    entry_beat = '0;
    entry_beat[127:124] = entry_head[46] ? SEG_OUT_ENTRY_WRITEBACK : SEG_OUT_MAP_FILL_DONE;
    entry_beat[123:112] = entry_head[45:34];
    entry_beat[33:0] = entry_head[46] ? entry_head[33:0] : 34'd0;
  end

  // BEAT FROM THE COUNT EVENTS
  // A count load that freed its superblock sends FREE_SUPERBLOCK first and leaves its entry for COUNT_LOAD_DONE.
  logic [SUPERBLOCK_BITS-1:0] count_superblock;
  logic                       count_free;
  logic                       count_done;
  logic [BANK_BITS-1:0]       count_bank;
  logic [127:0]               count_beat;

  always_comb begin
    count_superblock = '0;
    count_free = 1'b0;
    count_done = 1'b0;
    count_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      count_superblock = count_superblock | ({SUPERBLOCK_BITS{count_choice[b]}} & event_superblock[b]);
      count_free = count_free | (count_choice[b] & event_free[b]);
      count_done = count_done | (count_choice[b] & event_done[b]);
      count_bank = count_bank | ({BANK_BITS{count_choice[b]}} & BANK_BITS'(b));
    end
  end

  always_comb begin
    count_beat = '0;
    count_beat[127:124] = count_free ? SEG_OUT_FREE_SUPERBLOCK : SEG_OUT_COUNT_LOAD_DONE;
    count_beat[105:96] = {count_superblock, count_bank};
  end

  // SOURCE POINTERS AND POPS
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      count_pointer <= '0;
      bitmap_pop <= '0;
      event_pop <= '0;
    end else begin
      pointer <= fetch ? next_source(pick) : pointer;
      count_pointer <= pick[COUNT_SOURCE] ? encode(count_choice) + BANK_BITS'(1) : count_pointer;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bitmap_pop[b] <= !pick[b] ? 2'd0 : ((bitmap_records[b] != 2'd0) ? bitmap_records[b] : 2'd1);
        event_pop[b] <= !(pick[COUNT_SOURCE] & count_choice[b]) ? 2'd0 : ((event_free[b] & event_done[b]) ? 2'b10 : 2'b01);
      end
    end
  end


  // STAGE REGISTER
  logic [127:0] fetch_beat;
  logic         stage_clock;

  assign fetch_beat = ((|pick[NUM_BANKS-1:0]) ? bitmap_beat : 128'd0) | (pick[ENTRY_SOURCE] ? entry_beat : 128'd0) | (pick[COUNT_SOURCE] ? count_beat : 128'd0);

  l2p_clock_gate u_stage_gate (
    .clk(clk),
    .enable(fetch | reset),
    .test_enable(test_enable),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= {fetch_beat[127:112], fetch_beat[105:0]};
  end

  // OUTPUT REGISTER AND SKID
  logic stage_next_ready;
  logic stage_next_waiting;
  logic skid_next_ready;
  logic skid_next_waiting;
  logic out_next_ready;
  logic out_next_waiting;
  logic skid_load_ready;
  logic skid_load_waiting;
  logic out_load_ready;
  logic out_load_waiting;

  assign stage_next_ready = fetch;
  assign stage_next_waiting = fetch | (stage_valid & skid_valid & out_valid);
  assign skid_next_ready = skid_valid & stage_valid;
  assign skid_next_waiting = skid_valid ? (out_valid | stage_valid) : (stage_valid & out_valid);
  assign out_next_ready = skid_valid | stage_valid;
  assign out_next_waiting = out_valid | skid_valid | stage_valid;
  assign skid_load_ready = stage_valid & skid_valid;
  assign skid_load_waiting = stage_valid & (skid_valid ? !out_valid : out_valid);
  assign out_load_ready = skid_valid | stage_valid;
  assign out_load_waiting = !out_valid & (skid_valid | stage_valid);

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      stage_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= seg_out_tready ? stage_next_ready : stage_next_waiting;
      skid_valid <= seg_out_tready ? skid_next_ready : skid_next_waiting;
      out_valid <= seg_out_tready ? out_next_ready : out_next_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_out_tready ? skid_load_ready : skid_load_waiting) begin
      skid_data <= stage_data;
    end
  end

  logic [121:0] out_next;
  logic [5:0]   unused_gap;

  assign out_next = skid_valid ? skid_data : stage_data;
  assign unused_gap = fetch_beat[111:106];

  always_ff @(posedge clk) begin
    if (seg_out_tready ? out_load_ready : out_load_waiting) begin
      out_data <= {out_next[121:106], 6'b0, out_next[105:0]};
    end
  end

  assign seg_out_tvalid = out_valid;
  assign seg_out_tlast = out_valid;
  assign seg_out_tdata = out_data;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(entry_event_valid && (entry_count == COUNT_BITS'(ENTRY_DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_owed <= OWED_BITS'(ENTRY_EVENT_CREDITS));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) ((pick & (pick - SOURCES'(1))) == '0));

endmodule
