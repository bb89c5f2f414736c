{
  "top": "lakina_rcd",
  "files": [
    "rtl/rcd_pkg.sv",
    "rtl/rcd_ra_pkg.sv",
    "rtl/lakina_rcd.sv",
    "rtl/rcd_clock_gate.sv",
    "rtl/rcd_clock_mux.sv",
    "rtl/rcd_ev_queue.sv",
    "rtl/rcd_events.sv",
    "rtl/rcd_fifo_read.sv",
    "rtl/rcd_fifo_write.sv",
    "rtl/rcd_input.sv",
    "rtl/rcd_occ.sv",
    "rtl/rcd_occ_mux.sv",
    "rtl/rcd_out_fifo.sv",
    "rtl/rcd_realign.sv",
    "rtl/rcd_reg_file.sv",
    "rtl/rcd_reg_port.sv",
    "rtl/rcd_regs.sv",
    "rtl/rcd_rst_sync.sv",
    "rtl/rcd_select.sv",
    "rtl/rcd_sram_128x64.sv",
    "rtl/rcd_sram_256x34.sv",
    "rtl/rcd_sram_32x46.sv",
    "rtl/rcd_sram_64x28.sv",
    "rtl/rcd_sync2.sv",
    "rtl/rcd_ta_detect.sv",
    "rtl/rcd_vd_acs.sv",
    "rtl/rcd_vd_bmu.sv",
    "rtl/rcd_vd_butterfly.sv",
    "rtl/rcd_vd_reversal.sv",
    "rtl/rcd_vd_survivor.sv",
    "rtl/rcd_vd_targets.sv",
    "rtl/rcd_vd_traceback.sv",
    "rtl/rcd_viterbi.sv"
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
      "tb/lakina_rcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/rcd_model.py",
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
