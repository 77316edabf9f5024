{
  "top": "vrf_compress",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_compress_grant.sv",
    "rtl/vrf_compress_gather.sv",
    "rtl/vrf_compress_half.sv",
    "rtl/vrf_compress_lanes.sv",
    "rtl/vrf_compress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "palisade_vrf_tb",
    "files": [
      "rtl/vrf_sram.sv",
      "rtl/vrf_sync.sv",
      "rtl/vrf_bank_queue.sv",
      "rtl/vrf_bank_sequencer.sv",
      "rtl/vrf_bank.sv",
      "rtl/vrf_bank_group.sv",
      "rtl/vrf_axi_registers.sv",
      "rtl/vrf_command_queue.sv",
      "rtl/vrf_event_counters.sv",
      "rtl/vrf_ingress.sv",
      "rtl/vrf_read_port.sv",
      "rtl/palisade_vrf.sv",
      "model/vrf_model_pkg.sv",
      "tb/palisade_vrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_compress",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_clk+write_reset",
      "+test=reset_axi",
      "+test=read_phases",
      "+test=back_to_back",
      "+test=sparse",
      "+test=done_backpressure",
      "+test=misuse+counters",
      "+test=source_reads+overlap+empty_writes",
      "+test=cases",
      "+test=credits+completion+priority"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vrf_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/vrf_compress.tcl",
    "sdc": [
      "flow/constraints/vrf_compress_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Universal FFT Core Generator (thesis), chapter 2, definition of the stride permutation"
    ]
  }
}
