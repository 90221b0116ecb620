module mpf_sorter #(
  parameter int DEPTH = olomao_pkg::SORTER_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  insert_valid,
  input  logic [7:0]            insert_rank,
  input  logic [2:0]            insert_lane,
  input  logic [3:0]            insert_segment,
  input  logic [4:0]            insert_slot,
  input  logic                  clear,
  output logic [DEPTH-1:0]      list_valid,
  output logic [DEPTH-1:0][4:0] list_slot,
  output logic [DEPTH-1:0][2:0] list_lane,
  output logic                  displaced
);

  logic                   gated_clk;
  logic [14:0]            insert_key;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][14:0] entry_key;
  logic [DEPTH-1:0][4:0]  entry_slot;
  logic [DEPTH-1:0]       below;
  logic [DEPTH-1:0][14:0] next_key;

  // larger key is better: rank, then the lower lane, then the lower segment index
  assign insert_key = {insert_rank, 3'd7 - insert_lane, 4'd8 - insert_segment};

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
        end else begin
          list_valid[0] = entry_valid[0];
          next_key[0] = entry_key[0];
          list_slot[0] = entry_slot[0];
        end
      end
    end else begin : body
      always_comb begin
        if (insert_valid & below[i - 1]) begin
          list_valid[i] = entry_valid[i - 1];
          next_key[i] = entry_key[i - 1];
          list_slot[i] = entry_slot[i - 1];
        end else if (insert_valid & below[i]) begin
          list_valid[i] = 1'b1;
          next_key[i] = insert_key;
          list_slot[i] = insert_slot;
        end else begin
          list_valid[i] = entry_valid[i];
          next_key[i] = entry_key[i];
          list_slot[i] = entry_slot[i];
        end
      end
    end
    assign list_lane[i] = ~next_key[i][6:4];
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

  // sorted order
  for (genvar i = 1; i < DEPTH; i++) begin : order
    assert property (@(posedge clk) disable iff (!rst_n) entry_valid[i] |-> entry_valid[i - 1] && entry_key[i - 1] > entry_key[i]);
  end

endmodule
