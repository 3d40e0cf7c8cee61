{
  "top": "iller_pifo",
  "files": [
    "rtl/slice/slice_pkg.sv",
    "rtl/common/check_arm.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/test/jtag_tap.sv",
    "rtl/test/mbist_ctrl.sv",
    "rtl/test/slice_bist.sv",
    "rtl/slice/bucket_ctrl.sv",
    "rtl/slice/bucket_ram.sv",
    "rtl/slice/deq_out.sv",
    "rtl/slice/drop_out.sv",
    "rtl/slice/pifo_slice.sv",
    "rtl/slice/slice_in.sv",
    "rtl/slice/window.sv",
    "rtl/top/cfg_decode.sv",
    "rtl/top/deq_port.sv",
    "rtl/top/drop_merge.sv",
    "rtl/top/enq_port.sv",
    "rtl/top/flow_bank.sv",
    "rtl/top/flow_init.sv",
    "rtl/top/flow_xbar.sv",
    "rtl/top/iller_pifo.sv",
    "rtl/top/slice_xbar.sv",
    "rtl/top/tag_lane.sv"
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
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/interface.rst",
  "model": "model/iller_pifo_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "pifo_slice"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput_gpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iller_pifo_tb",
    "files": [
      "model/iller_pifo_model_pkg.sv",
      "tb/iller_pifo_tb_pkg.sv",
      "tb/iller_pifo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random_drops +seed=2",
      "+test=review",
      "+test=flow_write",
      "+test=overload",
      "+test=idle_flow",
      "+test=window",
      "+test=config",
      "+test=resets",
      "+test=trst_crossing",
      "+test=mbist"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/iller_pifo_1ghz/setup.tcl",
    "sdc": [
      "constraints/iller_pifo_1ghz/func.sdc"
    ]
  }
}
