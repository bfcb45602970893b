{
  "top": "baddeck_pg",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/baddeck_core.sv",
    "rtl/baddeck_pg.sv",
    "rtl/beat_checker.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/cmd_buffer.sv",
    "rtl/cmd_port.sv",
    "rtl/delay_line.sv",
    "rtl/fail_log.sv",
    "rtl/fail_log_fifo.sv",
    "rtl/gray_count_sync.sv",
    "rtl/host_ctrl.sv",
    "rtl/host_link.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/rob_register_file.sv",
    "rtl/rx_lane.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "vclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baddeck_pg_tb",
    "files": [
      "tb/baddeck_pg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers +seed=1",
      "+test=bursts +seed=2",
      "+test=bursts +seed=7",
      "+test=workload +seed=3",
      "+test=tags +seed=4",
      "+test=poll +seed=5",
      "+test=chip_reset +seed=6",
      "+test=port_reset +seed=8",
      "+test=lane_reset +seed=9",
      "+test=clocks +seed=10",
      "+test=read_programs +seed=11",
      "+test=burst_start +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/baddeck_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/baddeck_pg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_word_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
