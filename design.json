{
  "top": "tacna_cie",
  "files": [
    "rtl/cie_pkg.sv",
    "rtl/cie_clock_gate.sv",
    "rtl/cie_sram_2p.sv",
    "rtl/cie_accumulator.sv",
    "rtl/cie_slot.sv",
    "rtl/cie_nco.sv",
    "rtl/cie_sincos.sv",
    "rtl/cie_rotator.sv",
    "rtl/cie_drain.sv",
    "rtl/cie_partition.sv",
    "rtl/cie_sync.sv",
    "rtl/cie_reset_sync.sv",
    "rtl/cie_regport_reg.sv",
    "rtl/cie_regport_core.sv",
    "rtl/cie_revision.sv",
    "rtl/cie_registers.sv",
    "rtl/cie_sram_1p.sv",
    "rtl/cie_channels.sv",
    "rtl/cie_navbits.sv",
    "rtl/cie_ingress.sv",
    "rtl/cie_sequencer.sv",
    "rtl/cie_readout.sv",
    "rtl/tacna_cie.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.69,
      "target_ns": 7.69
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tacna_cie_tb",
    "files": [
      "tb/tacna_cie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=contention",
      "+test=saturation",
      "+test=backpressure",
      "+test=registers",
      "+test=abort",
      "+test=finish",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cie_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cie_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tacna_cie/config.mk",
    "sdc": [
      "constraints/tacna_cie.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
