{
  "top": "julgoldite_ddc",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_eb.sv",
    "rtl/mem_history.sv",
    "rtl/mem_coef.sv",
    "rtl/mem_fft.sv",
    "rtl/mem_context.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/lane_rx.sv",
    "rtl/eb.sv",
    "rtl/link_release.sv",
    "rtl/sample_path.sv",
    "rtl/link_registers.sv",
    "rtl/link.sv",
    "rtl/history.sv",
    "rtl/coef_store.sv",
    "rtl/bank_multiplier.sv",
    "rtl/bank_mac.sv",
    "rtl/fft_butterfly.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_bank.sv",
    "rtl/fft.sv",
    "rtl/bank_readout.sv",
    "rtl/bank_schedule.sv",
    "rtl/filter_bank.sv",
    "rtl/cordic.sv",
    "rtl/farrow.sv",
    "rtl/fe_agc.sv",
    "rtl/fe_loop.sv",
    "rtl/fe_engine.sv",
    "rtl/context_store.sv",
    "rtl/swap_registers.sv",
    "rtl/slot.sv",
    "rtl/stream_out.sv",
    "rtl/frontend.sv",
    "rtl/axil_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/regs.sv",
    "rtl/julgoldite_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "lane_clk_0",
      "period_ns": 39.0625,
      "target_ns": 39.0625
    },
    {
      "port": "lane_clk_1",
      "period_ns": 39.0625,
      "target_ns": 39.0625
    },
    {
      "port": "lane_clk_2",
      "period_ns": 39.0625,
      "target_ns": 39.0625
    },
    {
      "port": "lane_clk_3",
      "period_ns": 39.0625,
      "target_ns": 39.0625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "julgoldite_ddc_tb",
    "files": [
      "tb/jesd_transmitter.sv",
      "tb/jesd_lane.sv",
      "tb/axil_master.sv",
      "tb/stream_sink.sv",
      "tb/julgoldite_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=lane_reset",
      "+test=lane_stopped",
      "+test=registers",
      "+test=backpressure",
      "+test=lane_drift",
      "+test=lane_slow",
      "+test=test_mode",
      "+test=high_water"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carriers_per_antenna",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient synchronization for SDR on FPGA (dissertation)"
    ]
  }
}