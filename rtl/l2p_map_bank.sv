// One map bank: two halves, each a read-modify-write pipeline around one single-port macro.
module l2p_map_bank
  import l2p_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,

  // X1 REQUESTS, GRANTS BY HALF
  input  logic [1:0]  grant_host,
  input  logic [1:0]  grant_rel,
  input  logic [1:0]  grant_fill,
  input  logic [1:0]  host_kind,
  input  logic [7:0]  host_entry,
  input  logic [31:0] host_old,
  input  logic [31:0] host_new,
  input  logic [1:0]  rel_kind,
  input  logic [7:0]  rel_entry,
  input  logic [31:0] rel_old,
  input  logic [31:0] rel_new,
  input  logic        fill_write,
  input  logic [7:0]  fill_entry,
  input  logic [33:0] fill_word,

  // B1 RESULTS BY HALF
  output logic [1:0][1:0]  result_status,
  output logic [1:0][33:0] result_before,
  output logic [1:0][31:0] result_after,
  output logic [1:0]       result_commit,
  output logic [1:0]       result_refund,
  output logic [1:0][1:0]  credit_return
);

  localparam int BUFFER_DEPTH = 4;          // enough for the six half credits of X1

  // Lane requests arrive as their X1 kind, 0 to 2, with 2 the read of an entry.
  localparam logic [2:0] ACTION_WRITE = 3'd0;       // write and trim
  localparam logic [2:0] ACTION_RELOCATE = 3'd1;
  localparam logic [2:0] ACTION_FILL = 3'd3;
  localparam logic [2:0] ACTION_WRITEBACK = 3'd4;

  localparam logic [33:0] SWEEP_WORD = {2'b00, UNMAPPED};

  for (genvar h = 0; h < 2; h++) begin : g_half

    // B0, REQUEST AT THE BANK
    logic        take;
    logic [7:0]  in_entry;
    logic [2:0]  in_action;
    logic [31:0] in_old;
    logic [33:0] in_word;
    logic        in_follows;
    logic        in_read;
    logic        b0_valid;
    logic        b0_follows;
    logic        b0_read;
    logic [7:0]  b0_entry;
    logic [2:0]  b0_action;
    logic [31:0] b0_old;
    logic [33:0] b0_word;
    logic        b0_clk;

    assign take = grant_host[h] | grant_rel[h] | grant_fill[h];
    assign in_entry = ({8{grant_host[h]}} & host_entry) | ({8{grant_rel[h]}} & rel_entry)
                    | ({8{grant_fill[h]}} & fill_entry);
    assign in_old = grant_rel[h] ? rel_old : host_old;

    always_comb begin
      if (grant_fill[h]) begin
        in_action = fill_write ? ACTION_FILL : ACTION_WRITEBACK;
        in_word = fill_word;
      end else if (grant_rel[h]) begin
        in_action = {1'b0, rel_kind};
        in_word = {2'b00, rel_new};
      end else begin
        in_action = {1'b0, host_kind};
        in_word = {2'b00, host_new};
      end
    end

    // A request right behind one on the same entry skips its read and forwards from B1. A skip on any later
    // match would free the port for the very buffered write that the request needs.
    assign in_follows = b0_valid & (b0_entry == in_entry);
    assign in_read = ~in_follows & (in_action != ACTION_FILL);

    l2p_clock_gate u_b0_gate (
      .clk(clk),
      .enable(take),
      .test_enable(test_enable),
      .gated_clk(b0_clk)
    );

    always_ff @(posedge b0_clk) begin
      b0_follows <= in_follows;
      b0_read <= in_read;
      b0_entry <= in_entry;
      b0_action <= in_action;
      b0_old <= in_old;
      b0_word <= in_word;
    end

    // MACRO STAGE
    // The forwarding source of the B1 cycle is chosen here and registered one-hot, so that only the macro data and
    // the compare remain in that cycle. The buffer slot that will hold the entry is known from this cycle's drain
    // and append.
    logic [BUFFER_DEPTH-1:0] hit_next;
    logic [BUFFER_DEPTH-1:0] old_hit;       // buffered write of the entry that stays
    logic                    new_hit;       // B1's write of the entry goes to the buffer

    logic        m_valid;
    logic        m_follows;                 // forward from B1
    logic [BUFFER_DEPTH-1:0] m_hit;         // forward from this buffered write
    logic        m_macro;                   // take the macro data
    logic [7:0]  m_entry;
    logic [2:0]  m_action;
    logic [31:0] m_old;
    logic [33:0] m_word;
    logic        m_clk;

    l2p_clock_gate u_m_gate (
      .clk(clk),
      .enable(b0_valid),
      .test_enable(test_enable),
      .gated_clk(m_clk)
    );

    always_ff @(posedge m_clk) begin
      m_follows <= b0_follows;
      m_hit <= hit_next & ~{BUFFER_DEPTH{b0_follows}};
      m_macro <= ~b0_follows & ~(|old_hit) & ~new_hit;
      m_entry <= b0_entry;
      m_action <= b0_action;
      m_old <= b0_old;
      m_word <= b0_word;
    end

    // B1 STATE AND WRITE BUFFER
    logic        b1_valid;
    logic        b1_write;
    logic        b1_commit;
    logic        b1_refund;
    logic [7:0]  b1_entry;
    logic [1:0]  b1_status;
    logic [33:0] b1_before;
    logic [33:0] b1_new;                    // word written if the request writes
    logic        b1_new_ok;
    logic        b1_before_ok;
    logic [33:0] b1_after;                  // entry after the request, for forwarding
    logic        b1_after_ok;
    logic        b1_clk;

    logic [BUFFER_DEPTH-1:0] buffer_valid;
    logic [7:0]              buffer_entry [BUFFER_DEPTH];
    logic [33:0]             buffer_word [BUFFER_DEPTH];
    logic [BUFFER_DEPTH-1:0] buffer_ok;
    logic [1:0]              buffer_head;
    logic [1:0]              buffer_tail;
    logic [BUFFER_DEPTH-1:0] buffer_load;
    logic [BUFFER_DEPTH-1:0] buffer_clk;
    logic [BUFFER_DEPTH-1:0] merge_hit;

    // MACRO PORT
    // Reads launched from B0 have the port first. A free port drains the oldest buffered write, and a write from
    // B1 goes straight to the macro only when nothing is buffered.
    logic        read_now;
    logic        drain;
    logic        direct;
    logic        merge;
    logic        append;
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [33:0] macro_write_data;
    logic [33:0] read_data;

    assign read_now = b0_valid & b0_read;
    assign drain = ~read_now & (|buffer_valid);
    assign direct = ~read_now & ~(|buffer_valid) & b1_write;

    // An entry that drains in this cycle takes no merge, so the new write is appended behind it.
    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_merge
      assign merge_hit[i] = buffer_valid[i] & (buffer_entry[i] == b1_entry) & ~(drain & (buffer_head == 2'(i)));
    end

    assign merge = b1_write & ~direct & (|merge_hit);
    assign append = b1_write & ~direct & ~(|merge_hit);

    assign macro_enable = sweep_active | read_now | drain | direct;
    assign macro_write = sweep_active | drain | direct;

    always_comb begin
      if (sweep_active)
        macro_address = sweep_index;
      else if (read_now)
        macro_address = b0_entry;
      else if (drain)
        macro_address = buffer_entry[buffer_head];
      else
        macro_address = b1_entry;
    end

    // A read leaves the write data unused, so the data select needs no read decision and comes from flip-flops.
    always_comb begin
      if (sweep_active)
        macro_write_data = SWEEP_WORD;
      else if (|buffer_valid)
        macro_write_data = buffer_word[buffer_head];
      else
        macro_write_data = b1_new;
    end

    l2p_sram_map u_sram (
      .clk(clk),
      .enable(macro_enable),
      .write(macro_write),
      .address(macro_address),
      .write_data(macro_write_data),
      .read_data(read_data)
    );

    // B1's write on the same entry lands in the slot that already holds the entry, else at the tail.
    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_hit
      assign old_hit[i] = buffer_valid[i] & (buffer_entry[i] == b0_entry) & ~(drain & (buffer_head == 2'(i)));
      assign hit_next[i] = old_hit[i] | (new_hit & ~(|old_hit) & (buffer_tail == 2'(i)));
    end

    assign new_hit = b1_write & ~direct & (b1_entry == b0_entry);

    // WRITE BUFFER
    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
      logic [7:0]  entry;
      logic [33:0] word;
      logic        ok;

      assign buffer_load[i] = (append & (buffer_tail == 2'(i))) | (merge & merge_hit[i]);

      l2p_clock_gate u_gate (
        .clk(clk),
        .enable(buffer_load[i]),
        .test_enable(test_enable),
        .gated_clk(buffer_clk[i])
      );

      always_ff @(posedge buffer_clk[i]) begin
        entry <= b1_entry;
        word <= b1_new;
        ok <= b1_new_ok;
      end

      assign buffer_entry[i] = entry;
      assign buffer_word[i] = word;
      assign buffer_ok[i] = ok;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_valid <= '0;
        buffer_head <= '0;
        buffer_tail <= '0;
      end else begin
        for (int i = 0; i < BUFFER_DEPTH; i++)
          buffer_valid[i] <= (buffer_valid[i] & ~(drain & (buffer_head == 2'(i))))
                           | (append & (buffer_tail == 2'(i)));
        buffer_head <= buffer_head + 2'(drain);
        buffer_tail <= buffer_tail + 2'(append);
      end
    end

    // CREDIT RETURN
    // A credit comes back once its write is done (direct, merged or drained) or, with no write, after B1.
    logic b1_done;

    assign b1_done = b1_valid & ~append;

    always_ff @(posedge clk) begin
      if (reset)
        credit_return[h] <= '0;
      else
        credit_return[h] <= 2'(drain) + 2'(b1_done);
    end

    // B1, FORWARDING, COMPARE AND COMMIT
    // The compare against the old address closes in the cycle of the macro's read data. The entry comes from
    // B1's previous result, else from its buffered write, else from the macro. Forwarded words carry their parity
    // check with them, so the parity tree sits on the macro data alone.
    logic [33:0] current;
    logic        read_ok;
    logic        parity_ok;
    logic        fill_ok;
    logic [33:0] written_word;
    logic        matches_old;
    logic        is_write;
    logic        is_relocate;
    logic        is_fill;
    logic        commit;
    logic [33:0] new_word;
    logic [1:0]  status;

    assign read_ok = read_data[33:32] == entry_parity(read_data[31:0]);

    always_comb begin
      current = ({34{m_follows}} & b1_after) | ({34{m_macro}} & read_data);
      parity_ok = (m_follows & b1_after_ok) | (m_macro & read_ok);
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        current = current | ({34{m_hit[i]}} & buffer_word[i]);
        parity_ok = parity_ok | (m_hit[i] & buffer_ok[i]);
      end
    end

    assign matches_old = current[31:0] == m_old;
    assign is_write = m_action == ACTION_WRITE;
    assign is_relocate = m_action == ACTION_RELOCATE;
    assign is_fill = m_action == ACTION_FILL;

    // An entry with bad parity is never changed. Only a map fill can store one.
    assign commit = parity_ok & (is_write | (is_relocate & matches_old));
    assign new_word = {entry_parity(m_word[31:0]), m_word[31:0]};

    always_comb begin
      if (~parity_ok)
        status = STATUS_PARITY_ERROR;
      else if (is_relocate & ~matches_old)
        status = STATUS_COMPARE_FAILED;
      else
        status = STATUS_DONE;
    end

    // The word after the request is chosen behind the B1 register, where its select is early.
    assign written_word = is_fill ? m_word : new_word;
    assign fill_ok = m_word[33:32] == entry_parity(m_word[31:0]);

    l2p_clock_gate u_b1_gate (
      .clk(clk),
      .enable(m_valid),
      .test_enable(test_enable),
      .gated_clk(b1_clk)
    );

    always_ff @(posedge b1_clk) begin
      b1_entry <= m_entry;
      b1_status <= status;
      b1_before <= current;
      b1_new <= written_word;
      b1_new_ok <= ~is_fill | fill_ok;
      b1_before_ok <= parity_ok;
    end

    assign b1_after = b1_write ? b1_new : b1_before;
    assign b1_after_ok = b1_write ? b1_new_ok : b1_before_ok;

    // PIPELINE CONTROL
    always_ff @(posedge clk) begin
      if (reset) begin
        b0_valid <= 1'b0;
        m_valid <= 1'b0;
        b1_valid <= 1'b0;
        b1_write <= 1'b0;
        b1_commit <= 1'b0;
        b1_refund <= 1'b0;
      end else begin
        b0_valid <= take;
        m_valid <= b0_valid;
        b1_valid <= m_valid;
        b1_write <= m_valid & (commit | is_fill);
        b1_commit <= m_valid & commit;
        b1_refund <= m_valid & (is_write | is_relocate) & ~commit;
      end
    end

    assign result_status[h] = b1_status;
    assign result_before[h] = b1_before;
    assign result_after[h] = b1_new[31:0];
    assign result_commit[h] = b1_commit;
    assign result_refund[h] = b1_refund;

    // CHECKS
    buffer_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) !append || !(&buffer_valid) || drain);
    m_follows_exact: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !m_valid || (m_follows == (b1_valid && b1_entry == m_entry)));
    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_hit_check
      m_hit_exact: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !m_valid || (m_hit[i] == (!m_follows && buffer_valid[i] && buffer_entry[i] == m_entry)));
    end
    one_source: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !m_valid || ($countones({m_follows, m_hit, m_macro}) == 1));
    parity_carried: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !m_valid || m_macro || (parity_ok == (current[33:32] == entry_parity(current[31:0]))));
    sweep_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !sweep_active || (!b0_valid && !m_valid && !b1_valid && buffer_valid == '0));
    one_requester: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(grant_host[h] & grant_rel[h]) && !(grant_host[h] & grant_fill[h]) && !(grant_rel[h] & grant_fill[h]));
  end

endmodule
