{
  "top": "skate_pb",
  "files": [
    "rtl/pb_pkg.sv",
    "rtl/pb_ahb.sv",
    "rtl/pb_clock_gate.sv",
    "rtl/pb_config_sync.sv",
    "build/eco1/rtl/pb_counters.sv",
    "rtl/pb_desc.sv",
    "rtl/pb_distributor.sv",
    "rtl/pb_freemap.sv",
    "rtl/pb_gather_port.sv",
    "rtl/pb_header_port.sv",
    "rtl/pb_ingress.sv",
    "rtl/pb_macro_arbiter.sv",
    "rtl/pb_pipe.sv",
    "rtl/pb_prefix_or.sv",
    "rtl/pb_readout.sv",
    "rtl/pb_reset_sync.sv",
    "rtl/pb_return_fifo.sv",
    "rtl/pb_return_mux.sv",
    "rtl/pb_slice.sv",
    "rtl/pb_sram_256x128.sv",
    "rtl/pb_sram_256x32.sv",
    "rtl/pb_sync.sv",
    "rtl/pb_walker.sv",
    "rtl/pb_write_bus.sv",
    "rtl/pb_xbar.sv",
    "rtl/pb_xbar_arbiter.sv",
    "rtl/skate_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skate_pb_tb",
    "files": [
      "build/eco1/tb/pb_model.sv",
      "build/eco1/tb/pb_cluster_agent.sv",
      "build/eco1/tb/skate_pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=solo +seed=2",
      "+test=short +seed=3",
      "+test=single +seed=4",
      "+test=framing +seed=5",
      "+test=admission +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ahb +seed=9",
      "+test=reset_both +seed=10",
      "+test=directed +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/tb/pb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "pb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/skate_pb.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
