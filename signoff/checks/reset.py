#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from common import B0_SPARE_REGISTERS, ROOT, Report, Revision, fail_on_exception, revision_argument, threads_argument

CONTROL = re.compile(r"valid|ready")
CHECKED_CYCLES = 200
RESET_CYCLES = 20

# B0's new registers, which the spare flops hold, and the status bits that carry FILL_STALL into every status word
B0_REGISTERS = sorted({re.sub(r"\[\d+\]$", "", register) for register in B0_SPARE_REGISTERS["rwp_top"]}) + ["u_config.sticky"]


def rtl_files(sources):
    listed = [line.strip() for line in (sources / "tb/rwp_tb.f").read_text().splitlines()]
    return [sources / line for line in listed if line.startswith(("rtl/", "tb/models/"))]


def top_ports(sources):
    text = (sources / "rtl/top/rwp_top.sv").read_text()
    header = text[text.index("module rwp_top"):text.index(");")]
    return re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)


def harness(ports, registers, skip_reset):
    declarations, connections, checks = [], [], []
    for direction, width, name in ports:
        if name in ("core_clk", "noc_clk", "core_rst_n", "noc_rst_n"):
            connections.append(f"    .{name}({name})")
            continue
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width} {name}{' = 0' if direction == 'input' else ''};")
        connections.append(f"    .{name}({name})")
        if direction == "output" and CONTROL.search(name):
            checks.append(f'      if ($isunknown({name})) $display("UNKNOWN {name} %0t", $realtime);')
    for register in registers:
        checks.append(f'      if ($isunknown(dut.{register})) $display("UNKNOWN {register} %0t %b", $realtime, dut.{register});')
    asserted = "1'b1" if skip_reset else "1'b0"
    return f"""`timescale 1ps/1ps
module reset_harness;
  import rwp_pkg::*;
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_n = {asserted};
  logic noc_rst_n = {asserted};
{chr(10).join(declarations)}

  rwp_top dut (
{",".join(chr(10) + line for line in connections)[1:]}
  );

  always #417 core_clk = ~core_clk;
  always #500 noc_clk = ~noc_clk;

  initial begin
    repeat ({RESET_CYCLES}) @(negedge core_clk);
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    $display("RELEASED %0t", $realtime);
    for (int cycle = 0; cycle < {CHECKED_CYCLES}; cycle++) begin
      @(negedge core_clk);
{chr(10).join(checks)}
    end
    $display("CHECKED {len(checks)}");
    $finish;
  end
endmodule
"""


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the top's RTL")
    parser.add_argument("--pending", help="default: signoff/pending")
    parser.add_argument("--skip-reset", action="store_true", help="never assert the resets, so that every register stays unknown")
    parser.add_argument("--timeout", type=int, default=600)
    revision_argument(parser)
    threads_argument(parser)
    arguments = parser.parse_args()
    revision = Revision(arguments.revision)
    key = revision.key("rwp_top")
    report = Report("reset", arguments.pending)

    folder = revision.out / ("reset_skipped" if arguments.skip_reset else "reset")
    folder.mkdir(parents=True, exist_ok=True)
    ports = top_ports(revision.sources)
    controls = [name for direction, _, name in ports if direction == "output" and CONTROL.search(name)]
    registers = B0_REGISTERS if revision.b0 else []
    (folder / "reset_harness.sv").write_text(harness(ports, registers, arguments.skip_reset))
    (folder / "files.f").write_text("\n".join(str(path) for path in rtl_files(revision.sources) + [folder / "reset_harness.sv"]) + "\n")
    log = folder / "simulation.log"
    with open(log, "w") as stream:
        status = subprocess.run([str(ROOT / "tools/simulate"), "files.f", "reset_harness"], cwd=folder,
                                env=dict(os.environ, SIM_THREADS=str(arguments.threads)),
                                stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    lines = log.read_text(errors="replace").splitlines()
    if status or f"CHECKED {len(controls) + len(registers)}" not in lines or not controls:
        report.cannot_run(f"{key}/simulation", f"exit {status}, the harness did not finish (see {log})")
        return report.finish()

    unknown = {}
    for line in lines:
        if line.startswith("UNKNOWN "):
            _, name, time, *value = line.split()
            unknown.setdefault(name, []).append((int(time), " ".join(value)))
    for name in controls + registers:
        times = unknown.get(name, [])
        text = f"known in every one of {CHECKED_CYCLES} core cycles after reset" if not times else \
            f"unknown in {len(times)} of {CHECKED_CYCLES} core cycles after reset, first at {times[0][0] / 1000:.1f} ns"
        if name in registers:
            text = f"register {name}: {text}" + (f" ({times[0][1]})" if times else "")
        report.item(f"{key}/{name}", not times, text)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
