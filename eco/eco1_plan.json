{
  "mirrors": {
    "u_chol_tile.inv_commit_saturated": "u_chol_tile.inv_commit_floor",
    "u_chol_tile.result_saturated": "u_chol_tile.result_valid",
    "u_chol_tile.saturated_flag[0]": "u_chol_tile.floor_flag[0]",
    "u_chol_tile.saturated_flag[1]": "u_chol_tile.floor_flag[1]",
    "u_mult_array.coef_flags[1]": "u_mult_array.coef_flags[0]",
    "u_mult_array.current_saturated": "u_mult_array.current_floor",
    "u_mult_array.region_saturated[0]": "u_mult_array.region_floor[0]",
    "u_mult_array.region_saturated[1]": "u_mult_array.region_floor[1]"
  },
  "taken": {
    "gates": {
      "_048_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c51_inv2"
      },
      "_049_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c73_inv2"
      },
      "_050_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c74_inv2"
      },
      "_051_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c74_inv1"
      },
      "_052_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c73_inv1"
      },
      "_053_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c59_inv2"
      },
      "_054_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c45_inv1"
      },
      "_055_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c45_inv2"
      },
      "_056_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c66_inv1"
      },
      "_057_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c67_nand2"
      },
      "_058_": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c74_ao22"
      },
      "_059_": {
        "cell": "INVx1_ASAP7_75t_R",
        "spare": "spare_c67_inv2"
      },
      "_060_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c74_and2"
      },
      "_061_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c74_aoi21"
      },
      "_062_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c67_nor2"
      },
      "_063_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c73_aoi21"
      },
      "_064_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c73_and2"
      },
      "_065_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c83_aoi21"
      },
      "_066_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c74_nor2"
      },
      "_067_": {
        "cell": "AO22x1_ASAP7_75t_R",
        "spare": "spare_c73_ao22"
      },
      "_068_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c67_oai21"
      },
      "_069_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c51_or2"
      },
      "_070_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c40_nand2"
      },
      "_071_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c40_or2"
      },
      "_072_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c44_or2"
      },
      "_073_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c40_oai21"
      },
      "_074_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c45_oai21"
      },
      "_075_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c45_and2"
      },
      "_076_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c45_or2"
      },
      "_077_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c51_oai21"
      },
      "_078_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c40_and2"
      },
      "_079_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c58_aoi21"
      },
      "_080_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c58_nor2"
      },
      "_081_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c57_oai21"
      },
      "_082_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c58_oai21"
      },
      "_083_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c58_and2"
      },
      "_084_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c82_nor2"
      },
      "_085_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c83_nor2"
      },
      "_086_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c82_and2"
      },
      "_087_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c73_nor2"
      },
      "_088_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c81_nor2"
      },
      "_089_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c84_nor2"
      },
      "_090_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c83_and2"
      },
      "_091_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c72_and2"
      },
      "_092_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c82_aoi21"
      },
      "_093_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c73_or2"
      },
      "_094_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c66_nor2"
      },
      "_095_": {
        "cell": "AND2x2_ASAP7_75t_R",
        "spare": "spare_c66_and2"
      },
      "_096_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c73_nand2"
      },
      "_097_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c66_oai21"
      },
      "_098_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c82_nand2"
      },
      "_099_": {
        "cell": "OAI21x1_ASAP7_75t_R",
        "spare": "spare_c73_oai21"
      },
      "_100_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c66_aoi21"
      },
      "_101_": {
        "cell": "NAND2x1_ASAP7_75t_R",
        "spare": "spare_c74_nand2"
      },
      "_102_": {
        "cell": "NOR2x1_ASAP7_75t_R",
        "spare": "spare_c57_nor2"
      },
      "_103_": {
        "cell": "OR2x2_ASAP7_75t_R",
        "spare": "spare_c58_or2"
      },
      "_104_": {
        "cell": "AOI21x1_ASAP7_75t_R",
        "spare": "spare_c57_aoi21"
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
        "chain": 6,
        "clock": "clknet_1_0__leaf_u_chol_tile/tile_clk_split45",
        "scan_after": "u_chol_tile/u_pivot/v_valid$_SDFF_PP0_",
        "scan_before": "u_chol_tile/u_pivot/floor_valid$_SDFF_PP0_/SI",
        "scan_enable": "net9172",
        "spare": "spare_c51_flop0"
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
        "spare": "spare_c73_flop0"
      },
      "u_mult_array.region_saturated[0]": {
        "chain": 9,
        "clock": "clknet_leaf_266_clk_core_regs",
        "scan_after": "u_mult_array/region_cycles[1][10]$_DFFE_PP_",
        "scan_before": "u_mult_array/region_cycles[0][10]$_DFFE_PP_/SI",
        "scan_enable": "net9191",
        "spare": "spare_c73_flop1"
      },
      "u_mult_array.region_saturated[1]": {
        "chain": 9,
        "clock": "clknet_leaf_256_clk_core_regs",
        "scan_after": "u_mult_array/current_cycles[11]$_DFFE_PP_",
        "scan_before": "u_mult_array/coef_cycles[3]$_DFFE_PP_/SI",
        "scan_enable": "net9191",
        "spare": "spare_c83_flop0"
      }
    }
  }
}
