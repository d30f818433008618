{
  "top": "fmb",
  "files": [
    "rtl/bank_arbiter.sv",
    "rtl/bank_slice.sv",
    "rtl/clock_gate.sv",
    "rtl/descriptor_loader.sv",
    "rtl/descriptor_store.sv",
    "rtl/egress.sv",
    "rtl/event_counter.sv",
    "rtl/fabric.sv",
    "rtl/hub.sv",
    "rtl/ingress.sv",
    "rtl/lane_queue.sv",
    "rtl/link_receiver.sv",
    "rtl/link_transmitter.sv",
    "rtl/load_assembly.sv",
    "rtl/local_store.sv",
    "rtl/output_arbiter.sv",
    "rtl/ramp_queue.sv",
    "rtl/register_core_side.sv",
    "rtl/register_decode.sv",
    "rtl/register_front_end.sv",
    "rtl/reset_chain.sv",
    "rtl/reset_control.sv",
    "rtl/reset_notice.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/return_path.sv",
    "rtl/revision_tie.sv",
    "rtl/route_table.sv",
    "rtl/router.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/stream_engine.sv",
    "rtl/synchronizer.sv",
    "rtl/task_trigger.sv",
    "rtl/fmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmb_tb",
    "files": [
      "model/fmb_reference.sv",
      "tb/link_source.sv",
      "tb/link_sink.sv",
      "tb/core_port_driver.sv",
      "tb/register_host.sv",
      "tb/fmb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=streams",
      "+test=engines",
      "+test=tasks",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=links",
      "+test=banks",
      "+test=random",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fmb_reference.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fmb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
