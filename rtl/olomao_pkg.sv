package olomao_pkg;

  // link framing
  localparam int WORDS_PER_FRAME = 10;
  localparam int SLOTS_PER_FRAME = 9;
  localparam logic [7:0] HEADER_SYNC = 8'hBC;
  localparam logic [7:0] SEGMENT_TYPE = 8'h5E;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] CRC_INITIAL = 16'hFFFF;

  // bunch numbers run 0 to 3563 and wrap
  localparam int BX_COUNT = 3564;
  localparam int BX_WIDTH = 12;

  // block size
  localparam int LANES = 8;
  localparam int DESTINATIONS = 6;
  localparam int SORTER_DEPTH = 8;
  localparam int SLOTS_PER_QUARTER = 32;
  localparam int QUARTERS = 4;

endpackage
