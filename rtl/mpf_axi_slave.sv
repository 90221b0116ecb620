module mpf_axi_slave #(
  parameter logic [5:0] DEADLINE_RESET = 6'd24
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_enable,
  input  logic [15:0]                               s_axi_awaddr,
  input  logic                                      s_axi_awvalid,
  output logic                                      s_axi_awready,
  input  logic [31:0]                               s_axi_wdata,
  input  logic                                      s_axi_wvalid,
  output logic                                      s_axi_wready,
  output logic [1:0]                                s_axi_bresp,
  output logic                                      s_axi_bvalid,
  input  logic                                      s_axi_bready,
  input  logic [15:0]                               s_axi_araddr,
  input  logic                                      s_axi_arvalid,
  output logic                                      s_axi_arready,
  output logic [31:0]                               s_axi_rdata,
  output logic [1:0]                                s_axi_rresp,
  output logic                                      s_axi_rvalid,
  input  logic                                      s_axi_rready,
  output logic [olomao_pkg::LANES-1:0]              lane_enable,
  output logic [5:0]                                deadline_phase,
  input  logic                                      aligned,
  input  logic [11:0]                               bx_now,
  output logic [2:0]                                counter_select,
  input  logic [olomao_pkg::DESTINATIONS-1:0][31:0] counter_value,
  output logic [olomao_pkg::LANES-1:0]              lane_cfg_valid,
  output logic                                      lane_cfg_write,
  output logic [7:0]                                lane_cfg_addr,
  output logic [31:0]                               lane_cfg_wdata,
  input  logic [olomao_pkg::LANES-1:0][31:0]        lane_cfg_rdata,
  output logic                                      cfg_awake
);

  localparam int LANES = olomao_pkg::LANES;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_CONTROL,
    TARGET_DEADLINE,
    TARGET_STATUS,
    TARGET_COUNTER,
    TARGET_LANE
  } target_t;

  typedef struct packed {
    target_t     target;
    logic [2:0]  unit;
    logic [7:0]  word;
  } decoded_t;

  // word address to register, destination counter or lane register
  function automatic decoded_t decode(input logic [15:2] address);
    decode.unit = '0;
    decode.word = address[9:2];
    if (address == 14'd0) begin
      decode.target = TARGET_CONTROL;
    end else if (address == 14'd1) begin
      decode.target = TARGET_DEADLINE;
    end else if (address == 14'd2) begin
      decode.target = TARGET_STATUS;
    end else if ((address[15:8] == 8'h01) & (address[7:5] < 3'd6) & (address[4:2] < 3'd6)) begin
      decode.target = TARGET_COUNTER;
      decode.unit = address[7:5];
    end else if ((address[15:14] == 2'b00) & (address[13] != address[12])) begin
      decode.target = TARGET_LANE;
      decode.unit = {address[13], address[11:10]};
    end else begin
      decode.target = TARGET_NONE;
    end
  endfunction

  logic [3:0]     quiet;
  logic           open;
  logic           write_address_held;
  logic [15:2]    write_address;
  logic           write_data_held;
  logic [31:0]    write_data;
  logic           read_address_held;
  logic [15:2]    read_address;
  logic           write_pending;
  logic           write_go;
  logic           read_go;
  decoded_t       write_decoded;
  decoded_t       read_decoded;
  logic [1:0]     read_stage;
  target_t        read_target;
  logic [2:0]     read_unit;
  logic [31:0]    counter_word;
  logic           slave_clk;
  logic           write_address_taken;
  logic           write_data_taken;
  logic           read_address_taken;
  logic           response_taken;
  logic           read_data_taken;
  logic           read_moving;
  logic           lane_bus_busy;

  // nothing is taken for eight cycles after the cfg reset, while the lanes' synchronizers release
  always_ff @(posedge slave_clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (!quiet[3]) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign open = rst_n & quiet[3];

  // address and data capture, one write and one read in flight
  assign s_axi_awready = open & !write_address_held;
  assign s_axi_wready = open & !write_data_held;
  assign s_axi_arready = open & !read_address_held;
  assign write_address_taken = s_axi_awvalid & s_axi_awready;
  assign write_data_taken = s_axi_wvalid & s_axi_wready;
  assign read_address_taken = s_axi_arvalid & s_axi_arready;
  assign response_taken = s_axi_bvalid & s_axi_bready;
  assign read_data_taken = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge slave_clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      write_address_held <= (write_address_held | write_address_taken) & !response_taken;
      write_data_held <= (write_data_held | write_data_taken) & !response_taken;
      read_address_held <= (read_address_held | read_address_taken) & !read_data_taken;
    end
  end

  always_ff @(posedge slave_clk) begin
    if (write_address_taken) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (write_data_taken) begin
      write_data <= s_axi_wdata;
    end
    if (read_address_taken) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  // a held part of a write keeps a read waiting, so a write and read of one address complete in that order
  assign write_pending = (write_address_held | write_data_held) & !s_axi_bvalid;
  assign write_go = write_address_held & write_data_held & !s_axi_bvalid & (read_stage == 2'd0);
  assign read_go = read_address_held & !s_axi_rvalid & (read_stage == 2'd0) & !write_pending;
  assign write_decoded = decode(write_address);
  assign read_decoded = decode(read_address);

  // local registers
  always_ff @(posedge slave_clk) begin
    if (!rst_n) begin
      lane_enable <= '1;
      deadline_phase <= DEADLINE_RESET;
    end else if (write_go & (write_decoded.target == TARGET_CONTROL)) begin
      lane_enable <= write_data[LANES-1:0];
    end else if (write_go & (write_decoded.target == TARGET_DEADLINE)) begin
      deadline_phase <= write_data[5:0];
    end
  end

  // lane configuration bus, one transfer a cycle
  always_ff @(posedge slave_clk) begin
    if (!rst_n) begin
      lane_cfg_valid <= '0;
    end else if (write_go & (write_decoded.target == TARGET_LANE)) begin
      lane_cfg_valid <= LANES'(1) << write_decoded.unit;
    end else if (read_go & (read_decoded.target == TARGET_LANE)) begin
      lane_cfg_valid <= LANES'(1) << read_decoded.unit;
    end else begin
      lane_cfg_valid <= '0;
    end
  end

  always_ff @(posedge slave_clk) begin
    if (write_go) begin
      lane_cfg_write <= 1'b1;
      lane_cfg_addr <= write_decoded.word;
      lane_cfg_wdata <= write_data;
    end else if (read_go) begin
      lane_cfg_write <= 1'b0;
      lane_cfg_addr <= read_decoded.word;
    end
  end

  // write response
  assign s_axi_bresp = 2'b00;

  always_ff @(posedge slave_clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_go) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read: the lane returns its data in the cycle after its bus transfer, so every read takes two cycles
  always_ff @(posedge slave_clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read_go};
    end
  end

  always_ff @(posedge slave_clk) begin
    if (read_go) begin
      read_target <= read_decoded.target;
      read_unit <= read_decoded.unit;
      counter_select <= read_address[4:2];
    end
  end

  assign s_axi_rresp = 2'b00;

  always_comb begin
    counter_word = '0;
    for (int d = 0; d < olomao_pkg::DESTINATIONS; d++) begin
      if (read_unit == 3'(d)) begin
        counter_word = counter_value[d];
      end
    end
  end

  always_ff @(posedge slave_clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_stage[1]) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge slave_clk) begin
    if (read_stage[1]) begin
      case (read_target)
        TARGET_CONTROL: s_axi_rdata <= 32'(lane_enable);
        TARGET_DEADLINE: s_axi_rdata <= 32'(deadline_phase);
        TARGET_STATUS: s_axi_rdata <= {4'd0, bx_now, 15'd0, aligned};
        TARGET_COUNTER: s_axi_rdata <= counter_word;
        TARGET_LANE: s_axi_rdata <= lane_cfg_rdata[read_unit];
        default: s_axi_rdata <= '0;
      endcase
    end
  end

  // root gate: the quiet count after reset, the handshakes, the lane bus transfer, whose valid clears
  // in the cycle after it, and the two read stages
  assign read_moving = |read_stage;
  assign lane_bus_busy = |lane_cfg_valid;
  assign cfg_awake = !open | write_address_taken | write_data_taken | read_address_taken | response_taken | read_data_taken | write_go | read_go | read_moving | lane_bus_busy;

  olomao_root_gate u_cfg_root_gate (
    .clk        (clk),
    .enable     (cfg_awake),
    .test_enable(test_enable),
    .gated_clk  (slave_clk)
  );

endmodule
