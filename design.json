{
  "top": "nvc",
  "files": [
    "rtl/nvc_pkg.sv",
    "rtl/nvc_tables_pkg.sv",
    "rtl/nvc_sync.sv",
    "rtl/nvc_clock_gate.sv",
    "rtl/nvc_sram_256x128.sv",
    "rtl/nvc_sram_256x64.sv",
    "rtl/nvc_sram_256x32.sv",
    "rtl/nvc_rf_64x64.sv",
    "rtl/nvc_regs.sv",
    "rtl/nvc_wload.sv",
    "rtl/nvc_front.sv",
    "rtl/nvc_bank_group.sv",
    "rtl/nvc_xbar.sv",
    "rtl/nvc_operand.sv",
    "rtl/nvc_embed_reg.sv",
    "rtl/nvc_mac_lane.sv",
    "rtl/nvc_mac_port.sv",
    "rtl/nvc_activation.sv",
    "rtl/nvc_gate.sv",
    "rtl/nvc_sampler.sv",
    "rtl/nvc_seq.sv",
    "rtl/nvc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nvc_tb",
    "files": [
      "tb/nvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=12",
      "+test=regs_during_run +seed=3",
      "+test=load_overlap +seed=4",
      "+test=idle_access +seed=5",
      "+test=reset_load +seed=6",
      "+test=reset_traffic +seed=1",
      "+test=reset_traffic +seed=7",
      "+test=stopped +seed=8",
      "+test=feat_late +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nvc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nvc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
