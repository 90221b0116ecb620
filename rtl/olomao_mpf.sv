module olomao_mpf (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  output logic        cfg_clk_out,
  input  logic        bx_strobe,
  input  logic        rx0_clk,
  input  logic        rx1_clk,
  input  logic        rx2_clk,
  input  logic        rx3_clk,
  input  logic        rx4_clk,
  input  logic        rx5_clk,
  input  logic        rx6_clk,
  input  logic        rx7_clk,
  input  logic        rx0_rst_n,
  input  logic        rx1_rst_n,
  input  logic        rx2_rst_n,
  input  logic        rx3_rst_n,
  input  logic        rx4_rst_n,
  input  logic        rx5_rst_n,
  input  logic        rx6_rst_n,
  input  logic        rx7_rst_n,
  input  logic [63:0] rx0_data,
  input  logic [63:0] rx1_data,
  input  logic [63:0] rx2_data,
  input  logic [63:0] rx3_data,
  input  logic [63:0] rx4_data,
  input  logic [63:0] rx5_data,
  input  logic [63:0] rx6_data,
  input  logic [63:0] rx7_data,
  output logic        dst0_valid,
  input  logic        dst0_ready,
  output logic [63:0] dst0_data,
  output logic        dst0_last,
  output logic        dst1_valid,
  input  logic        dst1_ready,
  output logic [63:0] dst1_data,
  output logic        dst1_last,
  output logic        dst2_valid,
  input  logic        dst2_ready,
  output logic [63:0] dst2_data,
  output logic        dst2_last,
  output logic        dst3_valid,
  input  logic        dst3_ready,
  output logic [63:0] dst3_data,
  output logic        dst3_last,
  output logic        dst4_valid,
  input  logic        dst4_ready,
  output logic [63:0] dst4_data,
  output logic        dst4_last,
  output logic        dst5_valid,
  input  logic        dst5_ready,
  output logic [63:0] dst5_data,
  output logic        dst5_last,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  localparam int LANES = olomao_pkg::LANES;
  localparam int DESTINATIONS = olomao_pkg::DESTINATIONS;
  localparam int PORT_DEPTH = 12;
  localparam logic [5:0] DEADLINE_RESET = 6'd24;

  logic                                     core_root;
  logic                                     cfg_root;
  logic                                     lane_cfg_clk;
  logic                                     lane_cfg_awake;
  logic                                     slave_awake;
  logic                                     core_rst_sync_n;
  logic                                     cfg_rst_sync_n;
  logic [LANES-1:0]                         rx_clk;
  logic [LANES-1:0]                         rx_rst_n;
  logic [LANES-1:0][63:0]                   rx_data;
  logic [LANES-1:0]                         copy_valid;
  logic [LANES-1:0]                         copy_ready;
  logic [LANES-1:0]                         copy_end;
  logic [LANES-1:0]                         copy_ok;
  logic [LANES-1:0][11:0]                   copy_bx;
  logic [LANES-1:0][5:0]                    copy_dest;
  logic [LANES-1:0][7:0]                    copy_rank;
  logic [LANES-1:0][63:0]                   copy_data;
  logic [LANES-1:0]                         lane_cfg_valid;
  logic                                     lane_cfg_write;
  logic [7:0]                               lane_cfg_addr;
  logic [31:0]                              lane_cfg_wdata;
  logic [LANES-1:0][31:0]                   lane_cfg_rdata;
  logic [LANES-1:0]                         lane_enable;
  logic [5:0]                               deadline_phase;
  logic [2:0]                               counter_select;
  logic [DESTINATIONS-1:0][31:0]            counter_value;
  logic                                     aligned;
  logic [11:0]                              bx_now;
  logic [11:0]                              first_bx;
  logic [DESTINATIONS-1:0]                  deadline;
  logic [LANES-1:0]                         marker_good;
  logic [DESTINATIONS-1:0][11:0]            open_bx;
  logic [DESTINATIONS-1:0][11:0]            older_lower;
  logic [DESTINATIONS-1:0][12:0]            older_upper;
  logic [DESTINATIONS-1:0]                  hold;
  logic [DESTINATIONS-1:0]                  closing;
  logic [LANES-1:0][DESTINATIONS-1:0]       port_grant;
  logic [LANES-1:0][DESTINATIONS-1:0]       port_request;
  logic [LANES-1:0][DESTINATIONS-1:0]       port_finish;
  logic [LANES-1:0][DESTINATIONS-1:0]       port_finish_ok;
  logic [LANES-1:0][DESTINATIONS-1:0]       port_stale;
  logic [LANES-1:0][DESTINATIONS-1:0][63:0] port_data;
  logic [LANES-1:0][DESTINATIONS-1:0][7:0]  port_rank;
  logic [DESTINATIONS-1:0][LANES-1:0]       dest_request;
  logic [DESTINATIONS-1:0][LANES-1:0]       dest_grant;
  logic [DESTINATIONS-1:0][LANES-1:0]       dest_finish;
  logic [DESTINATIONS-1:0][LANES-1:0]       dest_finish_ok;
  logic [DESTINATIONS-1:0][LANES-1:0]       dest_stale;
  logic [DESTINATIONS-1:0][LANES-1:0][63:0] dest_data;
  logic [DESTINATIONS-1:0][LANES-1:0][7:0]  dest_rank;
  logic [DESTINATIONS-1:0]                  dst_valid;
  logic [DESTINATIONS-1:0]                  dst_ready;
  logic [DESTINATIONS-1:0][63:0]            dst_data;
  logic [DESTINATIONS-1:0]                  dst_last;
  logic [DESTINATIONS-1:0]                  slice_clk;

  // lane pins to arrays
  assign rx_clk[0] = rx0_clk;
  assign rx_clk[1] = rx1_clk;
  assign rx_clk[2] = rx2_clk;
  assign rx_clk[3] = rx3_clk;
  assign rx_clk[4] = rx4_clk;
  assign rx_clk[5] = rx5_clk;
  assign rx_clk[6] = rx6_clk;
  assign rx_clk[7] = rx7_clk;
  assign rx_rst_n[0] = rx0_rst_n;
  assign rx_rst_n[1] = rx1_rst_n;
  assign rx_rst_n[2] = rx2_rst_n;
  assign rx_rst_n[3] = rx3_rst_n;
  assign rx_rst_n[4] = rx4_rst_n;
  assign rx_rst_n[5] = rx5_rst_n;
  assign rx_rst_n[6] = rx6_rst_n;
  assign rx_rst_n[7] = rx7_rst_n;
  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;
  assign rx_data[4] = rx4_data;
  assign rx_data[5] = rx5_data;
  assign rx_data[6] = rx6_data;
  assign rx_data[7] = rx7_data;

  // destination pins
  assign dst0_valid = dst_valid[0];
  assign dst_ready[0] = dst0_ready;
  assign dst0_data = dst_data[0];
  assign dst0_last = dst_last[0];
  assign dst1_valid = dst_valid[1];
  assign dst_ready[1] = dst1_ready;
  assign dst1_data = dst_data[1];
  assign dst1_last = dst_last[1];
  assign dst2_valid = dst_valid[2];
  assign dst_ready[2] = dst2_ready;
  assign dst2_data = dst_data[2];
  assign dst2_last = dst_last[2];
  assign dst3_valid = dst_valid[3];
  assign dst_ready[3] = dst3_ready;
  assign dst3_data = dst_data[3];
  assign dst3_last = dst_last[3];
  assign dst4_valid = dst_valid[4];
  assign dst_ready[4] = dst4_ready;
  assign dst4_data = dst_data[4];
  assign dst4_last = dst_last[4];
  assign dst5_valid = dst_valid[5];
  assign dst_ready[5] = dst5_ready;
  assign dst5_data = dst_data[5];
  assign dst5_last = dst_last[5];

  // scan chains are stitched after synthesis; the top's own chains are 24 to 36 (core) and 37 (cfg)
  assign scan_out[37:24] = '0;

  mpf_clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .core_root      (core_root),
    .cfg_root       (cfg_root),
    .core_rst_sync_n(core_rst_sync_n),
    .cfg_rst_sync_n (cfg_rst_sync_n)
  );

  assign cfg_clk_out = cfg_root;

  // lanes' cfg clock
  // The raw reset pin opens the gate at once, so that the lanes' reset synchronizers sample it on
  // the same edges as with a free clock and their tables clear in the cycle in which CONTROL does.
  assign lane_cfg_awake = slave_awake | !cfg_rst_n;

  olomao_root_gate u_lane_cfg_gate (
    .clk        (cfg_root),
    .enable     (lane_cfg_awake),
    .test_enable(scan_en),
    .gated_clk  (lane_cfg_clk)
  );

  // lanes
  olomao_lane u_lane0 (
    .rx_clk    (rx_clk[0]),
    .rx_rst_n  (rx_rst_n[0]),
    .rx_data   (rx_data[0]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[0]),
    .copy_ready(copy_ready[0]),
    .copy_end  (copy_end[0]),
    .copy_ok   (copy_ok[0]),
    .copy_bx   (copy_bx[0]),
    .copy_dest (copy_dest[0]),
    .copy_rank (copy_rank[0]),
    .copy_data (copy_data[0]),
    .cfg_valid (lane_cfg_valid[0]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[0]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2:0]),
    .scan_out  (scan_out[2:0])
  );

  olomao_lane u_lane1 (
    .rx_clk    (rx_clk[1]),
    .rx_rst_n  (rx_rst_n[1]),
    .rx_data   (rx_data[1]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[1]),
    .copy_ready(copy_ready[1]),
    .copy_end  (copy_end[1]),
    .copy_ok   (copy_ok[1]),
    .copy_bx   (copy_bx[1]),
    .copy_dest (copy_dest[1]),
    .copy_rank (copy_rank[1]),
    .copy_data (copy_data[1]),
    .cfg_valid (lane_cfg_valid[1]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[1]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:3]),
    .scan_out  (scan_out[5:3])
  );

  olomao_lane u_lane2 (
    .rx_clk    (rx_clk[2]),
    .rx_rst_n  (rx_rst_n[2]),
    .rx_data   (rx_data[2]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[2]),
    .copy_ready(copy_ready[2]),
    .copy_end  (copy_end[2]),
    .copy_ok   (copy_ok[2]),
    .copy_bx   (copy_bx[2]),
    .copy_dest (copy_dest[2]),
    .copy_rank (copy_rank[2]),
    .copy_data (copy_data[2]),
    .cfg_valid (lane_cfg_valid[2]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[2]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[8:6]),
    .scan_out  (scan_out[8:6])
  );

  olomao_lane u_lane3 (
    .rx_clk    (rx_clk[3]),
    .rx_rst_n  (rx_rst_n[3]),
    .rx_data   (rx_data[3]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[3]),
    .copy_ready(copy_ready[3]),
    .copy_end  (copy_end[3]),
    .copy_ok   (copy_ok[3]),
    .copy_bx   (copy_bx[3]),
    .copy_dest (copy_dest[3]),
    .copy_rank (copy_rank[3]),
    .copy_data (copy_data[3]),
    .cfg_valid (lane_cfg_valid[3]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[3]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:9]),
    .scan_out  (scan_out[11:9])
  );

  olomao_lane u_lane4 (
    .rx_clk    (rx_clk[4]),
    .rx_rst_n  (rx_rst_n[4]),
    .rx_data   (rx_data[4]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[4]),
    .copy_ready(copy_ready[4]),
    .copy_end  (copy_end[4]),
    .copy_ok   (copy_ok[4]),
    .copy_bx   (copy_bx[4]),
    .copy_dest (copy_dest[4]),
    .copy_rank (copy_rank[4]),
    .copy_data (copy_data[4]),
    .cfg_valid (lane_cfg_valid[4]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[4]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[14:12]),
    .scan_out  (scan_out[14:12])
  );

  olomao_lane u_lane5 (
    .rx_clk    (rx_clk[5]),
    .rx_rst_n  (rx_rst_n[5]),
    .rx_data   (rx_data[5]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[5]),
    .copy_ready(copy_ready[5]),
    .copy_end  (copy_end[5]),
    .copy_ok   (copy_ok[5]),
    .copy_bx   (copy_bx[5]),
    .copy_dest (copy_dest[5]),
    .copy_rank (copy_rank[5]),
    .copy_data (copy_data[5]),
    .cfg_valid (lane_cfg_valid[5]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[5]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[17:15]),
    .scan_out  (scan_out[17:15])
  );

  olomao_lane u_lane6 (
    .rx_clk    (rx_clk[6]),
    .rx_rst_n  (rx_rst_n[6]),
    .rx_data   (rx_data[6]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[6]),
    .copy_ready(copy_ready[6]),
    .copy_end  (copy_end[6]),
    .copy_ok   (copy_ok[6]),
    .copy_bx   (copy_bx[6]),
    .copy_dest (copy_dest[6]),
    .copy_rank (copy_rank[6]),
    .copy_data (copy_data[6]),
    .cfg_valid (lane_cfg_valid[6]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[6]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[20:18]),
    .scan_out  (scan_out[20:18])
  );

  olomao_lane u_lane7 (
    .rx_clk    (rx_clk[7]),
    .rx_rst_n  (rx_rst_n[7]),
    .rx_data   (rx_data[7]),
    .core_clk  (core_root),
    .core_rst_n(core_rst_n),
    .cfg_clk   (lane_cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .copy_valid(copy_valid[7]),
    .copy_ready(copy_ready[7]),
    .copy_end  (copy_end[7]),
    .copy_ok   (copy_ok[7]),
    .copy_bx   (copy_bx[7]),
    .copy_dest (copy_dest[7]),
    .copy_rank (copy_rank[7]),
    .copy_data (copy_data[7]),
    .cfg_valid (lane_cfg_valid[7]),
    .cfg_write (lane_cfg_write),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_rdata (lane_cfg_rdata[7]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:21]),
    .scan_out  (scan_out[23:21])
  );

  // configuration
  mpf_axi_slave #(
    .DEADLINE_RESET(DEADLINE_RESET)
  ) u_axi (
    .clk           (cfg_root),
    .rst_n         (cfg_rst_sync_n),
    .test_enable   (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .lane_enable   (lane_enable),
    .deadline_phase(deadline_phase),
    .aligned       (aligned),
    .bx_now        (bx_now),
    .counter_select(counter_select),
    .counter_value (counter_value),
    .lane_cfg_valid(lane_cfg_valid),
    .lane_cfg_write(lane_cfg_write),
    .lane_cfg_addr (lane_cfg_addr),
    .lane_cfg_wdata(lane_cfg_wdata),
    .lane_cfg_rdata(lane_cfg_rdata),
    .cfg_awake     (slave_awake)
  );

  // bunch timer
  mpf_bx_timer u_bx_timer (
    .clk           (core_root),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .bx_strobe     (bx_strobe),
    .lane_enable   (lane_enable),
    .marker_good   (marker_good),
    .marker_bx     (copy_bx),
    .deadline_phase(deadline_phase),
    .closing       (closing),
    .aligned       (aligned),
    .bx_now        (bx_now),
    .first_bx      (first_bx),
    .deadline      (deadline)
  );

  // lane ports
  mpf_lane_port #(
    .LANE(0),
    .DEPTH(PORT_DEPTH)
  ) u_port0 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[0]),
    .copy_valid (copy_valid[0]),
    .copy_ready (copy_ready[0]),
    .copy_end   (copy_end[0]),
    .copy_ok    (copy_ok[0]),
    .copy_bx    (copy_bx[0]),
    .copy_dest  (copy_dest[0]),
    .copy_rank  (copy_rank[0]),
    .copy_data  (copy_data[0]),
    .marker_good(marker_good[0]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[0]),
    .request    (port_request[0]),
    .finish     (port_finish[0]),
    .finish_ok  (port_finish_ok[0]),
    .stale      (port_stale[0]),
    .head_data  (port_data[0]),
    .head_rank  (port_rank[0])
  );

  mpf_lane_port #(
    .LANE(1),
    .DEPTH(PORT_DEPTH)
  ) u_port1 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[1]),
    .copy_valid (copy_valid[1]),
    .copy_ready (copy_ready[1]),
    .copy_end   (copy_end[1]),
    .copy_ok    (copy_ok[1]),
    .copy_bx    (copy_bx[1]),
    .copy_dest  (copy_dest[1]),
    .copy_rank  (copy_rank[1]),
    .copy_data  (copy_data[1]),
    .marker_good(marker_good[1]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[1]),
    .request    (port_request[1]),
    .finish     (port_finish[1]),
    .finish_ok  (port_finish_ok[1]),
    .stale      (port_stale[1]),
    .head_data  (port_data[1]),
    .head_rank  (port_rank[1])
  );

  mpf_lane_port #(
    .LANE(2),
    .DEPTH(PORT_DEPTH)
  ) u_port2 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[2]),
    .copy_valid (copy_valid[2]),
    .copy_ready (copy_ready[2]),
    .copy_end   (copy_end[2]),
    .copy_ok    (copy_ok[2]),
    .copy_bx    (copy_bx[2]),
    .copy_dest  (copy_dest[2]),
    .copy_rank  (copy_rank[2]),
    .copy_data  (copy_data[2]),
    .marker_good(marker_good[2]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[2]),
    .request    (port_request[2]),
    .finish     (port_finish[2]),
    .finish_ok  (port_finish_ok[2]),
    .stale      (port_stale[2]),
    .head_data  (port_data[2]),
    .head_rank  (port_rank[2])
  );

  mpf_lane_port #(
    .LANE(3),
    .DEPTH(PORT_DEPTH)
  ) u_port3 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[3]),
    .copy_valid (copy_valid[3]),
    .copy_ready (copy_ready[3]),
    .copy_end   (copy_end[3]),
    .copy_ok    (copy_ok[3]),
    .copy_bx    (copy_bx[3]),
    .copy_dest  (copy_dest[3]),
    .copy_rank  (copy_rank[3]),
    .copy_data  (copy_data[3]),
    .marker_good(marker_good[3]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[3]),
    .request    (port_request[3]),
    .finish     (port_finish[3]),
    .finish_ok  (port_finish_ok[3]),
    .stale      (port_stale[3]),
    .head_data  (port_data[3]),
    .head_rank  (port_rank[3])
  );

  mpf_lane_port #(
    .LANE(4),
    .DEPTH(PORT_DEPTH)
  ) u_port4 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[4]),
    .copy_valid (copy_valid[4]),
    .copy_ready (copy_ready[4]),
    .copy_end   (copy_end[4]),
    .copy_ok    (copy_ok[4]),
    .copy_bx    (copy_bx[4]),
    .copy_dest  (copy_dest[4]),
    .copy_rank  (copy_rank[4]),
    .copy_data  (copy_data[4]),
    .marker_good(marker_good[4]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[4]),
    .request    (port_request[4]),
    .finish     (port_finish[4]),
    .finish_ok  (port_finish_ok[4]),
    .stale      (port_stale[4]),
    .head_data  (port_data[4]),
    .head_rank  (port_rank[4])
  );

  mpf_lane_port #(
    .LANE(5),
    .DEPTH(PORT_DEPTH)
  ) u_port5 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[5]),
    .copy_valid (copy_valid[5]),
    .copy_ready (copy_ready[5]),
    .copy_end   (copy_end[5]),
    .copy_ok    (copy_ok[5]),
    .copy_bx    (copy_bx[5]),
    .copy_dest  (copy_dest[5]),
    .copy_rank  (copy_rank[5]),
    .copy_data  (copy_data[5]),
    .marker_good(marker_good[5]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[5]),
    .request    (port_request[5]),
    .finish     (port_finish[5]),
    .finish_ok  (port_finish_ok[5]),
    .stale      (port_stale[5]),
    .head_data  (port_data[5]),
    .head_rank  (port_rank[5])
  );

  mpf_lane_port #(
    .LANE(6),
    .DEPTH(PORT_DEPTH)
  ) u_port6 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[6]),
    .copy_valid (copy_valid[6]),
    .copy_ready (copy_ready[6]),
    .copy_end   (copy_end[6]),
    .copy_ok    (copy_ok[6]),
    .copy_bx    (copy_bx[6]),
    .copy_dest  (copy_dest[6]),
    .copy_rank  (copy_rank[6]),
    .copy_data  (copy_data[6]),
    .marker_good(marker_good[6]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[6]),
    .request    (port_request[6]),
    .finish     (port_finish[6]),
    .finish_ok  (port_finish_ok[6]),
    .stale      (port_stale[6]),
    .head_data  (port_data[6]),
    .head_rank  (port_rank[6])
  );

  mpf_lane_port #(
    .LANE(7),
    .DEPTH(PORT_DEPTH)
  ) u_port7 (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .test_enable(scan_en),
    .aligned    (aligned),
    .lane_enable(lane_enable[7]),
    .copy_valid (copy_valid[7]),
    .copy_ready (copy_ready[7]),
    .copy_end   (copy_end[7]),
    .copy_ok    (copy_ok[7]),
    .copy_bx    (copy_bx[7]),
    .copy_dest  (copy_dest[7]),
    .copy_rank  (copy_rank[7]),
    .copy_data  (copy_data[7]),
    .marker_good(marker_good[7]),
    .open_bx    (open_bx),
    .older_lower(older_lower),
    .older_upper(older_upper),
    .hold       (hold),
    .grant      (port_grant[7]),
    .request    (port_request[7]),
    .finish     (port_finish[7]),
    .finish_ok  (port_finish_ok[7]),
    .stale      (port_stale[7]),
    .head_data  (port_data[7]),
    .head_rank  (port_rank[7])
  );

  // crossbar wiring between lane ports and destinations
  for (genvar d = 0; d < DESTINATIONS; d++) begin : crossbar
    for (genvar l = 0; l < LANES; l++) begin : lane
      assign dest_request[d][l] = port_request[l][d];
      assign port_grant[l][d] = dest_grant[d][l];
      assign dest_finish[d][l] = port_finish[l][d];
      assign dest_finish_ok[d][l] = port_finish_ok[l][d];
      assign dest_stale[d][l] = port_stale[l][d];
      assign dest_data[d][l] = port_data[l][d];
      assign dest_rank[d][l] = port_rank[l][d];
    end
  end

  // arbiters, on the clock of their destination's slice
  mpf_arbiter u_arbiter0 (
    .clk    (slice_clk[0]),
    .rst_n  (core_rst_sync_n),
    .enable (!hold[0]),
    .request(dest_request[0]),
    .grant  (dest_grant[0])
  );

  mpf_arbiter u_arbiter1 (
    .clk    (slice_clk[1]),
    .rst_n  (core_rst_sync_n),
    .enable (!hold[1]),
    .request(dest_request[1]),
    .grant  (dest_grant[1])
  );

  mpf_arbiter u_arbiter2 (
    .clk    (slice_clk[2]),
    .rst_n  (core_rst_sync_n),
    .enable (!hold[2]),
    .request(dest_request[2]),
    .grant  (dest_grant[2])
  );

  mpf_arbiter u_arbiter3 (
    .clk    (slice_clk[3]),
    .rst_n  (core_rst_sync_n),
    .enable (!hold[3]),
    .request(dest_request[3]),
    .grant  (dest_grant[3])
  );

  mpf_arbiter u_arbiter4 (
    .clk    (slice_clk[4]),
    .rst_n  (core_rst_sync_n),
    .enable (!hold[4]),
    .request(dest_request[4]),
    .grant  (dest_grant[4])
  );

  mpf_arbiter u_arbiter5 (
    .clk    (slice_clk[5]),
    .rst_n  (core_rst_sync_n),
    .enable (!hold[5]),
    .request(dest_request[5]),
    .grant  (dest_grant[5])
  );

  // destinations
  mpf_dest u_dest0 (
    .clk           (core_root),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .aligned       (aligned),
    .first_bx      (first_bx),
    .deadline      (deadline[0]),
    .lane_enable   (lane_enable),
    .request       (dest_request[0]),
    .grant         (dest_grant[0]),
    .lane_data     (dest_data[0]),
    .lane_rank     (dest_rank[0]),
    .finish        (dest_finish[0]),
    .finish_ok     (dest_finish_ok[0]),
    .stale         (dest_stale[0]),
    .open_bx       (open_bx[0]),
    .older_lower   (older_lower[0]),
    .older_upper   (older_upper[0]),
    .hold          (hold[0]),
    .closing       (closing[0]),
    .dst_ready     (dst_ready[0]),
    .dst_valid     (dst_valid[0]),
    .dst_data      (dst_data[0]),
    .dst_last      (dst_last[0]),
    .counter_select(counter_select),
    .counter_value (counter_value[0]),
    .slice_clk     (slice_clk[0])
  );

  mpf_dest u_dest1 (
    .clk           (core_root),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .aligned       (aligned),
    .first_bx      (first_bx),
    .deadline      (deadline[1]),
    .lane_enable   (lane_enable),
    .request       (dest_request[1]),
    .grant         (dest_grant[1]),
    .lane_data     (dest_data[1]),
    .lane_rank     (dest_rank[1]),
    .finish        (dest_finish[1]),
    .finish_ok     (dest_finish_ok[1]),
    .stale         (dest_stale[1]),
    .open_bx       (open_bx[1]),
    .older_lower   (older_lower[1]),
    .older_upper   (older_upper[1]),
    .hold          (hold[1]),
    .closing       (closing[1]),
    .dst_ready     (dst_ready[1]),
    .dst_valid     (dst_valid[1]),
    .dst_data      (dst_data[1]),
    .dst_last      (dst_last[1]),
    .counter_select(counter_select),
    .counter_value (counter_value[1]),
    .slice_clk     (slice_clk[1])
  );

  mpf_dest u_dest2 (
    .clk           (core_root),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .aligned       (aligned),
    .first_bx      (first_bx),
    .deadline      (deadline[2]),
    .lane_enable   (lane_enable),
    .request       (dest_request[2]),
    .grant         (dest_grant[2]),
    .lane_data     (dest_data[2]),
    .lane_rank     (dest_rank[2]),
    .finish        (dest_finish[2]),
    .finish_ok     (dest_finish_ok[2]),
    .stale         (dest_stale[2]),
    .open_bx       (open_bx[2]),
    .older_lower   (older_lower[2]),
    .older_upper   (older_upper[2]),
    .hold          (hold[2]),
    .closing       (closing[2]),
    .dst_ready     (dst_ready[2]),
    .dst_valid     (dst_valid[2]),
    .dst_data      (dst_data[2]),
    .dst_last      (dst_last[2]),
    .counter_select(counter_select),
    .counter_value (counter_value[2]),
    .slice_clk     (slice_clk[2])
  );

  mpf_dest u_dest3 (
    .clk           (core_root),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .aligned       (aligned),
    .first_bx      (first_bx),
    .deadline      (deadline[3]),
    .lane_enable   (lane_enable),
    .request       (dest_request[3]),
    .grant         (dest_grant[3]),
    .lane_data     (dest_data[3]),
    .lane_rank     (dest_rank[3]),
    .finish        (dest_finish[3]),
    .finish_ok     (dest_finish_ok[3]),
    .stale         (dest_stale[3]),
    .open_bx       (open_bx[3]),
    .older_lower   (older_lower[3]),
    .older_upper   (older_upper[3]),
    .hold          (hold[3]),
    .closing       (closing[3]),
    .dst_ready     (dst_ready[3]),
    .dst_valid     (dst_valid[3]),
    .dst_data      (dst_data[3]),
    .dst_last      (dst_last[3]),
    .counter_select(counter_select),
    .counter_value (counter_value[3]),
    .slice_clk     (slice_clk[3])
  );

  mpf_dest u_dest4 (
    .clk           (core_root),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .aligned       (aligned),
    .first_bx      (first_bx),
    .deadline      (deadline[4]),
    .lane_enable   (lane_enable),
    .request       (dest_request[4]),
    .grant         (dest_grant[4]),
    .lane_data     (dest_data[4]),
    .lane_rank     (dest_rank[4]),
    .finish        (dest_finish[4]),
    .finish_ok     (dest_finish_ok[4]),
    .stale         (dest_stale[4]),
    .open_bx       (open_bx[4]),
    .older_lower   (older_lower[4]),
    .older_upper   (older_upper[4]),
    .hold          (hold[4]),
    .closing       (closing[4]),
    .dst_ready     (dst_ready[4]),
    .dst_valid     (dst_valid[4]),
    .dst_data      (dst_data[4]),
    .dst_last      (dst_last[4]),
    .counter_select(counter_select),
    .counter_value (counter_value[4]),
    .slice_clk     (slice_clk[4])
  );

  mpf_dest u_dest5 (
    .clk           (core_root),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .aligned       (aligned),
    .first_bx      (first_bx),
    .deadline      (deadline[5]),
    .lane_enable   (lane_enable),
    .request       (dest_request[5]),
    .grant         (dest_grant[5]),
    .lane_data     (dest_data[5]),
    .lane_rank     (dest_rank[5]),
    .finish        (dest_finish[5]),
    .finish_ok     (dest_finish_ok[5]),
    .stale         (dest_stale[5]),
    .open_bx       (open_bx[5]),
    .older_lower   (older_lower[5]),
    .older_upper   (older_upper[5]),
    .hold          (hold[5]),
    .closing       (closing[5]),
    .dst_ready     (dst_ready[5]),
    .dst_valid     (dst_valid[5]),
    .dst_data      (dst_data[5]),
    .dst_last      (dst_last[5]),
    .counter_select(counter_select),
    .counter_value (counter_value[5]),
    .slice_clk     (slice_clk[5])
  );

endmodule
