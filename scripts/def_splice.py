#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_splice.py   Routed nets spliced into a patched DEF
# ------------------------------------------------------------------

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_statements(lines):
    """{net: (first line, last line)} of the NETS section, and the section's bounds."""
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    statements = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"def_splice: line {index + 1} does not start a net: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        statements[match[1]] = (first, index)
        index += 1
    return statements, start, end


def connections(lines, first, last):
    """The (instance, pin) pairs of a statement, without its wiring."""
    text = " ".join(lines[first:last + 1])
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(CONNECTION.findall(head))


def main():
    parser = argparse.ArgumentParser(description="Replace the named nets of a DEF with those of a routed DEF")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    with open(args.patched) as file:
        patched = file.read().split("\n")
    with open(args.routed) as file:
        routed = file.read().split("\n")
    patched_nets, _, _ = net_statements(patched)
    routed_nets, _, _ = net_statements(routed)

    # DEF names escape the hierarchy's brackets; the list holds the database's names
    def def_name(name, table):
        for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
            if candidate in table:
                return candidate
        raise SystemExit(f"def_splice: net {name} is not in both DEFs")

    if len(patched_nets) != len(routed_nets):
        raise SystemExit(f"def_splice: {len(patched_nets)} nets in the patched DEF, {len(routed_nets)} in the routed one")
    replacements = {}
    for name in names:
        key = def_name(name, patched_nets)
        if key not in routed_nets:
            raise SystemExit(f"def_splice: net {name} is not in the routed DEF")
        old, new = patched_nets[key], routed_nets[key]
        if connections(patched, *old) != connections(routed, *new):
            raise SystemExit(f"def_splice: net {name} has other pins in the routed DEF")
        if not any("ROUTED" in line for line in routed[new[0]:new[1] + 1]) and \
                len(connections(routed, *new)) > 1:
            raise SystemExit(f"def_splice: net {name} has no wiring in the routed DEF")
        replacements[old[0]] = (old[1], routed[new[0]:new[1] + 1])

    # Lines kept as they are, statements of the listed nets swapped
    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as file:
        file.write("\n".join(output))
    print(f"def_splice: {len(replacements)} nets spliced into {args.output}")


if __name__ == "__main__":
    sys.exit(main())
