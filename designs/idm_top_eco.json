{
  "top": "idm_top",
  "files": [
    "build/eco/src/rtl/idm_pkg.sv",
    "build/eco/src/rtl/idm_sram_256x128.sv",
    "build/eco/src/rtl/idm_sram_64x256.sv",
    "build/eco/src/rtl/idm_clock_gate.sv",
    "build/eco/src/rtl/idm_sram_256x256.sv",
    "build/eco/src/rtl/idm_sync.sv",
    "build/eco/src/rtl/idm_load.sv",
    "build/eco/src/rtl/idm_stores.sv",
    "build/eco/src/rtl/idm_soft.sv",
    "build/eco/src/rtl/idm_corr.sv",
    "build/eco/src/rtl/idm_bm.sv",
    "build/eco/src/rtl/idm_trellis_fwd.sv",
    "build/eco/src/rtl/idm_trellis_bwd.sv",
    "build/eco/src/rtl/idm_decide.sv",
    "build/eco/src/rtl/idm_rotate.sv",
    "build/eco/src/rtl/idm_demap.sv",
    "build/eco/src/rtl/idm_llr_out.sv",
    "build/eco/src/rtl/idm_slice_ctrl.sv",
    "build/eco/src/rtl/idm_slice.sv",
    "build/eco/src/rtl/idm_sym_in.sv",
    "build/eco/src/rtl/idm_stage.sv",
    "build/eco/src/rtl/idm_sched.sv",
    "build/eco/src/rtl/idm_pri_split.sv",
    "build/eco/src/rtl/idm_llr_merge.sv",
    "build/eco/src/rtl/idm_apb_regs.sv",
    "build/eco/src/rtl/idm_reset_ctrl.sv",
    "build/eco/src/rtl/idm_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "idm_tb",
    "files": [
      "build/eco/src/model/idm_ref_pkg.sv",
      "build/eco/src/tb/idm_tb_pkg.sv",
      "build/eco/src/tb/idm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=turnaround",
      "+test=stall",
      "+test=mislabel",
      "+test=symsof",
      "+test=corerst",
      "+test=apbrst",
      "+test=rstrand",
      "+test=rstsweep",
      "+test=cfgchange",
      "+test=flush",
      "+test=prisof"
    ]
  },
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256",
    "idm_slice"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/idm_top/flow.sdc"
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
  "model": "build/eco/src/model/idm_ref_pkg.sv"
}
