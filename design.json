{
  "top": "voq",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/voq_sync.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_clock_mux.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_sram_256x32.sv",
    "rtl/voq_sram_512x32.sv",
    "rtl/voq_intake.sv",
    "rtl/voq_rr16.sv",
    "rtl/voq_egress.sv",
    "rtl/voq_sched.sv",
    "rtl/voq_llm.sv",
    "rtl/voq_meter.sv",
    "rtl/voq_csr_port.sv",
    "rtl/voq_csr_core.sv",
    "rtl/voq_csr.sv",
    "rtl/voq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_tb",
    "files": [
      "tb/voq_ref_pkg.sv",
      "tb/voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=lone",
      "+test=meet",
      "+test=choke",
      "+test=rate",
      "+test=unreachable",
      "+test=limit_share",
      "+test=errors",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/voq_ref_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/voq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Network Interface Architecture and Prototyping for Chip and Cluster Multiprocessors, section NI Queue Manager"
    ]
  }
}
