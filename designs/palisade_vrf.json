{
  "top": "palisade_vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_sram.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_compress_grant.sv",
    "rtl/vrf_compress_gather.sv",
    "rtl/vrf_compress_half.sv",
    "rtl/vrf_compress_lanes.sv",
    "rtl/vrf_compress.sv",
    "rtl/vrf_bank_queue.sv",
    "rtl/vrf_bank_sequencer.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_bank_group.sv",
    "rtl/vrf_axi_registers.sv",
    "rtl/vrf_command_queue.sv",
    "rtl/vrf_event_counters.sv",
    "rtl/vrf_ingress.sv",
    "rtl/vrf_read_port.sv",
    "rtl/palisade_vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "palisade_vrf_tb",
    "files": [
      "model/vrf_model_pkg.sv",
      "tb/palisade_vrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "spec": "doc/interface.rst",
  "model": "model/vrf_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "vrf_bank_group",
    "vrf_compress"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/palisade_vrf.tcl",
    "sdc": [
      "flow/constraints/palisade_vrf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_compress_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Universal FFT Core Generator (thesis), chapter 2, definition of the stride permutation"
    ]
  }
}
