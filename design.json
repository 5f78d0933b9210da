{
  "top": "trq_chip",
  "files": [
    "rtl/trq_pkg.sv",
    "rtl/trq_bcast.sv",
    "rtl/trq_chip.sv",
    "rtl/trq_clock_gate.sv",
    "rtl/trq_clock_mux.sv",
    "rtl/trq_core.sv",
    "rtl/trq_dequant.sv",
    "rtl/trq_flush.sv",
    "rtl/trq_lane.sv",
    "rtl/trq_lane_distortion.sv",
    "rtl/trq_lane_price.sv",
    "rtl/trq_lane_survivors.sv",
    "rtl/trq_matrix.sv",
    "rtl/trq_pack.sv",
    "rtl/trq_pack_queue.sv",
    "rtl/trq_pack_run.sv",
    "rtl/trq_pad_in.sv",
    "rtl/trq_pad_out.sv",
    "rtl/trq_regs.sv",
    "rtl/trq_requant.sv",
    "rtl/trq_reset.sv",
    "rtl/trq_reset_mux.sv",
    "rtl/trq_rx.sv",
    "rtl/trq_select.sv",
    "rtl/trq_select_winner.sv",
    "rtl/trq_spi.sv",
    "rtl/trq_sram_1p512x16.sv",
    "rtl/trq_sram_2p512x32.sv",
    "rtl/trq_sync.sv",
    "rtl/trq_tx.sv",
    "rtl/trq_vlc_length.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trq_chip_tb",
    "files": [
      "tb/trq_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +seed=1",
      "+case=basic +seed=1",
      "+case=spi +seed=1",
      "+case=resets +seed=1",
      "+case=backpressure +seed=1",
      "+case=overflow +seed=1",
      "+case=alternating +seed=1",
      "+case=burst +seed=1",
      "+case=short +seed=1",
      "+case=sparse +seed=1",
      "+case=merging +seed=1",
      "+case=test_mode +seed=1 +test_mode=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trq_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
