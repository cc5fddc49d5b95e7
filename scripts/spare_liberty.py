#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_liberty.py   Liberty of the spare gate kinds alone
# ------------------------------------------------------------------

import gzip
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_map import child_groups

SPARE_GATES = ["XOR2x2", "XNOR2x2", "AO22x1", "AOI21x1", "OAI21x1", "NAND2x1", "NOR2x1",
               "AND2x2", "OR2x2", "BUFx2", "INVx1"]


def main():
    out, *paths = sys.argv[1:]
    header = None
    groups = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        library = child_groups(text, 0, len(text))[0]
        if header is None:
            first = child_groups(text, library[1], library[2])
            cells = [g for g in first if g[0].startswith("cell")]
            header = text[:text.rfind("cell", 0, cells[0][1])] if cells else text[:library[1]]
        for name, start, end in child_groups(text, library[1], library[2]):
            if name.startswith("cell") and any(f"({gate}_ASAP7_75t_R)" in name.replace(" ", "")
                                                for gate in SPARE_GATES):
                groups.append(text[text.rfind("cell", 0, start):end + 1])
    missing = [gate for gate in SPARE_GATES if not any(f"{gate}_ASAP7" in g.split("\n")[0] for g in groups)]
    if missing:
        raise SystemExit(f"no Liberty group for {missing}")
    pathlib.Path(out).write_text(header + "\n".join(groups) + "\n}\n")


if __name__ == "__main__":
    main()
