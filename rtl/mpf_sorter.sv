module mpf_sorter #(
  parameter int DEPTH = olomao_pkg::SORTER_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  insert_valid,
  input  logic [14:0]           insert_key,
  input  logic [4:0]            insert_slot,
  input  logic                  clear,
  input  logic [7:0]            lane_removed,
  output logic [DEPTH-1:0]      list_valid,
  output logic [DEPTH-1:0][4:0] list_slot,
  output logic [DEPTH-1:0]      list_removed,
  output logic                  displaced
);

  logic                   gated_clk;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][14:0] entry_key;
  logic [DEPTH-1:0][4:0]  entry_slot;
  logic [DEPTH-1:0]       below;
  logic [DEPTH-1:0][14:0] next_key;
  logic                   insert_removed;
  logic [DEPTH-1:0]       entry_removed;

  // marks of removed lanes, looked up beside the compare so they shift with the entries;
  // key bits 6:4 hold 7 - lane
  assign insert_removed = lane_removed[~insert_key[6:4]];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_removed[i] = lane_removed[~entry_key[i][6:4]];
    end
  end

  // the new key goes above every entry it beats; valid entries are contiguous from 0
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      below[i] = !entry_valid[i] | (insert_key > entry_key[i]);
    end
  end

  // compare and shift
  for (genvar i = 0; i < DEPTH; i++) begin : shift
    if (i == 0) begin : head
      always_comb begin
        if (insert_valid & below[0]) begin
          list_valid[0] = 1'b1;
          next_key[0] = insert_key;
          list_slot[0] = insert_slot;
          list_removed[0] = insert_removed;
        end else begin
          list_valid[0] = entry_valid[0];
          next_key[0] = entry_key[0];
          list_slot[0] = entry_slot[0];
          list_removed[0] = entry_removed[0];
        end
      end
    end else begin : body
      always_comb begin
        if (insert_valid & below[i - 1]) begin
          list_valid[i] = entry_valid[i - 1];
          next_key[i] = entry_key[i - 1];
          list_slot[i] = entry_slot[i - 1];
          list_removed[i] = entry_removed[i - 1];
        end else if (insert_valid & below[i]) begin
          list_valid[i] = 1'b1;
          next_key[i] = insert_key;
          list_slot[i] = insert_slot;
          list_removed[i] = insert_removed;
        end else begin
          list_valid[i] = entry_valid[i];
          next_key[i] = entry_key[i];
          list_slot[i] = entry_slot[i];
          list_removed[i] = entry_removed[i];
        end
      end
    end
  end

  // a full sorter loses either the new copy or its last entry
  assign displaced = insert_valid & entry_valid[DEPTH - 1];

  olomao_clock_gate u_gate (
    .clk        (clk),
    .enable     (insert_valid | clear | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // the list leaves at a clear, so the sorter empties in the same cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n | clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= list_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    entry_key <= next_key;
    entry_slot <= list_slot;
  end

  // checks start once a reset has been seen, because the start state is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // sorted order
  for (genvar i = 1; i < DEPTH; i++) begin : order
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) entry_valid[i] |-> entry_valid[i - 1] && entry_key[i - 1] > entry_key[i]);
  end

endmodule
