{
  "top": "styrax_sync",
  "files": [
    "rtl/styrax_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/local_clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/fe_capture.sv",
    "rtl/stf_autocorr.sv",
    "rtl/stf_detect.sv",
    "rtl/history_ctrl.sv",
    "rtl/sync_fsm.sv",
    "rtl/cfo_autocorr.sv",
    "rtl/rotator.sv",
    "rtl/cfo_loop.sv",
    "rtl/xcorr_reference_rom.sv",
    "rtl/xcorr_reference.sv",
    "rtl/xcorr_lane.sv",
    "rtl/xcorr_array.sv",
    "rtl/xcorr_peak.sv",
    "rtl/ltf_average.sv",
    "rtl/dm_port.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/styrax_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "styrax_sync_tb",
    "files": [
      "tb/styrax_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=bw2_cfo",
      "+test=bw1_cfo",
      "+test=bw1_6db",
      "+test=straddle",
      "+test=aborts",
      "+test=tone_packet",
      "+test=selective",
      "+test=backpressure +seed=2",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/styrax_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "corr_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Two-Step Approach for Coarse Time Synchronization and Frequency Offset Estimation for IEEE 802.16d Systems"
    ]
  }
}