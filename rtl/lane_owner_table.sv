module lane_owner_table #(
  parameter int TABLE_DEPTH = 32
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [25:0] write_data,
  output logic [25:0] cfg_entry,
  input  logic [5:0]  chamber,
  output logic [25:0] core_entry
);

  logic [TABLE_DEPTH-1:0][25:0] entries;
  logic [TABLE_DEPTH-1:0] entry_clk;
  logic [25:0] next_entry;

  // a cfg reset writes zero into every entry
  assign next_entry = cfg_rst_n ? write_data : 26'd0;

  for (genvar k = 0; k < TABLE_DEPTH; k++) begin : g_entry
    olomao_clock_gate u_gate (
      .clk        (cfg_clk),
      .enable     (~cfg_rst_n | (write_enable & (address == 8'(k)))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    logic [25:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= next_entry;
    end

    assign entries[k] = stored;
  end

  // and-or selects: an address beyond the table reads zero, an invalid entry
  always_comb begin
    cfg_entry = 26'd0;
    core_entry = 26'd0;
    for (int k = 0; k < TABLE_DEPTH; k++) begin
      cfg_entry = cfg_entry | (entries[k] & {26{address == 8'(k)}});
      core_entry = core_entry | (entries[k] & {26{chamber == 6'(k)}});
    end
  end

endmodule
