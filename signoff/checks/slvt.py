#!/usr/bin/env python3
import argparse
import sys

from common import PHYSICAL, Report, chosen_levels, fail_on_exception, level_argument, read_components

SLVT_LIMIT_PCT = 35.0


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in each level's final layout")
    level_argument(parser)
    parser.add_argument("--def", dest="def_file", help="a DEF to judge instead, under the first level's name")
    arguments = parser.parse_args()
    revision, levels = chosen_levels(parser, arguments)
    report = Report("targets", arguments.pending)
    for level in levels:
        key = revision.key(level)
        path = arguments.def_file or revision.layout(level) / "final.def"
        _, components = read_components(path)
        cells = [master for _, master, *_ in components if master.endswith(("_R", "_L", "_SL")) and not master.startswith(PHYSICAL)]
        if not cells:
            report.cannot_run(f"{key}/slvt", f"no standard cells in {path}")
            continue
        slvt = sum(master.endswith("_SL") for master in cells)
        share = 100.0 * slvt / len(cells)
        report.item(f"{key}/slvt", share <= SLVT_LIMIT_PCT,
                    f"{share:.1f}% SLVT ({slvt} of {len(cells)} cells, at most {SLVT_LIMIT_PCT:g}%) in {path}")
        if arguments.def_file:
            break
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
