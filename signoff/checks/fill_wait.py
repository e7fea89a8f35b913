#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from common import OUT, ROOT, Report, fail_on_exception

BOUND = 47
TESTS = ["independent", "conflict"]
SLICES = 4
LINE = re.compile(r"^FILL WAIT (\S+): longest (\d+) cycles .*, bound (\d+), (\d+) rows written, (\d+) over", re.M)


def run(test, bound, folder, timeout):
    files = folder / f"{test}.f"
    files.write_text(f"+test={test}\n+fill_wait_bound={bound}\n-f {ROOT / 'tb/rwp_tb.f'}\n")
    log = folder / f"{test}.log"
    with open(log, "w") as stream:
        status = subprocess.run([str(ROOT / "tools/simulate"), str(files), "rwp_tb"], cwd=ROOT,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    return status, log


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="longest wait of a fill row for its bank in the top bench's port runs")
    parser.add_argument("--pending", help="default: signoff/pending")
    parser.add_argument("--bound", type=int, default=BOUND, help="cycles a fill row may wait")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    report = Report("fill_wait", arguments.pending)
    folder = OUT / ("fill_wait" if arguments.bound == BOUND else f"fill_wait_bound_{arguments.bound}")
    folder.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=2) as pool:
        outcomes = dict(zip(TESTS, pool.map(lambda test: run(test, arguments.bound, folder, arguments.timeout), TESTS)))

    for test, (status, log) in outcomes.items():
        text = log.read_text(errors="replace")
        found = LINE.findall(text)
        if len(found) != SLICES or "BENCH PASS" not in text:
            report.cannot_run(f"rwp_top/{test}", f"exit {status}, {len(found)} of {SLICES} slice figures read (see {log})")
            continue
        longest = max(found, key=lambda figures: int(figures[1]))
        written = sum(int(figures[3]) for figures in found)
        late = sum(int(figures[4]) for figures in found)
        good = status == 0 and late == 0 and written > 0 and int(longest[1]) <= arguments.bound
        report.item(f"rwp_top/{test}", good,
                    f"longest wait {longest[1]} cycles in {longest[0]}, {written} rows written, {late} over the bound of "
                    f"{arguments.bound} (exit {status})")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
