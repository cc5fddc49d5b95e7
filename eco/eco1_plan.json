{
  "mirrors": {
    "u_chol_tile.result_saturated": "u_chol_tile.result_valid",
    "u_chol_tile.saturated_flag[0]": "u_chol_tile.floor_flag[0]",
    "u_chol_tile.saturated_flag[1]": "u_chol_tile.floor_flag[1]",
    "u_chol_tile.inv_commit_saturated": "u_chol_tile.inv_commit_floor",
    "u_mult_array.region_saturated[0]": "u_mult_array.region_floor[0]",
    "u_mult_array.region_saturated[1]": "u_mult_array.region_floor[1]",
    "u_mult_array.current_saturated": "u_mult_array.current_floor",
    "u_mult_array.coef_flags[1]": "u_mult_array.coef_flags[0]"
  }
}
