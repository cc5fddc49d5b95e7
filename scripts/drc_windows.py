#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows.py   Windows that sign-off DRC runs have drawn
# ------------------------------------------------------------------

"""Reads the window GDS clips that one or more sign-off DRC runs left in their drc/ folders,
and counts the distinct windows among them. Every clip holds the die's boundary, so a clip is
known by the boxes of all its other layers (in 1 nm units): the same window gives the same clip.
Usage: drc_windows.py RUN_FOLDER [RUN_FOLDER ...]. Fails when a folder holds no window."""

import glob
import os
import sys

import klayout.db as db


def windows(folder):
    boxes = set()
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        raise SystemExit(f"drc_windows: no window clips in {folder}/drc")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        key = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box == die:
                continue
            info = layout.get_info(index)
            key.append((info.layer, info.datatype) +
                       tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)))
        if not key:
            raise SystemExit(f"drc_windows: {path} holds nothing but the die's boundary")
        boxes.add(tuple(sorted(key)))
    return paths, boxes


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        paths, boxes = windows(folder)
        new = len(boxes - union)
        union |= boxes
        print(f"drc_windows: {folder}: {len(paths)} clips, {len(boxes)} windows, {new} not drawn before")
    print(f"drc_windows: {len(union)} distinct windows in all")


if __name__ == "__main__":
    main()
