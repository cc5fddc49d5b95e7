{
  "mirrors": {
    "u_mult_array.coef_flags[1]": "u_mult_array.coef_flags[0]"
  }
}
