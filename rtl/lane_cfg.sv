module lane_cfg #(
  parameter int TABLE_DEPTH = 32
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_rdata,
  output logic             table_write,
  input  logic [25:0]      table_entry,
  input  logic [5:0][31:0] counter_values,
  input  logic             rx_locked,
  input  logic             rx_aligned,
  input  logic [11:0]      marker_tag
);

  localparam logic [7:0] STATUS_ADDRESS = 8'h40;
  localparam logic [7:0] COUNTER_ADDRESS = 8'h41;
  localparam logic [7:0] DEPTH_ADDRESS = 8'h47;

  logic [1:0]  status_synced;
  logic        read;
  logic [31:0] read_data;
  logic        read_clk;

  assign table_write = cfg_valid & cfg_write;

  // status from the rx side
  olomao_sync #(.WIDTH(2)) u_status_sync (
    .clk     (cfg_clk),
    .async_in({rx_aligned, rx_locked}),
    .sync_out(status_synced)
  );

  // read data, an and-or of the decoded sources
  always_comb begin
    read_data = {6'd0, table_entry};
    read_data = read_data | ({18'd0, marker_tag, status_synced} & {32{cfg_addr == STATUS_ADDRESS}});
    for (int k = 0; k < 6; k++) begin
      read_data = read_data | (counter_values[k] & {32{cfg_addr == COUNTER_ADDRESS + 8'(k)}});
    end
    read_data = read_data | (32'(TABLE_DEPTH) & {32{cfg_addr == DEPTH_ADDRESS}});
  end

  assign read = cfg_valid & ~cfg_write;

  olomao_clock_gate u_read_gate (
    .clk        (cfg_clk),
    .enable     (read | ~cfg_rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= cfg_rst_n ? read_data : 32'd0;
  end

endmodule
