module olomao_lane #(
  parameter int TABLE_DEPTH = 48
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        copy_valid,
  input  logic        copy_ready,
  output logic        copy_end,
  output logic        copy_ok,
  output logic [11:0] copy_bx,
  output logic [5:0]  copy_dest,
  output logic [7:0]  copy_rank,
  output logic [63:0] copy_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  logic rx_root;
  logic rx_reset_n;
  logic core_reset_n;
  logic cfg_reset_n;
  logic rx_clear;
  logic core_clear;
  logic core_awake;
  logic core_gated_clk;

  logic [63:0] word;
  logic        frame_header;
  logic        slot_word;
  logic [3:0]  slot_index;
  logic        frame_last;
  logic        lock_loss;
  logic        locked;
  logic        lock_loss_toggle;
  logic        aligned;
  logic [11:0] frame_tag;
  logic        marker_write;
  logic        marker_ok;
  logic        word_not_empty;
  logic        format_error;
  logic        segment_write;
  logic [72:0] write_entry;
  logic        drop_toggle;

  logic        read_pending;
  logic        read_valid;
  logic        read_marker;
  logic [3:0]  read_index;
  logic [11:0] read_tag;
  logic [55:0] read_segment;
  logic        segment_read;
  logic        good_marker_read;
  logic        failed_marker_read;
  logic [25:0] table_core_entry;
  logic [25:0] table_cfg_entry;
  logic        table_write;

  logic        assign_open;
  logic        assign_valid;
  logic        send;
  logic        keep;
  logic        send_marker;
  logic [3:0]  send_index;
  logic [11:0] send_tag;
  logic [5:0]  send_dest;
  logic [7:0]  send_rank;
  logic        send_overlap;
  logic [55:0] send_segment;
  logic        unowned;
  logic        out_open;

  logic [5:0][31:0] counter_values;
  logic [11:0]      marker_tag;
  logic             counter_incrementing;

  // the flow stitches the chains
  assign scan_out = 3'd0;

  // clocks and resets
  olomao_clock_mux u_rx_clock_mux (
    .clk_func(rx_clk),
    .clk_test(scan_clk),
    .select  (test_mode),
    .clk_out (rx_root)
  );

  lane_reset u_reset (
    .rx_clk          (rx_root),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rx_async_rst_n  (rx_rst_n),
    .core_async_rst_n(core_rst_n),
    .cfg_async_rst_n (cfg_rst_n),
    .test_mode       (test_mode),
    .rx_rst_n        (rx_reset_n),
    .core_rst_n      (core_reset_n),
    .cfg_rst_n       (cfg_reset_n),
    .rx_clear        (rx_clear),
    .core_clear      (core_clear)
  );

  // core root gate
  // Every register behind the gate loads only in a cycle in which one of these terms is set.
  assign core_awake = ~core_reset_n
                    | core_clear
                    | read_pending
                    | read_valid
                    | assign_valid
                    | copy_valid
                    | counter_incrementing;

  olomao_root_gate u_core_root_gate (
    .clk        (core_clk),
    .enable     (core_awake),
    .test_enable(scan_en),
    .gated_clk  (core_gated_clk)
  );

  // receive side
  lane_rx_align u_rx_align (
    .clk             (rx_root),
    .rst_n           (rx_reset_n),
    .clear           (rx_clear),
    .scan_en         (scan_en),
    .rx_data         (rx_data),
    .word            (word),
    .frame_header    (frame_header),
    .slot_word       (slot_word),
    .slot_index      (slot_index),
    .frame_last      (frame_last),
    .lock_loss       (lock_loss),
    .locked          (locked),
    .lock_loss_toggle(lock_loss_toggle)
  );

  lane_rx_check u_rx_check (
    .clk           (rx_root),
    .rst_n         (rx_reset_n),
    .scan_en       (scan_en),
    .word          (word),
    .frame_header  (frame_header),
    .slot_word     (slot_word),
    .slot_index    (slot_index),
    .word_not_empty(word_not_empty),
    .frame_last    (frame_last),
    .lock_loss     (lock_loss),
    .format_error  (format_error),
    .segment_write (segment_write),
    .aligned       (aligned),
    .frame_tag     (frame_tag),
    .marker_write  (marker_write),
    .marker_ok     (marker_ok)
  );

  lane_seg_decode u_seg_decode (
    .word          (word),
    .slot_word     (slot_word),
    .slot_index    (slot_index),
    .aligned       (aligned),
    .frame_tag     (frame_tag),
    .marker_write  (marker_write),
    .marker_ok     (marker_ok),
    .word_not_empty(word_not_empty),
    .format_error  (format_error),
    .segment_write (segment_write),
    .entry         (write_entry)
  );

  // clock crossing
  lane_fifo u_fifo (
    .write_clk         (rx_root),
    .write_rst_n       (rx_reset_n),
    .write_clear       (rx_clear),
    .segment_write     (segment_write),
    .marker_write      (marker_write),
    .write_entry       (write_entry),
    .drop_toggle       (drop_toggle),
    .read_sync_clk     (core_clk),
    .read_clk          (core_gated_clk),
    .read_rst_n        (core_reset_n),
    .read_clear        (core_clear),
    .scan_en           (scan_en),
    .next_open         (assign_open),
    .next_ready        (copy_ready),
    .read_pending      (read_pending),
    .read_valid        (read_valid),
    .read_marker       (read_marker),
    .read_index        (read_index),
    .read_tag          (read_tag),
    .read_segment      (read_segment),
    .segment_read      (segment_read),
    .good_marker_read  (good_marker_read),
    .failed_marker_read(failed_marker_read)
  );

  // core pipeline
  lane_owner_table #(.TABLE_DEPTH(TABLE_DEPTH)) u_owner_table (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_reset_n),
    .scan_en     (scan_en),
    .write_enable(table_write),
    .address     (cfg_addr),
    .write_data  (cfg_wdata[25:0]),
    .cfg_entry   (table_cfg_entry),
    .chamber     (read_segment[55:50]),
    .core_entry  (table_core_entry)
  );

  lane_assign u_assign (
    .clk       (core_gated_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (read_valid),
    .in_marker (read_marker),
    .in_index  (read_index),
    .in_tag    (read_tag),
    .in_segment(read_segment),
    .in_entry  (table_core_entry),
    .in_open   (assign_open),
    .valid     (assign_valid),
    .out_open  (out_open),
    .out_ready (copy_ready),
    .send      (send),
    .keep      (keep),
    .marker    (send_marker),
    .index     (send_index),
    .tag       (send_tag),
    .dest      (send_dest),
    .rank      (send_rank),
    .overlap   (send_overlap),
    .segment   (send_segment),
    .unowned   (unowned)
  );

  lane_copy_out u_copy_out (
    .clk       (core_gated_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .send      (send),
    .keep      (keep),
    .in_marker (send_marker),
    .in_index  (send_index),
    .in_tag    (send_tag),
    .in_dest   (send_dest),
    .in_rank   (send_rank),
    .in_overlap(send_overlap),
    .in_segment(send_segment),
    .out_open  (out_open),
    .copy_valid(copy_valid),
    .copy_ready(copy_ready),
    .copy_end  (copy_end),
    .copy_ok   (copy_ok),
    .copy_bx   (copy_bx),
    .copy_dest (copy_dest),
    .copy_rank (copy_rank),
    .copy_data (copy_data)
  );

  // counters and configuration
  lane_counters u_counters (
    .sync_clk          (core_clk),
    .clk               (core_gated_clk),
    .rst_n             (core_reset_n),
    .clear             (core_clear),
    .scan_en           (scan_en),
    .good_marker_read  (good_marker_read),
    .failed_marker_read(failed_marker_read),
    .segment_read      (segment_read),
    .unowned           (unowned),
    .lock_loss_toggle  (lock_loss_toggle),
    .drop_toggle       (drop_toggle),
    .read_tag          (read_tag),
    .values            (counter_values),
    .marker_tag        (marker_tag),
    .incrementing      (counter_incrementing)
  );

  lane_cfg #(.TABLE_DEPTH(TABLE_DEPTH)) u_cfg (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_reset_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata),
    .table_write   (table_write),
    .table_entry   (table_cfg_entry),
    .counter_values(counter_values),
    .rx_locked     (locked),
    .rx_aligned    (aligned),
    .marker_tag    (marker_tag)
  );

endmodule
