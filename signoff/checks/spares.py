#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

from common import PHYSICAL, Report, cell_sizes, chosen_levels, fail_on_exception, level_argument, read_components

SPARE_SHARE_PCT = 2.0
REACH_UM = 20.0
KIT = re.compile(r"spare_(\d+)_")


def distances(points, boxes):
    """Distance from each point to the nearest box, in chunks to bound memory."""
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        x = points[start:start + 4096, 0:1]
        y = points[start:start + 4096, 1:2]
        dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        nearest[start:start + 4096] = numpy.hypot(dx, dy).min(axis=1)
    return nearest


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="spare cell area and reach in each level's final layout")
    level_argument(parser)
    parser.add_argument("--def", dest="def_file", help="a DEF to judge instead, under the first level's name")
    arguments = parser.parse_args()
    revision, levels = chosen_levels(parser, arguments)
    report = Report("targets", arguments.pending)
    sizes = cell_sizes()
    for level in levels:
        key = revision.key(level)
        path = arguments.def_file or revision.layout(level) / "final.def"
        _, components = read_components(path)
        cells = [entry for entry in components if entry[1] in sizes and entry[1].endswith(("_R", "_L", "_SL"))
                 and not entry[1].startswith(PHYSICAL)]
        unknown = sorted({master for _, master, *_ in components if master not in sizes and master.endswith(("_R", "_L", "_SL"))})
        if unknown or not cells:
            report.cannot_run(f"{key}/spares", f"no size for {', '.join(unknown[:3])}" if unknown else f"no cells in {path}")
            continue

        area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in cells)
        spare = sum(sizes[master][0] * sizes[master][1] for name, master, *_ in cells if KIT.match(name))
        share = 100.0 * spare / area
        report.item(f"{key}/spare_area", share >= SPARE_SHARE_PCT,
                    f"{share:.2f}% of {area:.0f} um2 of cells in spares (at least {SPARE_SHARE_PCT:g}%)")

        kits = {}
        for name, master, x, y, _ in cells:
            if (found := KIT.match(name)) and x is not None:
                width, height = sizes[master]
                box = kits.setdefault(found[1], [x, y, x + width, y + height])
                kits[found[1]] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
        others = [(name, x + sizes[master][0] / 2, y + sizes[master][1] / 2) for name, master, x, y, _ in cells
                  if not KIT.match(name) and x is not None]
        if not kits or not others:
            report.cannot_run(f"{key}/spare_reach", f"{len(kits)} kits and {len(others)} placed cells")
            continue
        reach = distances(numpy.array([entry[1:] for entry in others]), numpy.array(list(kits.values())))
        far = int(reach.argmax())
        beyond = int((reach > REACH_UM).sum())
        report.item(f"{key}/spare_reach", beyond == 0,
                    f"{len(kits)} kits, farthest cell {others[far][0]} {reach[far]:.1f} um from one, "
                    f"{beyond} of {len(others)} beyond {REACH_UM:g} um")
        if arguments.def_file:
            break
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
