module lane_copy_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        send,
  input  logic        in_marker,
  input  logic [3:0]  in_index,
  input  logic [11:0] in_tag,
  input  logic [5:0]  in_dest,
  input  logic [7:0]  in_rank,
  input  logic        in_overlap,
  input  logic [55:0] in_segment,
  output logic        out_free,
  output logic        copy_valid,
  input  logic        copy_ready,
  output logic        copy_end,
  output logic        copy_ok,
  output logic [11:0] copy_bx,
  output logic [5:0]  copy_dest,
  output logic [7:0]  copy_rank,
  output logic [63:0] copy_data
);

  logic        marker;
  logic [3:0]  index;
  logic [5:0]  dest;
  logic [7:0]  rank;
  logic        overlap;
  logic [55:0] segment;
  logic        narrow_clk;
  logic        wide_clk;

  assign out_free = ~copy_valid | copy_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= send | (copy_valid & ~copy_ready);
    end
  end

  olomao_clock_gate u_narrow_gate (
    .clk        (clk),
    .enable     (send | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (narrow_clk)
  );

  olomao_clock_gate u_wide_gate (
    .clk        (clk),
    .enable     (send & ~in_marker),
    .test_enable(scan_en),
    .gated_clk  (wide_clk)
  );

  always_ff @(posedge narrow_clk) begin
    marker <= rst_n & in_marker;
    index <= in_index;
    copy_bx <= in_tag;
  end

  always_ff @(posedge wide_clk) begin
    dest <= in_dest;
    rank <= in_rank;
    overlap <= in_overlap;
    segment <= in_segment;
  end

  // the wide registers keep the last copy while a marker passes, so its fields read zero here
  assign copy_end = marker;
  assign copy_ok = marker & index[0];
  assign copy_dest = marker ? 6'd0 : dest;
  assign copy_rank = marker ? 8'd0 : rank;
  assign copy_data = marker ? 64'd0 : {3'd0, index, overlap, segment};

endmodule
