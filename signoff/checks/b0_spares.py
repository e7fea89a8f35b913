#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from common import BUILD, Report, fail_on_exception, read_components

B0_LEVELS = ["rwp_pred", "rwp_top"]
MOST_SPARES = 30
SPARE = re.compile(r"^\s*(\w+)\s+\\?(spare_(\d+)_\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KIT = re.compile(r"spare_(\d+)_")
TIE_NET = re.compile(r"spare_\d+_low$")
OUTPUTS = {"Y", "QN", "L"}

# registers that each change rewires or feeds, for the kits within reach
CHANGED_LOGIC = {
    "rwp_pred": {"u_alloc limit": r"u_alloc\.limit", "u_protect": r"u_protect\.",
                 "fine-pass register": r"u_sequencer\.fine_", "all of u_alloc": r"u_alloc\."},
    "rwp_top": {"queue count": r"u_fill\.u_queue\.count", "STATUS bit 2": r"u_config\.sticky\[2\]",
                "all of u_fill.u_queue": r"u_fill\.u_queue\.", "all of u_config": r"u_config\."},
}
REACH_UM = (20.0, 40.0)


def spare_pins(path):
    """Pin to net of every spare instance in a netlist, with its cell."""
    spares = {}
    for cell, name, kit, body in SPARE.findall(Path(path).read_text()):
        spares[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)})
    return spares


def kit_reach(def_file, patterns):
    """Kits within each reach of the registers that a pattern names, from the A0 placement."""
    _, components = read_components(def_file)
    kits = {}
    for name, master, x, y, _ in components:
        if (found := KIT.match(name)) and x is not None:
            corner = kits.setdefault(found[1], [x, y])
            kits[found[1]] = [min(corner[0], x), min(corner[1], y)]
    rows = []
    for label, pattern in patterns.items():
        expression = re.compile(pattern)
        cells = [(x, y) for name, master, x, y, _ in components
                 if x is not None and expression.match(name.replace("\\", "")) and not KIT.match(name)]
        if not cells:
            rows.append((label, 0, None))
            continue
        nearest = [min(math.hypot(kx - x, ky - y) for x, y in cells) for kx, ky in kits.values()]
        rows.append((label, len(cells), [sum(1 for distance in nearest if distance <= reach) for reach in REACH_UM]))
    return rows


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="spare cells that each B0 change uses, against A0")
    parser.add_argument("--level", action="append", choices=B0_LEVELS, help="default: both changed levels")
    parser.add_argument("--most", type=int, default=MOST_SPARES, help="spare cells a change may use")
    parser.add_argument("--reach", action="store_true", help="also count kits near the changed logic in A0")
    parser.add_argument("--pending", help="default: signoff/pending")
    arguments = parser.parse_args()
    report = Report("b0_spares", arguments.pending)

    for level in arguments.level or B0_LEVELS:
        before_path = BUILD / level / "final.v"
        after_path = BUILD / "b0" / level / "final.v"
        missing = [str(path) for path in (before_path, after_path) if not path.is_file()]
        if missing:
            report.cannot_run(f"{level}/used", f"no netlist {', '.join(missing)}")
            continue
        before = spare_pins(before_path)
        after = spare_pins(after_path)
        if not before:
            report.cannot_run(f"{level}/used", f"no spare cells in {before_path}")
            continue

        report.item(f"{level}/kept", set(before) == set(after),
                    f"{len(before)} spare instances in A0, {len(after)} in B0, "
                    f"{len(set(before) ^ set(after))} added or removed")
        used = sorted(name for name in before if name in after and before[name] != after[name])
        flops = [name for name in used if "_flop_" in name]
        gates = [name for name in used if "_flop_" not in name]
        kits = sorted({KIT.match(name)[1] for name in used}, key=int)
        for name in used:
            cell, pins = after[name]
            print(f"      {name:28} {cell:22} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
        report.item(f"{level}/used", len(used) <= arguments.most,
                    f"{len(gates)} spare gates and {len(flops)} spare flops in {len(kits)} kits "
                    f"({', '.join(kits) or 'none'}), {len(used)} in all (at most {arguments.most})")

        tied = [name for name in gates if any(TIE_NET.match(net) for pin, net in after[name][1].items()
                                              if pin not in OUTPUTS)]
        tied += [name for name in flops if TIE_NET.match(after[name][1].get("D", ""))]
        report.item(f"{level}/untied", not tied,
                    f"{len(tied)} used spares with an input still on a kit's tie net" +
                    (f": {', '.join(tied[:5])}" if tied else ""))

        if arguments.reach:
            for label, cells, counts in kit_reach(BUILD / level / "final.def", CHANGED_LOGIC[level]):
                if counts is None:
                    print(f"      {level} {label}: no placed register matches")
                else:
                    print(f"      {level} {label} ({cells} registers): {counts[0]} kits within "
                          f"{REACH_UM[0]:g} um, {counts[1]} within {REACH_UM[1]:g} um")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
