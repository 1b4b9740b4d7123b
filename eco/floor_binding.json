{
  "module": "lory_floor_logic",
  "inputs": {
    "power_high[0]": "net4127",
    "power_high[1]": "u_finder/tap_power[27]",
    "power_high[2]": "net4128",
    "power_high[3]": "u_finder/tap_power[29]",
    "power_high[4]": "net9735",
    "power_high[5]": "u_finder/tap_power[31]",
    "power_high[6]": "u_finder/tap_power[32]",
    "power_high[7]": "u_finder/tap_power[33]",
    "power_low_none[0]": "u_finder/_3605_",
    "power_low_none[1]": "u_finder/_3606_",
    "power_low_none[2]": "u_finder/_3607_",
    "power_low_none[3]": "u_finder/_3608_",
    "floor_high[1]": "_0108_",
    "floor_high[2]": "_0109_",
    "floor_high[3]": "_0110_",
    "floor_high[4]": "_0111_",
    "floor_high[5]": "_0112_",
    "floor_high[6]": "_0113_",
    "floor_high[7]": "_0114_",
    "floor_low_n": "u_finder/_3611_",
    "threshold_early": "u_finder/_3630_",
    "threshold_late": "u_finder/_3846_",
    "compare_on": "u_finder/_3856_",
    "noise_compare": "u_finder/_3854_",
    "status_write": "u_regs/_0265_",
    "write_bit": "_0160_",
    "status_read_n": "u_regs/_0264_",
    "read_part": "u_regs/_0515_"
  },
  "outputs": {
    "candidate_early": [
      "u_finder/_7720_/A1"
    ],
    "read_part_next": [
      "remap10529/D"
    ]
  },
  "tie_low": [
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
    "regs1",
    "frame1"
  ],
  "roles": {
    "candidate_early,rejected_next": "floor compare",
    "candidate_early": "candidate_above input",
    "rejected_next": "set and hold of floor_rejected",
    "read_part_next": "STATUS read of floor_rejected"
  },
  "late_inputs": [
    "threshold_late"
  ],
  "cone_inputs": [
    "threshold_early",
    "threshold_late"
  ],
  "tie_high": [
    "u_finder/_7484_/A2",
    "u_finder/_7484_/B2"
  ],
  "held_layers": [
    "Via3",
    "Metal4",
    "Via4",
    "Metal5",
    "TopVia1",
    "TopMetal1",
    "TopVia2",
    "TopMetal2"
  ],
  "allow_held": {
    "u_finder/tap_power[31]": {
      "layers": [
        "Metal4",
        "Via3"
      ],
      "reason": "the compare needs tap_power[31], whose net and its only copy both run on Metal4"
    },
    "_0112_": {
      "layers": [
        "Metal4",
        "Via3"
      ],
      "reason": "post_floor[5] leaves the finder's compare, and its net runs on Metal4"
    },
    "clknet_leaf_*_clock_root_net": {
      "layers": [
        "Metal4",
        "Via3"
      ],
      "reason": "the register needs a leaf of clk with room, and every such leaf near the change runs on Metal4"
    }
  }
}
