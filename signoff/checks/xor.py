#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

from common import BUILD, Report, fail_on_exception

B0_LEVELS = ["rwp_pred", "rwp_top"]

# ASAP7's routing layers from V1 and M2 up, by GDS layer number; B0 may change only these
ROUTING = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9",
           20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
NAMES = {(19, 0): "M1", (19, 2): "M1 label", (19, 251): "M1 pin", (18, 0): "V0", (29, 0): "V0 label",
         (7, 0): "gate", (100, 0): "boundary", (235, 0): "die area"}


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shift_one_m1(layout, top):
    """Puts one M1 shape of the layout 0.1 um off its place, drawn in the top cell, as a broken layout."""
    layer = layout.find_layer(19, 0)
    if layer is None:
        raise ValueError("no M1 layer")
    for found in top.begin_shapes_rec(layer).each():
        shifted = found.shape().polygon.transformed(found.trans())
        top.shapes(layer).insert(shifted.moved(int(round(0.1 / layout.dbu)), 0))
        return shifted.bbox().to_dtype(layout.dbu)
    raise ValueError("no M1 shape to move")


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="layout XOR of A0 and B0 on every layer through M1")
    parser.add_argument("--level", action="append", choices=B0_LEVELS, help="default: both changed levels")
    parser.add_argument("--before", help="A0 layout, default build/LEVEL/final.gds (with one --level)")
    parser.add_argument("--after", help="B0 layout, default build/b0/LEVEL/final.gds (with one --level)")
    parser.add_argument("--shift-one-m1", action="store_true",
                        help="compare A0 with a copy of itself that has one M1 shape moved, which must fail")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pending", help="default: signoff/pending")
    arguments = parser.parse_args()
    report = Report("xor", arguments.pending)

    for level in arguments.level or B0_LEVELS:
        before_path = arguments.before or BUILD / level / "final.gds"
        after_path = arguments.after or (before_path if arguments.shift_one_m1 else BUILD / "b0" / level / "final.gds")
        missing = [str(path) for path in (before_path, after_path) if not Path(path).is_file()]
        if missing:
            report.cannot_run(f"{level}/layers", f"no layout {', '.join(missing)}")
            continue

        before, before_top = read(before_path)
        after, after_top = read(after_path)
        if arguments.shift_one_m1:
            print(f"      one M1 shape at {shift_one_m1(after, after_top)} drawn 0.1 um to the right in the copy of {after_path}")
        if abs(before.dbu - after.dbu) > 1e-12:
            report.item(f"{level}/units", False, f"database units {before.dbu} and {after.dbu}")
            continue

        kinds = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
        kept = [kind for kind in kinds if kind[0] not in ROUTING]
        store = db.DeepShapeStore()
        store.threads = arguments.threads
        differing = 0
        for number, datatype in kept:
            name = NAMES.get((number, datatype), f"{number}/{datatype}")
            regions = []
            for layout, top in ((before, before_top), (after, after_top)):
                index = layout.find_layer(number, datatype)
                if index is None:
                    regions.append(db.Region())
                else:
                    regions.append(db.Region(top.begin_shapes_rec(index), store))
            difference = (regions[0] ^ regions[1]).merged()
            count = difference.count()
            area = difference.area() * before.dbu * before.dbu
            differing += count > 0
            report.item(f"{level}/{name}", count == 0,
                        f"{regions[0].count()} shapes in A0, {regions[1].count()} in B0, "
                        f"{count} differ ({area:.4f} um2)")
        print(f"      {level}: {len(kept)} layers through M1 compared, {differing} differ; "
              f"{len(kinds) - len(kept)} routing layers from V1 and M2 up left out")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
