{
  "mirrors": {
    "u_chol_tile.inv_commit_saturated": "u_chol_tile.inv_commit_floor",
    "u_chol_tile.result_saturated": "u_chol_tile.result_value[31]",
    "u_chol_tile.saturated_flag[0]": "u_chol_tile.floor_flag[0]",
    "u_chol_tile.saturated_flag[1]": "u_chol_tile.floor_flag[1]",
    "u_mult_array.coef_flags[1]": "u_mult_array.coef_flags[0]",
    "u_mult_array.current_saturated": "u_mult_array.current_floor",
    "u_mult_array.region_saturated[0]": "u_mult_array.region_floor[0]",
    "u_mult_array.region_saturated[1]": "u_mult_array.region_floor[1]"
  },
  "taken": {
    "gates": {
      "_045_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c74_inv1"
      },
      "_046_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c51_inv1"
      },
      "_047_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c83_inv1"
      },
      "_048_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c68_inv1"
      },
      "_049_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c83_inv2"
      },
      "_050_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c75_inv2"
      },
      "_051_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c74_inv2"
      },
      "_052_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c82_inv2"
      },
      "_053_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c58_inv2"
      },
      "_054_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c40_inv2"
      },
      "_055_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c45_inv1"
      },
      "_056_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c45_inv2"
      },
      "_057_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c58_inv1"
      },
      "_058_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c66_inv2"
      },
      "_059_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c72_or2"
      },
      "_060_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c65_nor2"
      },
      "_061_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c72_nor2"
      },
      "_062_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c66_and2"
      },
      "_063_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c57_and2"
      },
      "_064_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c72_and2"
      },
      "_065_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c65_and2"
      },
      "_066_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c66_nand2"
      },
      "_067_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c68_nor2"
      },
      "_068_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c73_and2"
      },
      "_069_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c74_and2"
      },
      "_070_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c76_and2"
      },
      "_071_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c68_and2"
      },
      "_072_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c58_and2"
      },
      "_073_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c84_and2"
      },
      "_074_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c68_nand2"
      },
      "_075_": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c75_ao22"
      },
      "_076_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c75_inv1"
      },
      "_077_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c75_and2"
      },
      "_078_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c84_aoi21"
      },
      "_079_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c84_nor2"
      },
      "_080_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c74_aoi21"
      },
      "_081_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c67_and2"
      },
      "_082_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c83_aoi21"
      },
      "_083_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c75_nor2"
      },
      "_084_": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c83_ao22"
      },
      "_085_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c67_oai21"
      },
      "_086_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c58_or2"
      },
      "_087_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c51_or2"
      },
      "_088_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c40_nor2"
      },
      "_089_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c40_and2"
      },
      "_090_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c40_nand2"
      },
      "_091_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c45_oai21"
      },
      "_092_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c45_aoi21"
      },
      "_093_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c45_or2"
      },
      "_094_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c51_oai21"
      },
      "_095_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c45_and2"
      },
      "_096_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c66_aoi21"
      },
      "_097_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c67_aoi21"
      },
      "_098_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c58_oai21"
      },
      "_099_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c66_oai21"
      },
      "_100_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c66_inv1"
      },
      "_101_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c57_oai21"
      },
      "_102_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c56_and2"
      },
      "clamp": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c73_or2"
      },
      "clamp_im_carry": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c73_inv1"
      },
      "clamp_im_select": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c73_ao22"
      },
      "clamp_re": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c66_or2"
      },
      "clamp_re_select": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c66_ao22"
      },
      "im39_tap": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c82_inv1"
      },
      "im_and12": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c82_nor2"
      },
      "im_and1256": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c82_and2"
      },
      "im_and3478": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c73_nor2"
      },
      "im_and56": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c83_nor2"
      },
      "im_e": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c82_ao22"
      },
      "im_nall": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c73_nand2"
      },
      "im_nand34": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c82_or2"
      },
      "im_nand78": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c83_or2"
      },
      "im_nhz": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c83_nand2"
      },
      "im_ntopk": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c74_nand2"
      },
      "im_top": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c83_and2"
      },
      "kind_im": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c67_nor2"
      },
      "kind_re": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c66_nor2"
      },
      "when_im_carry": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c74_ao22"
      },
      "without_im_carry": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c74_nor2"
      }
    },
    "registers": {
      "u_chol_tile.inv_commit_saturated": {
        "chain": 8,
        "clock": "clknet_leaf_268_clk_core_regs",
        "scan_after": "u_mult_array/inverse_full[0]$_SDFF_PP0_",
        "scan_before": "u_chol_tile/inverse_queue[2][60]$_DFFE_PP_/SI",
        "scan_enable": "net9192",
        "spare": "spare_c74_flop1"
      },
      "u_chol_tile.result_saturated": {
        "chain": 8,
        "clock": "clknet_1_1__leaf_u_chol_tile/tile_clk_split55",
        "scan_after": "u_chol_tile/final_im[22]$_DFFE_PP_",
        "scan_before": "u_chol_tile/final_im[26]$_DFFE_PP_/SI",
        "scan_enable": "net9195",
        "spare": "spare_c73_flop0"
      },
      "u_chol_tile.saturated_flag[0]": {
        "chain": 5,
        "clock": "clknet_leaf_339_clk_core_regs",
        "scan_after": "u_chol_tile/term_mode[1]$_SDFFE_PP0P_",
        "scan_before": "u_chol_tile/term_mode[0]$_SDFFE_PP0P_/SI",
        "scan_enable": "net9350",
        "spare": "spare_c45_flop0"
      },
      "u_chol_tile.saturated_flag[1]": {
        "chain": 5,
        "clock": "clknet_leaf_353_clk_core_regs",
        "scan_after": "u_chol_tile/b_index[1]$_SDFFE_PP0P_",
        "scan_before": "u_chol_tile/b_index[2]$_SDFFE_PP0P_/SI",
        "scan_enable": "net9350",
        "spare": "spare_c45_flop1"
      },
      "u_mult_array.coef_flags[1]": {
        "chain": 9,
        "clock": "clknet_leaf_256_clk_core_regs",
        "scan_after": "u_mult_array/coef_cycles[4]$_DFFE_PP_",
        "scan_before": "u_mult_array/coef_cycles[8]$_DFFE_PP_/SI",
        "scan_enable": "net9192",
        "spare": "spare_c74_flop0"
      },
      "u_mult_array.current_saturated": {
        "chain": 9,
        "clock": "clknet_leaf_256_clk_core_regs",
        "scan_after": "u_mult_array/current_cycles[13]$_DFFE_PP_",
        "scan_before": "u_mult_array/region_cycles[0][13]$_DFFE_PP_/SI",
        "scan_enable": "net9191",
        "spare": "spare_c73_flop1"
      },
      "u_mult_array.region_saturated[0]": {
        "chain": 9,
        "clock": "clknet_leaf_266_clk_core_regs",
        "scan_after": "u_chol_tile/inv_commit_cycles[11]$_SDFFE_PP0P_",
        "scan_before": "u_mult_array/region_cycles[1][2]$_DFFE_PP_/SI",
        "scan_enable": "net9191",
        "spare": "spare_c83_flop0"
      },
      "u_mult_array.region_saturated[1]": {
        "chain": 9,
        "clock": "clknet_leaf_256_clk_core_regs",
        "scan_after": "u_mult_array/current_cycles[11]$_DFFE_PP_",
        "scan_before": "u_mult_array/coef_cycles[3]$_DFFE_PP_/SI",
        "scan_enable": "net9191",
        "spare": "spare_c83_flop1"
      }
    }
  }
}
