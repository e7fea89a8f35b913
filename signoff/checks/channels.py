#!/usr/bin/env python3
import argparse
import sys

from common import BUILD, PARTITIONS, PHYSICAL, Report, Revision, fail_on_exception, lef_size, read_components, revision_argument

CHANNEL_LIMIT_UM = 12.0


def outline(x, y, orient, size):
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (x, y, x + width, y + height)


def gaps(boxes):
    """Facing pairs of partitions with nothing of another partition between them."""
    found = []
    for first, (left, bottom, right, top) in boxes.items():
        for second, (left2, bottom2, right2, top2) in boxes.items():
            if first == second:
                continue
            if left2 >= right and min(top, top2) > max(bottom, bottom2):
                band = (right, max(bottom, bottom2), left2, min(top, top2))
            elif bottom2 >= top and min(right, right2) > max(left, left2):
                band = (max(left, left2), top, min(right, right2), bottom2)
            else:
                continue
            blocked = any(other not in (first, second) and box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1]
                          for other, box in boxes.items())
            if not blocked:
                found.append((first, second, band))
    return found


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="width of the plain channels between the top's partitions")
    parser.add_argument("--def", dest="def_file", help="default: the revision's final DEF of the top")
    parser.add_argument("--pending", help="default: signoff/pending")
    revision_argument(parser)
    arguments = parser.parse_args()
    revision = Revision(arguments.revision)
    key = revision.key("rwp_top")
    def_file = arguments.def_file or revision.layout("rwp_top") / "final.def"
    report = Report("targets", arguments.pending)

    # B0 keeps the partitions' A0 abstracts
    sizes = {level: lef_size(BUILD / level / f"{level}.lef", level) for level in PARTITIONS}
    _, components = read_components(def_file)
    boxes = {name: outline(x, y, orient, sizes[master]) for name, master, x, y, orient in components if master in sizes and x is not None}
    expected = sum(len(instances) for instances in PARTITIONS.values())
    if len(boxes) != expected:
        report.cannot_run(f"{key}/channels", f"{len(boxes)} placed partitions in {def_file}, {expected} expected")
        return report.finish()
    cells = [(x, y) for _, master, x, y, _ in components
             if x is not None and master.endswith(("_R", "_L", "_SL")) and not master.startswith(PHYSICAL)]

    plain, filled = [], []
    for first, second, band in gaps(boxes):
        width = band[2] - band[0] if boxes[second][0] >= boxes[first][2] or boxes[first][0] >= boxes[second][2] else band[3] - band[1]
        holds = sum(band[0] <= x < band[2] and band[1] <= y < band[3] for x, y in cells)
        (filled if holds else plain).append((width, first, second, holds))
    if not plain:
        report.cannot_run(f"{key}/channels", "no plain channel between partitions")
        return report.finish()
    widest = max(plain)
    report.item(f"{key}/channels", widest[0] <= CHANNEL_LIMIT_UM,
                f"widest plain channel {widest[0]:.2f} um between {widest[1]} and {widest[2]}, {len(plain)} plain channels "
                f"(at most {CHANNEL_LIMIT_UM:g} um); {len(filled)} gaps hold cells: "
                + ", ".join(f"{first} to {second} {width:.2f} um with {holds} cells" for width, first, second, holds in sorted(filled)))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
