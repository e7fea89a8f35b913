#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys

from common import BUILD, LEVELS, OUT, PARTITIONS, Report, ROOT, cell_models, fail_on_exception, level_argument

PERIOD_NS = 10
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s", re.M)


def ports(netlist):
    found = {}
    with open(netlist) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] in (["input"], ["output"]):
                width = int(words[1][1:].split(":")[0]) + 1 if words[1].startswith("[") else 1
                found[words[-1]] = (words[0], width)
            elif found and words and words[0] != "wire":
                break
    return found


def netlists(level, broken):
    own = [broken or BUILD / level / "final.v"]
    if level == "rwp_top":
        own += [BUILD / partition / "final.v" for partition in PARTITIONS]
    return own


def break_chain(level, folder):
    text = (BUILD / level / "final.v").read_text()
    found = re.search(r"\.SI\(([^)]*)\)", text)
    print(f"broken copy: {found[1].strip()} no longer reaches SI at offset {found.start()}")
    copy = folder / "broken.v"
    copy.write_text(text[:found.start()] + ".SI(1'b0)" + text[found.end():])
    return copy


def harness(level, port_list, cycles):
    width = port_list["scan_in"][1]
    connections = []
    for name, (direction, size) in port_list.items():
        if name in ("core_clk", "noc_clk"):
            value = "clock"
        elif name in ("scan_en", "test_mode", "core_rst_n", "noc_rst_n"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{size}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    joined = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_harness;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];

  {level} dut (
{joined}
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  initial begin
    $readmemb("pattern.txt", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $display("OUT %b", scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""


def chain_length(sent, seen):
    """Flops between scan_in and scan_out: the delay and polarity at which every bit seen is a bit sent."""
    flip = str.maketrans("01", "10")
    for delay in range(1, len(sent) - 64):
        tail = seen[delay:]
        head = sent[:len(sent) - delay]
        if tail == head:
            return delay, "even"
        if tail == head.translate(flip):
            return delay, "odd"
    return None


def check_level(report, level, arguments):
    folder = OUT / "scan" / (level + ("_broken" if arguments.break_chain else ""))
    folder.mkdir(parents=True, exist_ok=True)
    broken = break_chain(level, folder) if arguments.break_chain else None
    files = netlists(level, broken)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return report.cannot_run(f"{level}/inputs", f"no netlist {', '.join(missing)}")
    port_list = ports(files[0])
    if "scan_in" not in port_list or "scan_out" not in port_list:
        return report.cannot_run(f"{level}/inputs", "the netlist has no scan_in and scan_out")
    width = port_list["scan_in"][1]

    flops = len(SCAN_FLOP.findall(files[0].read_text()))
    if level == "rwp_top":
        for partition, instances in PARTITIONS.items():
            flops += len(instances) * len(SCAN_FLOP.findall((BUILD / partition / "final.v").read_text()))
    cycles = arguments.cycles or (2600 if level == "rwp_top" else 1400)

    generator = random.Random(level)
    bits = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    (folder / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in bits))
    (folder / "scan_harness.sv").write_text(harness(level, port_list, cycles))
    models = cell_models()
    (folder / "files.f").write_text("\n".join(str(path) for path in models + files + [folder / "scan_harness.sv"]) + "\n")

    log = folder / "simulation.log"
    with open(log, "w") as stream:
        status = subprocess.run([str(ROOT / "tools/simulate"), "files.f", "scan_harness"], cwd=folder,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    rows = [line.split()[1] for line in log.read_text(errors="replace").splitlines() if line.startswith("OUT ")]
    if status or len(rows) != cycles or any(len(row) != width for row in rows):
        return report.cannot_run(f"{level}/simulation", f"exit {status}, {len(rows)} of {cycles} cycles seen (see {log})")

    total = 0
    for chain in range(width):
        sent = "".join(str(row[chain]) for row in bits)
        seen = "".join(row[width - 1 - chain] for row in rows).lower()
        found = chain_length(sent, seen)
        if found:
            total += found[0]
            report.item(f"{level}/chain{chain}", True, f"{found[0]} flops, {found[1]} inversions")
        else:
            unknown = seen.count("x") + seen.count("z")
            report.item(f"{level}/chain{chain}", False, f"scan_out[{chain}] never repeats scan_in[{chain}] ({unknown} of {cycles} cycles unknown)")
    report.item(f"{level}/flops", total == flops, f"{total} flops shifted through {width} chains, {flops} scan flops in the netlist")


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of each level's final netlist")
    level_argument(parser)
    parser.add_argument("--cycles", type=int, help="shift cycles; default 1400, 2600 at the top")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break-chain", action="store_true", help="cut the first SI connection in a copy of the netlist")
    arguments = parser.parse_args()
    report = Report("scan", arguments.pending)
    for level in arguments.level or LEVELS:
        check_level(report, level, arguments)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
