{
  "top": "glen_spm",
  "files": [
    "rtl/glen_pkg.sv",
    "rtl/glen_ahb_core.sv",
    "rtl/glen_ahb_regs.sv",
    "rtl/glen_ahb_slave.sv",
    "rtl/glen_clock_gate.sv",
    "rtl/glen_column_merge.sv",
    "rtl/glen_dma_issue.sv",
    "rtl/glen_dma_retire.sv",
    "rtl/glen_hub.sv",
    "rtl/glen_owner_table.sv",
    "rtl/glen_port_regs.sv",
    "rtl/glen_replica.sv",
    "rtl/glen_reset_sync.sv",
    "rtl/glen_return_merge.sv",
    "rtl/glen_spine_stage.sv",
    "rtl/glen_spm.sv",
    "rtl/glen_sync.sv",
    "rtl/glen_tlb.sv",
    "rtl/glen_xlat.sv",
    "rtl/glen_xlat_arbiter.sv",
    "rtl/glen_xlat_mover.sv",
    "rtl/glen_xlat_queue.sv",
    "rtl/glen_xlat_read.sv",
    "rtl/glen_xlat_skid.sv",
    "rtl/glen_xlat_slots.sv",
    "rtl/glen_xlat_translate.sv",
    "rtl/glen_xlat_write.sv",
    "rtl/spm_bank.sv",
    "rtl/spm_bank_arbiter.sv",
    "rtl/spm_grant_copy.sv",
    "rtl/spm_group.sv",
    "rtl/spm_return_select.sv",
    "rtl/spm_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "glen_spm_tb",
    "files": [
      "tb/glen_spm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=ownership",
      "+test=dma",
      "+test=flush",
      "+test=deadlock",
      "+test=double_buffer",
      "+test=core_reset,reset_ready",
      "+test=ahb_reset",
      "+test=registers",
      "+test=crossing",
      "+test=dispatch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/glen_spm_model.py",
  "macros": [
    "fakeram_256x64",
    "spm_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/glen_spm/config.mk",
    "sdc": [
      "constraints/glen_spm/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerator-Rich CMPs: From Concept to Real Hardware"
    ]
  }
}
