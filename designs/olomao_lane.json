{
  "top": "olomao_lane",
  "files": [
    "rtl/olomao_pkg.sv",
    "rtl/olomao_clock_gate.sv",
    "rtl/olomao_root_gate.sv",
    "rtl/olomao_clock_mux.sv",
    "rtl/olomao_sync.sv",
    "rtl/olomao_reset_sync.sv",
    "rtl/lane_assign.sv",
    "rtl/lane_cfg.sv",
    "rtl/lane_copy_out.sv",
    "rtl/lane_counters.sv",
    "rtl/lane_crc16.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_owner_table.sv",
    "rtl/lane_reset.sv",
    "rtl/lane_rx_align.sv",
    "rtl/lane_rx_check.sv",
    "rtl/lane_seg_decode.sv",
    "rtl/olomao_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "rx_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olomao_tb",
    "files": [
      "rtl/olomao_frame_ram.sv",
      "rtl/mpf_arbiter.sv",
      "rtl/mpf_axi_slave.sv",
      "rtl/mpf_bx_timer.sv",
      "rtl/mpf_clock_reset.sv",
      "rtl/mpf_counter.sv",
      "rtl/mpf_dest.sv",
      "rtl/mpf_lane_port.sv",
      "rtl/mpf_sorter.sv",
      "rtl/olomao_mpf.sv",
      "tb/olomao_tb_pkg.sv",
      "tb/olomao_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=axi_tables",
      "+test=lock_loss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olomao_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/lane.tcl",
    "sdc": [
      "constraints/olomao_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}