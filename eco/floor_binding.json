{
  "module": "lory_floor_logic",
  "inputs": {
    "power_high[0]": "u_finder/tap_power[26]",
    "power_high[1]": "u_finder/tap_power[27]",
    "power_high[2]": "u_finder/tap_power[28]",
    "power_high[3]": "u_finder/tap_power[29]",
    "power_high[4]": "u_finder/tap_power[30]",
    "power_high[5]": "u_finder/tap_power[31]",
    "power_high[6]": "u_finder/tap_power[32]",
    "power_high[7]": "u_finder/tap_power[33]",
    "power_low_any": "u_finder/_3609_",
    "floor_value[0]": "_0107_",
    "floor_value[1]": "_0108_",
    "floor_value[2]": "_0109_",
    "floor_value[3]": "_0110_",
    "floor_value[4]": "_0111_",
    "floor_value[5]": "_0112_",
    "floor_value[6]": "_0113_",
    "floor_value[7]": "_0114_",
    "compare_on": "u_finder/_3856_",
    "noise_compare": "u_finder/_3854_",
    "status_write": "u_regs/_0265_",
    "write_bit": "_0160_",
    "status_read": "u_regs/_0476_",
    "read_other": "_1304_",
    "threshold_early": "u_finder/_3630_",
    "threshold_late": "u_finder/_3846_"
  },
  "outputs": {
    "candidate_early": [
      "u_finder/_7720_/A1"
    ],
    "read_bit": [
      "u_bridge/_375_/B2"
    ]
  },
  "tie_low": [
    "u_finder/_7482_/B",
    "u_finder/_7483_/A",
    "u_finder/_7485_/A2",
    "u_finder/_7486_/A",
    "u_finder/_7472_/A",
    "u_finder/_7487_/B",
    "u_finder/_7471_/A",
    "u_finder/_7489_/A2",
    "u_finder/_7490_/A",
    "u_finder/_7492_/A_N",
    "u_finder/_7493_/A1",
    "u_finder/_7494_/A",
    "u_finder/_7495_/A1",
    "u_finder/_7497_/A2",
    "u_finder/_7497_/B1",
    "u_finder/_7499_/A_N"
  ],
  "register": {
    "name": "floor_register",
    "kind": "sdfrbpq",
    "q": "rejected",
    "d": "rejected_next",
    "q_net": "u_regs/floor_rejected",
    "clock_leaves": "clknet_leaf_\\d+_clock_root_net",
    "reset_like": "u_regs/sticky[0]$_DFF_PN0_",
    "role": "STATUS.floor_rejected register"
  },
  "net_prefix": "floor_eco_",
  "first_clusters": [
    "finder0",
    "finder1",
    "regs0",
    "regs1"
  ],
  "roles": {
    "candidate_early,rejected_next": "floor compare",
    "candidate_early": "candidate_above input",
    "rejected_next": "set and hold of floor_rejected",
    "read_bit": "STATUS read of floor_rejected"
  },
  "late_inputs": [
    "threshold_late"
  ],
  "cone_inputs": [
    "threshold_early",
    "threshold_late"
  ]
}
