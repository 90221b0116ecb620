`timescale 1ns/1ps

module four_state_tb;

  // clocks
  logic core_clk = 1'b0;
  logic rx0_clk = 1'b0;
  logic rx1_clk = 1'b0;
  logic rx2_clk = 1'b0;
  logic rx3_clk = 1'b0;
  logic rx4_clk = 1'b0;
  logic rx5_clk = 1'b0;
  logic rx6_clk = 1'b0;
  logic rx7_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.470588 core_clk = ~core_clk;
  always #1.247505 rx0_clk = ~rx0_clk;
  always #1.247505 rx1_clk = ~rx1_clk;
  always #1.247505 rx2_clk = ~rx2_clk;
  always #1.247505 rx3_clk = ~rx3_clk;
  always #1.247505 rx4_clk = ~rx4_clk;
  always #1.247505 rx5_clk = ~rx5_clk;
  always #1.247505 rx6_clk = ~rx6_clk;
  always #1.247505 rx7_clk = ~rx7_clk;

  // resets and functional-mode test pins
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx0_rst_n = 1'b0;
  logic rx1_rst_n = 1'b0;
  logic rx2_rst_n = 1'b0;
  logic rx3_rst_n = 1'b0;
  logic rx4_rst_n = 1'b0;
  logic rx5_rst_n = 1'b0;
  logic rx6_rst_n = 1'b0;
  logic rx7_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [37:0] scan_in = '0;
  logic [37:0] scan_out;
  logic cfg_clk_out;

  // idle inputs
  logic bx_strobe = 1'b0;
  logic [63:0] rx0_data = '0;
  logic [63:0] rx1_data = '0;
  logic [63:0] rx2_data = '0;
  logic [63:0] rx3_data = '0;
  logic [63:0] rx4_data = '0;
  logic [63:0] rx5_data = '0;
  logic [63:0] rx6_data = '0;
  logic [63:0] rx7_data = '0;
  logic dst0_ready = 1'b1;
  logic dst1_ready = 1'b1;
  logic dst2_ready = 1'b1;
  logic dst3_ready = 1'b1;
  logic dst4_ready = 1'b1;
  logic dst5_ready = 1'b1;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;

  // outputs
  logic dst0_valid;
  logic dst1_valid;
  logic dst2_valid;
  logic dst3_valid;
  logic dst4_valid;
  logic dst5_valid;
  logic dst0_last;
  logic dst1_last;
  logic dst2_last;
  logic dst3_last;
  logic dst4_last;
  logic dst5_last;
  logic [63:0] dst0_data;
  logic [63:0] dst1_data;
  logic [63:0] dst2_data;
  logic [63:0] dst3_data;
  logic [63:0] dst4_data;
  logic [63:0] dst5_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  olomao_mpf dut (.*);

  // control outputs of the top and the copy handshake of each lane
  wire [5:0] destination_valid = {dst5_valid, dst4_valid, dst3_valid, dst2_valid, dst1_valid, dst0_valid};
  wire [5:0] destination_last = {dst5_last, dst4_last, dst3_last, dst2_last, dst1_last, dst0_last};
  wire [4:0] axi_control = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  wire [7:0] copy_valid = {dut.u_lane7.copy_valid, dut.u_lane6.copy_valid, dut.u_lane5.copy_valid, dut.u_lane4.copy_valid,
                           dut.u_lane3.copy_valid, dut.u_lane2.copy_valid, dut.u_lane1.copy_valid, dut.u_lane0.copy_valid};
  wire [7:0] copy_ready = {dut.u_lane7.copy_ready, dut.u_lane6.copy_ready, dut.u_lane5.copy_ready, dut.u_lane4.copy_ready,
                           dut.u_lane3.copy_ready, dut.u_lane2.copy_ready, dut.u_lane1.copy_ready, dut.u_lane0.copy_ready};

  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  function automatic void check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("unknown t=%0.3f ns: %s = %b", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check("dst*_valid", 8'(destination_valid));
      check("dst*_last", 8'(destination_last));
      check("s_axi ready and valid", 8'(axi_control));
      check("cfg_clk_out", 8'(cfg_clk_out));
      check("u_lane*.copy_valid", copy_valid);
      check("u_lane*.copy_ready", copy_ready);
    end
  end

  // every reset held for 64 core cycles, longer than each domain's minimum, then released together
  initial begin
    repeat (48) @(posedge core_clk);
    checking = 1'b1;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    {rx7_rst_n, rx6_rst_n, rx5_rst_n, rx4_rst_n, rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n} = '1;
    repeat (200) @(posedge core_clk);
    if (unknown > 0) begin
      $error("%0d unknown control outputs in %0d samples after reset", unknown, samples);
    end else begin
      $display("FOUR STATE PASS: control outputs known in %0d samples after reset", samples);
    end
    $finish;
  end

endmodule
