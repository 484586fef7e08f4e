#!/usr/bin/env python3
"""Streams the routed DEF to GDS with KLayout and puts each cell's own layout in its place."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="lemur_rpd")
    # the kit ships no layout for its memory macros, which stay as their LEF pins: black boxes
    parser.add_argument("--allow-empty", default="fake.*")
    args = parser.parse_args()

    # the platform's layer map, with every LEF named by its full path, because the technology file
    # counts its paths from the DEF's folder and drops the vias without an error when they miss
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(platform, "lef")
    used_macros = set()
    with open(args.def_file) as def_file:
        for line in def_file:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and match.group(1).startswith("fake"):
                used_macros.add(match.group(1))
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
    lefs += [os.path.join(lef_dir, f"{name}.lef") for name in sorted(used_macros)]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"merge_gds: missing LEF {lef}")
    config.lef_files = lefs
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no top cell {args.top}")

    # every cell that the top places, filled from the kit's layouts; the reader draws each via as a
    # cell of its own (VIA_name), which is complete as read
    placed = set()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            placed.add(name)
    filled = set()
    for gds in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
        library = db.Layout()
        library.read(gds)
        for name in sorted(placed - filled):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            filled.add(name)
        print(f"merge_gds: {gds}: {len(filled)} of {len(placed)} cells filled so far")

    empty = sorted(placed - filled)
    refused = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
    if refused:
        sys.exit(f"merge_gds: no layout for {', '.join(refused)}")
    for name in empty:
        print(f"merge_gds: {name} has no layout and stays a black box of its LEF pins")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, top {args.top}, {len(placed)} cells")


if __name__ == "__main__":
    main()
