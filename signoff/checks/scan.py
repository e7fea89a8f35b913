#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

from common import (B0_SPARE_REGISTERS, PARTITIONS, Report, ROOT, cell_models, chosen_levels, fail_on_exception, item_name,
                    level_argument, threads_argument)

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


def netlists(revision, level, broken):
    own = [broken or revision.layout(level) / "final.v"]
    if level == "rwp_top":
        own += [revision.layout(partition) / "final.v" for partition in PARTITIONS]
    return own


def break_chain(netlist, folder, instances=()):
    """A copy of the netlist with SI pins tied to 0: the first in the file, or those of the named instances."""
    text = netlist.read_text()
    starts = [0]
    if instances:
        starts = []
        for instance in instances:
            found = re.search(rf"\s{re.escape(instance)}\s*\(", text)
            if not found:
                raise ValueError(f"no instance {instance} in {netlist}")
            starts.append(found.end())
    pins = [re.compile(r"\.SI\(([^)]*)\)").search(text, start) for start in starts]
    for found, instance in zip(pins, instances or [None]):
        print(f"broken copy: {found[1].strip()} no longer reaches SI{' of ' + instance if instance else ''} at offset {found.start()}")
    for found in sorted(pins, key=lambda found: found.start(), reverse=True):
        text = text[:found.start()] + ".SI(1'b0)" + text[found.end():]
    copy = folder / "broken.v"
    copy.write_text(text)
    return copy


def spare_flops(revision, level):
    """Spare flops that hold registers of the patched RTL, from the map that the B0 layout writes."""
    if not revision.b0:
        return {}
    path = revision.layout(level) / "spare_registers.txt"
    if not path.is_file():
        raise ValueError(f"no map of spare flops {path}")
    held = dict(line.split()[::-1] for line in path.read_text().splitlines() if line.strip())
    unheld = [register for register in B0_SPARE_REGISTERS[level] if register not in held]
    if unheld:
        raise ValueError(f"{path} gives no spare flop for {', '.join(unheld)}")
    return held


def harness(level, port_list, cycles, watched):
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
{"".join(f'      $display("FLOP {index} %b", dut.{instance}.QN);{chr(10)}' for index, instance in enumerate(watched))}      scan_in = pattern[cycle];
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


def check_level(report, revision, level, arguments):
    key = revision.key(level)
    broken_run = arguments.break_chain or arguments.break_spares
    folder = revision.out / "scan" / (level + ("_broken" if broken_run else ""))
    folder.mkdir(parents=True, exist_ok=True)
    files = netlists(revision, level, None)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return report.cannot_run(f"{key}/inputs", f"no netlist {', '.join(missing)}")
    held = spare_flops(revision, level)
    if arguments.break_spares and not held:
        return report.cannot_run(f"{key}/inputs", "no spare flop holds a register of the patched RTL")
    if broken_run:
        files = netlists(revision, level, break_chain(files[0], folder, sorted(held.values()) if arguments.break_spares else ()))
    port_list = ports(files[0])
    if "scan_in" not in port_list or "scan_out" not in port_list:
        return report.cannot_run(f"{key}/inputs", "the netlist has no scan_in and scan_out")
    width = port_list["scan_in"][1]

    flops = len(SCAN_FLOP.findall(files[0].read_text()))
    if level == "rwp_top":
        for partition, instances in PARTITIONS.items():
            flops += len(instances) * len(SCAN_FLOP.findall(revision.layout(partition).joinpath("final.v").read_text()))
    cycles = arguments.cycles or (2600 if level == "rwp_top" else 1400)

    generator = random.Random(level)
    bits = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    watched = sorted(held.items())
    (folder / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in bits))
    (folder / "scan_harness.sv").write_text(harness(level, port_list, cycles, [instance for _, instance in watched]))
    models = cell_models(revision.out, revision.sources)
    (folder / "files.f").write_text("\n".join(str(path) for path in models + files + [folder / "scan_harness.sv"]) + "\n")

    log = folder / "simulation.log"
    with open(log, "w") as stream:
        status = subprocess.run([str(ROOT / "tools/simulate"), "files.f", "scan_harness"], cwd=folder,
                                env=dict(os.environ, SIM_THREADS=str(arguments.threads)),
                                stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    lines = log.read_text(errors="replace").splitlines()
    rows = [line.split()[1] for line in lines if line.startswith("OUT ")]
    states = {index: "".join(line.split()[2] for line in lines if line.startswith(f"FLOP {index} ")).lower()
              for index in range(len(watched))}
    if status or len(rows) != cycles or any(len(row) != width for row in rows) \
            or any(len(state) != cycles for state in states.values()):
        return report.cannot_run(f"{key}/simulation", f"exit {status}, {len(rows)} of {cycles} cycles seen (see {log})")

    total = 0
    lengths = {}
    sent_by_chain = {}
    for chain in range(width):
        sent = "".join(str(row[chain]) for row in bits)
        sent_by_chain[chain] = sent
        seen = "".join(row[width - 1 - chain] for row in rows).lower()
        found = chain_length(sent, seen)
        if found:
            total += found[0]
            lengths[chain] = found[0]
            report.item(f"{key}/chain{chain}", True, f"{found[0]} flops, {found[1]} inversions")
        else:
            unknown = seen.count("x") + seen.count("z")
            report.item(f"{key}/chain{chain}", False, f"scan_out[{chain}] never repeats scan_in[{chain}] ({unknown} of {cycles} cycles unknown)")
    report.item(f"{key}/flops", total == flops, f"{total} flops shifted through {width} chains, {flops} scan flops in the netlist")

    # each spare flop that B0 takes into use must carry a chain's pattern at its own place in the chain
    for index, (register, instance) in enumerate(watched):
        state = states[index]
        found = next(((chain, *place) for chain, sent in sent_by_chain.items() if (place := chain_length(sent, state))), None)
        if found and found[1] <= lengths.get(found[0], 0):
            chain, place, inversions = found
            report.item(f"{key}/{item_name(register)}", True,
                        f"{instance} (holding {register}) shifts as flop {place} of chain {chain}'s {lengths[chain]}, "
                        f"{inversions} inversions to its QN")
        else:
            unknown = state.count("x") + state.count("z")
            where = f"its QN repeats scan_in[{found[0]}] {found[1]} cycles late, past the chain's end" if found else \
                f"its QN repeats no scan input ({unknown} of {cycles} cycles unknown)"
            report.item(f"{key}/{item_name(register)}", False, f"{instance} (holding {register}) does not shift: {where}")


@fail_on_exception
def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of each level's final netlist")
    level_argument(parser)
    parser.add_argument("--cycles", type=int, help="shift cycles; default 1400, 2600 at the top")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break-chain", action="store_true", help="cut the first SI connection in a copy of the netlist")
    parser.add_argument("--break-spares", action="store_true",
                        help="in B0, cut the SI connection of every spare flop that holds a register of the patched RTL")
    threads_argument(parser)
    arguments = parser.parse_args()
    revision, levels = chosen_levels(parser, arguments)
    if arguments.break_spares and not revision.b0:
        parser.error("--break-spares needs --revision b0")
    report = Report("scan", arguments.pending)
    for level in levels:
        check_level(report, revision, level, arguments)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
