import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build"
OUT = BUILD / "checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEVELS = ["rwp_slice", "rwp_pred", "rwp_top"]
PARTITIONS = {"rwp_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "rwp_pred": ["u_pred"]}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

# revision B0 changes the predictor and the top by metal only and keeps A0's slice
REVISIONS = ["a0", "b0"]
B0_LEVELS = ["rwp_pred", "rwp_top"]

# registers of the patched RTL that spare flops of the B0 layout hold, as the layout's map names them
B0_SPARE_REGISTERS = {"rwp_pred": [], "rwp_top": ["u_fill.queue_full"] + [f"u_config.stall_count[{bit}]" for bit in range(4)]}


class Revision:
    def __init__(self, name):
        self.name = name
        self.b0 = name == "b0"
        self.levels = B0_LEVELS if self.b0 else LEVELS
        self.sources = BUILD / "b0" if self.b0 else ROOT
        self.out = BUILD / "b0/checks" if self.b0 else OUT

    def layout(self, level):
        """Folder of a level's final layout, netlist and parasitics."""
        return BUILD / "b0" / level if self.b0 and level in B0_LEVELS else BUILD / level

    def key(self, level):
        """A level's name in item keys, so that pending rows tell the revisions apart."""
        return f"{level}_b0" if self.b0 and level in B0_LEVELS else level


def read_pending(path=None):
    rows = {}
    for candidate in [path] if path else [ROOT / "signoff/pending", ROOT / "tb/pending"]:
        if candidate and Path(candidate).is_file():
            for line in Path(candidate).read_text().splitlines():
                key, _, reason = line.strip().partition(" ")
                if key and not key.startswith("#") and ":" not in key:
                    rows[key] = reason.strip()
    return rows


class Report:
    def __init__(self, check, pending=None):
        self.check = check
        self.pending = read_pending(pending)
        self.counts = {"PASS": 0, "FAIL": 0, "OPEN": 0}

    def item(self, key, good, text):
        key = f"{self.check}/{key}"
        row = next((pattern for pattern in self.pending if fnmatch.fnmatchcase(key, pattern)), None)
        verdict = "PASS" if good else "OPEN" if row else "FAIL"
        self.counts[verdict] += 1
        print(f"{verdict}  {key}  {text}" + (f"  (pending: {self.pending[row]})" if verdict == "OPEN" else ""), flush=True)

    def cannot_run(self, key, reason):
        self.item(key, False, f"cannot run: {reason}")

    def finish(self):
        print(f"{self.check}: {self.counts['PASS']} passed, {self.counts['FAIL']} failed, {self.counts['OPEN']} pending")
        return 1 if self.counts["FAIL"] or not self.counts["PASS"] + self.counts["OPEN"] else 0


def cell_sizes():
    sizes = {}
    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted((PLATFORM / "lef").glob("fake*.lef"))
    for path in lefs:
        master = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                master = words[1]
            elif words[:1] == ["SIZE"] and master and master not in sizes:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def lef_size(path, name):
    inside = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:2] == ["MACRO", name]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE for {name} in {path}")


def read_components(path):
    """Instances of a DEF as (name, master, x, y, orient) in um, with the die box."""
    opener = gzip.open if str(path).endswith(".gz") else open
    units, die, components = 1000.0, None, []
    statement = ""
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
            elif line.startswith("COMPONENTS"):
                break
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                components.append((words[1], words[2], None, None, None))
            else:
                components.append((words[1], words[2], float(words[place + 2]) / units, float(words[place + 3]) / units, words[place + 5]))
        else:
            raise ValueError(f"{path} has no complete COMPONENTS section")
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, components


def level_argument(parser):
    parser.add_argument("--level", action="append", choices=LEVELS, help="default: every level of the revision")
    parser.add_argument("--pending", help="default: signoff/pending")
    revision_argument(parser)


def revision_argument(parser):
    parser.add_argument("--revision", choices=REVISIONS, default="a0",
                        help="b0: the B0 build under build/b0, with A0's slice (default a0)")


def threads_argument(parser, default=4):
    parser.add_argument("--threads", type=int, default=default, help=f"threads in all, default {default}")


def sessions(threads, count, least=1):
    """Sessions side by side, at most two, and the threads of each, within a budget of threads."""
    jobs = max(1, min(2, count, threads // least))
    return jobs, max(least, threads // jobs)


def chosen_levels(parser, arguments):
    revision = Revision(arguments.revision)
    levels = arguments.level or revision.levels
    for level in levels:
        if level not in revision.levels:
            parser.error(f"revision {revision.name} has no layout of its own at {level}")
    return revision, levels


def item_name(register):
    """A register bit as an item key, without brackets, which pending patterns read as sets."""
    return re.sub(r"\[(\d+)\]", r"_\1", register)


def fail_on_exception(function):
    def wrapped():
        try:
            return function()
        except Exception as error:
            print(f"FAIL  {Path(sys.argv[0]).stem}  cannot run: {type(error).__name__}: {error}")
            return 1
    return wrapped


def cell_models(out=OUT, sources=ROOT):
    """The kit's Verilog models at every threshold, empty fillers and taps, and the project's macro models."""
    folder = out / "models"
    folder.mkdir(parents=True, exist_ok=True)
    kit = PLATFORM / "verilog/stdcell"
    regular = "".join(sorted(path.read_text() for path in kit.glob("asap7sc7p5t_*_RVT_TT_*.v")))
    without_primitives = re.sub(r"(?ms)^\s*primitive\b.*?^\s*endprimitive\b", "", regular)
    files = []
    for threshold, text in (("R", regular), ("L", without_primitives), ("SL", without_primitives)):
        path = folder / f"cells_{threshold}.v"
        path.write_text(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{threshold}", text))
        files.append(path)
    physical = folder / "physical.v"
    physical.write_text("".join(f"module {name}_ASAP7_75t_{threshold}; endmodule\n"
                                for name in ("FILLER", "FILLERxp5", "TAPCELL") for threshold in ("R", "L", "SL")))
    return files + [physical] + sorted((sources / "tb/models").glob("fake*.sv"))
