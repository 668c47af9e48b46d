{
  "top": "cfeb",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_port.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/input_packer.sv",
    "rtl/read_slice.sv",
    "rtl/charge_history.sv",
    "rtl/copy_engine.sv",
    "rtl/queue_manager.sv",
    "rtl/capture_unit.sv",
    "rtl/strip_banks.sv",
    "rtl/hit_finder.sv",
    "rtl/pattern_finder.sv",
    "rtl/pretrigger.sv",
    "rtl/trigger_unit.sv",
    "rtl/readout_formatter.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/cfeb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "cfeb_tb",
    "files": [
      "model/cfeb_model.sv",
      "tb/cfeb_tb.sv",
      "tb/models/*.v"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=peak,pedestal_space",
      "+test=pedestal,below_pedestal,pedestal_write",
      "+test=busy,queue_full,drop_saturation",
      "+test=edge,edge_window",
      "+test=after_reset,reset_capture,reset_readout",
      "+test=backpressure",
      "+test=l1a,frame,slot_wrap,window_slots",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfeb_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cfeb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
