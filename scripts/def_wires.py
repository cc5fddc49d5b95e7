#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_wires.py   Wiring of two DEFs compared net by net
# ------------------------------------------------------------------

import argparse
import re
import sys


def statements(path):
    """{(section, net): (pins, set of paths)} of the NETS and SPECIALNETS sections of a DEF as OpenROAD
    writes it. A path is one ROUTED or NEW run, with its spaces made single."""
    nets = {}
    section = None
    text = []
    with open(path) as file:
        for line in file:
            if re.match(r"^(SPECIAL)?NETS \d+ ;", line):
                section = line.split()[0]
                continue
            if section and line.startswith("END "):
                section = None
                continue
            if not section:
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                statement = " ".join(text)[:-1]
                text = []
                head, *paths = re.split(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s", statement)
                name = head.split()[1]
                nets[(section, name)] = (" ".join(head.split()), frozenset(" ".join(path.split()) for path in paths))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of every net but the changed ones")
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--changed", required=True, help="file with the changed nets, one a line")
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = {line.strip() for line in file if line.strip()}
    changed |= {re.sub(r"([\[\]])", r"\\\1", name) for name in changed}
    start, result = statements(args.start), statements(args.result)

    differing, rerouted = [], []
    for key in sorted(start.keys() | result.keys()):
        if start.get(key) == result.get(key):
            continue
        if key[1] in changed:
            rerouted.append(key[1])
        elif key not in result:
            differing.append(f"{key[1]} ({key[0]}): only in the start")
        elif key not in start:
            differing.append(f"{key[1]} ({key[0]}): only in the result")
        elif start[key][0] != result[key][0]:
            differing.append(f"{key[1]} ({key[0]}): other pins")
        else:
            gone = len(start[key][1] - result[key][1])
            new = len(result[key][1] - start[key][1])
            differing.append(f"{key[1]} ({key[0]}): {gone} paths gone, {new} new")

    print(f"def_wires: {len(start)} nets in the start, {len(result)} in the result")
    print(f"def_wires: changed nets with new wiring: {' '.join(rerouted) or 'none'}")
    for line in differing:
        print(f"def_wires: DIFFERS {line}")
    print(f"def_wires: {len(differing)} other nets differ")
    return 1 if differing else 0


# Exit 1 is a difference; a file that can't be read gives 2, so that a fault run can tell them apart
if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"def_wires: {error}", file=sys.stderr)
        sys.exit(2)
