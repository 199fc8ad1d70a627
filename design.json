{
  "top": "prach_top",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/phasor_table.sv",
    "rtl/phasor_generator.sv",
    "rtl/branch_input_buffer.sv",
    "rtl/lane.sv",
    "rtl/branch_readout.sv",
    "rtl/prach_branch.sv",
    "rtl/apb_registers.sv",
    "rtl/clock_mux.sv",
    "rtl/branch_port_register.sv",
    "rtl/config_shadow.sv",
    "rtl/correlation_output.sv",
    "rtl/datapath_activity.sv",
    "rtl/downlink_feedthrough.sv",
    "rtl/hypothesis_accumulator.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/peak_detector.sv",
    "rtl/power_combiner.sv",
    "rtl/profile_input.sv",
    "rtl/record_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/status_counters.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_clock_generator.sv",
    "rtl/prach_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.84,
      "target_ns": 7.84
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_model_pkg.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fullscale +seed=1",
      "+test=edges +seed=1",
      "+test=replays +seed=1",
      "+test=resets_core +seed=1",
      "+test=resets_domains +seed=1",
      "+test=resets_sweep +seed=1",
      "+test=control +seed=1",
      "+test=capture +seed=1",
      "+test=bist +seed=1",
      "+test=records +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "prach_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prach_top/setup.tcl",
    "sdc": [
      "constraints/prach_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_repetition_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Based Crypto Processor for Elliptic Curve Point Multiplication (ECPM) Over GF(2^233), Section 6.3"
    ]
  }
}