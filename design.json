{
  "top": "qm_top",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_march.sv",
    "rtl/qm_bank_ram.sv",
    "rtl/qm_slice_bist.sv",
    "rtl/qm_slice_egress.sv",
    "rtl/qm_slice_ingress.sv",
    "rtl/qm_slice_read.sv",
    "rtl/qm_slice_write.sv",
    "rtl/qm_slice.sv",
    "rtl/qm_sync.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_reg_cdc.sv",
    "rtl/qm_revision.sv",
    "rtl/qm_regs.sv",
    "rtl/qm_rf_128x64.sv",
    "rtl/qm_rf_64x64.sv",
    "rtl/qm_pointer_bank.sv",
    "rtl/qm_free_list.sv",
    "rtl/qm_queue_table.sv",
    "rtl/qm_scheduler.sv",
    "rtl/qm_repair.sv",
    "rtl/qm_list.sv",
    "rtl/qm_reserve.sv",
    "rtl/qm_write_arb.sv",
    "rtl/qm_ingress_ctrl.sv",
    "rtl/qm_egress_ctrl.sv",
    "rtl/qm_core.sv",
    "rtl/qm_slice_cmd.sv",
    "rtl/qm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qm_tb",
    "files": [
      "tb/qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=mainreset",
      "+test=regreset",
      "+test=bistreport",
      "+test=bistrules",
      "+test=repair +and=linkmerge",
      "+test=failure +and=latency",
      "+test=fullbuffer +and=allrows",
      "+test=lightload +and=fairness",
      "+test=collisions",
      "+test=sustained"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "qm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/qm_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
