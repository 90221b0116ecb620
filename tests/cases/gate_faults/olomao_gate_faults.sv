// faults for the root gate checks, the first-frame check and the lock loss run, one per run, chosen by +fault=NAME
module olomao_gate_faults;

  string fault = "";
  logic [11:0] timer_bunch;
  logic [7:0] lane_ends;
  logic [11:0] frame_bunch;
  logic [72:0] fifo_entry;
  logic [119:0] sorter_key;
  logic [7:0] arbiter_state;
  logic [11:0] dropped_run_count;

  initial begin
    void'($value$plusargs("fault=%s", fault));

    // the lane 0 check's copy of core_awake held at 0
    if (fault == "valid") begin
      force olomao_tb.dut.u_lane0.u_gate_check.core_awake = 1'b0;
    end

    // the lane port 0 check's copy of port_awake held at 1
    if (fault == "duty") begin
      force olomao_tb.dut.u_port0.u_gate_check.port_awake = 1'b1;
    end

    // the bunch timer's check's copy of timer_awake held at 1
    if (fault == "timer_duty") begin
      force olomao_tb.dut.u_bx_timer.u_gate_check.timer_awake = 1'b1;
    end

    // the bunch timer's gate held closed over a strobe after crossing 20
    if (fault == "timer_strobe") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.dut.u_bx_timer.bx_strobe);
      force olomao_tb.dut.u_bx_timer.timer_awake = 1'b0;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_bx_timer.timer_awake;
    end

    // the bunch timer's bunch register changed in a cycle after crossing 20 that follows a closed one, as
    // if it ran on the free clock
    if (fault == "timer_hold") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.core_clk iff !olomao_tb.dut.u_bx_timer.timer_awake);
      @(negedge olomao_tb.core_clk);
      timer_bunch = olomao_tb.dut.u_bx_timer.bunch ^ 12'd1;
      force olomao_tb.dut.u_bx_timer.bunch = timer_bunch;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_bx_timer.bunch;
    end

    // destination 2's readout gate held closed for two cycles of a readout after crossing 20
    if (fault == "trace") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.dut.u_dest2.read_busy);
      force olomao_tb.dut.u_dest2.readout_awake = 1'b0;
      repeat (2) @(posedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest2.readout_awake;
    end

    // destination 0's end gate held closed over a lane end after crossing 20
    if (fault == "end_finish") begin
      wait (olomao_tb.crossing_now >= 20);
      @(negedge olomao_tb.core_clk iff |olomao_tb.dut.u_dest0.finish);
      force olomao_tb.dut.u_dest0.end_awake = 1'b0;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.end_awake;
    end

    // destination 0's lane ends changed in a cycle after crossing 20 that follows a closed one
    if (fault == "end_hold") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.core_clk iff !olomao_tb.dut.u_dest0.end_awake);
      @(negedge olomao_tb.core_clk);
      lane_ends = olomao_tb.dut.u_dest0.ended ^ 8'd1;
      force olomao_tb.dut.u_dest0.ended = lane_ends;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.ended;
    end

    // the destination 0 check's copy of end_awake held at 1
    if (fault == "end_duty") begin
      force olomao_tb.dut.u_dest0.u_gate_check.end_awake = 1'b1;
    end

    // destination 0's frame bunch changed in a cycle after crossing 20 that follows a closed one
    if (fault == "frame_hold") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.core_clk iff !olomao_tb.dut.u_dest0.frame_awake);
      @(negedge olomao_tb.core_clk);
      frame_bunch = olomao_tb.dut.u_dest0.frame_bx ^ 12'd1;
      force olomao_tb.dut.u_dest0.frame_bx = frame_bunch;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.frame_bx;
    end

    // the destination 0 check's copy of frame_awake held at 1
    if (fault == "frame_duty") begin
      force olomao_tb.dut.u_dest0.u_gate_check.frame_awake = 1'b1;
    end

    // destination 0's sort gate held closed over an input copy after crossing 20
    if (fault == "sort_valid") begin
      wait (olomao_tb.crossing_now >= 20);
      @(negedge olomao_tb.core_clk iff olomao_tb.dut.u_dest0.input_valid);
      force olomao_tb.dut.u_dest0.sort_awake = 1'b0;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.sort_awake;
    end

    // the key of destination 0's empty sorter entry 0 changed in a cycle after crossing 20 that follows a
    // closed one; no compare reads the key of an empty entry
    if (fault == "sort_hold") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.core_clk iff !olomao_tb.dut.u_dest0.sort_awake
        && olomao_tb.dut.u_dest0.u_sorter.entry_valid == 8'd0);
      @(negedge olomao_tb.core_clk);
      sorter_key = olomao_tb.dut.u_dest0.u_sorter.entry_key ^ 120'd1;
      force olomao_tb.dut.u_dest0.u_sorter.entry_key = sorter_key;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.u_sorter.entry_key;
    end

    // arbiter 0's grant state changed in a cycle after crossing 20 that follows one with destination 0's
    // sort gate closed
    if (fault == "arbiter_hold") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.core_clk iff !olomao_tb.dut.u_dest0.sort_awake);
      @(negedge olomao_tb.core_clk);
      arbiter_state = olomao_tb.dut.u_arbiter0.after_last ^ 8'd1;
      force olomao_tb.dut.u_arbiter0.after_last = arbiter_state;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_arbiter0.after_last;
    end

    // the destination 0 check's copy of sort_awake held at 1
    if (fault == "sort_duty") begin
      force olomao_tb.dut.u_dest0.u_gate_check.sort_awake = 1'b1;
    end

    // destination 0's readout gate held closed for a cycle with a word on its link after crossing 20
    if (fault == "readout_valid") begin
      wait (olomao_tb.crossing_now >= 20);
      @(negedge olomao_tb.core_clk iff olomao_tb.dut.u_dest0.dst_valid);
      force olomao_tb.dut.u_dest0.readout_awake = 1'b0;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.readout_awake;
    end

    // destination 0's dropped-run count changed in a cycle after crossing 20 that follows a closed one.
    // No frame is dropped then, and the count restarts at the next record.
    if (fault == "readout_hold") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.core_clk iff !olomao_tb.dut.u_dest0.readout_awake && !olomao_tb.dut.u_dest0.frame_dropped);
      @(negedge olomao_tb.core_clk);
      dropped_run_count = olomao_tb.dut.u_dest0.record_count ^ 12'd1;
      force olomao_tb.dut.u_dest0.record_count = dropped_run_count;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.record_count;
    end

    // the destination 0 check's copy of readout_awake held at 1
    if (fault == "readout_duty") begin
      force olomao_tb.dut.u_dest0.u_gate_check.readout_awake = 1'b1;
    end

    // the lane 0 FIFO check's copy of the entry gate enables held with entry 0's at 1
    if (fault == "write_entry") begin
      force olomao_tb.dut.u_lane0.u_fifo.u_gate_check.entry_enable = 16'h0001;
    end

    // lane 0's FIFO entry 0 changed in a cycle after crossing 20 that follows a closed one. The FIFO is
    // empty and the next write goes elsewhere, so no segment or marker reads the changed entry.
    if (fault == "write_hold") begin
      wait (olomao_tb.crossing_now >= 20);
      @(posedge olomao_tb.dut.u_lane0.u_fifo.write_clk iff !olomao_tb.dut.u_lane0.u_fifo.accept
        && olomao_tb.dut.u_lane0.u_fifo.used == 5'd0 && olomao_tb.dut.u_lane0.u_fifo.write_slot != 4'd0);
      @(negedge olomao_tb.dut.u_lane0.u_fifo.write_clk);
      fifo_entry = olomao_tb.dut.u_lane0.u_fifo.g_entry[0].stored ^ 73'd1;
      force olomao_tb.dut.u_lane0.u_fifo.g_entry[0].stored = fifo_entry;
      @(posedge olomao_tb.dut.u_lane0.u_fifo.write_clk);
      @(negedge olomao_tb.dut.u_lane0.u_fifo.write_clk);
      release olomao_tb.dut.u_lane0.u_fifo.g_entry[0].stored;
    end

    // the lane 0 FIFO check's copy of accept held at 1
    if (fault == "write_duty") begin
      force olomao_tb.dut.u_lane0.u_fifo.u_gate_check.accept = 1'b1;
    end

    // the lanes' cfg gate held closed over a table write to lane 0 after crossing 20 that changes the entry
    if (fault == "lane_cfg_write") begin
      wait (olomao_tb.crossing_now >= 20);
      @(negedge olomao_tb.dut.cfg_root iff olomao_tb.dut.lane_cfg_valid[0] && olomao_tb.dut.lane_cfg_write
        && olomao_tb.dut.lane_cfg_addr < 8'd48
        && olomao_tb.dut.lane_cfg_wdata[25:0] != olomao_tb.dut.u_lane0.u_owner_table.entries[olomao_tb.dut.lane_cfg_addr]);
      force olomao_tb.dut.lane_cfg_awake = 1'b0;
      @(posedge olomao_tb.dut.cfg_root);
      @(negedge olomao_tb.dut.cfg_root);
      release olomao_tb.dut.lane_cfg_awake;
    end

    // the lanes' cfg gate check's copy of lane_cfg_awake held at 1
    if (fault == "lane_cfg_duty") begin
      force olomao_tb.dut.u_gate_check.lane_cfg_awake = 1'b1;
    end

    // the lanes' cfg gate open only for the lane bus transfer of the first lane 0 STATUS read, so that the
    // status synchronizers miss both edges before the capture. The force is renewed whenever the net
    // moves, because the simulator lets the net's own driver through the force when the AXI slave's
    // registers load.
    if (fault == "lane_cfg_status") begin
      wait (olomao_tb.s_axi_arvalid && olomao_tb.s_axi_araddr == 16'h1100);
      while (!olomao_tb.s_axi_rvalid) begin
        force olomao_tb.dut.lane_cfg_awake = |olomao_tb.dut.lane_cfg_valid;
        @(olomao_tb.dut.lane_cfg_valid or olomao_tb.dut.lane_cfg_awake or olomao_tb.s_axi_rvalid);
      end
      release olomao_tb.dut.lane_cfg_awake;
    end

    // the lanes' cfg gate without its reset pin term, open only with the top's cfg gate. The force is
    // renewed at each change, because the simulator takes the value of a forced expression only once.
    if (fault == "lane_cfg_pin") begin
      forever begin
        force olomao_tb.dut.lane_cfg_awake = olomao_tb.dut.slave_awake;
        @(olomao_tb.dut.slave_awake);
      end
    end

    // lane 0's slot_word with OR in place of AND, so that a word at the header position while locked is a
    // slot, renewed at each change as above
    if (fault == "slot_word") begin
      forever begin
        force olomao_tb.dut.u_lane0.u_rx_align.slot_word = olomao_tb.dut.u_lane0.u_rx_align.locked
                                                         | ~olomao_tb.dut.u_lane0.u_rx_align.at_header;
        @(olomao_tb.dut.u_lane0.u_rx_align.locked or olomao_tb.dut.u_lane0.u_rx_align.at_header);
      end
    end
  end

  // destination 0's frame gate held closed for 60 cycles from each alignment, as if the starting flag
  // were missing from frame_awake until another term woke the gate
  always @(posedge olomao_tb.dut.u_dest0.starting) begin
    if (fault == "starting") begin
      force olomao_tb.dut.u_dest0.frame_awake = 1'b0;
      repeat (60) @(posedge olomao_tb.core_clk);
      release olomao_tb.dut.u_dest0.frame_awake;
    end
  end

  // the bunch timer's gate held closed in the cycle after the alignment
  always @(posedge olomao_tb.dut.u_bx_timer.aligned) begin
    if (fault == "timer_alignment") begin
      force olomao_tb.dut.u_bx_timer.timer_awake = 1'b0;
      @(posedge olomao_tb.core_clk);
      @(negedge olomao_tb.core_clk);
      release olomao_tb.dut.u_bx_timer.timer_awake;
    end
  end

endmodule

bind olomao_tb olomao_gate_faults u_gate_faults ();
