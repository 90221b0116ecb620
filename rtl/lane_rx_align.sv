module lane_rx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [63:0] rx_data,
  output logic [63:0] word,
  output logic        frame_header,
  output logic        slot_word,
  output logic [3:0]  slot_index,
  output logic        frame_last,
  output logic        lock_loss,
  output logic        locked,
  output logic        lock_loss_toggle
);

  import olomao_pkg::*;

  // position 15 is the header, 0 to 8 the slots
  localparam logic [3:0] HEADER_POSITION = 4'd15;
  localparam logic [3:0] LAST_SLOT = 4'd8;

  logic [9:0] sync_history;
  logic [3:0] position;
  logic       searching;
  logic       is_header;
  logic       at_header;
  logic       word_change;
  logic       word_clk;

  // input register, clocked only when the word changes
  assign word_change = rx_data != word;

  olomao_root_gate u_word_gate (
    .clk        (clk),
    .enable     (word_change),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rx_data;
  end

  assign is_header = word[63:56] == HEADER_SYNC;
  assign at_header = position == HEADER_POSITION;
  assign searching = ~locked;

  // while searching, a sync word ten words after another one starts the first locked frame
  assign frame_header = is_header & (searching ? sync_history[9] : at_header);
  assign lock_loss = locked & at_header & ~is_header;
  assign slot_word = locked & ~at_header;
  assign frame_last = locked & (position == LAST_SLOT);
  assign slot_index = position;

  // sync bytes of the last ten words, recorded only while searching out of reset
  always_ff @(posedge clk) begin
    sync_history <= {sync_history[8:0], is_header & searching & rst_n};
  end

  // header search and lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= frame_header | (locked & ~lock_loss);
    end
  end

  // word position
  always_ff @(posedge clk) begin
    if (searching) begin
      position <= 4'd0;
    end else if (position == LAST_SLOT) begin
      position <= HEADER_POSITION;
    end else begin
      position <= position + 4'd1;
    end
  end

  // held through an rx reset alone so the core counter sees no false event
  always_ff @(posedge clk) begin
    if (clear) begin
      lock_loss_toggle <= 1'b0;
    end else begin
      lock_loss_toggle <= lock_loss_toggle ^ lock_loss;
    end
  end

endmodule
