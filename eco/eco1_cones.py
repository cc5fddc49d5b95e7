# ------------------------------------------------------------------
# eco1_cones.py   Clamp cone of the release 1.3 change
# ------------------------------------------------------------------

# The write-back rounding of release 1.2 already forms most of the clamp: the saturation of a
# positive value, the sign test against the high ones, and the carry of the +1 rounding into bit
# 15. Each is a net of the released netlist, found by its function (scripts/eco_map.py). They
# follow the shift of the result's kind, so the cone is qualified by the RI kind, where the shift
# is 15.

import numpy as np

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def every(values):
    result = np.full(values[0].shape, ONES)
    for value in values:
        result = result & value
    return result


def either(values):
    result = np.zeros(values[0].shape, dtype=np.uint64)
    for value in values:
        result = result | value
    return result


def select(choice, when_set, when_clear):
    return (choice & when_set) | (~choice & when_clear)


BITS = {"kind0": "u_chol_tile.done_kind[0]", "kind1": "u_chol_tile.done_kind[1]"}
for part in ("re", "im"):
    for bit in range(40):
        BITS[f"{part}{bit}"] = f"u_chol_tile.final_{part}[{bit}]"


def references(register):
    kind_l = ~register(BITS["kind0"]) & ~register(BITS["kind1"])
    found = {}
    for part in ("re", "im"):
        v = [register(BITS[f"{part}{bit}"]) for bit in range(40)]
        shifted = [select(kind_l, v[min(i + 14, 39)], v[min(i + 15, 39)]) for i in range(25)]
        half = select(kind_l, v[13], v[14])
        below = select(kind_l, either(v[0:13]), either(v[0:14]))
        round_up = half & (~v[39] | below)
        high_zeros = ~either(shifted[15:25])
        high_ones = every(shifted[15:25])
        found[f"{part}_high_ones"] = every(v[30:40])
        found[f"{part}_saturated_negative"] = v[39] & ~every(v[30:40])
        if part == "re":
            found["re_saturated_positive"] = ~(high_zeros | high_ones) & ~v[39]
            found["re_carry15"] = round_up & every(shifted[0:15])
            found["re_ones34"] = every(v[34:38])
        else:
            found["im_carry14"] = round_up & every(shifted[0:14])
            found["im_any30"] = either(v[30:34])
            found["im_any34"] = either(v[34:40])
    return found


# Clamp of each part for the RI kind: a positive saturation, a positive value that rounds up to
# 32,768, or a negative saturation except -32,769 rounded up to -32,768
CONES = {
    "u_chol_tile.result_saturated": """
        kind0 & kind1 & (
            re_saturated_positive
          | (~re39 & re_carry15)
          | (re_saturated_negative & ~(re31 & re32 & re33 & re_ones34 & re38 & re_carry15))
          | (~im39 & (im_any30 | im_any34))
          | (~im39 & im_carry14 & im29)
          | (im_saturated_negative & ~(im31 & im32 & im33 & im34 & im35 & im36 & im37 & im38 & im_carry14 & im29)))
    """,
}
