#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from common import ROOT, Report, Revision, fail_on_exception, revision_argument, sessions, threads_argument

BOUND = 47
TESTS = ["independent", "conflict"]
SLICES = 4
LINE = re.compile(r"^FILL WAIT (\S+): longest (\d+) cycles .*, bound (\d+), (\d+) rows written, (\d+) over", re.M)


def run(sources, test, bound, folder, timeout, threads):
    files = folder / f"{test}.f"
    files.write_text(f"+test={test}\n+fill_wait_bound={bound}\n-f {sources / 'tb/rwp_tb.f'}\n")
    log = folder / f"{test}.log"
    with open(log, "w") as stream:
        status = subprocess.run([str(ROOT / "tools/simulate"), str(files), "rwp_tb"], cwd=sources,
                                env=dict(os.environ, SIM_THREADS=str(threads)),
                                stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    return status, log


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="longest wait of a fill row for its bank in the top bench's port runs")
    parser.add_argument("--pending", help="default: signoff/pending")
    parser.add_argument("--bound", type=int, default=BOUND, help="cycles a fill row may wait")
    parser.add_argument("--timeout", type=int, default=1800)
    revision_argument(parser)
    threads_argument(parser)
    arguments = parser.parse_args()
    revision = Revision(arguments.revision)
    key = revision.key("rwp_top")
    report = Report("fill_wait", arguments.pending)
    folder = revision.out / ("fill_wait" if arguments.bound == BOUND else f"fill_wait_bound_{arguments.bound}")
    folder.mkdir(parents=True, exist_ok=True)
    if not (revision.sources / "tb/rwp_tb.f").is_file():
        report.cannot_run(f"{key}/bench", f"no {revision.sources / 'tb/rwp_tb.f'}")
        return report.finish()

    # a simulation takes a thread beside those that simulate
    jobs, threads = sessions(arguments.threads, len(TESTS), least=2)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = dict(zip(TESTS, pool.map(lambda test: run(revision.sources, test, arguments.bound, folder, arguments.timeout, threads),
                                            TESTS)))

    for test, (status, log) in outcomes.items():
        text = log.read_text(errors="replace")
        found = LINE.findall(text)
        if len(found) != SLICES or "BENCH PASS" not in text:
            report.cannot_run(f"{key}/{test}", f"exit {status}, {len(found)} of {SLICES} slice figures read (see {log})")
            continue
        longest = max(found, key=lambda figures: int(figures[1]))
        written = sum(int(figures[3]) for figures in found)
        late = sum(int(figures[4]) for figures in found)
        good = status == 0 and late == 0 and written > 0 and int(longest[1]) <= arguments.bound
        report.item(f"{key}/{test}", good,
                    f"longest wait {longest[1]} cycles in {longest[0]}, {written} rows written, {late} over the bound of "
                    f"{arguments.bound} (exit {status})")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
