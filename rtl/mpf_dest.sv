module mpf_dest (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,
  input  logic                                    aligned,
  input  logic [11:0]                             first_bx,
  input  logic                                    deadline,
  input  logic [olomao_pkg::LANES-1:0]            lane_enable,
  input  logic [olomao_pkg::LANES-1:0]            request,
  input  logic [olomao_pkg::LANES-1:0]            grant,
  input  logic [olomao_pkg::LANES-1:0][63:0]      lane_data,
  input  logic [olomao_pkg::LANES-1:0][7:0]       lane_rank,
  input  logic [olomao_pkg::LANES-1:0]            finish,
  input  logic [olomao_pkg::LANES-1:0]            finish_ok,
  input  logic [olomao_pkg::LANES-1:0]            stale,
  output logic [11:0]                             open_bx,
  output logic [11:0]                             older_lower,
  output logic [12:0]                             older_upper,
  output logic                                    hold,
  output logic                                    closing,
  input  logic                                    dst_ready,
  output logic                                    dst_valid,
  output logic [63:0]                             dst_data,
  output logic                                    dst_last,
  input  logic [2:0]                              counter_select,
  output logic [31:0]                             counter_value,
  output logic                                    slice_clk
);

  localparam int LANES = olomao_pkg::LANES;
  localparam int QUARTERS = olomao_pkg::QUARTERS;
  localparam int SORTER_DEPTH = olomao_pkg::SORTER_DEPTH;
  localparam int SLOTS = olomao_pkg::SLOTS_PER_QUARTER;
  localparam logic [11:0] LAST_BX = 12'(olomao_pkg::BX_COUNT - 1);

  function automatic logic [11:0] next_bunch(input logic [11:0] bunch);
    if (bunch == LAST_BX) begin
      next_bunch = '0;
    end else begin
      next_bunch = bunch + 12'd1;
    end
  endfunction

  // a tag is older than open frame B when it lies in [B - 1781, B - 1] or [B + 1783, 3563]
  function automatic logic [11:0] lower_bound(input logic [11:0] bunch);
    if (bunch >= 12'd1781) begin
      lower_bound = bunch - 12'd1781;
    end else begin
      lower_bound = '0;
    end
  endfunction

  function automatic logic [11:0] saturating_sum(input logic [11:0] first, input logic [11:0] second);
    logic [12:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    if (sum[12]) begin
      saturating_sum = '1;
    end else begin
      saturating_sum = sum[11:0];
    end
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + 4'(bits[i]);
    end
  endfunction

  // root gates
  logic                   frame_clk;
  logic                   frame_awake;
  logic                   end_clk;
  logic                   end_awake;
  logic                   sort_clk;
  logic                   sort_awake;
  logic                   readout_clk;
  logic                   readout_awake;
  logic                   granting;
  logic                   removal_due;
  logic                   frame_holds_copies;
  logic                   copy_pending;
  logic                   quarter_change;
  logic                   stale_seen;

  // frame state
  logic                   active;
  logic                   starting;
  logic                   opening;
  logic                   close_now;
  logic [LANES-1:0]       ended;
  logic [LANES-1:0]       ended_ok;
  logic [LANES-1:0]       bad_lanes;
  logic [11:0]            frame_bx;
  logic                   frame_dropped;
  logic [5:0]             slot_count;
  logic [11:0]            frame_discards;
  logic [11:0]            discards_now;
  logic [1:0]             open_quarter;
  logic [1:0]             next_quarter;
  logic                   next_free;
  logic                   ring_empty;
  logic                   closing_free;
  logic                   closing_ring_empty;
  logic                   next_dropped;

  // input stage
  logic                   input_gated_clk;
  logic                   input_valid;
  logic [63:0]            input_data;
  logic [14:0]            input_key;
  logic [63:0]            granted_data;
  logic [7:0]             granted_rank;
  logic                   keep_copy;
  logic                   discard;

  // sorter and close
  logic [SORTER_DEPTH-1:0]      list_valid;
  logic [SORTER_DEPTH-1:0][4:0] list_slot;
  logic [SORTER_DEPTH-1:0]      list_removed;
  logic                         displaced;
  logic [SORTER_DEPTH-1:0]      kept_mask;
  logic [SORTER_DEPTH-1:0]      removed_mask;
  logic                         store;
  logic [SORTER_DEPTH-1:0]      removed_held;

  // closed frames, one set per quarter
  logic [QUARTERS-1:0]                           quarter_closed;
  logic [QUARTERS-1:0][SORTER_DEPTH-1:0][4:0]    quarter_slot;
  logic [QUARTERS-1:0][SORTER_DEPTH-1:0]         quarter_kept;
  logic [QUARTERS-1:0][SORTER_DEPTH-1:0]         quarter_removed;
  logic [QUARTERS-1:0][11:0]                     quarter_bx;
  logic [QUARTERS-1:0][11:0]                     quarter_dropped;
  logic [QUARTERS-1:0][LANES-1:0]                quarter_failed;
  logic [QUARTERS-1:0][LANES-1:0]                quarter_missing;

  // dropped-run record
  logic                   record_gated_clk;
  logic [11:0]            record_bx;
  logic [11:0]            record_count;
  logic [11:0]            record_dropped;
  logic                   record_start;
  logic                   record_join;
  logic                   record_send;

  // readout
  logic                   read_busy;
  logic [1:0]             read_quarter;
  logic [SORTER_DEPTH-1:0] read_mask;
  logic [SORTER_DEPTH-1:0] read_first;
  logic [4:0]             read_slot;
  logic                   read_start;
  logic                   space;
  logic                   issue_copy;
  logic                   issue_trailer;
  logic                   ram_read_enable;
  logic [63:0]            ram_read_data;
  logic                   landing_valid;
  logic                   landing_trailer;
  logic                   landing_record;
  logic [1:0]             landing_quarter;
  logic [63:0]            landing_word;
  logic [63:0]            trailer_word;
  logic [1:0]             queued;
  logic [1:0]             remaining;
  logic                   leaving;
  logic [2:0]             entry_valid;
  logic [2:0][63:0]       entry_data;
  logic [2:0]             entry_last;
  logic [2:0]             entry_load;
  logic [2:0]             entry_shift;

  // counters
  logic [5:0][31:0]       counters;

  // open and close of frames
  assign close_now = active & !starting & !closing & (((|lane_enable) & (&((ended | finish) | ~lane_enable))) | deadline);
  assign hold = !active | starting | closing;
  assign opening = aligned & !active;

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      starting <= 1'b0;
      closing <= 1'b0;
    end else begin
      active <= active | aligned;
      starting <= opening;
      closing <= close_now;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      open_bx <= '0;
      older_lower <= '0;
      older_upper <= '0;
    end else if (opening) begin
      open_bx <= first_bx;
      older_lower <= lower_bound(first_bx);
      older_upper <= {1'b0, first_bx} + 13'd1783;
    end else if (close_now) begin
      open_bx <= next_bunch(open_bx);
      older_lower <= lower_bound(next_bunch(open_bx));
      older_upper <= {1'b0, next_bunch(open_bx)} + 13'd1783;
    end
  end

  // lane ends of the open frame; a finish in the closing cycle cannot occur since the ports are held
  always_ff @(posedge end_clk) begin
    if (!rst_n | closing) begin
      ended <= '0;
      ended_ok <= '0;
    end else begin
      ended <= ended | finish;
      ended_ok <= ended_ok | (finish & finish_ok);
    end
  end

  // a lane disabled between its copies and its marker has its copies removed too, so no copy leaves
  // without a passing check result
  assign bad_lanes = ~(ended & ended_ok);

  // crossbar and input register; the sort key is formed here, larger is better: rank, then the
  // lower lane, then the lower segment index
  always_comb begin
    granted_data = '0;
    granted_rank = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted_data = granted_data | (lane_data[lane] & {64{grant[lane]}});
      granted_rank = granted_rank | (lane_rank[lane] & {8{grant[lane]}});
    end
  end

  // a grant while held is ignored, and the port does not move its pointer for it
  always_ff @(posedge sort_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= (|grant) & !hold;
    end
  end

  olomao_clock_gate u_input_gate (
    .clk        (sort_clk),
    .enable     (|grant),
    .test_enable(test_enable),
    .gated_clk  (input_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    input_data <= granted_data;
    input_key <= {granted_rank, 3'd7 - granted_data[63:61], 4'd8 - granted_data[60:57]};
  end

  // slot allocation
  assign keep_copy = input_valid & !frame_dropped & (slot_count != 6'(SLOTS));
  assign discard = input_valid & !keep_copy;
  assign discards_now = saturating_sum(frame_discards, {11'd0, discard});

  // the frame opened at a close takes the next quarter unless the ring is full or a record waits,
  // judged on the quarters as they stood at the start of the close cycle
  assign ring_empty = ~|quarter_closed;
  assign next_quarter = frame_dropped ? open_quarter : open_quarter + 2'd1;
  assign next_free = !quarter_closed[next_quarter];

  always_ff @(posedge frame_clk) begin
    if (close_now) begin
      closing_free <= next_free;
      closing_ring_empty <= ring_empty;
    end
  end

  assign record_send = closing & frame_dropped & closing_ring_empty;
  assign record_join = closing & frame_dropped & !closing_ring_empty;
  assign record_start = closing & !frame_dropped & !closing_free;
  assign next_dropped = record_join | record_start;

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_dropped <= 1'b0;
      open_quarter <= '0;
    end else if (closing) begin
      frame_dropped <= next_dropped;
      open_quarter <= next_quarter;
    end
  end

  always_ff @(posedge sort_clk) begin
    if (!rst_n | closing) begin
      slot_count <= '0;
      frame_discards <= '0;
    end else begin
      slot_count <= slot_count + 6'(keep_copy);
      frame_discards <= discards_now;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (opening) begin
      frame_bx <= first_bx;
    end else if (closing) begin
      frame_bx <= open_bx;
    end
  end

  // frame memory
  olomao_frame_ram u_ram (
    .clk          (sort_clk),
    .write_enable (keep_copy),
    .write_address({open_quarter, slot_count[4:0]}),
    .write_data   (input_data),
    .read_enable  (ram_read_enable),
    .read_address ({read_quarter, read_slot}),
    .read_data    (ram_read_data)
  );

  mpf_sorter u_sorter (
    .clk           (sort_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .insert_valid  (keep_copy),
    .insert_key    (input_key),
    .insert_slot   (slot_count[4:0]),
    .clear         (closing),
    .lane_removed  (bad_lanes),
    .list_valid    (list_valid),
    .list_slot     (list_slot),
    .list_removed  (list_removed),
    .displaced     (displaced)
  );

  // removal of copies from failed and missing lanes
  assign removed_mask = list_valid & list_removed;
  assign kept_mask = list_valid & ~list_removed;

  assign store = closing & !frame_dropped;

  always_ff @(posedge sort_clk) begin
    if (!rst_n | !store) begin
      removed_held <= '0;
    end else begin
      removed_held <= removed_mask;
    end
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : quarter
    logic gated_clk;

    olomao_clock_gate u_gate (
      .clk        (readout_clk),
      .enable     (store & (open_quarter == 2'(q))),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    logic [SORTER_DEPTH-1:0][4:0] slot;
    logic [SORTER_DEPTH-1:0]      kept;
    logic [SORTER_DEPTH-1:0]      removed;
    logic [11:0]                  bunch;
    logic [11:0]                  dropped;
    logic [LANES-1:0]             failed;
    logic [LANES-1:0]             missing;

    always_ff @(posedge gated_clk) begin
      slot <= list_slot;
      kept <= kept_mask;
      removed <= removed_mask;
      bunch <= frame_bx;
      dropped <= discards_now;
      failed <= lane_enable & ended & ~ended_ok;
      missing <= lane_enable & ~ended;
    end

    assign quarter_slot[q] = slot;
    assign quarter_kept[q] = kept;
    assign quarter_removed[q] = removed;
    assign quarter_bx[q] = bunch;
    assign quarter_dropped[q] = dropped;
    assign quarter_failed[q] = failed;
    assign quarter_missing[q] = missing;

    always_ff @(posedge readout_clk) begin
      if (!rst_n) begin
        quarter_closed[q] <= 1'b0;
      end else if (store & (open_quarter == 2'(q))) begin
        quarter_closed[q] <= 1'b1;
      end else if (landing_valid & landing_trailer & !landing_record & (landing_quarter == 2'(q))) begin
        quarter_closed[q] <= 1'b0;
      end
    end
  end

  // dropped-run record, present while the open frame is dropped
  olomao_clock_gate u_record_gate (
    .clk        (readout_clk),
    .enable     (record_start | record_join | record_send),
    .test_enable(test_enable),
    .gated_clk  (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    if (record_start) begin
      record_bx <= open_bx;
      record_count <= '0;
      record_dropped <= '0;
    end else begin
      record_count <= saturating_sum(record_count, 12'd1);
      record_dropped <= saturating_sum(record_dropped, discards_now);
    end
  end

  // readout in ring order, copies by rank, then the trailer
  assign leaving = dst_valid & dst_ready;
  assign queued = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign space = (3'(queued) + 3'(landing_valid) - 3'(leaving)) < 3'd2;
  assign read_start = !read_busy & quarter_closed[read_quarter];
  assign issue_copy = read_busy & space & (|read_mask);
  assign issue_trailer = read_busy & space & !(|read_mask);
  assign read_first = read_mask & (~read_mask + 1'b1);
  assign ram_read_enable = issue_copy;

  always_comb begin
    read_slot = '0;
    for (int i = 0; i < SORTER_DEPTH; i++) begin
      read_slot = read_slot | (quarter_slot[read_quarter][i] & {5{read_first[i]}});
    end
  end

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_quarter <= '0;
      read_mask <= '0;
    end else if (read_start) begin
      read_busy <= 1'b1;
      read_mask <= quarter_kept[read_quarter];
    end else if (issue_copy) begin
      read_mask <= read_mask & ~read_first;
    end else if (issue_trailer) begin
      read_busy <= 1'b0;
      read_quarter <= read_quarter + 2'd1;
    end
  end

  // the word lands one cycle after its issue, when the frame memory has read it
  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= issue_copy | issue_trailer | record_send;
    end
  end

  always_ff @(posedge readout_clk) begin
    landing_trailer <= issue_trailer | record_send;
    landing_record <= record_send;
    landing_quarter <= read_quarter;
  end

  always_comb begin
    if (landing_record) begin
      trailer_word = {3'd0, 4'd0, 1'b1, 8'd0, 8'd0, record_count, record_dropped, 4'd0, record_bx};
    end else begin
      trailer_word = {3'd0, ones(quarter_removed[landing_quarter]), 1'b0, quarter_missing[landing_quarter],
                      quarter_failed[landing_quarter], 12'd1, quarter_dropped[landing_quarter],
                      ones(quarter_kept[landing_quarter]), quarter_bx[landing_quarter]};
    end
  end

  assign landing_word = landing_trailer ? trailer_word : ram_read_data;

  // output queue, entry 0 drives the link; the readout fills at most two entries,
  // so the trailer of a completed record always finds room
  assign remaining = queued - 2'(leaving);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_shift[i] = leaving & (i < 2) & entry_valid[(i + 1) % 3];
      entry_load[i] = entry_shift[i] | (landing_valid & (remaining == 2'(i)));
    end
  end

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= (entry_valid[0] & !leaving) | entry_valid[1] | (landing_valid & (remaining == 2'd0));
      entry_valid[1] <= (entry_valid[1] & !leaving) | entry_valid[2] | (landing_valid & (remaining == 2'd1));
      entry_valid[2] <= (entry_valid[2] & !leaving) | (landing_valid & (remaining == 2'd2));
    end
  end

  for (genvar i = 0; i < 3; i++) begin : output_entry
    logic gated_clk;

    olomao_clock_gate u_gate (
      .clk        (readout_clk),
      .enable     (entry_load[i] | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    // the last flag is reset so that the link's control outputs are known from reset on
    if (i < 2) begin : shifting
      always_ff @(posedge gated_clk) begin
        if (entry_shift[i]) begin
          entry_data[i] <= entry_data[i + 1];
        end else begin
          entry_data[i] <= landing_word;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          entry_last[i] <= 1'b0;
        end else if (entry_shift[i]) begin
          entry_last[i] <= entry_last[i + 1];
        end else begin
          entry_last[i] <= landing_trailer;
        end
      end
    end else begin : tail
      always_ff @(posedge gated_clk) begin
        entry_data[i] <= landing_word;
      end

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          entry_last[i] <= 1'b0;
        end else begin
          entry_last[i] <= landing_trailer;
        end
      end
    end
  end

  assign dst_valid = entry_valid[0] & rst_n;
  assign dst_data = entry_data[0];
  assign dst_last = entry_last[0];

  // counters
  mpf_counter #(.INCREMENT_WIDTH(1)) u_frames_closed (
    .clk        (readout_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (closing),
    .value      (counters[0])
  );

  mpf_counter #(.INCREMENT_WIDTH(1)) u_copies_kept (
    .clk        (readout_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (leaving & !dst_last),
    .value      (counters[1])
  );

  mpf_counter #(.INCREMENT_WIDTH(4)) u_copies_dropped (
    .clk        (readout_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (ones(stale) + 4'(discard)),
    .value      (counters[2])
  );

  // removals count one cycle after the close, from a register beside the sorter's list
  mpf_counter #(.INCREMENT_WIDTH(4)) u_copies_removed (
    .clk        (sort_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (ones(removed_held)),
    .value      (counters[3])
  );

  mpf_counter #(.INCREMENT_WIDTH(1)) u_frames_dropped (
    .clk        (readout_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (closing & frame_dropped),
    .value      (counters[4])
  );

  mpf_counter #(.INCREMENT_WIDTH(1)) u_copies_displaced (
    .clk        (sort_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (displaced),
    .value      (counters[5])
  );

  assign counter_value = (counter_select < 3'd6) ? counters[counter_select] : '0;

  // frame gate: alignment, the starting cycle after it, and close
  assign frame_awake = !rst_n | opening | starting | close_now | closing;

  olomao_root_gate u_frame_gate (
    .clk        (clk),
    .enable     (frame_awake),
    .test_enable(test_enable),
    .gated_clk  (frame_clk)
  );

  // end gate: lane ends and their clear after a close
  assign end_awake = !rst_n | (|finish) | closing;

  olomao_root_gate u_end_gate (
    .clk        (clk),
    .enable     (end_awake),
    .test_enable(test_enable),
    .gated_clk  (end_clk)
  );

  // sort gate: a request reaches the arbiter and the input register, a held copy the slot count, sorter,
  // frame memory and counters, and a close clears what the frame holds
  assign granting = |request;
  assign removal_due = |removed_held;
  assign frame_holds_copies = (|slot_count) | (|frame_discards);

  // The frame memory has one clock for both ports, so the sort gate also opens while kept copies remain
  // to be read. An empty frame reads no word, so in idle the sort gate stays closed.
  assign copy_pending = read_busy & (|read_mask);
  assign sort_awake = !rst_n | granting | input_valid | removal_due | (closing & frame_holds_copies) | copy_pending;

  olomao_root_gate u_sort_gate (
    .clk        (clk),
    .enable     (sort_awake),
    .test_enable(test_enable),
    .gated_clk  (sort_clk)
  );

  // the arbiter's grant state changes only with requests
  assign slice_clk = sort_clk;

  // readout gate: every close stores its quarter and counts, stale and discarded copies count;
  // landing_quarter follows read_quarter one cycle behind
  assign quarter_change = landing_quarter != read_quarter;
  assign stale_seen = |stale;
  // A readout in progress and a held output keep the gate open, so that the enable never waits for
  // dst_ready, which arrives late in the cycle from the transmitter.
  assign readout_awake = !rst_n | closing | stale_seen | discard | read_start | read_busy | landing_valid | dst_valid | quarter_change;

  olomao_root_gate u_readout_gate (
    .clk        (clk),
    .enable     (readout_awake),
    .test_enable(test_enable),
    .gated_clk  (readout_clk)
  );

  // checks start once a reset has been seen, because the start state is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the output queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) landing_valid |-> !(&entry_valid) | leaving);

endmodule
