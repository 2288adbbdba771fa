{
  "top": "ldpc_cluster",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/rf_1r1w.sv",
    "rtl/common/sram_sp.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sync_2ff_clr.sv",
    "rtl/test/bist_ctrl.sv",
    "rtl/test/core_bist.sv",
    "rtl/test/march_engine.sv",
    "rtl/test/tap.sv",
    "rtl/core/cm_mem.sv",
    "rtl/core/cn_lanes.sv",
    "rtl/core/hd_out.sv",
    "rtl/core/layer_seq.sv",
    "rtl/core/llr_mem.sv",
    "rtl/core/sched_mem.sv",
    "rtl/core/shifter.sv",
    "rtl/core/syndrome.sv",
    "rtl/core/vfifo.sv",
    "rtl/core/vn_update.sv",
    "rtl/core/ldpc_core.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/egress.sv",
    "rtl/top/ingress.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/sched_store.sv",
    "rtl/top/staging.sv",
    "rtl/top/ldpc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ldpc_cluster_tb",
    "files": [
      "tb/axis_monitor.sv",
      "tb/ldpc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sizes,schedules",
      "+test=slots",
      "+test=limits",
      "+test=ecc",
      "+test=errors,ingress_rate",
      "+test=stalls +seed=3",
      "+test=bist",
      "+test=clk_reset,reset_edges",
      "+test=tap_reset +seed=5",
      "+test=request_sweep",
      "+test=result_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "ldpc_core",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ldpc_cluster/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
