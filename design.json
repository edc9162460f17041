{
  "top": "masonry_snb",
  "files": [
    "rtl/snb_pkg.sv",
    "rtl/masonry_snb.sv",
    "rtl/snb_apb_core.sv",
    "rtl/snb_apb_regs.sv",
    "rtl/snb_axi_slave.sv",
    "rtl/snb_clock_gate.sv",
    "rtl/snb_cpl_agg.sv",
    "rtl/snb_doorbell.sv",
    "rtl/snb_fis_rx.sv",
    "rtl/snb_fis_tx.sv",
    "rtl/snb_input_buffer.sv",
    "rtl/snb_link_fifo.sv",
    "rtl/snb_output_buffer.sv",
    "rtl/snb_prp_builder.sv",
    "rtl/snb_reset_sync.sv",
    "rtl/snb_sched.sv",
    "rtl/snb_sqe_builder.sv",
    "rtl/snb_sram_cq.sv",
    "rtl/snb_sram_ctx.sv",
    "rtl/snb_sram_prp.sv",
    "rtl/snb_sram_sq.sv",
    "rtl/snb_sram_stage.sv",
    "rtl/snb_stage_bank.sv",
    "rtl/snb_sync.sv",
    "rtl/snb_tag_ctx.sv",
    "rtl/snb_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_link",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snb_tb",
    "files": [
      "tb/snb_ref_model.sv",
      "tb/snb_host.sv",
      "tb/snb_drive.sv",
      "tb/snb_apb_master.sv",
      "tb/snb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=features",
      "+test=long",
      "+test=errors_link",
      "+test=errors_drive",
      "+test=mailbox",
      "+test=completions",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_apb",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/snb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
