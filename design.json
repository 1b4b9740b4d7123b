{
  "top": "lory_aoa",
  "files": [
    "rtl/lory_sync.sv",
    "rtl/lory_reset_sync.sv",
    "rtl/lory_clock_gate.sv",
    "rtl/lory_sram_256x32.sv",
    "rtl/lory_sram_256x48.sv",
    "rtl/lory_input_stage.sv",
    "rtl/lory_sign_history.sv",
    "rtl/lory_tap.sv",
    "rtl/lory_tap_bank.sv",
    "rtl/lory_unload.sv",
    "rtl/lory_frame_control.sv",
    "rtl/lory_memory_access.sv",
    "rtl/lory_first_path.sv",
    "rtl/lory_cordic.sv",
    "rtl/lory_drift.sv",
    "rtl/lory_steering.sv",
    "rtl/lory_record.sv",
    "rtl/lory_registers.sv",
    "rtl/lory_ahb_slave.sv",
    "rtl/lory_bridge_core.sv",
    "rtl/lory_aoa.sv"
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
      "tb/lory_ahb_monitor.sv",
      "tb/lory_aoa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames,floor_paths,floor_exact,floor_high,floor_under,floor_over",
      "+test=offsets",
      "+test=saturate,gap_taken,gap_overrun",
      "+test=cordic,cordic_m6",
      "+test=markers,antenna,floor_clear,floor_reset",
      "+test=schedule,frame_gap,snapshot,floor_snapshot",
      "+test=noise,floor_top,threshold0,threshold1,threshold3,floor_stall",
      "+test=ahb",
      "+test=resets",
      "+test=ready +seed=1",
      "+test=ready +seed=2 +case=cordic_m6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lory_model.py",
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
