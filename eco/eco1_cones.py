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
        for bit in range(29, 40):
            found[f"{part}{bit}_n"] = ~v[bit]
        found[f"{part}_saturated_negative"] = v[39] & ~every(v[30:40])
        if part == "re":
            found["re_saturated_positive"] = ~(high_zeros | high_ones) & ~v[39]
            found["re_carry15"] = round_up & every(shifted[0:15])
            found["re_carry15_n"] = ~found["re_carry15"]
            found["re_ones34"] = every(v[34:38])
            found["re_any33"] = either(v[33:37])
        else:
            found["im_carry14"] = round_up & every(shifted[0:14])
            found["im_carry14_n"] = ~found["im_carry14"]
            found["im_any30"] = either(v[30:34])
            found["im_any34"] = either(v[34:40])
            found["im_any35"] = either(v[35:39])
            found["im_none30"] = ~either(v[30:34])
            found["im_none34"] = ~either(v[34:40])
    found["kind0_n"] = ~register(BITS["kind0"])
    found["kind1_n"] = ~register(BITS["kind1"])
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

# The same function with the carries of the rounding last. With v the part's bits 39..30 and c
# its carry into bit 15, a part clamps when
#     E | (c & HZ) | (~c & N)
# with E = ~v39 & any(v38..v30) | v39 & ~all(v38..v31), HZ = no bit of v39..v30 set, and
# N = v39 & all(v38..v31) & ~v30 (the value -32,769 before its round-up). E, HZ and N come from
# registers and settle early; c settles late at the slow corner (release 1.2's rounding, about
# 0.87 ns for the real part and 0.99 ns for the imaginary part after the clock). The late nets
# therefore enter only the last gates: a 2:1 select on each carry (AO22, fed by the carry and its
# complement, both nets of release 1.2) and the OR gates after it, on spares next to the carries'
# drivers. The rest is mapped like the other cones.
# Where release 1.2 has an early net for a part of E, HZ or N (an OR or AND of four to six of the
# bits, 0.53 to 0.58 ns after the clock at SS), the early functions use it, which saves spares.
_EARLY = {
    "re_all": "(re31 & re32 & re33 & re_ones34 & re38)",
    "re_any": "(re30 | re31 | re32 | re_any33 | re37 | re38)",
    "im_all": "(im31 & im32 & im33 & im34 & im35 & im36 & im37 & im38)",
    "im_any": "(im_any30 | im34 | im_any35)",
}
for _part in ("re", "im"):
    _EARLY[f"{_part}_n"] = f"({_part}39 & ~{_part}30 & {_EARLY[_part + '_all']})"
    _EARLY[f"{_part}_e"] = f"((~{_part}39 & {_EARLY[_part + '_any']}) | ({_part}39 & ~{_EARLY[_part + '_all']}))"
_EARLY["re_hz"] = f"~(re39 | {_EARLY['re_any']})"
_EARLY["im_hz"] = "~(im_any30 | im_any34)"

# The imaginary part's N is the longest early function (an AND of ten bits and the kind), so it
# is given as cells too, on spares next to the bits' registers: pairs of bits (NOR2 and OR2 of the
# registers' inverted outputs), then AND2, NOR2 and NAND2 of the pairs. The kind (both bits of
# done_kind set) is formed twice, once for each part's terms, so that no spare drives far.
TAILS = {
    "u_chol_tile.result_saturated": {
        "early": {
            "im29_set": "im29",
        },
        # Steps in order: (instance, cell, pins), where a pin names a net of release 1.2 (in true
        # polarity), an early function or an earlier step; or ("=", name, expression), which the
        # mapping builds
        "gates": [
            # The sign bit's register starts the imaginary carry's path, so the change loads it
            # with one inverter's input alone
            ("im39_tap", "INVx1_ASAP7_75t_R", {"A": "im39_n"}),
            ("kind_re", "NOR2x1_ASAP7_75t_R", {"A": "kind0_n", "B": "kind1_n"}),
            ("kind_im", "NOR2x1_ASAP7_75t_R", {"A": "kind0_n", "B": "kind1_n"}),
            ("im_and12", "NOR2x1_ASAP7_75t_R", {"A": "im31_n", "B": "im32_n"}),
            ("im_nand34", "OR2x2_ASAP7_75t_R", {"A": "im33_n", "B": "im34_n"}),
            ("im_and56", "NOR2x1_ASAP7_75t_R", {"A": "im35_n", "B": "im36_n"}),
            ("im_nand78", "OR2x2_ASAP7_75t_R", {"A": "im37_n", "B": "im38_n"}),
            ("im_and1256", "AND2x2_ASAP7_75t_R", {"A": "im_and12", "B": "im_and56"}),
            ("im_and3478", "NOR2x1_ASAP7_75t_R", {"A": "im_nand34", "B": "im_nand78"}),
            ("im_nall", "NAND2x1_ASAP7_75t_R", {"A": "im_and1256", "B": "im_and3478"}),
            ("im_top", "AND2x2_ASAP7_75t_R", {"A": "im39_tap", "B": "im30_n"}),
            ("im_ntopk", "NAND2x1_ASAP7_75t_R", {"A": "im_top", "B": "kind_im"}),
            ("without_im_carry", "NOR2x1_ASAP7_75t_R", {"A": "im_nall", "B": "im_ntopk"}),
            ("im_nhz", "NAND2x1_ASAP7_75t_R", {"A": "im_none30", "B": "im_none34"}),
            # E of the imaginary part: a select on the sign between the two cases
            ("im_e", "AO22x1_ASAP7_75t_R", {"A1": "im39_tap", "A2": "im_nall", "B1": "im39_n", "B2": "im_nhz"}),
            ("=", "im_kind_hz", "kind_im & ~im_nhz"),
            ("when_im_carry", "AO22x1_ASAP7_75t_R",
             {"A1": "im29_set", "A2": "im_kind_hz", "B1": "im29_n", "B2": "without_im_carry"}),
            ("=", "when_re_carry", f"kind_re & {_EARLY['re_hz']}"),
            ("=", "without_re_carry", f"kind_re & {_EARLY['re_n']}"),
            ("=", "no_carry", f"kind_re & ({_EARLY['re_e']} | im_e)"),
            ("clamp_re_select", "AO22x1_ASAP7_75t_R",
             {"A1": "re_carry15", "A2": "when_re_carry", "B1": "re_carry15_n", "B2": "without_re_carry"}),
            ("clamp_re", "OR2x2_ASAP7_75t_R", {"A": "clamp_re_select", "B": "no_carry"}),
            ("clamp_im_carry", "INVx1_ASAP7_75t_R", {"A": "im_carry14_n"}),
            ("clamp_im_select", "AO22x1_ASAP7_75t_R",
             {"A1": "clamp_im_carry", "A2": "when_im_carry", "B1": "im_carry14_n", "B2": "without_im_carry"}),
            ("clamp", "OR2x2_ASAP7_75t_R", {"A": "clamp_re", "B": "clamp_im_select"}),
        ],
        "out": "clamp",
    },
}

# Spares taken by name: the tail's gates and the clamp register sit in the clusters next to the
# carries' drivers (c66 at the real part's, c73 at the imaginary part's), the imaginary part's
# bits (c82, c83) and between them (c67, c74)
SPARES = {
    "im39_tap": "spare_c82_inv1",
    "kind_re": "spare_c66_nor2",
    "kind_im": "spare_c67_nor2",
    "im_and12": "spare_c82_nor2",
    "im_nand34": "spare_c82_or2",
    "im_and56": "spare_c83_nor2",
    "im_nand78": "spare_c83_or2",
    "im_and1256": "spare_c82_and2",
    "im_and3478": "spare_c73_nor2",
    "im_nall": "spare_c73_nand2",
    "im_top": "spare_c83_and2",
    "im_nhz": "spare_c83_nand2",
    "im_e": "spare_c82_ao22",
    "im_ntopk": "spare_c74_nand2",
    "without_im_carry": "spare_c74_nor2",
    "when_im_carry": "spare_c74_ao22",
    "clamp_re_select": "spare_c66_ao22",
    "clamp_re": "spare_c66_or2",
    "clamp_im_carry": "spare_c73_inv1",
    "clamp_im_select": "spare_c73_ao22",
    "clamp": "spare_c73_or2",
    "u_chol_tile.result_saturated": "spare_c73_flop0",
}
