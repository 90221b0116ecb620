// share of the idle stretch's clock cycles in which one root gate is enabled, against its bound; with
// WHOLE_FRAMES set only whole frames count, from one frame start to another, since the bound of the word
// gate is exactly its duty over a frame
module olomao_gate_duty #(
  parameter string GATE = "",
  parameter real BOUND_PCT = 0.0,
  parameter bit WHOLE_FRAMES = 1'b0
) (
  input logic clk,
  input logic enable,
  input logic frame_start
);

  longint cycles = 0;
  longint awake = 0;
  longint frame_cycles = 0;
  longint frame_awake = 0;
  bit frame_seen = 1'b0;
  bit reported = 1'b0;

  function automatic string gate_name();
    string path;
    string prefix;
    int start;
    path = $sformatf("%m");
    prefix = "olomao_tb.dut.";
    start = prefix.len();
    for (int i = start; i + 13 <= path.len(); i++) begin
      if (path.substr(i, i + 12) == ".u_gate_check") begin
        return {path.substr(start, i), GATE};
      end
    end
    return GATE;
  endfunction

  always @(posedge clk) begin
    if ($root.olomao_tb.duty_window && !WHOLE_FRAMES) begin
      cycles++;
      awake += longint'(enable);
    end
    if ($root.olomao_tb.duty_window && WHOLE_FRAMES) begin
      if (frame_start) begin
        cycles += frame_cycles;
        awake += frame_awake;
        frame_cycles = 0;
        frame_awake = 0;
        frame_seen = 1'b1;
      end
      if (frame_seen) begin
        frame_cycles++;
        frame_awake += longint'(enable);
      end
    end
    if ($root.olomao_tb.duty_done && !reported) begin
      real duty;
      reported = 1'b1;
      if (cycles == 0) begin
        $root.olomao_tb.fail($sformatf("%s: no clock cycle in the idle stretch", gate_name()));
      end else begin
        duty = 100.0 * real'(awake) / real'(cycles);
        $display("duty %s %0.2f", gate_name(), duty);
        if (duty > BOUND_PCT) begin
          $root.olomao_tb.fail($sformatf("%s enabled in %0.2f%% of the idle stretch's %0d cycles, bound %0.0f%%", gate_name(),
                                         duty, cycles, BOUND_PCT));
        end
      end
    end
  end

endmodule

// lane: no FIFO read, assign or output valid while the core root gate is closed
module olomao_lane_gate_check (
  input logic core_clk,
  input logic rx_clk,
  input logic core_reset_n,
  input logic core_awake,
  input logic word_change,
  input logic frame_header,
  input logic read_valid,
  input logic assign_valid,
  input logic copy_valid
);

  always @(posedge core_clk) begin
    if ($root.olomao_tb.monitor_enable) begin
      if (!core_awake && (read_valid || assign_valid || copy_valid)) begin
        $root.olomao_tb.fail($sformatf("%m: core_awake is 0 with valid bits set (FIFO read %b, assign %b, copy %b)",
                                       read_valid, assign_valid, copy_valid));
      end
      if (!core_awake && !core_reset_n) begin
        $root.olomao_tb.fail($sformatf("%m: core_awake is 0 while the core side is in reset"));
      end
    end
  end

  olomao_gate_duty #(.GATE("u_core_root_gate"), .BOUND_PCT(35.0)) u_core_duty (
    .clk        (core_clk),
    .enable     (core_awake),
    .frame_start(1'b0)
  );

  olomao_gate_duty #(.GATE("u_rx_align.u_word_gate"), .BOUND_PCT(20.0), .WHOLE_FRAMES(1'b1)) u_word_duty (
    .clk        (rx_clk),
    .enable     (word_change),
    .frame_start(frame_header)
  );

endmodule

// lane FIFO: the write gate open for every entry write, and the entries unchanged after a closed cycle
module olomao_fifo_gate_check #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 73
) (
  input logic                          clk,
  input logic                          test_enable,
  input logic                          accept,
  input logic [ENTRIES-1:0]            entry_enable,
  input logic [ENTRIES-1:0][WIDTH-1:0] entries
);

  logic                          sampled = 1'b0;
  logic                          last_closed;
  logic [ENTRIES-1:0][WIDTH-1:0] last_entries;
  logic [ENTRIES-1:0]            changed;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      changed[k] = entries[k] != last_entries[k];
    end
  end

  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable && !accept && |entry_enable) begin
      $root.olomao_tb.fail($sformatf("%m: accept is 0 with entry gates enabled (%b)", entry_enable));
    end
    if ($root.olomao_tb.monitor_enable && sampled && last_closed && |changed) begin
      $root.olomao_tb.fail($sformatf("%m: entries changed while the write gate was closed (%b)", changed));
    end
    sampled <= 1'b1;
    last_closed <= !accept && !test_enable;
    last_entries <= entries;
  end

  olomao_gate_duty #(.GATE("u_write_gate"), .BOUND_PCT(20.0)) u_write_duty (
    .clk        (clk),
    .enable     (accept),
    .frame_start(1'b0)
  );

endmodule

// lane port: no queued item and no action while the port's root gate is closed
module olomao_port_gate_check #(
  parameter int DESTINATIONS = 6,
  parameter int POINTER_WIDTH = 4
) (
  input logic                                         clk,
  input logic                                         rst_n,
  input logic                                         port_awake,
  input logic [POINTER_WIDTH-1:0]                     write_pointer,
  input logic [DESTINATIONS-1:0][POINTER_WIDTH-1:0]   read_pointer,
  input logic [DESTINATIONS-1:0]                      action_request,
  input logic [DESTINATIONS-1:0]                      action_pass,
  input logic [DESTINATIONS-1:0]                      action_end,
  input logic [DESTINATIONS-1:0]                      action_stale
);

  logic queued;

  always_comb begin
    queued = 1'b0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      queued = queued | (read_pointer[d] != write_pointer);
    end
  end

  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable) begin
      if (!port_awake && (queued || |{action_request, action_pass, action_end, action_stale})) begin
        $root.olomao_tb.fail($sformatf("%m: port_awake is 0 with items queued (%b) or actions set (request %b, pass %b, end %b, stale %b)",
                                       queued, action_request, action_pass, action_end, action_stale));
      end
      if (!port_awake && !rst_n) begin
        $root.olomao_tb.fail($sformatf("%m: port_awake is 0 while the port is in reset"));
      end
    end
  end

  olomao_gate_duty #(.GATE("u_root_gate"), .BOUND_PCT(20.0)) u_port_duty (
    .clk        (clk),
    .enable     (port_awake),
    .frame_start(1'b0)
  );

endmodule

// destination: every root gate open in reset, the sort and readout gates open while their valid bits are
// set, and each region unchanged after a cycle with its gate closed
module olomao_dest_gate_check #(
  parameter int LANES = 8,
  parameter int FRAME_BITS = 57,
  parameter int WORDS = 128
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  test_enable,
  input logic                  frame_awake,
  input logic                  end_awake,
  input logic                  sort_awake,
  input logic                  readout_awake,
  input logic                  input_valid,
  input logic                  read_busy,
  input logic                  landing_valid,
  input logic                  dst_valid,
  input logic [LANES-1:0]      finish,
  input logic                  closing,
  input logic [LANES-1:0]      ended,
  input logic [LANES-1:0]      ended_ok,
  input logic [FRAME_BITS-1:0] frame_state,
  input logic [79:0]           input_register,
  input logic [17:0]           frame_copies,
  input logic [175:0]          sorter,
  input logic [63:0]           sort_counters,
  input logic [63:0]           read_data,
  input logic [63:0]           memory [WORDS],
  input logic [383:0]          quarter_lists,
  input logic [3:0]            quarter_closed,
  input logic [35:0]           record,
  input logic [10:0]           readout_state,
  input logic [4:0]            landing,
  input logic [69:0]           output_queue,
  input logic [2:0]            output_clocks,
  input logic [127:0]          readout_counters
);

  logic                  sampled = 1'b0;
  logic                  last_frame_closed;
  logic                  last_end_closed;
  logic                  last_sort_closed;
  logic                  last_readout_closed;
  logic [LANES-1:0]      last_ended;
  logic [LANES-1:0]      last_ended_ok;
  logic [FRAME_BITS-1:0] last_frame_state;
  logic [79:0]           last_input_register;
  logic [17:0]           last_frame_copies;
  logic [175:0]          last_sorter;
  logic [63:0]           last_sort_counters;
  logic [63:0]           last_read_data;
  logic [63:0]           last_memory [WORDS];
  logic [383:0]          last_quarter_lists;
  logic [3:0]            last_quarter_closed;
  logic [35:0]           last_record;
  logic [10:0]           last_readout_state;
  logic [4:0]            last_landing;
  logic [69:0]           last_output_queue;
  logic [127:0]          last_readout_counters;
  int                    output_edges = 0;
  int                    last_output_edges = 0;
  bit                    output_clocked = 1'b0;
  bit                    memory_changed;
  string                 parts;

  function automatic string listed(string names, string name, bit changed);
    if (!changed) begin
      return names;
    end
    return names == "" ? name : {names, ", ", name};
  endfunction

  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable) begin
      if (!sort_awake && input_valid) begin
        $root.olomao_tb.fail($sformatf("%m: sort_awake is 0 with input_valid set"));
      end
      if (!readout_awake && (read_busy || landing_valid || dst_valid)) begin
        $root.olomao_tb.fail($sformatf("%m: readout_awake is 0 with valid bits set (readout %b, landing %b, output %b)",
                                       read_busy, landing_valid, dst_valid));
      end
      if (!rst_n && !(frame_awake && sort_awake && readout_awake)) begin
        $root.olomao_tb.fail($sformatf("%m: a root gate is closed while the destination is in reset (frame %b, sort %b, readout %b)",
                                       frame_awake, sort_awake, readout_awake));
      end
      if (!end_awake && (!rst_n || |finish || closing)) begin
        $root.olomao_tb.fail($sformatf("%m: end_awake is 0 in reset (%b), at a lane end (%b) or at the close (%b)",
                                       !rst_n, finish, closing));
      end
    end

    if ($root.olomao_tb.monitor_enable && sampled) begin
      if (last_frame_closed && frame_state != last_frame_state) begin
        $root.olomao_tb.fail($sformatf("%m: the frame state changed while its gate was closed (%h to %h)",
                                       last_frame_state, frame_state));
      end
      if (last_end_closed && (ended != last_ended || ended_ok != last_ended_ok)) begin
        $root.olomao_tb.fail($sformatf("%m: the lane ends changed while their gate was closed (ended %b to %b, ok %b to %b)",
                                       last_ended, ended, last_ended_ok, ended_ok));
      end

      // sort region
      if (last_sort_closed) begin
        memory_changed = 1'b0;
        for (int word = 0; word < WORDS; word++) begin
          memory_changed |= memory[word] != last_memory[word];
        end
        parts = listed("", "input register", input_register != last_input_register);
        parts = listed(parts, "slot and discard counts", frame_copies != last_frame_copies);
        parts = listed(parts, "sorter", sorter != last_sorter);
        parts = listed(parts, "counters", sort_counters != last_sort_counters);
        parts = listed(parts, "frame memory read data", read_data != last_read_data);
        parts = listed(parts, "frame memory", memory_changed);
        if (parts != "") begin
          $root.olomao_tb.fail($sformatf("%m: the sort region changed while its gate was closed (%s)", parts));
        end
      end

      // readout region
      if (last_readout_closed) begin
        parts = listed("", "quarter lists", quarter_lists != last_quarter_lists);
        parts = listed(parts, "closed quarters", quarter_closed != last_quarter_closed);
        parts = listed(parts, "dropped-run record", record != last_record);
        parts = listed(parts, "readout state", readout_state != last_readout_state);
        parts = listed(parts, "landing register", landing != last_landing);
        parts = listed(parts, "output queue", output_queue != last_output_queue || output_clocked);
        parts = listed(parts, "counters", readout_counters != last_readout_counters);
        if (parts != "") begin
          $root.olomao_tb.fail($sformatf("%m: the readout region changed while its gate was closed (%s)", parts));
        end
      end
    end

    sampled <= 1'b1;
    last_frame_closed <= !frame_awake && !test_enable;
    last_end_closed <= !end_awake && !test_enable;
    last_sort_closed <= !sort_awake && !test_enable;
    last_readout_closed <= !readout_awake && !test_enable;
    last_ended <= ended;
    last_ended_ok <= ended_ok;
    last_frame_state <= frame_state;
    last_input_register <= input_register;
    last_frame_copies <= frame_copies;
    last_sorter <= sorter;
    last_sort_counters <= sort_counters;
    last_read_data <= read_data;
    last_memory <= memory;
    last_quarter_lists <= quarter_lists;
    last_quarter_closed <= quarter_closed;
    last_record <= record;
    last_readout_state <= readout_state;
    last_landing <= landing;
    last_output_queue <= output_queue;
    last_readout_counters <= readout_counters;
  end

  // Only the head of the output queue's data is read, at the link. The other entries are seen by the edges of
  // their clocks, counted up to the falling edge after each rising one.
  always @(posedge output_clocks[0] or posedge output_clocks[1] or posedge output_clocks[2]) begin
    output_edges++;
  end

  always @(negedge clk) begin
    output_clocked = output_edges != last_output_edges;
    last_output_edges = output_edges;
  end

  olomao_gate_duty #(.GATE("u_frame_gate"), .BOUND_PCT(18.0)) u_frame_duty (
    .clk        (clk),
    .enable     (frame_awake),
    .frame_start(1'b0)
  );

  olomao_gate_duty #(.GATE("u_end_gate"), .BOUND_PCT(35.0)) u_end_duty (
    .clk        (clk),
    .enable     (end_awake),
    .frame_start(1'b0)
  );

  olomao_gate_duty #(.GATE("u_sort_gate"), .BOUND_PCT(0.0)) u_sort_duty (
    .clk        (clk),
    .enable     (sort_awake),
    .frame_start(1'b0)
  );

  olomao_gate_duty #(.GATE("u_readout_gate"), .BOUND_PCT(25.0)) u_readout_duty (
    .clk        (clk),
    .enable     (readout_awake),
    .frame_start(1'b0)
  );

endmodule

// arbiters: each one's grant state unchanged after a cycle with its destination's sort gate closed
module olomao_arbiter_gate_check #(
  parameter int DESTINATIONS = 6,
  parameter int LANES = 8
) (
  input logic                               clk,
  input logic                               test_enable,
  input logic [DESTINATIONS-1:0]            sort_awake,
  input logic [DESTINATIONS-1:0][LANES-1:0] after_last
);

  logic                               sampled = 1'b0;
  logic [DESTINATIONS-1:0]            last_closed;
  logic [DESTINATIONS-1:0][LANES-1:0] last_after_last;
  int                                 destination;

  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable && sampled) begin
      for (destination = 0; destination < DESTINATIONS; destination++) begin
        if (last_closed[destination] && after_last[destination] != last_after_last[destination]) begin
          $root.olomao_tb.fail($sformatf("%m: u_arbiter%0d changed while u_dest%0d.u_sort_gate was closed (after_last %b to %b)",
                                         destination, destination, last_after_last[destination], after_last[destination]));
        end
      end
    end
    sampled <= 1'b1;
    last_closed <= ~sort_awake & {DESTINATIONS{!test_enable}};
    last_after_last <= after_last;
  end

endmodule

// top configuration side
module olomao_cfg_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_awake,
  input logic [7:0] lane_cfg_valid,
  input logic [1:0] read_stage
);

  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable && !rst_n && !cfg_awake) begin
      $root.olomao_tb.fail($sformatf("%m: cfg_awake is 0 while the configuration side is in reset"));
    end
    if ($root.olomao_tb.monitor_enable && rst_n && !cfg_awake && (|lane_cfg_valid || read_stage != 2'd0)) begin
      $root.olomao_tb.fail($sformatf("%m: cfg_awake is 0 with a lane bus access (%b) or a read stage (%0d) open",
                                     lane_cfg_valid, read_stage));
    end
  end

  olomao_gate_duty #(.GATE("u_cfg_root_gate"), .BOUND_PCT(0.0)) u_cfg_duty (
    .clk        (clk),
    .enable     (cfg_awake),
    .frame_start(1'b0)
  );

endmodule

// lanes' cfg clock: enabled with the top's cfg gate or a low reset pin and at no other time, no register of
// a lane's cfg side but the status synchronizers would load a new value while it is closed, and both
// status synchronizer stages are clocked ahead of every lane read
module olomao_lane_cfg_gate_check #(
  parameter int LANES = 8,
  parameter int TABLE_DEPTH = 48
) (
  input logic                                    clk,
  input logic                                    test_enable,
  input logic                                    pin_rst_n,
  input logic                                    rst_n,
  input logic                                    slave_awake,
  input logic                                    lane_cfg_awake,
  input logic [LANES-1:0]                        bus_valid,
  input logic                                    bus_write,
  input logic [7:0]                              bus_address,
  input logic [31:0]                             bus_data,
  input logic [LANES-1:0]                        lane_rst_n,
  input logic [LANES-1:0][1:0]                   reset_stages,
  input logic [LANES-1:0][TABLE_DEPTH-1:0][25:0] entries,
  input logic [LANES-1:0][31:0]                  read_data,
  input logic [LANES-1:0][31:0]                  read_register
);

  localparam int QUIET_CYCLES = 8;

  int                                quiet_left = QUIET_CYCLES;
  int                                lane;
  bit                                enable_reported = 1'b0;
  bit                                exact_reported = 1'b0;
  logic [LANES-1:0][3:0]             reported = '0;
  logic [LANES-1:0][TABLE_DEPTH-1:0] entry_differs;
  logic [LANES-1:0]                  read;
  logic [LANES-1:0][31:0]            read_next;
  logic [1:0]                        passed = '0;

  // quiet count after the synchronized reset
  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_left <= QUIET_CYCLES;
    end else if (quiet_left > 0) begin
      quiet_left <= quiet_left - 1;
    end
  end

  // enable terms
  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable && !lane_cfg_awake && !enable_reported
        && (!rst_n || !(&lane_rst_n) || quiet_left > 0 || |bus_valid || !pin_rst_n || slave_awake)) begin
      enable_reported = 1'b1;
      $root.olomao_tb.fail($sformatf("%m: lane_cfg_awake is 0 in a cfg reset (%b), a lane cfg reset (%b), the quiet count (%b), a lane bus transfer (%b), with the pin low (%b) or the top's cfg gate open (%b)",
                                     !rst_n, ~lane_rst_n, quiet_left > 0, bus_valid, !pin_rst_n, slave_awake));
    end
    if ($root.olomao_tb.monitor_enable && lane_cfg_awake && !exact_reported && pin_rst_n && !slave_awake) begin
      exact_reported = 1'b1;
      $root.olomao_tb.fail($sformatf("%m: lane_cfg_awake is 1 with the pin high and the top's cfg gate closed"));
    end
  end

  // what each lane's table entries and read data register would load on a free clock
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < TABLE_DEPTH; k++) begin
        if (!lane_rst_n[i]) begin
          entry_differs[i][k] = entries[i][k] != 26'd0;
        end else if (bus_valid[i] && bus_write && bus_address == 8'(k)) begin
          entry_differs[i][k] = entries[i][k] != bus_data[25:0];
        end else begin
          entry_differs[i][k] = 1'b0;
        end
      end
      read[i] = bus_valid[i] && !bus_write;
      read_next[i] = !lane_rst_n[i] ? 32'd0 : read[i] ? read_data[i] : read_register[i];
    end
  end

  // Each kind of register is reported once a lane, so that a lasting difference leaves room in the log
  // for the bench's other failures.
  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable && !lane_cfg_awake && !test_enable) begin
      for (lane = 0; lane < LANES; lane++) begin
        if (|entry_differs[lane] && !reported[lane][0]) begin
          reported[lane][0] = 1'b1;
          $root.olomao_tb.fail($sformatf("%m: lane %0d table entries would load while u_lane_cfg_gate is closed (%h, reset %b, write %b at %0d)",
                                         lane, entry_differs[lane], !lane_rst_n[lane], bus_valid[lane] && bus_write, bus_address));
        end
        if (read_next[lane] != read_register[lane] && !reported[lane][1]) begin
          reported[lane][1] = 1'b1;
          $root.olomao_tb.fail($sformatf("%m: lane %0d read data would load %h over %h while u_lane_cfg_gate is closed (reset %b, read %b)",
                                         lane, read_next[lane], read_register[lane], !lane_rst_n[lane], read[lane]));
        end
        if ((reset_stages[lane][0] != pin_rst_n || reset_stages[lane][1] != reset_stages[lane][0]) && !reported[lane][2]) begin
          reported[lane][2] = 1'b1;
          $root.olomao_tb.fail($sformatf("%m: lane %0d reset synchronizer would load %b, %b over %b, %b while u_lane_cfg_gate is closed",
                                         lane, pin_rst_n, reset_stages[lane][0], reset_stages[lane][0], reset_stages[lane][1]));
        end
      end
    end
  end

  // The status synchronizers stop with the gate, so a read is as current as through a free synchronizer
  // only when the gate passed both edges before the one that captures it.
  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable && (lane_cfg_awake || test_enable) && passed != 2'b11) begin
      for (lane = 0; lane < LANES; lane++) begin
        if (read[lane] && !reported[lane][3]) begin
          reported[lane][3] = 1'b1;
          $root.olomao_tb.fail($sformatf("%m: lane %0d read at %h captured before both status synchronizer stages were clocked (gate open on the two edges before it: %b, %b)",
                                         lane, bus_address, passed[1], passed[0]));
        end
      end
    end
    passed <= {passed[0], lane_cfg_awake || test_enable};
  end

  olomao_gate_duty #(.GATE("u_lane_cfg_gate"), .BOUND_PCT(0.0)) u_lane_cfg_duty (
    .clk        (clk),
    .enable     (lane_cfg_awake),
    .frame_start(1'b0)
  );

endmodule

// bunch timer: open at a reset, a strobe, a close and the alignment, and no change while closed
module olomao_timer_gate_check #(
  parameter int DESTINATIONS = 6
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    test_enable,
  input logic                    timer_awake,
  input logic                    bx_strobe,
  input logic [DESTINATIONS-1:0] closing,
  input logic                    aligned,
  input logic [11:0]             first_bx
);

  logic        sampled = 1'b0;
  logic        last_awake;
  logic        last_closed;
  logic        last_aligned;
  logic [11:0] last_first_bx;

  // aligned rises after the alignment cycle, so both the alignment and the cycle after it are seen here
  // one cycle late
  always @(posedge clk) begin
    if ($root.olomao_tb.monitor_enable && sampled) begin
      if (!timer_awake && !rst_n) begin
        $root.olomao_tb.fail($sformatf("%m: timer_awake is 0 while the core side is in reset"));
      end
      if (!timer_awake && (bx_strobe || |closing)) begin
        $root.olomao_tb.fail($sformatf("%m: timer_awake is 0 with a strobe (%b) or a close (%b)", bx_strobe, closing));
      end
      if (aligned && !last_aligned && !(last_awake && timer_awake)) begin
        $root.olomao_tb.fail($sformatf("%m: timer_awake is 0 at the alignment or in the cycle after it (%b, %b)",
                                       last_awake, timer_awake));
      end
      if (last_closed && (first_bx != last_first_bx || aligned != last_aligned)) begin
        $root.olomao_tb.fail($sformatf("%m: the timer changed while its gate was closed (first_bx %0d to %0d, aligned %b to %b)",
                                       last_first_bx, first_bx, last_aligned, aligned));
      end
    end
    sampled <= 1'b1;
    last_awake <= timer_awake;
    last_closed <= !timer_awake && !test_enable;
    last_aligned <= aligned;
    last_first_bx <= first_bx;
  end

  olomao_gate_duty #(.GATE("u_timer_gate"), .BOUND_PCT(15.0)) u_timer_duty (
    .clk        (clk),
    .enable     (timer_awake),
    .frame_start(1'b0)
  );

endmodule

bind olomao_lane olomao_lane_gate_check u_gate_check (
  .core_clk    (core_clk),
  .rx_clk      (rx_root),
  .core_reset_n(core_reset_n),
  .core_awake  (core_awake),
  .word_change (u_rx_align.word_change),
  .frame_header(frame_header),
  .read_valid  (read_valid),
  .assign_valid(u_assign.valid),
  .copy_valid  (copy_valid)
);

bind lane_fifo olomao_fifo_gate_check #(
  .ENTRIES(ENTRIES),
  .WIDTH  (73)
) u_gate_check (
  .clk         (write_clk),
  .test_enable (scan_en),
  .accept      (u_write_gate.enable),
  .entry_enable({g_entry[15].u_gate.enable, g_entry[14].u_gate.enable, g_entry[13].u_gate.enable,
                 g_entry[12].u_gate.enable, g_entry[11].u_gate.enable, g_entry[10].u_gate.enable,
                 g_entry[9].u_gate.enable, g_entry[8].u_gate.enable, g_entry[7].u_gate.enable,
                 g_entry[6].u_gate.enable, g_entry[5].u_gate.enable, g_entry[4].u_gate.enable,
                 g_entry[3].u_gate.enable, g_entry[2].u_gate.enable, g_entry[1].u_gate.enable,
                 g_entry[0].u_gate.enable}),
  .entries     (entries)
);

bind mpf_lane_port olomao_port_gate_check #(
  .DESTINATIONS (DESTINATIONS),
  .POINTER_WIDTH(POINTER_WIDTH)
) u_gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .port_awake    (port_awake),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer),
  .action_request(action_request),
  .action_pass   (action_pass),
  .action_end    (action_end),
  .action_stale  (action_stale)
);

// The output queue's data registers are left unread except at the link, because a read of them keeps the
// simulator from splitting them and so gives them other random start values than in the build without checks.
bind mpf_dest olomao_dest_gate_check #(
  .LANES     (LANES),
  .FRAME_BITS(57),
  .WORDS     (128)
) u_gate_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .test_enable      (test_enable),
  .frame_awake      (frame_awake),
  .end_awake        (end_awake),
  .sort_awake       (sort_awake),
  .readout_awake    (readout_awake),
  .input_valid      (input_valid),
  .read_busy        (read_busy),
  .landing_valid    (landing_valid),
  .dst_valid        (dst_valid),
  .finish           (finish),
  .closing          (closing),
  .ended            (ended),
  .ended_ok         (ended_ok),
  .frame_state      ({active, starting, closing, open_bx, older_lower, older_upper, closing_free, closing_ring_empty,
                      frame_dropped, open_quarter, frame_bx}),
  .input_register   ({input_valid, input_data, input_key}),
  .frame_copies     ({slot_count, frame_discards}),
  .sorter           ({u_sorter.entry_valid, u_sorter.entry_key, u_sorter.entry_slot, removed_held}),
  .sort_counters    ({u_copies_removed.value, u_copies_displaced.value}),
  .read_data        (u_ram.u_macro.rdata_out),
  .memory           (u_ram.u_macro.memory),
  .quarter_lists    ({quarter_slot, quarter_kept, quarter_removed, quarter_bx, quarter_dropped, quarter_failed,
                      quarter_missing}),
  .quarter_closed   (quarter_closed),
  .record           ({record_bx, record_count, record_dropped}),
  .readout_state    ({read_busy, read_quarter, read_mask}),
  .landing          ({landing_valid, landing_trailer, landing_record, landing_quarter}),
  .output_queue     ({entry_valid, entry_last[2], entry_last[1], entry_last[0], dst_data}),
  .output_clocks    ({output_entry[2].gated_clk, output_entry[1].gated_clk, output_entry[0].gated_clk}),
  .readout_counters ({u_frames_closed.value, u_copies_kept.value, u_copies_dropped.value, u_frames_dropped.value})
);

bind olomao_mpf olomao_arbiter_gate_check #(
  .DESTINATIONS(DESTINATIONS),
  .LANES       (LANES)
) u_arbiter_gate_check (
  .clk        (core_root),
  .test_enable(scan_en),
  .sort_awake ({u_dest5.sort_awake, u_dest4.sort_awake, u_dest3.sort_awake, u_dest2.sort_awake, u_dest1.sort_awake,
                u_dest0.sort_awake}),
  .after_last ({u_arbiter5.after_last, u_arbiter4.after_last, u_arbiter3.after_last, u_arbiter2.after_last,
                u_arbiter1.after_last, u_arbiter0.after_last})
);

bind mpf_axi_slave olomao_cfg_gate_check u_gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .cfg_awake     (cfg_awake),
  .lane_cfg_valid(lane_cfg_valid),
  .read_stage    (read_stage)
);

bind olomao_mpf olomao_lane_cfg_gate_check #(
  .LANES      (LANES),
  .TABLE_DEPTH(48)
) u_gate_check (
  .clk           (cfg_root),
  .test_enable   (scan_en),
  .pin_rst_n     (cfg_rst_n),
  .rst_n         (cfg_rst_sync_n),
  .slave_awake   (slave_awake),
  .lane_cfg_awake(u_lane_cfg_gate.enable),
  .bus_valid     (lane_cfg_valid),
  .bus_write     (lane_cfg_write),
  .bus_address   (lane_cfg_addr),
  .bus_data      (lane_cfg_wdata),
  .lane_rst_n    ({u_lane7.cfg_reset_n, u_lane6.cfg_reset_n, u_lane5.cfg_reset_n, u_lane4.cfg_reset_n,
                   u_lane3.cfg_reset_n, u_lane2.cfg_reset_n, u_lane1.cfg_reset_n, u_lane0.cfg_reset_n}),
  .reset_stages  ({u_lane7.u_reset.u_cfg_reset_sync.stage2, u_lane7.u_reset.u_cfg_reset_sync.stage1,
                   u_lane6.u_reset.u_cfg_reset_sync.stage2, u_lane6.u_reset.u_cfg_reset_sync.stage1,
                   u_lane5.u_reset.u_cfg_reset_sync.stage2, u_lane5.u_reset.u_cfg_reset_sync.stage1,
                   u_lane4.u_reset.u_cfg_reset_sync.stage2, u_lane4.u_reset.u_cfg_reset_sync.stage1,
                   u_lane3.u_reset.u_cfg_reset_sync.stage2, u_lane3.u_reset.u_cfg_reset_sync.stage1,
                   u_lane2.u_reset.u_cfg_reset_sync.stage2, u_lane2.u_reset.u_cfg_reset_sync.stage1,
                   u_lane1.u_reset.u_cfg_reset_sync.stage2, u_lane1.u_reset.u_cfg_reset_sync.stage1,
                   u_lane0.u_reset.u_cfg_reset_sync.stage2, u_lane0.u_reset.u_cfg_reset_sync.stage1}),
  .entries       ({u_lane7.u_owner_table.entries, u_lane6.u_owner_table.entries,
                   u_lane5.u_owner_table.entries, u_lane4.u_owner_table.entries,
                   u_lane3.u_owner_table.entries, u_lane2.u_owner_table.entries,
                   u_lane1.u_owner_table.entries, u_lane0.u_owner_table.entries}),
  .read_data     ({u_lane7.u_cfg.read_data, u_lane6.u_cfg.read_data,
                   u_lane5.u_cfg.read_data, u_lane4.u_cfg.read_data,
                   u_lane3.u_cfg.read_data, u_lane2.u_cfg.read_data,
                   u_lane1.u_cfg.read_data, u_lane0.u_cfg.read_data}),
  .read_register (lane_cfg_rdata)
);

bind mpf_bx_timer olomao_timer_gate_check #(
  .DESTINATIONS(DESTINATIONS)
) u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_enable(test_enable),
  .timer_awake(timer_awake),
  .bx_strobe  (bx_strobe),
  .closing    (closing),
  .aligned    (aligned),
  .first_bx   (first_bx)
);
