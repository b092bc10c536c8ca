// Inbound segment stream: skid buffer and dispatch to the map fill port, the bitmap banks and the count banks.
module l2p_seg_in
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int LINE_BITS = 26 - BANK_BITS,
  localparam int SUPERBLOCK_BITS = 10 - BANK_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic ports_open,
  input  logic test_enable,

  // SEGMENT STREAM
  input  logic         seg_in_tvalid,
  output logic         seg_in_tready,
  input  logic [127:0] seg_in_tdata,

  // MAP FILL PORT
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic        fill_write,
  output logic [11:0] fill_slot,
  output logic [33:0] fill_word,

  // BANK PACKET
  // Held in the skid head until the bank that takes it pulses its done. Its type and addresses are registered here,
  // so that the banks' control paths start at a register; the data bits are read from the skid head.
  output logic [NUM_BANKS-1:0]       bitmap_packet_valid,
  output logic [NUM_BANKS-1:0]       count_packet_valid,
  output logic [3:0]                 packet_type,
  output logic [LINE_BITS-1:0]       packet_line,            // tag, line index
  output logic [SUPERBLOCK_BITS-1:0] packet_superblock,      // above the bank bits
  output logic [63:0]                packet_data,
  input  logic [NUM_BANKS-1:0]       bitmap_done,
  input  logic [NUM_BANKS-1:0]       count_done
);

  // BANK ORDER
  // A bitmap bank reads a line as its tag and line index, from the top. The line address bits between the bank bits
  // and bit 3 are rotated to the top of the line index, so that a line holds 64 units 8 apart at any bank count. At
  // eight banks the line stays as it is.
  function automatic logic [LINE_BITS-1:0] bank_order(input logic [LINE_BITS-1:0] line);
    logic [6:0] index;
    index = 7'({line[6:0], line[6:0]} >> (3 - BANK_BITS));
    return {line[LINE_BITS-1:7], index};
  endfunction

  // SKID BUFFER
  // Bits 111:106 and 72:67 are never used on input: the first are outside every field, the second are bits 8:3 of a
  // line address, which are ignored.
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [115:0] skid [2];
  logic         pop;
  logic [11:0]  unused_bits;

  assign unused_bits = {seg_in_tdata[111:106], seg_in_tdata[72:67]};

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic [115:0] entry_q;

    always_ff @(posedge clk) begin
      if (seg_in_tvalid && seg_in_tready && !port_reset && (write_pointer == 1'(e))) begin
        entry_q <= {seg_in_tdata[127:112], seg_in_tdata[105:73], seg_in_tdata[66:0]};
      end
    end

    assign skid[e] = entry_q;
  end

  // HEAD
  logic [115:0]         head;
  logic [3:0]           head_type;
  logic [11:0]          head_slot;
  logic [9:0]           head_superblock;
  logic [LINE_BITS-1:0] head_line;          // line address bits 31:9, then those between the bank bits and bit 3
  logic [BANK_BITS-1:0] head_line_bank;
  logic [63:0]          head_data;
  logic                 head_valid;
  logic                 to_fill;
  logic                 to_bitmap;
  logic                 to_count;
  logic                 bus_busy;
  logic                 bus_done;
  logic                 bus_load;
  logic                 fill_load;

  assign head = skid[read_pointer];
  assign head_type = head[115:112];
  assign head_slot = head[111:100];
  assign head_superblock = head[99:90];
  assign head_line = head[89:64+BANK_BITS];
  assign head_line_bank = head[64+BANK_BITS-1:64];
  assign head_data = head[63:0];
  assign head_valid = (count != 2'd0) & !port_reset;

  assign to_fill = (head_type == SEG_IN_MAP_FILL) | (head_type == SEG_IN_ENTRY_WRITEBACK_REQUEST);
  assign to_bitmap = (head_type == SEG_IN_LINE_RESERVE) | (head_type == SEG_IN_LINE_FILL) | (head_type == SEG_IN_LINE_FLUSH);
  assign to_count = head_type == SEG_IN_COUNT_LOAD;

  assign bus_busy = (|bitmap_packet_valid) | (|count_packet_valid);
  assign bus_done = (|bitmap_done) | (|count_done);
  assign bus_load = head_valid & (to_bitmap | to_count) & !bus_busy;
  assign fill_load = head_valid & to_fill & (!fill_valid | fill_ready);
  assign pop = (bus_busy & bus_done) | fill_load | (head_valid & !to_fill & !to_bitmap & !to_count);

  // The ready output is registered, so it is computed from the count after this cycle and leaves room for the beat
  // that may arrive at the next edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      seg_in_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ (seg_in_tvalid & seg_in_tready & !port_reset);
      read_pointer <= port_reset ? write_pointer : read_pointer ^ pop;
      count <= port_reset ? 2'd0 : count + 2'(seg_in_tvalid & seg_in_tready) - 2'(pop);
      seg_in_tready <= ports_open & !port_reset & ((count + 2'(seg_in_tvalid & seg_in_tready) - 2'(pop)) != 2'd2);
    end
  end

  // MAP FILL REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_load | (fill_valid & !fill_ready);
    end
  end

  logic fill_clock;

  l2p_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_load | reset),
    .test_enable(test_enable),
    .gated_clk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_write <= head_type == SEG_IN_MAP_FILL;
    fill_slot <= head_slot;
    fill_word <= head_data[33:0];
  end

  // BANK PACKET
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      bitmap_packet_valid <= '0;
      count_packet_valid <= '0;
    end else if (bus_load) begin
      bitmap_packet_valid <= to_bitmap ? NUM_BANKS'(1) << head_line_bank : '0;
      count_packet_valid <= to_count ? NUM_BANKS'(1) << head_superblock[BANK_BITS-1:0] : '0;
    end else if (bus_done) begin
      bitmap_packet_valid <= '0;
      count_packet_valid <= '0;
    end
  end

  logic packet_clock;

  l2p_clock_gate u_packet_gate (
    .clk(clk),
    .enable(bus_load | reset),
    .test_enable(test_enable),
    .gated_clk(packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet_type <= head_type;
    packet_line <= bank_order(head_line);
    packet_superblock <= head_superblock[9:BANK_BITS];
  end

  assign packet_data = head_data;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(seg_in_tvalid && seg_in_tready && (count == 2'd2)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (({bitmap_packet_valid, count_packet_valid} & ({bitmap_packet_valid, count_packet_valid} - (2 * NUM_BANKS)'(1))) == '0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(bus_done && !bus_busy));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(bus_busy && (count == 2'd0)));

endmodule
