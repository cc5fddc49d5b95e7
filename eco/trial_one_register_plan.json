{
  "mirrors": {
    "u_mult_array.coef_flags[1]": "u_mult_array.coef_flags[0]"
  },
  "taken": {
    "gates": {
      "_1_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c58_inv2"
      },
      "_2_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c74_oai21"
      },
      "_3_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c67_oai21"
      }
    },
    "registers": {
      "u_mult_array.coef_flags[1]": {
        "chain": 9,
        "clock": "clknet_leaf_256_clk_core_regs",
        "scan_after": "u_mult_array/coef_cycles[4]$_DFFE_PP_",
        "scan_before": "u_mult_array/coef_cycles[8]$_DFFE_PP_/SI",
        "scan_enable": "net9192",
        "spare": "spare_c74_flop1"
      }
    }
  }
}
