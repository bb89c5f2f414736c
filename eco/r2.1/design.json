{
  "top": "lakina_rcd",
  "files": [
    "build/r2.1/src/rtl/rcd_pkg.sv",
    "build/r2.1/src/rtl/rcd_ra_pkg.sv",
    "build/r2.1/src/rtl/lakina_rcd.sv",
    "build/r2.1/src/rtl/rcd_clock_gate.sv",
    "build/r2.1/src/rtl/rcd_clock_mux.sv",
    "build/r2.1/src/rtl/rcd_ev_queue.sv",
    "build/r2.1/src/rtl/rcd_events.sv",
    "build/r2.1/src/rtl/rcd_fifo_read.sv",
    "build/r2.1/src/rtl/rcd_fifo_write.sv",
    "build/r2.1/src/rtl/rcd_input.sv",
    "build/r2.1/src/rtl/rcd_occ.sv",
    "build/r2.1/src/rtl/rcd_occ_mux.sv",
    "build/r2.1/src/rtl/rcd_out_fifo.sv",
    "build/r2.1/src/rtl/rcd_realign.sv",
    "build/r2.1/src/rtl/rcd_reg_file.sv",
    "build/r2.1/src/rtl/rcd_reg_port.sv",
    "build/r2.1/src/rtl/rcd_regs.sv",
    "build/r2.1/src/rtl/rcd_rst_sync.sv",
    "build/r2.1/src/rtl/rcd_select.sv",
    "build/r2.1/src/rtl/rcd_sram_128x64.sv",
    "build/r2.1/src/rtl/rcd_sram_256x34.sv",
    "build/r2.1/src/rtl/rcd_sram_32x46.sv",
    "build/r2.1/src/rtl/rcd_sram_64x28.sv",
    "build/r2.1/src/rtl/rcd_sync2.sv",
    "build/r2.1/src/rtl/rcd_ta_detect.sv",
    "build/r2.1/src/rtl/rcd_vd_acs.sv",
    "build/r2.1/src/rtl/rcd_vd_bmu.sv",
    "build/r2.1/src/rtl/rcd_vd_butterfly.sv",
    "build/r2.1/src/rtl/rcd_vd_reversal.sv",
    "build/r2.1/src/rtl/rcd_vd_survivor.sv",
    "build/r2.1/src/rtl/rcd_vd_targets.sv",
    "build/r2.1/src/rtl/rcd_vd_traceback.sv",
    "build/r2.1/src/rtl/rcd_viterbi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rclk",
      "period_ns": 1.0526,
      "target_ns": 1.0526
    },
    {
      "port": "cclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "regclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "sclk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "regrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lakina_rcd_tb",
    "files": [
      "build/r2.1/src/tb/lakina_rcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r2.1/src/tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=early_sync",
      "+test=overflow",
      "+test=marks",
      "+test=delays",
      "+test=regs",
      "+test=reset_rclk",
      "+test=reset_cclk",
      "+test=reset_reg",
      "+test=reset_all +seed=7",
      "+test=reset_all +seed=23 +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r2.1/src/model/rcd_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
