// Bitmap bank: cached lines of the unit valid bitmap, miss log, line fills and the bank's outbound queue.
module l2p_bitmap_bank
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int OP_DEPTH = 3,
  parameter int FIFO_DEPTH = 8,
  localparam int UNIT_BITS = 32 - $clog2(NUM_BANKS),
  localparam int LINE_BITS = UNIT_BITS - 6,
  localparam int ENTRY_BITS = UNIT_BITS + 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_line,

  // OPERATIONS FROM THE CENTER
  input  logic                 op_valid,
  input  logic                 op_set,
  input  logic [UNIT_BITS-1:0] op_address,    // tag, line index, bit within the line
  output logic                 op_taken,

  // LINE PACKETS FROM SEG_IN
  input  logic                 line_valid,
  input  logic [3:0]           line_type,       // inbound segment type
  input  logic [LINE_BITS-1:0] line_address,    // tag, line index
  input  logic [63:0]          line_bits,
  output logic                 line_done,

  // OUTBOUND QUEUE TO SEG_OUT
  output logic                       out_valid,
  output logic [1:0]                 out_records,
  output logic                       out_complete,
  output logic [2:0][ENTRY_BITS-1:0] out_entry,        // outbound type and payload
  output logic [63:0]                out_writeback,
  input  logic [1:0]                 out_pop,

  output logic idle
);

  localparam int TAG_BITS = LINE_BITS - 7;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int FIFO_SLOTS = 2 ** POINTER_BITS;
  localparam int OP_SLOTS = 4;

  // Position in the outbound queue, any depth.
  function automatic logic [POINTER_BITS-1:0] fifo_advance(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    return (sum >= (POINTER_BITS + 1)'(FIFO_DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(FIFO_DEPTH)) : sum[POINTER_BITS-1:0];
  endfunction
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOOKUP = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_FINISH = 2'd3;

  // OPERATION QUEUE
  logic [1:0]         op_write_pointer;
  logic [1:0]         op_read_pointer;
  logic [1:0]         op_count;
  logic [UNIT_BITS:0] op_queue [OP_SLOTS];
  logic [UNIT_BITS:0] op_head;
  logic               op_issue;

  function automatic logic [1:0] op_next(input logic [1:0] pointer);
    return (pointer == 2'(OP_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  for (genvar e = 0; e < OP_DEPTH; e++) begin : g_op
    logic               entry_clock;
    logic [UNIT_BITS:0] entry_q;

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable((op_valid & (op_write_pointer == 2'(e))) | reset),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {op_set, op_address};
    end

    assign op_queue[e] = entry_q;
  end

  // Places past the depth read as zero, so that no pointer value selects outside the array.
  for (genvar e = OP_DEPTH; e < OP_SLOTS; e++) begin : g_op_spare
    assign op_queue[e] = '0;
  end

  assign op_head = op_queue[op_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      op_write_pointer <= '0;
      op_read_pointer <= '0;
      op_count <= '0;
    end else begin
      op_write_pointer <= op_valid ? op_next(op_write_pointer) : op_write_pointer;
      op_read_pointer <= op_issue ? op_next(op_read_pointer) : op_read_pointer;
      op_count <= op_count + 2'(op_valid) - 2'(op_issue);
    end
  end

  assign op_taken = op_issue;

  // STATE
  logic [1:0]            state;
  logic                  line_seen;
  logic                  line_done_q;
  logic                  line_pending;
  logic                  line_start;
  logic                  line_reserve;
  logic                  line_fill;
  logic                  line_flush;
  logic [TAG_BITS-1:0]   line_tag;
  logic [6:0]            line_index;
  logic [POINTER_BITS:0] fifo_count;

  // T STAGE, ONE OPERATION AT THE TAG MACRO
  logic                t_valid;
  logic                t_set;
  logic [TAG_BITS-1:0] t_tag;
  logic [6:0]          t_line;
  logic [5:0]          t_bit;

  assign line_pending = line_valid & !line_seen;
  assign line_reserve = line_type == SEG_IN_LINE_RESERVE;
  assign line_fill = line_type == SEG_IN_LINE_FILL;
  assign line_flush = line_type == SEG_IN_LINE_FLUSH;
  assign line_tag = line_address[LINE_BITS-1:7];
  assign line_index = line_address[6:0];

  // An operation needs room for its own record and for that of the operation ahead of it in T. A line packet runs
  // alone, with room for its two packets, and starts only once T is empty.
  assign op_issue = (op_count != 2'd0) & (state == STATE_IDLE) & !line_pending & (({1'b0, fifo_count} + (POINTER_BITS + 2)'(t_valid)) < (POINTER_BITS + 2)'(FIFO_DEPTH));
  assign line_start = (state == STATE_IDLE) & line_pending & !t_valid & (fifo_count <= (POINTER_BITS + 1)'(FIFO_DEPTH - 2));

  // VALID AND DIRTY BITS
  // Valid bits are cleared by the sweep. Dirty bits need no clear, since they are read only together with valid.
  logic [127:0] line_valid_bits;
  logic [127:0] line_dirty_bits;
  logic [6:0]   read_index;
  logic [6:0]   write_index;
  logic         valid_write;
  logic         valid_value;
  logic         dirty_write;
  logic         dirty_value;
  logic         indexed_valid;
  logic         indexed_dirty;

  assign read_index = t_valid ? t_line : line_index;
  assign write_index = sweep_active ? sweep_line : read_index;
  assign indexed_valid = line_valid_bits[read_index];
  assign indexed_dirty = line_dirty_bits[read_index];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (valid_write && (write_index == 7'(i))) begin
        line_valid_bits[i] <= valid_value;
      end
      if (dirty_write && (write_index == 7'(i))) begin
        line_dirty_bits[i] <= dirty_value;
      end
    end
  end

  // TAG MACRO
  logic        tag_enable;
  logic        tag_write;
  logic [6:0]  tag_address;
  logic [63:0] tag_read;
  logic        install;

  assign tag_enable = op_issue | (line_start & !line_reserve) | install;
  assign tag_write = install;
  assign tag_address = op_issue ? op_head[12:6] : line_index;

  l2p_sram_tag u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_address),
    .write_data({(64 - TAG_BITS)'(0), line_tag}),
    .read_data(tag_read)
  );

  // Only the low TAG_BITS bits of a tag word are written, 16 at eight banks.
  logic [63-TAG_BITS:0] unused_tag_bits;

  assign unused_tag_bits = tag_read[63:TAG_BITS];

  // T STAGE
  logic hit;
  logic miss;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= op_issue;
    end
  end

  logic t_clock;

  l2p_clock_gate u_t_gate (
    .clk(clk),
    .enable(op_issue | reset),
    .test_enable(test_enable),
    .gated_clk(t_clock)
  );

  always_ff @(posedge t_clock) begin
    t_set <= op_head[UNIT_BITS];
    t_tag <= op_head[UNIT_BITS-1:13];
    t_line <= op_head[12:6];
    t_bit <= op_head[5:0];
  end

  assign hit = t_valid & indexed_valid & (tag_read[TAG_BITS-1:0] == t_tag);
  assign miss = t_valid & !hit;

  // LINE PACKET SEQUENCE
  // A write-back is queued in LOOKUP. The line then waits in WAIT, with its row read on every cycle, until seg_out
  // has taken the write-back straight from the read port; only then is it replaced or marked clean.
  logic cached;
  logic reserved;
  logic install_allowed;
  logic evict_dirty;
  logic lookup_writeback;
  logic lookup_done;
  logic finish;
  logic waiting;
  logic writeback_pop;

  // The line's valid and dirty bits are taken when the packet starts; nothing else touches them until it ends.
  logic packet_line_valid;
  logic packet_line_dirty;

  always_ff @(posedge clk) begin
    if (line_start) begin
      packet_line_valid <= indexed_valid;
      packet_line_dirty <= indexed_dirty;
    end
  end

  assign cached = packet_line_valid & (tag_read[TAG_BITS-1:0] == line_tag);
  assign evict_dirty = packet_line_valid & packet_line_dirty;
  assign install_allowed = reserved & !cached;
  assign lookup_writeback = (state == STATE_LOOKUP) & ((line_flush & cached & packet_line_dirty) | (line_fill & install_allowed & evict_dirty));
  assign lookup_done = (state == STATE_LOOKUP) & ((line_flush & !(cached & packet_line_dirty)) | (line_fill & !install_allowed));
  assign finish = state == STATE_FINISH;
  assign waiting = state == STATE_WAIT;
  assign install = finish & line_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      line_seen <= 1'b0;
      line_done_q <= 1'b0;
    end else begin
      line_done_q <= (line_start & line_reserve) | lookup_done | finish;
      line_seen <= (line_seen & !line_done_q) | line_start;
      case (state)
        STATE_IDLE: state <= (line_start && !line_reserve) ? STATE_LOOKUP : STATE_IDLE;
        STATE_LOOKUP: state <= lookup_done ? STATE_IDLE : (lookup_writeback ? STATE_WAIT : STATE_FINISH);
        STATE_WAIT: state <= writeback_pop ? STATE_FINISH : STATE_WAIT;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign line_done = line_done_q;

  assign valid_write = sweep_active | install;
  assign valid_value = !sweep_active;
  assign dirty_write = hit | finish;
  assign dirty_value = hit;

  // RESERVATION
  logic                 reservation_valid;
  logic [LINE_BITS-1:0] reservation_address;

  assign reserved = reservation_valid & (reservation_address == line_address);

  always_ff @(posedge clk) begin
    if (reset) begin
      reservation_valid <= 1'b0;
    end else if (line_start && line_reserve) begin
      reservation_valid <= 1'b1;
    end else if (miss && (reservation_address == {t_tag, t_line})) begin
      reservation_valid <= 1'b0;
    end else if ((state == STATE_LOOKUP) && line_fill) begin
      reservation_valid <= 1'b0;
    end
  end

  logic reservation_clock;

  l2p_clock_gate u_reservation_gate (
    .clk(clk),
    .enable((line_start & line_reserve) | reset),
    .test_enable(test_enable),
    .gated_clk(reservation_clock)
  );

  always_ff @(posedge reservation_clock) begin
    reservation_address <= line_address;
  end

  // DATA REGISTER FILE
  // The read port serves write-backs only. A hit writes its one bit under mask, a fill writes the whole line.
  logic [63:0] data_read;

  l2p_rf_bitmap u_data (
    .clk(clk),
    .read_enable(lookup_writeback | waiting),
    .read_address(line_index),
    .read_data(data_read),
    .write_enable(hit | install),
    .write_address(hit ? t_line : line_index),
    .write_mask(hit ? 64'(1) << t_bit : '1),
    .write_data(hit ? {64{t_set}} : line_bits)
  );

  // WRITE-BACK DATA
  // seg_out can pick the write-back entry one cycle after it is queued at the earliest, and the row is read from
  // LOOKUP on, so the read port holds the line whenever seg_out looks.
  logic [3:0] head_type;

  assign writeback_pop = waiting & (out_pop == 2'd1) & (head_type == SEG_OUT_LINE_WRITEBACK);
  assign out_writeback = data_read;

  // OUTBOUND QUEUE
  logic                    push;
  logic [ENTRY_BITS-1:0]   push_entry;
  logic [POINTER_BITS-1:0] fifo_write_pointer;
  logic [POINTER_BITS-1:0] fifo_read_pointer;
  logic [POINTER_BITS-1:0] next_read_pointer;
  logic [ENTRY_BITS-1:0]   fifo [FIFO_SLOTS];

  always_comb begin
    push = 1'b1;
    push_entry = {SEG_OUT_RESERVE_ACK, 7'b0, line_address};
    if (miss) begin
      push_entry = {SEG_OUT_MISS_LOG, t_set, t_tag, t_line, t_bit};
    end else if (line_start && line_reserve) begin
      push_entry = {SEG_OUT_RESERVE_ACK, 7'b0, line_address};
    end else if (lookup_writeback && line_fill) begin
      push_entry = {SEG_OUT_LINE_WRITEBACK, 7'b0, tag_read[TAG_BITS-1:0], line_index};
    end else if (lookup_writeback) begin
      push_entry = {SEG_OUT_LINE_WRITEBACK, 7'b0, line_address};
    end else if (lookup_done && line_fill) begin
      push_entry = {SEG_OUT_LINE_FILL_REFUSED, 7'b0, line_address};
    end else if (lookup_done || (finish && line_flush)) begin
      push_entry = {SEG_OUT_FLUSH_DONE, 7'b0, line_address};
    end else if (finish) begin
      push_entry = {SEG_OUT_LINE_FILL_DONE, 7'b0, line_address};
    end else begin
      push = 1'b0;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_q;

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable((push & (fifo_write_pointer == POINTER_BITS'(e))) | reset),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= push_entry;
    end

    assign fifo[e] = entry_q;
  end

  for (genvar e = FIFO_DEPTH; e < FIFO_SLOTS; e++) begin : g_fifo_spare
    assign fifo[e] = '0;
  end

  for (genvar i = 0; i < 3; i++) begin : g_head
    assign out_entry[i] = fifo[fifo_advance(fifo_read_pointer, 2'(i))];
  end

  assign head_type = out_entry[0][ENTRY_BITS-1:ENTRY_BITS-4];

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write_pointer <= fifo_advance(fifo_write_pointer, {1'b0, push});
      fifo_read_pointer <= next_read_pointer;
      fifo_count <= fifo_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(out_pop);
    end
  end

  // HEAD SUMMARY FOR SEG_OUT
  // Registered from the queue as it stands after this cycle's pop, without this cycle's push, so that seg_out sees
  // a settled head. An entry shows here one cycle after it is pushed.
  logic [POINTER_BITS:0] next_count;
  logic [2:0]            next_record;
  logic [1:0]            next_records;
  logic                  summary_valid;
  logic [1:0]            summary_records;
  logic                  summary_complete;

  assign next_read_pointer = fifo_advance(fifo_read_pointer, out_pop);
  assign next_count = fifo_count - (POINTER_BITS + 1)'(out_pop);

  for (genvar i = 0; i < 3; i++) begin : g_next
    assign next_record[i] = (next_count > (POINTER_BITS + 1)'(i)) & (fifo[fifo_advance(next_read_pointer, 2'(i))][ENTRY_BITS-1:ENTRY_BITS-4] == SEG_OUT_MISS_LOG);
  end

  assign next_records = !next_record[0] ? 2'd0 : (!next_record[1] ? 2'd1 : (!next_record[2] ? 2'd2 : 2'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      summary_valid <= 1'b0;
      summary_records <= '0;
      summary_complete <= 1'b0;
    end else begin
      summary_valid <= next_count != '0;
      summary_records <= next_records;
      summary_complete <= !next_record[0] | (next_records == 2'd3) | (next_count > (POINTER_BITS + 1)'(next_records));
    end
  end

  assign out_valid = summary_valid;
  assign out_records = summary_records;
  assign out_complete = summary_complete;

  // IDLE
  assign idle = (op_count == 2'd0) & !t_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(op_valid && (op_count == 2'(OP_DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && (fifo_count == (POINTER_BITS + 1)'(FIFO_DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (POINTER_BITS + 1)'(out_pop) <= fifo_count);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(sweep_active && (op_valid || line_valid || t_valid)));

endmodule
