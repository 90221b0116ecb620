module mpf_lane_port #(
  parameter int LANE = 0,
  parameter int DEPTH = 12
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,
  input  logic                                          aligned,
  input  logic                                          lane_enable,
  input  logic                                          copy_valid,
  output logic                                          copy_ready,
  input  logic                                          copy_end,
  input  logic                                          copy_ok,
  input  logic [11:0]                                   copy_bx,
  input  logic [olomao_pkg::DESTINATIONS-1:0]           copy_dest,
  input  logic [7:0]                                    copy_rank,
  input  logic [63:0]                                   copy_data,
  output logic                                          marker_good,
  input  logic [olomao_pkg::DESTINATIONS-1:0][11:0]     open_bx,
  input  logic [olomao_pkg::DESTINATIONS-1:0][11:0]     older_lower,
  input  logic [olomao_pkg::DESTINATIONS-1:0][12:0]     older_upper,
  input  logic [olomao_pkg::DESTINATIONS-1:0]           hold,
  input  logic [olomao_pkg::DESTINATIONS-1:0]           grant,
  output logic [olomao_pkg::DESTINATIONS-1:0]           request,
  output logic [olomao_pkg::DESTINATIONS-1:0]           finish,
  output logic [olomao_pkg::DESTINATIONS-1:0]           finish_ok,
  output logic [olomao_pkg::DESTINATIONS-1:0]           stale,
  output logic [olomao_pkg::DESTINATIONS-1:0][63:0]     head_data,
  output logic [olomao_pkg::DESTINATIONS-1:0][7:0]      head_rank
);

  localparam int DESTINATIONS = olomao_pkg::DESTINATIONS;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  // pointers carry a wrap bit above the entry index
  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(DEPTH - 1)) begin
      step = {~pointer[INDEX_WIDTH], {INDEX_WIDTH{1'b0}}};
    end else begin
      step = pointer + 1'b1;
    end
  endfunction

  // queue entries: the narrow part on every write, the wide part on copies only
  logic [DEPTH-1:0]             entry_end;
  logic [DEPTH-1:0]             entry_ok;
  logic [DEPTH-1:0][11:0]       entry_bx;
  logic [DEPTH-1:0][DESTINATIONS-1:0] entry_dest;
  logic [DEPTH-1:0][7:0]        entry_rank;
  logic [DEPTH-1:0][60:0]       entry_data;

  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     oldest_pointer;
  logic                         full;
  logic                         transfer;
  logic                         write;

  // per destination: pointer and the registered action for the item at it
  logic [DESTINATIONS-1:0][POINTER_WIDTH-1:0] read_pointer;
  logic [DESTINATIONS-1:0][POINTER_WIDTH-1:0] read_pointer_next;
  logic [DESTINATIONS-1:0]      action_request;
  logic [DESTINATIONS-1:0]      action_pass;
  logic [DESTINATIONS-1:0]      action_end;
  logic [DESTINATIONS-1:0]      action_ok;
  logic [DESTINATIONS-1:0]      action_stale;
  logic [DESTINATIONS-1:0]      action_marker;
  logic [DESTINATIONS-1:0]      look_ahead;
  logic [DESTINATIONS-1:0]      advance;
  logic [DESTINATIONS-1:0]      keep_request;
  logic [DESTINATIONS-1:0]      at_oldest;
  logic [DESTINATIONS-1:0]      dropping;
  logic [DESTINATIONS-1:0]      pass_ungranted;
  logic [DESTINATIONS-1:0]      drop;
  logic [DESTINATIONS-1:0][POINTER_WIDTH-1:0] look_pointer;
  logic [DESTINATIONS-1:0]      look_valid;
  logic [DESTINATIONS-1:0]      look_end;
  logic [DESTINATIONS-1:0]      look_ok;
  logic [DESTINATIONS-1:0][11:0] look_bx;
  logic [DESTINATIONS-1:0]      look_addressed;
  logic [DESTINATIONS-1:0]      equal;
  logic [DESTINATIONS-1:0]      older;
  logic [DESTINATIONS-1:0]      next_request;
  logic [DESTINATIONS-1:0]      next_pass;
  logic [DESTINATIONS-1:0]      next_end;
  logic [DESTINATIONS-1:0]      next_stale;
  logic [DESTINATIONS-1:0]      next_marker;

  // root gate terms
  logic                         port_clk;
  logic                         port_awake;
  logic                         pointer_move;
  logic                         action_busy;
  logic                         action_due;
  logic                         drop_end;

  // lane side: the queue is full when a pointer stands DEPTH items behind the write pointer
  assign oldest_pointer = {~write_pointer[INDEX_WIDTH], write_pointer[INDEX_WIDTH-1:0]};

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      at_oldest[d] = read_pointer[d] == oldest_pointer;
    end
  end

  assign full = |at_oldest;

  // before the timer is aligned every item is taken and discarded
  assign copy_ready = rst_n & !full;
  assign transfer = copy_valid & copy_ready;
  assign write = transfer & aligned;
  assign marker_good = transfer & copy_end & copy_ok;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= step(write_pointer);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic narrow_clk;
    logic wide_clk;
    logic selected;

    assign selected = write & (write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(e));

    olomao_clock_gate u_narrow_gate (
      .clk        (port_clk),
      .enable     (selected),
      .test_enable(test_enable),
      .gated_clk  (narrow_clk)
    );

    olomao_clock_gate u_wide_gate (
      .clk        (port_clk),
      .enable     (selected & !copy_end),
      .test_enable(test_enable),
      .gated_clk  (wide_clk)
    );

    logic                    marker;
    logic                    ok;
    logic [11:0]             bunch;
    logic [DESTINATIONS-1:0] destinations;
    logic [7:0]              rank;
    logic [60:0]             data;

    always_ff @(posedge narrow_clk) begin
      marker <= copy_end;
      ok <= copy_ok;
      bunch <= copy_bx;
    end

    always_ff @(posedge wide_clk) begin
      destinations <= copy_dest;
      rank <= copy_rank;
      data <= copy_data[60:0];
    end

    assign entry_end[e] = marker;
    assign entry_ok[e] = ok;
    assign entry_bx[e] = bunch;
    assign entry_dest[e] = destinations;
    assign entry_rank[e] = rank;
    assign entry_data[e] = data;
  end

  // destination side: the action for the next cycle is decided on the item the pointer will hold,
  // so the request loop through the arbiter carries no tag comparison
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      look_ahead[d] = action_pass[d] | (action_request[d] & lane_enable);
      look_pointer[d] = look_ahead[d] ? read_pointer_next[d] : read_pointer[d];
      look_valid[d] = look_pointer[d] != write_pointer;
      look_end[d] = entry_end[look_pointer[d][INDEX_WIDTH-1:0]];
      look_ok[d] = entry_ok[look_pointer[d][INDEX_WIDTH-1:0]];
      look_bx[d] = entry_bx[look_pointer[d][INDEX_WIDTH-1:0]];
      look_addressed[d] = entry_dest[look_pointer[d][INDEX_WIDTH-1:0]][d];
    end
  end

  // tags modulo 3564: older when (open - tag) mod 3564 is 1 to 1781, against bounds the destination keeps
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      equal[d] = look_bx[d] == open_bx[d];
      older[d] = ((look_bx[d] < open_bx[d]) & (look_bx[d] >= older_lower[d])) | ({1'b0, look_bx[d]} >= older_upper[d]);
    end
  end

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      next_request[d] = 1'b0;
      next_pass[d] = 1'b0;
      next_end[d] = 1'b0;
      next_stale[d] = 1'b0;
      if (look_valid[d]) begin
        if (!lane_enable) begin
          next_pass[d] = 1'b1;
        end else if (look_end[d]) begin
          next_pass[d] = equal[d] | older[d];
          next_end[d] = equal[d];
        end else if (!look_addressed[d]) begin
          next_pass[d] = 1'b1;
        end else begin
          next_request[d] = equal[d];
          next_pass[d] = older[d];
          next_stale[d] = older[d];
        end
      end
      next_marker[d] = next_pass[d] & look_end[d];
    end
  end

  // A request that is not granted passes as dropped when its entry is the oldest of a full queue, and so does
  // every later ungranted request of that lane frame until the pointer passes the lane's next marker or the
  // destination closes, which ends the frame where its marker was lost. Both terms are registered state, so
  // the grant still only selects between keeping and moving on.
  assign pass_ungranted = at_oldest | dropping;
  assign keep_request = action_request & {DESTINATIONS{lane_enable}} & ~grant & ~pass_ungranted;
  assign drop = ~hold & action_request & {DESTINATIONS{lane_enable}} & ~grant & pass_ungranted;
  assign advance = ~hold & (action_pass | (action_request & {DESTINATIONS{lane_enable}} & (grant | pass_ungranted)));

  // while a destination holds (around a close, when its open frame changes), its action is cleared
  // and decided again on the pointer's own item in the cycle after
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      action_request <= '0;
      action_pass <= '0;
      action_end <= '0;
      action_stale <= '0;
      action_marker <= '0;
    end else begin
      action_request <= ~hold & (keep_request | next_request);
      action_pass <= ~hold & ~keep_request & next_pass;
      action_end <= ~hold & ~keep_request & next_end;
      action_stale <= ~hold & ~keep_request & next_stale;
      action_marker <= ~hold & ~keep_request & next_marker;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      dropping <= (dropping | drop) & ~(action_marker | hold);
    end
  end

  // the check result is read only beside a finish, so it loads only when an item is due
  always_ff @(posedge port_clk) begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (look_valid[d]) begin
        action_ok[d] <= look_ok[d];
      end
    end
  end

  // the pointer and its successor, so the look-ahead selects between two registers
  for (genvar d = 0; d < DESTINATIONS; d++) begin : pointer
    always_ff @(posedge port_clk) begin
      if (!rst_n) begin
        read_pointer[d] <= '0;
        read_pointer_next[d] <= POINTER_WIDTH'(1);
      end else if (advance[d]) begin
        read_pointer[d] <= read_pointer_next[d];
        read_pointer_next[d] <= step(read_pointer_next[d]);
      end
    end
  end

  // root gate: the queue moves on a write or an advance, and the actions and action_ok change only
  // while an action is pending or an item is due
  assign pointer_move = |advance;
  assign action_busy = |(action_request | action_pass | action_end | action_stale);
  assign action_due = |look_valid;
  assign drop_end = |(dropping & hold);
  assign port_awake = !rst_n | write | pointer_move | action_busy | action_due | drop_end;

  olomao_root_gate u_root_gate (
    .clk        (clk),
    .enable     (port_awake),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  // to the destinations
  assign request = action_request & {DESTINATIONS{lane_enable}};
  assign finish = action_end & ~hold;
  assign finish_ok = action_ok;
  assign stale = (action_stale & ~hold) | drop;

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      head_data[d] = {3'(LANE), entry_data[read_pointer[d][INDEX_WIDTH-1:0]]};
      head_rank[d] = entry_rank[read_pointer[d][INDEX_WIDTH-1:0]];
    end
  end

  // checks start once a reset has been seen, because the start state is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a granted copy is never requested again: the pointer has moved by the next cycle
  for (genvar d = 0; d < DESTINATIONS; d++) begin : single_grant
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) grant[d] |-> request[d]);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) grant[d] & !hold[d] |=> read_pointer[d] != $past(read_pointer[d]));
  end

  // items between each pointer and the write pointer, counted apart from the full flag
  function automatic int held(input logic [POINTER_WIDTH-1:0] reader, input logic [POINTER_WIDTH-1:0] writer);
    if (reader[INDEX_WIDTH] == writer[INDEX_WIDTH]) begin
      held = int'(writer[INDEX_WIDTH-1:0]) - int'(reader[INDEX_WIDTH-1:0]);
    end else begin
      held = DEPTH + int'(writer[INDEX_WIDTH-1:0]) - int'(reader[INDEX_WIDTH-1:0]);
    end
  endfunction

  // a pass on full takes the oldest of DEPTH items while the lane is held off, a granted copy is never
  // counted dropped, and the rest of a lane frame passes only after a pass on full
  for (genvar d = 0; d < DESTINATIONS; d++) begin : pass_on_full
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) drop[d] & !dropping[d] |-> held(read_pointer[d], write_pointer) == DEPTH && !copy_ready);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) grant[d] |-> !stale[d]);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $rose(dropping[d]) |-> $past(drop[d] & !dropping[d]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) held(read_pointer[d], write_pointer) inside {[0:DEPTH]});
  end

  // the lane leaves the top bits of its copy word at 0
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) copy_valid |-> copy_data[63:61] == 3'd0);

endmodule
