{
  "top": "dorado_exc",
  "files": [
    "rtl/dorado_tables_pkg.sv",
    "rtl/cell_clock_buffer.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_sync.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/chan_bank_set.sv",
    "rtl/chan_cell_fifo.sv",
    "rtl/chan_control.sv",
    "rtl/chan_ifft.sv",
    "rtl/chan_interleaver.sv",
    "rtl/chan_mapper.sv",
    "rtl/chan_mbist_collar.sv",
    "rtl/chan_pilot_prbs.sv",
    "rtl/chan_playout.sv",
    "rtl/chan_product_sum.sv",
    "rtl/chan_resampler.sv",
    "rtl/chan_tps.sv",
    "rtl/dorado_chan.sv",
    "rtl/exc_axil_regs.sv",
    "rtl/exc_clocks.sv",
    "rtl/exc_mbist.sv",
    "rtl/exc_sched.sv",
    "rtl/exc_synth_fb.sv",
    "rtl/exc_tap.sv",
    "rtl/dorado_exc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dorado_tb",
    "files": [
      "tb/tb_axil_master.sv",
      "tb/tb_cell_source.sv",
      "tb/tb_jtag_master.sv",
      "tb/tb_sample_check.sv",
      "tb/dorado_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mixed",
      "+test=interleave",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=backpressure",
      "+test=misalign",
      "+test=axil",
      "+test=tap",
      "+test=cfg_change",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dorado_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "dorado_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dorado_exc/config.mk",
    "sdc": [
      "constraints/dorado_exc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}