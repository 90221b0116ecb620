module lane_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        segment_write,
  input  logic        marker_write,
  input  logic [72:0] write_entry,
  output logic        drop_toggle,
  input  logic        read_sync_clk,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        scan_en,
  input  logic        next_open,
  input  logic        next_ready,
  output logic        read_pending,
  output logic        read_valid,
  output logic        read_marker,
  output logic [3:0]  read_index,
  output logic [11:0] read_tag,
  output logic [55:0] read_segment,
  output logic        segment_read,
  output logic        good_marker_read,
  output logic        failed_marker_read
);

  localparam int ENTRIES = 16;

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // entries are addressed by the Gray code of the low four pointer bits
  function automatic logic [3:0] entry_of(input logic [4:0] gray);
    return {gray[4] ^ gray[3], gray[2:0]};
  endfunction

  logic [ENTRIES-1:0][72:0] entries;
  logic [ENTRIES-1:0] entry_clk;
  logic               entries_clk;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer_synced;
  logic [4:0] used;
  logic       room_segment;
  logic       room_marker;
  logic       accept;
  logic       drop;
  logic [3:0] write_slot;

  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_following;
  logic [4:0]  write_pointer_synced;
  logic        not_empty;
  logic        step;
  logic        load;
  logic [72:0] head;
  logic [3:0]  head_slot;
  logic        narrow_clk;
  logic        wide_clk;

  // write side
  olomao_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk     (write_clk),
    .async_in(read_pointer),
    .sync_out(read_pointer_synced)
  );

  assign used = to_binary(write_pointer) - to_binary(read_pointer_synced);
  assign room_marker = ~used[4];
  assign room_segment = room_marker & (used[3:0] != 4'd15);

  // a segment leaves the last entry free for the end marker
  assign accept = write_rst_n & ((segment_write & room_segment) | (marker_write & room_marker));
  assign drop = write_rst_n & (segment_write | marker_write) & ~accept;
  assign write_slot = entry_of(write_pointer);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 5'd0;
    end else if (accept) begin
      write_pointer <= to_gray(to_binary(write_pointer) + 5'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      drop_toggle <= 1'b0;
    end else begin
      drop_toggle <= drop_toggle ^ drop;
    end
  end

  // entry gates behind a root gate that opens for a write; the entries have no reset, so no reset term
  olomao_root_gate u_write_gate (
    .clk        (write_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (entries_clk)
  );

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    olomao_clock_gate u_gate (
      .clk        (entries_clk),
      .enable     (accept & (write_slot == 4'(k))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    logic [72:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= write_entry;
    end

    assign entries[k] = stored;
  end

  // read side
  // The write pointer is seen on the ungated clock, since it moves while the read side sleeps.
  olomao_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk     (read_sync_clk),
    .async_in(write_pointer),
    .sync_out(write_pointer_synced)
  );

  assign not_empty = read_pointer != write_pointer_synced;
  assign read_pending = not_empty;
  assign load = read_rst_n & ~read_clear & not_empty & (~read_valid | next_open | next_ready);

  // in a core reset alone the pointer walks up to the write pointer, discarding entries
  assign step = not_empty & (~read_rst_n | ~read_valid | next_open | next_ready);

  // the following pointer is kept in a register so that the late step only selects
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 5'd0;
      read_pointer_following <= 5'd1;
    end else if (step) begin
      read_pointer <= read_pointer_following;
      read_pointer_following <= to_gray(to_binary(read_pointer_following) + 5'd1);
    end
  end

  // read register
  // the slot gets a signal of its own: with line coverage on, the simulator used by sign-off evaluates
  // the select inline one step late and reads the previous entry
  assign head_slot = entry_of(read_pointer);
  assign head = entries[head_slot];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= load | (read_valid & ~next_open & ~next_ready);
    end
  end

  olomao_clock_gate u_narrow_gate (
    .clk        (read_clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (narrow_clk)
  );

  olomao_clock_gate u_wide_gate (
    .clk        (read_clk),
    .enable     (load & ~head[72]),
    .test_enable(scan_en),
    .gated_clk  (wide_clk)
  );

  always_ff @(posedge narrow_clk) begin
    read_marker <= head[72];
    read_index <= head[71:68];
    read_tag <= head[67:56];
  end

  always_ff @(posedge wide_clk) begin
    read_segment <= head[55:0];
  end

  assign segment_read = load & ~head[72];
  assign good_marker_read = load & head[72] & head[68];
  assign failed_marker_read = load & head[72] & ~head[68];

endmodule
