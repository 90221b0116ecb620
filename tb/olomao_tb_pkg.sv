package olomao_tb_pkg;

  localparam int LANES = 8;
  localparam int DESTINATIONS = 6;
  localparam int BX_COUNT = 3564;
  localparam int SLOTS = 9;
  localparam int SORTER_DEPTH = 8;
  localparam int QUARTER_SLOTS = 32;
  localparam int PORT_ENTRIES = 12;

  // lane frame outcome as the destinations see it
  localparam int STATUS_OK = 0;
  localparam int STATUS_FAILED = 1;
  localparam int STATUS_MISSING = 2;
  localparam int STATUS_FAILED_OR_MISSING = 3;
  localparam int STATUS_ANY = 4;
  localparam int STATUS_CUT = 5;

  // how exactly a destination frame is predicted
  localparam int CHECK_STRICT = 0;
  localparam int CHECK_CONDITIONAL = 1;
  localparam int CHECK_LOOSE = 2;

  // slot contents
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_SEGMENT = 1;
  localparam int SLOT_FORMAT_ERROR = 2;

  // header faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_BUNCH = 2;
  localparam int FAULT_SYNC = 3;
  localparam int FAULT_FORMAT = 4;
  // no header at word 0, and one sync word elsewhere in the frame, the rest of it 0
  localparam int FAULT_STRAY = 5;
  // a segment word, owned by the lane, where the header belongs: the lane loses lock, and the word is no slot
  localparam int FAULT_SEGMENT_HEADER = 6;

  typedef struct {
    int lane;
    int slot;
    logic [14:0] key;
    logic [63:0] word;
  } copy_t;

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [63:0] word);
    logic [15:0] value;
    logic feedback;
    value = crc;
    for (int i = 63; i >= 0; i--) begin
      feedback = value[15] ^ word[i];
      value = {value[14:0], 1'b0};
      if (feedback) begin
        value = value ^ 16'h1021;
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] segment_rank(input logic [55:0] segment);
    int bend;
    int magnitude;
    bend = int'($signed(segment[37:32]));
    magnitude = bend < 0 ? -bend : bend;
    if (magnitude > 15) begin
      magnitude = 15;
    end
    return {segment[41:38], 4'(15 - magnitude)};
  endfunction

  // larger is better: ties go to the lower lane, then the lower slot
  function automatic logic [14:0] copy_key(input logic [7:0] rank, input int lane, input int slot);
    return {rank, 3'(7 - lane), 4'(8 - slot)};
  endfunction

  function automatic int bx_add(input int bx, input int step);
    int value;
    value = (bx + step) % BX_COUNT;
    if (value < 0) begin
      value += BX_COUNT;
    end
    return value;
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // one lane frame as sent, with what the lane makes of it
  class frame_record;
    int lane;
    int crossing;
    int status;
    int fault;
    int header_bx;
    int slot_kind [SLOTS];
    logic [55:0] segment [SLOTS];
    logic owned [SLOTS];
    logic [5:0] mask [SLOTS];
    logic overlap [SLOTS];
    logic [7:0] rank [SLOTS];
    logic [63:0] words [10];
    // crossing of the frame's tag, whose destination frame takes its copies
    int dest_crossing;
    bit placeholder;
    // entries that found no room in the lane FIFO
    int dropped_segments;
    bit marker_dropped;

    function new(int lane_number, int crossing_number);
      lane = lane_number;
      crossing = crossing_number;
      dest_crossing = crossing_number;
      placeholder = 1'b0;
      dropped_segments = 0;
      marker_dropped = 1'b0;
      status = STATUS_MISSING;
      fault = FAULT_NONE;
      header_bx = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_kind[s] = SLOT_EMPTY;
        segment[s] = '0;
        owned[s] = 1'b0;
        mask[s] = '0;
        overlap[s] = 1'b0;
        rank[s] = '0;
      end
      for (int w = 0; w < 10; w++) begin
        words[w] = '0;
      end
    endfunction
  endclass

endpackage
