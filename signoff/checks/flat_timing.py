#!/usr/bin/env python3
"""Flat timing of the whole hierarchy, every partition copy with its own parasitics.

Port budgets count from a reference register. Read alone, each level's sign-off takes the
register of that level nearest its own mean clock arrival, leaving out the hardened blocks and
memories. The flat netlist holds every partition's registers too, so its own mean would fall
among the partitions' and move the top's port budgets by the difference. The flat sessions
therefore take, for each clock and mode, the register that the top's final layout session
chose (reports/port_reference_MODE.txt), which is the top's own sign-off reference. The B0 top
keeps A0's registers and clock tree, so its sessions take the same registers."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from common import BUILD, LEVELS, PARTITIONS, PLATFORM, ROOT, Report, Revision, fail_on_exception, revision_argument, sessions, threads_argument

SKEW_LIMIT_PS = 120.0
SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]


def liberty(corner):
    folder = PLATFORM / "lib/NLDM"
    cells = [path for vt in ("RVT", "LVT", "SLVT") for path in sorted(folder.glob(f"asap7sc7p5t_*_{vt}_{corner.upper()}_nldm_*.lib*"))]
    return cells + [folder / f"{macro}.lib" for macro in MACROS]


def reference(mode):
    return BUILD / "rwp_top" / f"reports/port_reference_{mode}.txt"


def constraints(mode, folder, margin_ps):
    """The top's SDC of a mode, or a copy whose clock uncertainties are larger by margin_ps."""
    path = ROOT / f"flow/constraints/rwp_top_{mode}.sdc"
    if margin_ps is None:
        return path
    text, count = re.subn(r"(set_clock_uncertainty\s+-(?:setup|hold)\s+)([\d.]+)",
                          lambda found: f"{found[1]}{float(found[2]) + margin_ps:g}", path.read_text())
    if not count:
        raise ValueError(f"no clock uncertainty in {path}")
    copy = folder / f"{mode}_margin.sdc"
    copy.write_text(text)
    return copy


def session(revision, mode, corner, folder, skew_ps, margin_ps, threads):
    results = folder / f"{mode}_{corner}.txt"
    results.unlink(missing_ok=True)
    block_spefs = [f"{instance} {revision.layout(level) / f'final_{corner}.spef'}" for level, instances in PARTITIONS.items()
                   for instance in instances]
    environment = dict(os.environ, TIMER_THREADS=str(threads), CORNER=corner, MODE=mode, RESULTS=str(results), REPORTS=str(folder),
                       LIB_FILES=" ".join(map(str, liberty(corner))),
                       NETLISTS=" ".join(str(revision.layout(level) / "final.v") for level in LEVELS),
                       TOP_SPEF=str(revision.layout("rwp_top") / f"final_{corner}.spef"), BLOCK_SPEFS=" ".join(block_spefs),
                       SDC=str(constraints(mode, folder, margin_ps)),
                       PORT_REFERENCE=str(reference(mode)))
    if skew_ps is not None:
        environment["SKEW_TEST_PS"] = str(skew_ps)
    log = folder / f"{mode}_{corner}.log"
    status = subprocess.run([str(ROOT / "tools/timer"), str(ROOT / "signoff/checks/flat_timing.tcl"), str(log)],
                            env=environment, timeout=1200).returncode
    return status, results, log


def worst(report_file):
    text = report_file.read_text() if report_file.is_file() else ""
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not (slack and end):
            raise ValueError(f"cannot read a path in {report_file}")
        paths.append((float(slack[1]), block.split()[1], end[1]))
    if not paths and "No paths found" not in text:
        raise ValueError(f"no path in {report_file}")
    return min(paths) if paths else None


def own_figures(revision, level):
    summary = revision.layout(level) / "reports/route_summary.txt"
    figures = {}
    if summary.is_file():
        for line in summary.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0].endswith("_wns_ps"):
                figures[words[0]] = float(words[1])
    return figures


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="core clock skew and worst paths of the flat hierarchy")
    parser.add_argument("--pending", help="default: signoff/pending")
    parser.add_argument("--skew-test-ps", type=float, help="add this wire delay to the clock pin of one memory")
    parser.add_argument("--margin-test-ps", type=float, help="add this much to every clock uncertainty of the SDC")
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    revision_argument(parser)
    threads_argument(parser)
    arguments = parser.parse_args()
    revision = Revision(arguments.revision)
    key = revision.key("rwp_top")
    report = Report("flat", arguments.pending)

    testing = arguments.skew_test_ps is not None or arguments.margin_test_ps is not None
    folder = revision.out / ("flat_timing_test" if testing else "flat_timing")
    folder.mkdir(parents=True, exist_ok=True)
    missing = [str(revision.layout(level) / name) for level in LEVELS for name in ("final.v", "final_ss.spef", "final_ff.spef")
               if not (revision.layout(level) / name).is_file()]
    missing += [str(reference(mode)) for mode in arguments.modes if not reference(mode).is_file()]
    if missing:
        report.cannot_run(f"{key}/inputs", f"missing {', '.join(missing)}")
        return report.finish()

    runs = [(mode, corner) for mode, corner in SESSIONS if mode in arguments.modes]
    jobs, threads = sessions(arguments.threads, len(runs))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        tests = (arguments.skew_test_ps, arguments.margin_test_ps)
        outcomes = dict(zip(runs, pool.map(lambda run: session(revision, *run, folder, *tests, threads), runs)))

    for (mode, corner), (status, results, log) in outcomes.items():
        if status or not results.is_file():
            report.cannot_run(f"{key}/{mode}_{corner}", f"exit {status} (see {log})")
            continue
        lines = results.read_text().splitlines()
        for kind in ("setup", "hold"):
            if kind == "setup" and corner == "ff":
                continue
            found = worst(folder / f"{mode}_{corner}_{kind}.rpt")
            if found is None:
                report.item(f"{key}/{mode}/{corner}_{kind}", True, "no constrained path")
                continue
            slack, start, end = found
            beside = ", ".join(f"{level} {own_figures(revision, level).get(f'{corner}_{kind}_wns_ps', float('nan')):.1f}" for level in LEVELS)
            text = f"{slack:.1f} ps from {start} to {end} (own routed functional figures: {beside})"
            report.item(f"{key}/{mode}/{corner}_{kind}", slack >= 0, text)
        if mode != "func":
            continue
        arrivals = [(float(words[1]), words[2]) for words in map(str.split, lines) if words[:1] == ["arrival"]]
        counted = next((int(line.split()[1]) for line in lines if line.startswith("sinks ")), -1)
        if not arrivals or counted != len(arrivals):
            report.cannot_run(f"{key}/{corner}_skew", f"{len(arrivals)} arrivals of {counted} read from {results}")
            continue
        early, late = min(arrivals), max(arrivals)
        spread = late[0] - early[0]
        report.item(f"{key}/{corner}_skew", spread <= SKEW_LIMIT_PS,
                    f"{spread:.1f} ps over {len(arrivals)} clock pins, {early[0]:.1f} ps at {early[1]} to {late[0]:.1f} ps at {late[1]} "
                    f"(at most {SKEW_LIMIT_PS:g})")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
