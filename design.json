{
  "top": "amf",
  "files": [
    "rtl/amf_pkg.sv",
    "rtl/amf.sv",
    "rtl/amf_arbiter.sv",
    "rtl/amf_axi_port.sv",
    "rtl/amf_clock_gate.sv",
    "rtl/amf_decimator.sv",
    "rtl/amf_drain.sv",
    "rtl/amf_fifo_ctrl.sv",
    "rtl/amf_lane_writer.sv",
    "rtl/amf_read_request.sv",
    "rtl/amf_read_return.sv",
    "rtl/amf_regs.sv",
    "rtl/amf_reset_sync.sv",
    "rtl/amf_ring_node.sv",
    "rtl/amf_ring_slot.sv",
    "rtl/amf_seg_reader.sv",
    "rtl/amf_seg_table.sv",
    "rtl/amf_sram.sv",
    "rtl/amf_stream_out.sv",
    "rtl/amf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amf_tb",
    "files": [
      "tb/amf_model.sv",
      "tb/amf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=ring_reset",
      "+test=masks",
      "+test=decimator",
      "+test=overflow",
      "+test=overwrite",
      "+test=windows",
      "+test=skew",
      "+test=flush",
      "+test=wready",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/amf_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
