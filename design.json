{
  "top": "olomao_mpf",
  "files": [
    "rtl/olomao_pkg.sv",
    "rtl/olomao_clock_gate.sv",
    "rtl/olomao_root_gate.sv",
    "rtl/olomao_clock_mux.sv",
    "rtl/olomao_sync.sv",
    "rtl/olomao_reset_sync.sv",
    "rtl/olomao_frame_ram.sv",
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
    "rtl/olomao_lane.sv",
    "rtl/mpf_arbiter.sv",
    "rtl/mpf_axi_slave.sv",
    "rtl/mpf_bx_timer.sv",
    "rtl/mpf_clock_reset.sv",
    "rtl/mpf_counter.sv",
    "rtl/mpf_dest.sv",
    "rtl/mpf_lane_port.sv",
    "rtl/mpf_sorter.sv",
    "rtl/olomao_mpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "rx4_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "rx5_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "rx6_clk",
      "period_ns": 2.49501,
      "target_ns": 2.49501
    },
    {
      "port": "rx7_clk",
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
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olomao_tb",
    "files": [
      "tb/olomao_tb_pkg.sv",
      "tb/olomao_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=hot_spot",
      "+test=crc_errors",
      "+test=lock_loss",
      "+test=backpressure",
      "+test=axi_tables",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+2",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olomao_model.py",
  "macros": [
    "fakeregfile_128x64",
    "olomao_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/top.tcl",
    "sdc": [
      "constraints/olomao_mpf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kept_copies_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}