{
  "top": "cfeb",
  "files": [
    "build/cfeb_eco/src/rtl/sync_2ff.sv",
    "build/cfeb_eco/src/rtl/reset_sync.sv",
    "build/cfeb_eco/src/rtl/clock_gate.sv",
    "build/cfeb_eco/src/rtl/scan_port.sv",
    "build/cfeb_eco/src/rtl/sram_256x32.sv",
    "build/cfeb_eco/src/rtl/sram_512x32.sv",
    "build/cfeb_eco/src/rtl/input_packer.sv",
    "build/cfeb_eco/src/rtl/read_slice.sv",
    "build/cfeb_eco/src/rtl/charge_history.sv",
    "build/cfeb_eco/src/rtl/copy_engine.sv",
    "build/cfeb_eco/src/rtl/queue_manager.sv",
    "build/cfeb_eco/src/rtl/capture_unit.sv",
    "build/cfeb_eco/src/rtl/strip_banks.sv",
    "build/cfeb_eco/src/rtl/hit_finder.sv",
    "build/cfeb_eco/src/rtl/pattern_finder.sv",
    "build/cfeb_eco/src/rtl/pretrigger.sv",
    "build/cfeb_eco/src/rtl/trigger_unit.sv",
    "build/cfeb_eco/src/rtl/readout_formatter.sv",
    "build/cfeb_eco/src/rtl/register_port.sv",
    "build/cfeb_eco/src/rtl/register_file.sv",
    "build/cfeb_eco/src/rtl/cfeb.sv"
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
      "build/cfeb_eco/src/model/cfeb_model.sv",
      "build/cfeb_eco/src/tb/cfeb_tb.sv",
      "build/cfeb_eco/src/tb/models/*.v"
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
      "+test=busy,drop_saturation",
      "+test=edge,edge_window",
      "+test=after_reset,reset_capture,reset_readout",
      "+test=backpressure",
      "+test=l1a,frame,slot_wrap,window_slots",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/cfeb_eco/src/model/cfeb_model.sv",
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
