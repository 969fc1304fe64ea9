{
  "top": "ipp",
  "files": [
    "build/fast/src/rtl/ipp_sync2.sv",
    "build/fast/src/rtl/ipp_reset_sync.sv",
    "build/fast/src/rtl/ipp_clock_gate.sv",
    "build/fast/src/rtl/ipp_sram.sv",
    "build/fast/src/rtl/ipp_mul16.sv",
    "build/fast/src/rtl/ipp_frame.sv",
    "build/fast/src/rtl/ipp_cal_fifo.sv",
    "build/fast/src/rtl/ipp_correct.sv",
    "build/fast/src/rtl/ipp_lag.sv",
    "build/fast/src/rtl/ipp_window.sv",
    "build/fast/src/rtl/ipp_row_delay.sv",
    "build/fast/src/rtl/ipp_layer1.sv",
    "build/fast/src/rtl/ipp_layer2.sv",
    "build/fast/src/rtl/ipp_output.sv",
    "build/fast/src/rtl/ipp_revision.sv",
    "build/fast/src/rtl/ipp_regs.sv",
    "build/fast/src/rtl/ipp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "aclk",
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
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipp_tb",
    "files": [
      "build/fast/src/tb/ipp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=stalls",
      "+test=protocol",
      "+test=aborts",
      "+test=aborts +seed=2",
      "+test=frame_gap",
      "+test=weights",
      "+test=events +clipped",
      "+test=defects",
      "+test=axi",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/fast/src/model/ipp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ipp_fast.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mpix_s_at_100mhz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
