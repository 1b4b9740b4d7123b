{
  "top": "lory_aoa",
  "files": [
    "build/eco/tree/rtl/lory_sync.sv",
    "build/eco/tree/rtl/lory_reset_sync.sv",
    "build/eco/tree/rtl/lory_clock_gate.sv",
    "build/eco/tree/rtl/lory_sram_256x32.sv",
    "build/eco/tree/rtl/lory_sram_256x48.sv",
    "build/eco/tree/rtl/lory_input_stage.sv",
    "build/eco/tree/rtl/lory_sign_history.sv",
    "build/eco/tree/rtl/lory_tap.sv",
    "build/eco/tree/rtl/lory_tap_bank.sv",
    "build/eco/tree/rtl/lory_unload.sv",
    "build/eco/tree/rtl/lory_frame_control.sv",
    "build/eco/tree/rtl/lory_memory_access.sv",
    "build/eco/tree/rtl/lory_first_path.sv",
    "build/eco/tree/rtl/lory_cordic.sv",
    "build/eco/tree/rtl/lory_drift.sv",
    "build/eco/tree/rtl/lory_steering.sv",
    "build/eco/tree/rtl/lory_record.sv",
    "build/eco/tree/rtl/lory_registers.sv",
    "build/eco/tree/rtl/lory_ahb_slave.sv",
    "build/eco/tree/rtl/lory_bridge_core.sv",
    "build/eco/tree/rtl/lory_aoa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lory_aoa_tb",
    "files": [
      "build/eco/tree/tb/lory_ahb_monitor.sv",
      "build/eco/tree/tb/lory_aoa_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames,floor_paths,floor_exact,floor_high,floor_under,floor_over",
      "+test=offsets",
      "+test=saturate",
      "+test=cordic,cordic_m6",
      "+test=markers,antenna,floor_clear,floor_reset",
      "+test=schedule,frame_gap,snapshot,floor_snapshot",
      "+test=noise,threshold0,threshold1,threshold3,floor_top",
      "+test=ahb",
      "+test=resets",
      "+test=ready +seed=1",
      "+test=ready +seed=2 +case=cordic_m6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tree/model/lory_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
