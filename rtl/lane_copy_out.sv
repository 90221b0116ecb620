module lane_copy_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        send,
  input  logic        keep,
  input  logic        in_marker,
  input  logic [3:0]  in_index,
  input  logic [11:0] in_tag,
  input  logic [5:0]  in_dest,
  input  logic [7:0]  in_rank,
  input  logic        in_overlap,
  input  logic [55:0] in_segment,
  output logic        out_open,
  output logic        copy_valid,
  input  logic        copy_ready,
  output logic        copy_end,
  output logic        copy_ok,
  output logic [11:0] copy_bx,
  output logic [5:0]  copy_dest,
  output logic [7:0]  copy_rank,
  output logic [63:0] copy_data
);

  logic        wide_zero;
  logic        wide_load;
  logic [3:0]  index;
  logic        overlap;
  logic [55:0] segment;
  logic        narrow_clk;
  logic        wide_clk;

  assign out_open = ~copy_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= (send & keep) | (copy_valid & ~copy_ready);
    end
  end

  // An unowned segment loads the registers too, with copy_valid low, so that the table
  // compare reaches only copy_valid and not the clock gates.
  olomao_clock_gate u_narrow_gate (
    .clk        (clk),
    .enable     (send | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (narrow_clk)
  );

  always_ff @(posedge narrow_clk) begin
    copy_end <= rst_n & in_marker;
    copy_ok <= rst_n & in_marker & in_index[0];
    copy_bx <= in_tag;
  end

  // ports come straight from registers, so a marker loads zeros into the wide registers,
  // once after a copy, and later markers leave them alone
  assign wide_load = send & (~in_marker | ~wide_zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_zero <= 1'b0;
    end else if (send) begin
      wide_zero <= in_marker;
    end
  end

  olomao_clock_gate u_wide_gate (
    .clk        (clk),
    .enable     (wide_load),
    .test_enable(scan_en),
    .gated_clk  (wide_clk)
  );

  always_ff @(posedge wide_clk) begin
    copy_dest <= in_marker ? 6'd0 : in_dest;
    copy_rank <= in_marker ? 8'd0 : in_rank;
    index <= in_marker ? 4'd0 : in_index;
    overlap <= ~in_marker & in_overlap;
    segment <= in_marker ? 56'd0 : in_segment;
  end

  assign copy_data = {3'd0, index, overlap, segment};

endmodule
