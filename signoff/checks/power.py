#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from common import LEVELS, PARTITIONS, PLATFORM, ROOT, Report, Revision, cell_models, fail_on_exception, revision_argument, sessions, threads_argument

IDLE_LIMIT_PCT = 15.0
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
SCOPES = ["bench.dut"] + [f"bench.dut.{instance}" for instances in PARTITIONS.values() for instance in instances]

# the bench itself may write no file, so this wrapper dumps the netlist's nets from the start of the
# workload to the end of its idle window; it runs from the revision's sources, where the bench finds its
# cases. only seed 0 runs, since the power windows lie in it and the drawn seeds take hours on netlists
WRAPPER = """`timescale 1ns/1ps
module power_dump;
  rwp_tb bench ();

  initial begin
    wait (bench.feeding);
    $dumpfile("DUMPFILE");
""" + "".join(f"    $dumpvars(1, {scope});\n" for scope in SCOPES) + """    wait (bench.drawn_seeds);
    $dumpoff;
  end
endmodule
"""


def simulate(revision, folder, timeout, threads):
    sources = revision.sources
    rtl = [sources / "rtl/common/rwp_pkg.sv"]
    bench = [sources / "tb/rwp_tb_pkg.sv", sources / "tb/rwp_tb.sv"]
    netlists = [revision.layout(level) / "final.v" for level in LEVELS]
    missing = [str(path) for path in rtl + bench + netlists if not path.is_file()]
    if missing:
        raise FileNotFoundError(f"no {', '.join(missing)}")
    (folder / "power_dump.sv").write_text(WRAPPER.replace("DUMPFILE", str(folder / "activity.vcd")))
    files = rtl + cell_models(revision.out, sources) + netlists + bench + [folder / "power_dump.sv"]
    (folder / "files.f").write_text("+test=workload\n+seeds=1\n" + "\n".join(map(str, files)) + "\n")
    log = folder / "workload.log"
    (folder / "activity.vcd").unlink(missing_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run([str(ROOT / "tools/simulate"), str(folder / "files.f"), "power_dump"], cwd=sources,
                                env=dict(os.environ, SIM_THREADS=str(threads)),
                                stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    text = log.read_text(errors="replace")
    figures = dict((name, int(value)) for name, value in re.findall(r"^FIGURE (\w+_ns) (\d+)", text, re.M))
    if status or "BENCH PASS" not in text:
        raise RuntimeError(f"the workload on the final netlists did not pass (exit {status}, see {log})")
    return figures


def dump_step_ns(vcd):
    with open(vcd) as stream:
        header = ""
        for line in stream:
            header += line
            if "$enddefinitions" in line or len(header) > 1 << 20:
                break
    found = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)", header)
    if not found:
        raise ValueError(f"no timescale in {vcd}")
    return int(found[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found[2]]


def power(revision, folder, window, start_ns, end_ns, step_ns, prefix, threads):
    corner = "TT"
    library = PLATFORM / "lib/NLDM"
    libraries = [path for vt in ("RVT", "LVT", "SLVT") for path in sorted(library.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))]
    block_spefs = [f"{instance} {revision.layout(level) / 'final_tt.spef'}" for level, instances in PARTITIONS.items()
                   for instance in instances]
    environment = dict(os.environ, TIMER_THREADS=str(threads),
                       LIB_FILES=" ".join(map(str, libraries + [library / f"{macro}.lib" for macro in MACROS])),
                       NETLISTS=" ".join(str(revision.layout(level) / "final.v") for level in LEVELS),
                       TOP_SPEF=str(revision.layout("rwp_top") / "final_tt.spef"), BLOCK_SPEFS=" ".join(block_spefs),
                       SDC=str(ROOT / "flow/constraints/rwp_top_func.sdc"), VCD=str(folder / "activity.vcd"),
                       BEGIN=str(round(start_ns / step_ns)), END=str(round(end_ns / step_ns)),
                       REPORT=str(folder / f"{prefix}{window}.rpt"))
    window = prefix + window
    (folder / f"{window}.rpt").unlink(missing_ok=True)
    log = folder / f"{window}.log"
    status = subprocess.run([str(ROOT / "tools/timer"), str(ROOT / "signoff/checks/power.tcl"), str(log)],
                            env=environment, timeout=1200).returncode
    if status or not (folder / f"{window}.rpt").is_file():
        raise RuntimeError(f"the {window} power session failed (exit {status}, see {log})")
    groups = {}
    for line in (folder / f"{window}.rpt").read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4])
    if "Total" not in groups:
        raise ValueError(f"no power groups in {folder / f'{window}.rpt'}")
    annotation = dict(line.split()[:2] for line in (folder / f"{window}.rpt.annotation").read_text().splitlines() if len(line.split()) >= 2)
    dumped, missed = int(annotation.get("vcd", 0)), int(annotation.get("unannotated", 0))
    if dumped < 19 * missed or not dumped:
        raise RuntimeError(f"the dump gives activity to {dumped} pins and misses {missed} in the {window} window")
    return groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0), dumped


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle window over the full-load window")
    parser.add_argument("--pending", help="default: signoff/pending")
    parser.add_argument("--idle-from-load", action="store_true", help="take the idle figure from the full-load window, as if the clocks never stopped")
    parser.add_argument("--reuse", action="store_true", help="keep the last simulation's dump")
    parser.add_argument("--timeout", type=int, default=1800)
    revision_argument(parser)
    threads_argument(parser)
    arguments = parser.parse_args()
    revision = Revision(arguments.revision)
    key = revision.key("rwp_top")
    report = Report("targets", arguments.pending)

    folder = revision.out / "power"
    folder.mkdir(parents=True, exist_ok=True)
    if arguments.reuse and (folder / "activity.vcd").is_file():
        text = (folder / "workload.log").read_text(errors="replace")
        figures = dict((name, int(value)) for name, value in re.findall(r"^FIGURE (\w+_ns) (\d+)", text, re.M))
    else:
        figures = simulate(revision, folder, arguments.timeout, arguments.threads)
    needed = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
    if any(name not in figures for name in needed):
        report.cannot_run(f"{key}/idle_power", f"the workload printed {', '.join(sorted(figures)) or 'no window'}")
        return report.finish()
    windows = {"load": (figures["load_start_ns"], figures["load_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    prefix = ""
    if arguments.idle_from_load:
        windows["idle"] = windows["load"]
        prefix = "test_"
    step_ns = dump_step_ns(folder / "activity.vcd")

    runs = ["load"] if windows["idle"] == windows["load"] else ["load", "idle"]
    jobs, threads = sessions(arguments.threads, len(runs))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(runs, pool.map(lambda window: power(revision, folder, window, *windows[window], step_ns, prefix, threads),
                                          runs)))
    results.setdefault("idle", results["load"])
    (load, pins), (idle, _) = results["load"], results["idle"]
    share = 100.0 * idle / load
    report.item(f"{key}/idle_power", share <= IDLE_LIMIT_PCT,
                f"{share:.1f}%: {idle * 1e3:.2f} mW idle ({windows['idle'][0]} to {windows['idle'][1]} ns) over "
                f"{load * 1e3:.2f} mW at full load ({windows['load'][0]} to {windows['load'][1]} ns), standard cells at TT, "
                f"{pins} pins from the dump "
                f"(at most {IDLE_LIMIT_PCT:g}%)")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
