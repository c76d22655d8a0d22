{
  "top": "galium_acq",
  "files": [
    "build/galium_acq_eco4/src/rtl/acq_pkg.sv",
    "build/galium_acq_eco4/src/rtl/acq_clock_gate.sv",
    "build/galium_acq_eco4/src/rtl/acq_sync.sv",
    "build/galium_acq_eco4/src/rtl/acq_reset_sync.sv",
    "build/galium_acq_eco4/src/rtl/acq_ram_2p_256x32.sv",
    "build/galium_acq_eco4/src/rtl/acq_ram_1p_256x32.sv",
    "build/galium_acq_eco4/src/rtl/acq_ram_1p_256x64.sv",
    "build/galium_acq_eco4/src/rtl/acq_trig_table.sv",
    "build/galium_acq_eco4/src/rtl/acq_nco.sv",
    "build/galium_acq_eco4/src/rtl/acq_correlator.sv",
    "build/galium_acq_eco4/src/rtl/acq_dft.sv",
    "build/galium_acq_eco4/src/rtl/acq_bin_lane.sv",
    "build/galium_acq_eco4/src/rtl/acq_peak.sv",
    "build/galium_acq_eco4/src/rtl/acq_multiplier.sv",
    "build/galium_acq_eco4/src/rtl/acq_divider.sv",
    "build/galium_acq_eco4/src/rtl/acq_predictor.sv",
    "build/galium_acq_eco4/src/rtl/acq_capture.sv",
    "build/galium_acq_eco4/src/rtl/acq_registers.sv",
    "build/galium_acq_eco4/src/rtl/acq_ring.sv",
    "build/galium_acq_eco4/src/rtl/acq_control.sv",
    "build/galium_acq_eco4/src/rtl/acq_mbist.sv",
    "build/galium_acq_eco4/src/rtl/galium_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "galium_acq_tb",
    "files": [
      "build/galium_acq_eco4/src/model/acq_model_pkg.sv",
      "build/galium_acq_eco4/src/tb/acq_fault_pkg.sv",
      "build/galium_acq_eco4/src/tb/galium_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fades +seed=2",
      "+test=replay +seed=3",
      "+test=energy +seed=4",
      "+test=ring +seed=5",
      "+test=resets +seed=6",
      "+test=records +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=mbist +seed=10",
      "+test=resets +seed=11",
      "+test=late_window +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/galium_acq_eco4/src/model/acq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/galium_acq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
