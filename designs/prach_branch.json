{
  "top": "prach_branch",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/phasor_table.sv",
    "rtl/phasor_generator.sv",
    "rtl/branch_input_buffer.sv",
    "rtl/lane.sv",
    "rtl/branch_readout.sv",
    "rtl/prach_branch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.84,
      "target_ns": 7.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prach_tb",
    "files": [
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
      "rtl/prach_top.sv",
      "rtl/profile_input.sv",
      "rtl/record_fifo.sv",
      "rtl/reset_sync.sv",
      "rtl/status_counters.sv",
      "rtl/sync_2ff.sv",
      "rtl/test_clock_generator.sv",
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
    "instance": "dut.u_branch0",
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
      "+test=bist +seed=1 +fault=0,420,5,1:5,431,17,0:10,440,40,1:15,447,63,0",
      "+test=records +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prach_branch/setup.tcl",
    "sdc": [
      "constraints/prach_branch/func.sdc"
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