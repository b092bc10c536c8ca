`timescale 1ns/1ps

package l2p_tb_pkg;

  // OPCODES
  localparam bit [3:0] OP_WRITE = 4'd0;
  localparam bit [3:0] OP_TRIM = 4'd1;
  localparam bit [3:0] OP_RELOCATE = 4'd2;
  localparam bit [3:0] OP_READ_ENTRY = 4'd3;
  localparam bit [3:0] OP_READ_COUNT = 4'd4;
  localparam bit [3:0] OP_READ_BUCKET = 4'd5;
  localparam bit [3:0] OP_CONFIG_READ = 4'd6;
  localparam bit [3:0] OP_CONFIG_WRITE = 4'd7;

  // RESPONSE STATUS
  localparam bit [1:0] ST_DONE = 2'd0;
  localparam bit [1:0] ST_COMPARE_FAILED = 2'd1;
  localparam bit [1:0] ST_PARITY_ERROR = 2'd2;
  localparam bit [1:0] ST_REJECTED = 2'd3;

  // INBOUND SEGMENT TYPES
  localparam bit [3:0] SI_MAP_FILL = 4'd1;
  localparam bit [3:0] SI_WRITEBACK_REQUEST = 4'd2;
  localparam bit [3:0] SI_LINE_RESERVE = 4'd3;
  localparam bit [3:0] SI_LINE_FILL = 4'd4;
  localparam bit [3:0] SI_LINE_FLUSH = 4'd5;
  localparam bit [3:0] SI_COUNT_LOAD = 4'd6;

  // OUTBOUND SEGMENT TYPES
  localparam bit [3:0] SO_MISS_LOG = 4'd1;
  localparam bit [3:0] SO_LINE_WRITEBACK = 4'd2;
  localparam bit [3:0] SO_ENTRY_WRITEBACK = 4'd3;
  localparam bit [3:0] SO_FREE_SUPERBLOCK = 4'd4;
  localparam bit [3:0] SO_MAP_FILL_DONE = 4'd5;
  localparam bit [3:0] SO_COUNT_LOAD_DONE = 4'd6;
  localparam bit [3:0] SO_RESERVE_ACK = 4'd7;
  localparam bit [3:0] SO_LINE_FILL_DONE = 4'd8;
  localparam bit [3:0] SO_LINE_FILL_REFUSED = 4'd9;
  localparam bit [3:0] SO_FLUSH_DONE = 4'd10;

  // CONFIGURATION REGISTERS
  localparam bit [7:0] REG_IDENTITY = 8'h00;
  localparam bit [7:0] REG_BUCKET_SHIFT = 8'h01;
  localparam bit [7:0] REG_BUCKET_POPULATION = 8'h02;
  localparam bit [31:0] IDENTITY_PREFIX = 32'h4C32_5010;
  localparam int RESET_SHIFT = 17;

  localparam bit [31:0] UNMAPPED = 32'hFFFF_FFFF;
  localparam int BANK_ENTRIES = 512;
  localparam int SLOTS = 4096;              // every slot that the 12-bit field can name
  localparam int SUPERBLOCKS = 1024;
  localparam int BANK_LINES = 128;

  // MAP OPERATION KINDS
  // Lane map requests use their opcode; the two map requests from seg_in follow.
  localparam int K_FILL = 8;
  localparam int K_WRITEBACK = 9;

  // SOURCES OF MAP REQUESTS
  localparam int SRC_HOST = 0;
  localparam int SRC_RELOCATION = 1;
  localparam int SRC_SEGMENT = 2;

  // Status in 35:34, data in 33:0 (lane answers use 31:0).
  typedef bit [35:0] answer_t;

  typedef struct {
    int serial;
    int source;
    int lane_seq;
    int kind;
    bit [31:0] old_address;
    bit [31:0] new_address;
    bit [33:0] fill;
  } map_request_t;

  // ENTRY ENCODING
  function automatic bit [33:0] entry_of(bit [31:0] address);
    return {^address[31:16], ^address[15:0], address};
  endfunction

  function automatic bit parity_good(bit [33:0] entry);
    return (entry[32] == ^entry[15:0]) && (entry[33] == ^entry[31:16]);
  endfunction

  function automatic answer_t answer_of(bit [1:0] status, bit [33:0] data);
    return {status, data};
  endfunction

  // One request applied to one entry value, as the map defines it.
  function automatic void apply_map(input map_request_t request, input bit [33:0] value,
                                    output bit [33:0] next, output answer_t answer);
    next = value;
    case (request.kind)
      K_FILL: begin
        next = request.fill;
        answer = '0;
      end
      K_WRITEBACK: begin
        answer = answer_of(ST_DONE, value);
      end
      default: begin
        if (!parity_good(value)) begin
          answer = answer_of(ST_PARITY_ERROR, '0);
        end else begin
          case (request.kind)
            int'(OP_WRITE): begin
              answer = answer_of(ST_DONE, {2'b00, value[31:0]});
              next = entry_of(request.new_address);
            end
            int'(OP_TRIM): begin
              answer = answer_of(ST_DONE, {2'b00, value[31:0]});
              next = entry_of(UNMAPPED);
            end
            int'(OP_RELOCATE): begin
              if (value[31:0] == request.old_address) begin
                answer = answer_of(ST_DONE, {2'b00, value[31:0]});
                next = entry_of(request.new_address);
              end else begin
                answer = answer_of(ST_COMPARE_FAILED, {2'b00, value[31:0]});
              end
            end
            default: begin
              answer = answer_of(ST_DONE, {2'b00, value[31:0]});
            end
          endcase
        end
      end
    endcase
  endfunction

  function automatic bit is_commit(map_request_t request, answer_t answer);
    return request.source != SRC_SEGMENT && answer[35:34] == ST_DONE &&
           (request.kind == int'(OP_WRITE) || request.kind == int'(OP_TRIM) ||
            request.kind == int'(OP_RELOCATE));
  endfunction

  function automatic bit [31:0] committed_address(map_request_t request);
    return request.kind == int'(OP_TRIM) ? UNMAPPED : request.new_address;
  endfunction

  // ADDRESS FIELDS
  function automatic int superblock_of(bit [31:0] address);
    return int'(address[31:22]);
  endfunction

  function automatic bit [31:0] line_of(bit [31:0] address);
    return {address[31:9], 6'd0, address[2:0]};
  endfunction

  function automatic int bit_of(bit [31:0] address);
    return int'(address[8:3]);
  endfunction

  function automatic int bucket_of(bit [31:0] count, int shift);
    bit [31:0] shifted;
    shifted = count >> shift;
    return shifted > 31 ? 31 : int'(shifted);
  endfunction

  function automatic bit in_bucket(bit [31:0] count, int shift, int bucket);
    return count != 0 && bucket_of(count, shift) == bucket;
  endfunction

  // PACKETS
  function automatic bit [95:0] request_word(bit [3:0] opcode, bit [5:0] id, bit [11:0] slot,
                                             bit [9:0] flags, bit [31:0] old_address,
                                             bit [31:0] new_address);
    return {opcode, id, slot, flags, old_address, new_address};
  endfunction

  function automatic bit [127:0] seg_map_fill(bit [11:0] slot, bit [33:0] entry);
    bit [127:0] word = '0;
    word[127:124] = SI_MAP_FILL;
    word[123:112] = slot;
    word[33:0] = entry;
    return word;
  endfunction

  function automatic bit [127:0] seg_writeback_request(bit [11:0] slot);
    bit [127:0] word = '0;
    word[127:124] = SI_WRITEBACK_REQUEST;
    word[123:112] = slot;
    return word;
  endfunction

  function automatic bit [127:0] seg_line(bit [3:0] kind, bit [31:0] line, bit [63:0] bits);
    bit [127:0] word = '0;
    word[127:124] = kind;
    word[95:64] = line;
    word[63:0] = bits;
    return word;
  endfunction

  function automatic bit [127:0] seg_count_load(int superblock, bit [31:0] count);
    bit [127:0] word = '0;
    word[127:124] = SI_COUNT_LOAD;
    word[105:96] = superblock[9:0];
    word[31:0] = count;
    return word;
  endfunction

  // Fills the bits that a type leaves unused, which the block must ignore.
  function automatic bit [127:0] seg_scramble(bit [127:0] word, bit [127:0] noise);
    bit [127:0] used = '0;
    used[127:124] = 4'hF;
    case (word[127:124])
      SI_MAP_FILL: begin
        used[123:112] = '1;
        used[33:0] = '1;
      end
      SI_WRITEBACK_REQUEST: used[123:112] = '1;
      SI_LINE_RESERVE, SI_LINE_FLUSH: begin
        used[95:73] = '1;
        used[66:64] = '1;
      end
      SI_LINE_FILL: begin
        used[95:73] = '1;
        used[66:64] = '1;
        used[63:0] = '1;
      end
      SI_COUNT_LOAD: begin
        used[105:96] = '1;
        used[31:0] = '1;
      end
      default: used = '1;
    endcase
    return (word & used) | (noise & ~used);
  endfunction

endpackage
