{
  "top": "dre_record",
  "files": [
    "rtl/dre_pkg.sv",
    "rtl/dre_clock_gate.sv",
    "rtl/dre_ram_64x64.sv",
    "rtl/dre_ram_128x64.sv",
    "rtl/dre_record_input.sv",
    "rtl/dre_record_walker.sv",
    "rtl/dre_record_align.sv",
    "rtl/dre_record_context.sv",
    "rtl/dre_record_release.sv",
    "rtl/dre_record.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dre_tb",
    "files": [
      "rtl/dre_lane_fifo.sv",
      "rtl/dre_lane_parser.sv",
      "rtl/dre_lane_rotate.sv",
      "rtl/dre_lane_crc.sv",
      "rtl/dre_lane_copy.sv",
      "rtl/dre_lane_buffer.sv",
      "rtl/dre_lane_drain.sv",
      "rtl/dre_lane.sv",
      "rtl/dre_sync.sv",
      "rtl/dre_reset_sync.sv",
      "rtl/dre_top_clock_enable.sv",
      "rtl/dre_top_dispatcher.sv",
      "rtl/dre_top_drain_chain.sv",
      "rtl/dre_top_drain_control.sv",
      "rtl/dre_top_register_file.sv",
      "rtl/dre_top_register_port.sv",
      "rtl/dre_top.sv",
      "tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_record",
    "plusargs": [
      "+test=workload",
      "+test=inorder",
      "+test=errors",
      "+test=lengths",
      "+test=history",
      "+test=stalls",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=idle",
      "+test=smoke +seed=3"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dre_record_revb/config.mk",
    "sdc": [
      "constraints/revb/dre_record_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
