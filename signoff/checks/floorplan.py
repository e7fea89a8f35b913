#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_DFFHQNH2V2X.lef", "asap7sc7p5t_DFFHQNV2X.lef",
            "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
SIDES = "WSEN"


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}
        self.shapes = {}


def read_lef(path, masters, sites):
    master = pin = site = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            master = masters.setdefault(words[1], Master(words[1]))
        elif words[0] == "SITE" and master is None and len(words) == 2:
            site = words[1]
        elif words[0] == "SIZE" and site and master is None:
            sites[site] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and site == words[1]:
            site = None
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and pin is None:
            master.width, master.height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            master.pins[pin] = ["INPUT", "SIGNAL"]
        elif words[0] == "DIRECTION" and pin:
            master.pins[pin][0] = words[1]
        elif words[0] == "USE" and pin:
            master.pins[pin][1] = words[1]
        elif words[0] == "RECT" and pin:
            box = [float(word) for word in words[1:5]]
            master.shapes.setdefault(pin, []).append(box)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master.name:
                master = None


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000.0, "name": ""}
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        sections[name] = found[1] if found else ""
        if found:
            text = text[:found.start()] + text[found.end():]
    for statement in statements(text.replace(";", " ; ").split()):
        if statement[0] == "DESIGN":
            design["name"] = statement[1]
        elif statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(statement[3])
        elif statement[0] == "DIEAREA":
            numbers = [float(word) for word in statement if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif statement[0] == "ROW":
            count_x, count_y = int(statement[7]), int(statement[9])
            step_x, step_y = float(statement[11]), float(statement[12])
            design["rows"].append((statement[2], float(statement[3]), float(statement[4]), count_x, count_y, step_x, step_y))
    for statement in statements(sections["COMPONENTS"].replace(";", " ; ").split()):
        name, master = statement[1], statement[2]
        place = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(statement[index + 2]), float(statement[index + 3]), statement[index + 5])
        design["components"][name] = (master, place)
    for statement in statements(sections["PINS"].replace(";", " ; ").split()):
        pin = {"net": statement[1], "direction": "", "use": "SIGNAL", "place": None}
        for index, word in enumerate(statement):
            if word == "NET":
                pin["net"] = statement[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = statement[index + 1]
            elif word == "USE":
                pin["use"] = statement[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(statement[index + 2]), float(statement[index + 3]))
        design["pins"][statement[1]] = pin
    for statement in statements(sections["NETS"].replace(";", " ; ").split()):
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        design["nets"][statement[1]] = connections
    return design


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, frame):
    clipped = (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def footprint(master, place, units):
    x, y, orient = place
    width, height = master.width * units, master.height * units
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def turn(side, orient):
    """The side that a master's side faces once placed with a DEF orientation."""
    if orient in ("FN", "FW", "FE"):
        side = {"W": "E", "E": "W"}.get(side, side)
    if orient == "FS":
        side = {"S": "N", "N": "S"}.get(side, side)
    quarter_turns = {"N": 0, "FN": 0, "FS": 0, "W": 1, "FW": 1, "S": 2, "E": 3, "FE": 3}[orient]
    return SIDES[(SIDES.index(side) + quarter_turns) % 4]


def pin_sides(master):
    sides = set()
    for pin, shapes in master.shapes.items():
        if master.pins[pin][1] in ("POWER", "GROUND"):
            continue
        for left, bottom, right, top in shapes:
            gaps = {"W": left, "E": master.width - right, "S": bottom, "N": master.height - top}
            sides.add(min(gaps, key=gaps.get))
    return sides


def matches(name, patterns):
    bare = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)


class Report:
    def __init__(self, level, pending):
        self.level, self.pending, self.failed, self.waived, self.passed = level, pending, [], [], []

    def item(self, name, good, text):
        key = f"floorplan/{self.level}/{name}"
        if good:
            self.passed.append(key)
            print(f"PASS  {key}  {text}")
        elif row := next((pattern for pattern in self.pending if fnmatch.fnmatchcase(key, pattern)), None):
            self.waived.append(key)
            print(f"OPEN  {key}  {text}  (pending: {self.pending[row]})")
        else:
            self.failed.append(key)
            print(f"FAIL  {key}  {text}")


def read_pending(path):
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def check_utilization(report, design, masters, sites, target):
    units = design["units"]
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = (value * units for value in sites.get(site, (0.054, 0.270)))
        rows.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not rows:
        return report.item("utilization", False, "the DEF has no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    kept_out = []
    cells = 0.0
    for name, (master_name, place) in design["components"].items():
        master = masters[master_name]
        if master.kind.startswith("BLOCK") and place:
            box = footprint(master, place, units)
            margin = target["halo_um"] * units
            grown = clip((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), core)
            if grown:
                kept_out.append(grown)
        elif master.kind.startswith("CORE") and master.kind != "CORE SPACER":
            cells += master.width * master.height
    free = ((core[2] - core[0]) * (core[3] - core[1]) - union_area(kept_out)) / units ** 2
    percent = 100.0 * cells / free if free > 0 else float("inf")
    low, high = target.get("utilization_range_pct", (0.0, target["utilization_pct"]))
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% of {free:.0f} um2 free of macros and halos ({cells:.0f} um2 of cells, "
                f"target {target['utilization_pct']:g}%, held within {low:g} to {high:g}%)")


def check_keepouts(report, design, masters, target):
    units, margin = design["units"], target["halo_um"] * design["units"]
    macros, cells = [], []
    for name, (master_name, place) in design["components"].items():
        master = masters[master_name]
        if not place:
            continue
        if master.kind.startswith("BLOCK") and matches(master_name, target.get("halo_masters", ["*"])):
            macros.append((name, footprint(master, place, units)))
        elif master.kind.startswith("CORE"):
            cells.append((name, footprint(master, place, units)))
    inside = []
    for macro, box in macros:
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        inside += [(cell, macro) for cell, cell_box in cells if clip(cell_box, grown)]
    report.item("halos", not inside, f"{len(inside)} cells inside a {target['halo_um']:g} um halo"
                + (f", first {inside[0][0]} beside {inside[0][1]}" if inside else f" of {len(macros)} macros"))
    close = []
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if clip((box[0] - margin + 1, box[1] - margin + 1, box[2] + margin - 1, box[3] + margin - 1), other_box):
                close.append(f"{name} and {other}")
    report.item("macro_spacing", not close, f"{len(close)} macro pairs closer than {target['halo_um']:g} um" + (f": {close[0]}" if close else ""))


def check_pins(report, design, target):
    left, bottom, right, top = design["die"]
    tolerance = 1.0 * design["units"]
    wrong, unplaced = [], []
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        wanted = next((rule["side"] for rule in target["pins"] if matches(name, rule["ports"])), None)
        if wanted is None:
            continue
        if not pin["place"]:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        gaps = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
        side = min(gaps, key=gaps.get)
        if side != wanted or gaps[side] > tolerance:
            wrong.append(f"{name} on {side}, wanted {wanted}")
    report.item("pin_sides", not wrong and not unplaced and bool(signals),
                f"{len(signals)} pins, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced" + (f": {wrong[0]}" if wrong else ""))
    for name in target.get("centred", []):
        pin = design["pins"].get(name)
        if not pin or not pin["place"]:
            report.item(f"centred/{name}", False, f"{name} is not a placed pin")
            continue
        x, y = pin["place"]
        along = x - left if min(y - bottom, top - y) <= min(x - left, right - x) else y - bottom
        length = right - left if min(y - bottom, top - y) <= min(x - left, right - x) else top - bottom
        offset = abs(along / length - 0.5)
        report.item(f"centred/{name}", offset <= target.get("centre_tolerance", 0.1),
                    f"{name} sits {100 * offset:.1f}% of the edge from its middle")


def check_macros(report, design, masters, target):
    units = design["units"]
    wrong, facing, alone = [], [], []
    placed = []
    for name, (master_name, place) in design["components"].items():
        master = masters[master_name]
        if not master.kind.startswith("BLOCK"):
            continue
        if not place:
            wrong.append(f"{name} is not placed")
            continue
        sides = {turn(side, place[2]) for side in pin_sides(master)}
        allowed = next((rule["pin_sides"] for rule in target["macros"] if matches(name, rule["instances"])), SIDES)
        if place[2] not in target.get("orientations", ["N", "S", "FN", "FS"]) or not sides <= set(allowed):
            wrong.append(f"{name} ({master_name}) {place[2]} with pins on {''.join(sorted(sides))}")
        placed.append((name, master_name, footprint(master, place, units), sides))
    report.item("macro_orientation", not wrong, f"{len(placed)} macros, {len(wrong)} wrong" + (f": {wrong[0]}" if wrong else ""))
    paired = [entry for entry in placed if matches(entry[1], target.get("facing_pairs", []))]
    channel = target.get("pair_channel_um", 20.0) * units
    for name, master_name, box, sides in paired:
        if sides not in ({"W"}, {"E"}):
            facing.append(f"{name} has pins on {''.join(sorted(sides))}")
            continue
        side = next(iter(sides))
        ahead = [(other_box[0] - box[2] if side == "E" else box[0] - other_box[2], other, other_sides)
                 for other, _, other_box, other_sides in paired
                 if other != name and min(box[3], other_box[3]) - max(box[1], other_box[1]) > 0.5 * (box[3] - box[1])
                 and (other_box[0] >= box[2] if side == "E" else other_box[2] <= box[0])]
        if not ahead:
            alone.append(f"{name} faces no bank")
            continue
        gap, other, other_sides = min(ahead)
        if other_sides != {"W" if side == "E" else "E"} or gap > channel:
            facing.append(f"{name} faces {other} across {gap / units:.1f} um")
    # an odd bank count leaves one bank at the end of the row without a partner
    if len(alone) > len(paired) % 2:
        facing.extend(alone)
    if paired:
        report.item("macro_pairs", not facing, f"{len(paired)} banks, {len(facing)} not in a facing pair" + (f": {facing[0]}" if facing else ""))


def trace_chains(report, design, masters, target):
    owner = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            owner[instance, pin] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            else:
                master = masters[design["components"][instance][0]]
                if master.pins.get(pin, ["INPUT"])[0] == "OUTPUT":
                    driver[net] = (instance, pin)

    def master_of(instance):
        return masters[design["components"][instance][0]]

    def signal_pins(master, direction):
        return [pin for pin, (way, use) in master.pins.items() if way == direction and use not in ("POWER", "GROUND")]

    def through(master):
        return master.kind.startswith("CORE") and len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1

    domains = {}

    def domain(net, depth=0):
        if net in domains:
            return domains[net]
        source = driver.get(net)
        found = "undriven"
        if source and source[0] == "PIN":
            found = source[1]
        elif source and depth < 64:
            master = master_of(source[0])
            if "CLK" in master.pins and "GCLK" in master.pins:
                found = domain(owner.get((source[0], "CLK")), depth + 1)
            elif through(master):
                found = domain(owner.get((source[0], signal_pins(master, "INPUT")[0])), depth + 1)
            else:
                found = f"a {master.name} output"
        domains[net] = found
        return found

    def next_stops(net):
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.replace("\\", "").startswith("scan_out"):
                        stops.append(("PIN", pin))
                    continue
                master = master_of(instance)
                if pin == "SI" or master.kind.startswith("BLOCK") and pin.replace("\\", "").startswith("scan_in"):
                    stops.append((instance, pin))
                elif through(master) and master.pins.get(pin, ["OUTPUT"])[0] == "INPUT":
                    queue.append(owner.get((instance, signal_pins(master, "OUTPUT")[0])))
        return stops

    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name.replace("\\", ""))),
                    key=lambda name: int(re.search(r"\d+", name)[0]))
    report.item("scan_ports", bool(inputs), f"{len(inputs)} scan inputs")
    largest = 0
    for port in inputs:
        index = re.search(r"\d+", port)[0]
        flops, clocks, blocks, trouble = 0, set(), [], ""
        net, seen = design["pins"][port]["net"], set()
        while not trouble:
            stops = next_stops(net)
            if len(stops) != 1:
                trouble = f"forks into {len(stops)} paths" if stops else "ends at no scan flop or port"
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin.replace("\\", "") != f"scan_out[{index}]":
                    trouble = f"ends at {pin}"
                break
            if instance in seen:
                trouble = f"loops at {instance}"
                break
            seen.add(instance)
            master = master_of(instance)
            if master.kind.startswith("BLOCK"):
                blocks.append(instance)
                out = pin.replace("scan_in", "scan_out")
                clocks.add(f"{domain(owner.get((instance, 'core_clk')))} in {master.name}")
                net = owner.get((instance, out))
                if net is None:
                    trouble = f"enters {instance} at {pin} and has no {out}"
                continue
            flops += 1
            clocks.add(domain(owner.get((instance, "CLK"))))
            outputs = signal_pins(master, "OUTPUT")
            net = owner.get((instance, outputs[0])) if outputs else None
        largest = max(largest, flops)
        text = f"{flops} flops on {', '.join(sorted(clocks)) or 'no clock'}" + (f" through {', '.join(blocks)}" if blocks else "")
        good = not trouble and len({clock.split(' in ')[0] for clock in clocks}) == 1 and flops <= target["chain_flops"] and (flops or blocks)
        report.item(f"scan/chain{index}", good, text + (f", {trouble}" if trouble else ""))
    if inputs:
        report.item("scan/longest", largest <= target["chain_flops"], f"{largest} flops in the longest chain (at most {target['chain_flops']})")


def check_layers(report, settings, target):
    found, variables, calls = {}, {}, []
    for path in settings:
        text = Path(path).read_text(errors="replace")
        variables.update(re.findall(r"(?m)^\s*set\s+(?:::)?(\w+)\s+\{?([\w-]+)\}?\s*$", text))
        calls += re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)", text)
        for name, value in re.findall(r"(?im)^\s*(?:export\s+)?(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[?:]?=\s*(\S+)", text):
            found[name.upper()] = value
        for name, value in re.findall(r"(?im)^\s*set\s+(?:::)?env\((MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\)\s+(\S+)", text):
            found[name.upper()] = value
    for value in calls:
        value = variables.get(value.lstrip("$").lstrip(":"), value) if value.startswith("$") else value.strip("{}")
        if layers := re.fullmatch(r"(\w+)-(\w+)", value):
            found["MIN_ROUTING_LAYER"], found["MAX_ROUTING_LAYER"] = layers[1], layers[2]
    wanted = dict(zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), target["routing_layers"]))
    if not found:
        return report.item("routing_layers", False, f"no routing layers in {', '.join(map(str, settings)) or 'no settings file'}")
    wrong = [f"{name} is {found.get(name)}, wanted {value}" for name, value in wanted.items() if found.get(name) != value]
    report.item("routing_layers", not wrong, "; ".join(wrong) if wrong else f"signals on {wanted['MIN_ROUTING_LAYER']} to {wanted['MAX_ROUTING_LAYER']}")


def cannot_run(level, reason):
    print(f"FAIL  floorplan/{level}/inputs  {reason}")
    print(f"floorplan {level}: 0 passed, 1 failed, 0 pending")
    return 1


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level and of the flow's settings")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--level", help="section of the targets; default: the DEF's design name")
    parser.add_argument("--targets", default=str(Path(__file__).with_name("floorplan.toml")))
    parser.add_argument("--settings", nargs="*", help="flow settings that set the routing layers; default: the level's flow config")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's")
    parser.add_argument("--pending", default=next((str(path) for path in (ROOT / "tb/pending", ROOT / "signoff/pending") if path.exists()), ""))
    parser.add_argument("--revision", choices=["a0", "b0"], default="a0",
                        help="b0 names the items LEVEL_b0, for a layout of revision B0, which keeps A0's targets")
    arguments = parser.parse_args()

    if not Path(arguments.def_file).is_file():
        return cannot_run(f"{arguments.level}{'_b0' if arguments.revision == 'b0' else ''}", f"there is no DEF {arguments.def_file}")
    design = read_def(arguments.def_file)
    level = arguments.level or design["name"]
    key = f"{level}_b0" if arguments.revision == "b0" else level
    targets = tomllib.loads(Path(arguments.targets).read_text())
    if level not in targets:
        return cannot_run(key, f"no targets for {level} in {arguments.targets}")
    target = targets[level]
    masters, sites = {}, {}
    for path in [KIT_LEF / name for name in KIT_LEFS] + [ROOT / name for name in target.get("lef", [])] + arguments.lef:
        if not Path(path).exists():
            return cannot_run(key, f"there is no LEF {path}")
        read_lef(path, masters, sites)
    unknown = sorted({master for master, _ in design["components"].values()} - masters.keys())
    if unknown:
        return cannot_run(key, f"no LEF for {', '.join(unknown[:5])}")
    if design["die"] is None:
        return cannot_run(key, "the DEF has no DIEAREA")
    settings = arguments.settings
    if settings is None:
        settings = [path for pattern in target.get("settings", []) for path in sorted(ROOT.glob(pattern))]

    report = Report(key, read_pending(arguments.pending))
    if "utilization_pct" in target:
        check_utilization(report, design, masters, sites, target)
    check_keepouts(report, design, masters, target)
    check_pins(report, design, target)
    check_macros(report, design, masters, target)
    trace_chains(report, design, masters, target)
    check_layers(report, settings, target)
    stale = [pattern for pattern in report.pending if pattern.startswith(f"floorplan/{key}/")
             and not any(fnmatch.fnmatchcase(waived, pattern) for waived in report.waived)]
    report.item("pending", not stale, f"{len(stale)} pending rows match no failing item" + (f": {stale[0]}" if stale else ""))
    print(f"floorplan {key}: {len(report.passed)} passed, {len(report.failed)} failed, {len(report.waived)} pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
