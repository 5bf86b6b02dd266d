{
  "top": "witney_dan",
  "files": [
    "build/eco100/src/rtl/witney_dan.sv",
    "build/eco100/src/rtl/witney_dan_cfg_core.sv",
    "build/eco100/src/rtl/witney_dan_cfg_front.sv",
    "build/eco100/src/rtl/witney_dan_channel_regs.sv",
    "build/eco100/src/rtl/witney_dan_clock_gate.sv",
    "build/eco100/src/rtl/witney_dan_decimator.sv",
    "build/eco100/src/rtl/witney_dan_demod.sv",
    "build/eco100/src/rtl/witney_dan_frame_ram.sv",
    "build/eco100/src/rtl/witney_dan_integrator.sv",
    "build/eco100/src/rtl/witney_dan_lane.sv",
    "build/eco100/src/rtl/witney_dan_output.sv",
    "build/eco100/src/rtl/witney_dan_phase.sv",
    "build/eco100/src/rtl/witney_dan_regs.sv",
    "build/eco100/src/rtl/witney_dan_reset_sync.sv",
    "build/eco100/src/rtl/witney_dan_stream.sv",
    "build/eco100/src/rtl/witney_dan_sync.sv",
    "build/eco100/src/rtl/witney_dan_synth.sv",
    "build/eco100/src/rtl/witney_dan_table.sv",
    "build/eco100/src/rtl/witney_dan_table_ram.sv",
    "build/eco100/src/rtl/witney_dan_timebase.sv",
    "build/eco100/src/rtl/witney_dan_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "witney_dan_tb",
    "files": [
      "build/eco100/src/tb/witney_dan_model.sv",
      "build/eco100/src/tb/witney_dan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=10",
      "+test=latency +seed=2 +period_ns=10",
      "+test=regs,start +seed=3 +period_ns=10",
      "+test=stream +seed=5 +period_ns=10",
      "+test=fullscale +seed=6 +period_ns=10",
      "+test=table +seed=7 +period_ns=10",
      "+test=reset_core +seed=8 +period_ns=10",
      "+test=reset_cfg +seed=9 +period_ns=10",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +period_ns=10",
      "+test=decim +seed=11 +period_ns=10",
      "+test=channel_writes +seed=12 +period_ns=10",
      "+test=clip_slots,clip_rules,clip_crossing,clip_crossing_shrinks +seed=13 +period_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco100/src/tb/witney_dan_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/witney_dan_100_func.sdc",
      "constraints/witney_dan_100_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
