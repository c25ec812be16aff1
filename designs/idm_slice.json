{
  "top": "idm_slice",
  "files": [
    "rtl/idm_pkg.sv",
    "rtl/idm_sram_256x128.sv",
    "rtl/idm_sram_64x256.sv",
    "rtl/idm_clock_gate.sv",
    "rtl/idm_load.sv",
    "rtl/idm_stores.sv",
    "rtl/idm_soft.sv",
    "rtl/idm_corr.sv",
    "rtl/idm_bm.sv",
    "rtl/idm_trellis_fwd.sv",
    "rtl/idm_trellis_bwd.sv",
    "rtl/idm_decide.sv",
    "rtl/idm_rotate.sv",
    "rtl/idm_demap.sv",
    "rtl/idm_llr_out.sv",
    "rtl/idm_slice_ctrl.sv",
    "rtl/idm_slice.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "idm_tb",
    "files": [
      "rtl/idm_sram_256x256.sv",
      "rtl/idm_sync.sv",
      "rtl/idm_sym_in.sv",
      "rtl/idm_stage.sv",
      "rtl/idm_sched.sv",
      "rtl/idm_pri_split.sv",
      "rtl/idm_llr_merge.sv",
      "rtl/idm_apb_regs.sv",
      "rtl/idm_reset_ctrl.sv",
      "rtl/idm_top.sv",
      "model/idm_ref_pkg.sv",
      "tb/idm_tb_pkg.sv",
      "tb/idm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/idm_slice/flow.sdc"
    ]
  },
  "inc": [],
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "spec": "doc/spec.rst",
  "model": "model/idm_ref_pkg.sv"
}
