{
  "top": "spm_group",
  "files": [
    "rtl/glen_pkg.sv",
    "rtl/spm_bank.sv",
    "rtl/spm_bank_arbiter.sv",
    "rtl/spm_grant_copy.sv",
    "rtl/spm_group.sv",
    "rtl/spm_return_select.sv",
    "rtl/spm_sram.sv",
    "rtl/glen_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "glen_spm_tb",
    "files": [
      "rtl/glen_ahb_core.sv",
      "rtl/glen_ahb_regs.sv",
      "rtl/glen_ahb_slave.sv",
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
      "+test=double_buffer",
      "+test=core_reset",
      "+test=dispatch"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0"
  },
  "spec": "doc/plan.rst",
  "model": "model/glen_spm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spm_group/config.mk",
    "sdc": [
      "constraints/spm_group/func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerator-Rich CMPs: From Concept to Real Hardware"
    ]
  }
}
