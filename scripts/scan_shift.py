#!/usr/bin/env python3
"""Scan shift test of a netlist written from the layout."""

import argparse
import random
import re
import sys
from pathlib import Path

EPILOG = """\
prepare traces every chain from scan_out back to scan_in, holds it to the stitch
report, and writes a gate-level bench that shifts a walking and random pattern
through all chains at once. check reads the simulation log and measures each
chain's length and inversion from the bits that came out.

Exit status: 0 pass, 1 a chain misses, 2 a missing or unreadable input."""

CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
FLAVORS = ("L", "SL")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ("clk", "ctrl_clk")
RESETS = ("rst_n", "ctrl_rst_n")
WALK = 17
TAIL = 160
MARGIN = 64
MAX_DEPTH = 64


class InputError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file: {path}")
    return path.read_text()


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


# Netlist

class Netlist:
    def __init__(self, text, outputs):
        self.text = text
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.alias = {}
        header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
        if not header:
            raise InputError("the netlist has no module header")
        self.top = header.group(1)
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = (direction, width)
        for lhs, rhs in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.alias[net_name(lhs)] = net_name(rhs)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for match in statement.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            name = net_name(name)
            self.instances[name] = (cell, pins, match.span(3))
            for pin in outputs.get(cell, ()):
                if pins.get(pin):
                    self.driver[pins[pin]] = (name, pin)
        if not self.instances:
            raise InputError("the netlist has no instances")

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def cell_outputs(files):
    """Output pins of every module in the given Verilog files."""
    outputs = {}
    for path in files:
        text = read(path)
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            declared = r"\boutput\b\s*(?:reg|logic|wire)?\s*(?:\[[^\]]*\])?\s*([^;()]*?)(?=;|\)|\binput\b|\boutput\b|\binout\b)"
            for group in re.findall(declared, body):
                pins.update(part.strip() for part in group.split(",") if part.strip())
            outputs[name] = pins
    for name in list(outputs):
        if name.endswith("_ASAP7_75t_R"):
            for flavor in FLAVORS:
                outputs[name[:-1] + flavor] = outputs[name]
    return outputs


def write_cells(platform, work):
    """Kit cell models for every threshold flavor. The kit ships RVT models only, so the
    LVT and SLVT ones are copies with the module names changed."""
    source = Path(platform) / "verilog" / "stdcell"
    files = []
    for name in CELL_FILES:
        path = source / name
        text = read(path)
        files.append(path)
        for flavor in FLAVORS:
            copy = work / "cells" / name.replace("_RVT_", f"_{flavor}VT_")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", text))
            files.append(copy)
    return files


# Chains

def stitch_report(path):
    chains = {}
    lines = read(path).splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise InputError(f"{path}: the first line is not the chain report header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise InputError(f"{path}: cannot read the line '{line}'")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                  "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")}
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise InputError(f"{path}: the chains are not numbered 0 to N-1")
    return chains


def clock_root(netlist, net):
    for _ in range(MAX_DEPTH):
        net = netlist.alias.get(net, net)
        if net in CLOCKS:
            return net
        if net not in netlist.driver:
            return f"undriven net {net}"
        name, _ = netlist.driver[net]
        cell = netlist.cell(name)
        if PASS_THROUGH.match(cell):
            net = netlist.pin(name, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin(name, "CLK")
        else:
            return f"{cell} {name}"
    return "a loop"


def trace(netlist, index):
    """Scan flops of chain INDEX from scan_in to scan_out, and the inversions along it."""
    stages = []
    inversions = 0
    net = netlist.alias.get(f"scan_out[{index}]", f"scan_out[{index}]")
    seen = set()
    while True:
        net = netlist.alias.get(net, net)
        if net == f"scan_in[{index}]":
            break
        if net.startswith("scan_in["):
            return stages[::-1], inversions, f"reaches {net}"
        if net not in netlist.driver:
            return stages[::-1], inversions, f"stops at the undriven net {net}"
        name, pin = netlist.driver[net]
        if name in seen:
            return stages[::-1], inversions, f"loops at {name}"
        seen.add(name)
        cell = netlist.cell(name)
        if SCAN_FLOP.match(cell) and pin == "QN":
            stages.append(name)
            inversions += 1
            net = netlist.pin(name, "SI")
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pin(name, "A")
        elif PASS_THROUGH.match(cell):
            net = netlist.pin(name, "A")
        else:
            return stages[::-1], inversions, f"passes through {cell} {name}"
        if net is None:
            return stages[::-1], inversions, f"{name} has no input connected"
    return stages[::-1], inversions, None


def scan_input_text(netlist, name):
    start, end = netlist.instances[name][2]
    return re.search(r"\.SI\s*\(([^()]*)\)", netlist.text[start:end]).group(1)


# Bad netlists: "cut CHAIN STAGE" leaves the scan input of that stage undriven, and
# "swap CHAIN STAGE STAGE" exchanges the scan inputs of two stages (counted from 1).

def apply_edits(netlist, edits_path):
    text = netlist.text
    replacements = []
    declared = []
    for number, line in enumerate(read(edits_path).splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        try:
            chain = int(words[1])
            positions = [int(word) for word in words[2:]]
        except (IndexError, ValueError):
            raise InputError(f"{edits_path}:{number}: cannot read '{line}'")
        stages, _, fault = trace(netlist, chain)
        if fault or any(not 1 <= p <= len(stages) for p in positions):
            raise InputError(f"{edits_path}:{number}: chain {chain} has no such stage")
        targets = [stages[p - 1] for p in positions]
        if words[0] == "cut" and len(targets) == 1:
            declared.append(f"scan_cut_{chain}")
            replacements.append((targets[0], f"scan_cut_{chain}"))
        elif words[0] == "swap" and len(targets) == 2:
            first, second = (scan_input_text(netlist, target) for target in targets)
            replacements += [(targets[0], second), (targets[1], first)]
        else:
            raise InputError(f"{edits_path}:{number}: give 'cut CHAIN STAGE' or 'swap CHAIN STAGE STAGE'")
    for name, new in sorted(replacements, key=lambda item: -netlist.instances[item[0]][2][0]):
        start, end = netlist.instances[name][2]
        body = re.sub(r"\.SI\s*\([^()]*\)", lambda _: f".SI({new})", text[start:end])
        text = text[:start] + body + text[end:]
    header_end = re.search(r"^module\b[^;]*;", text, re.M).end()
    text = text[:header_end] + "".join(f"\n wire {name};" for name in declared) + text[header_end:]
    return text


# Bench

def patterns(chains, cycles, seed):
    """One bit stream per chain: a walking one, a walking zero, then random bits."""
    generator = random.Random(seed)
    streams = []
    for index in chains:
        offset = index % WALK
        walking_one = [1 if k == offset else 0 for k in range(WALK)]
        walking_zero = [0 if k == offset else 1 for k in range(WALK)]
        tail = [generator.getrandbits(1) for _ in range(cycles - 2 * WALK)]
        streams.append(walking_one + walking_zero + tail)
    return streams


def write_bench(netlist, work, chains, cycles, streams):
    count = len(chains)
    lines = []
    for cycle in range(cycles):
        lines.append("".join(str(streams[index][cycle]) for index in reversed(range(count))))
    (work / "stimulus.mem").write_text("\n".join(lines) + "\n")

    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in ("scan_in", "scan_out") or port in CLOCKS:
            connections.append(f".{port}({port})")
        elif direction == "input":
            value = "'1" if port in RESETS or port == "scan_en" else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  logic [{count - 1}:0] stimulus [0:CYCLES-1];

  {netlist.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Both clocks shift together at 100 MHz, and each output is sampled just before
  // the edge that takes the next bit.
  initial begin
    $readmemb("{(work / 'stimulus.mem').resolve()}", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $display("SHIFT %0d %b", cycle, scan_out);
      #1 clk = 1'b1; ctrl_clk = 1'b1;
      #5 clk = 1'b0; ctrl_clk = 1'b0;
    end
    $display("SHIFT DONE %0d", CYCLES);
    $finish;
  end
endmodule
"""
    (work / "scan_shift_tb.sv").write_text(bench)


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = write_cells(args.platform, work)
    outputs = cell_outputs(cells + [Path(path) for path in args.model])
    netlist = Netlist(read(args.netlist), outputs)
    if args.edit:
        netlist = Netlist(apply_edits(netlist, args.edit), outputs)
    chains = stitch_report(args.chains)
    netlist_path = work / "netlist.v"
    netlist_path.write_text(netlist.text)

    misses = 0
    traced = {}
    on_chain = set()
    print(f"{'chain':>5} {'clock':>8} {'report':>7} {'traced':>7} {'inversions':>10}  first and last stage")
    for index, reported in chains.items():
        stages, inversions, fault = trace(netlist, index)
        on_chain.update(stages)
        traced[index] = {"length": len(stages), "inversions": inversions, "fault": fault}
        print(f"{index:5d} {reported['clock']:>8} {reported['length']:7d} {len(stages):7d} "
              f"{inversions:10d}  {stages[0] if stages else '-'} ... {stages[-1] if stages else '-'}")
        problems = []
        if fault:
            problems.append(f"the trace from scan_out {fault}")
        elif len(stages) != reported["length"]:
            problems.append(f"{len(stages)} stages, the report has {reported['length']}")
        elif (stages[0], stages[-1]) != (reported["first"], reported["last"]):
            problems.append(f"runs from {stages[0]} to {stages[-1]}, not as reported")
        roots = {clock_root(netlist, netlist.pin(stage, "CLK")) for stage in stages}
        if roots - {reported["clock"]}:
            problems.append(f"stages clocked by {', '.join(sorted(roots - {reported['clock']}))}")
        for problem in problems:
            print(f"MISS chain {index}: {problem}")
        misses += len(problems)
    scan_flops = {name for name, (cell, _, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if scan_flops - on_chain:
        print(f"MISS {len(scan_flops - on_chain)} scan flops are on no chain, e.g. {sorted(scan_flops - on_chain)[0]}")
        misses += 1
    print(f"{len(scan_flops)} scan flops, {len(on_chain)} on the {len(chains)} chains")

    longest = max(max(c["length"] for c in chains.values()), max(t["length"] for t in traced.values()))
    cycles = longest + TAIL + MARGIN
    streams = patterns(chains, cycles, args.seed)
    write_bench(netlist, work, chains, cycles, streams)
    model_files = [str(path.resolve()) for path in cells] + [str(Path(path).resolve()) for path in args.model]
    (work / "files.f").write_text("\n".join(model_files + [str(netlist_path.resolve()),
                                                           str((work / "scan_shift_tb.sv").resolve())]) + "\n")
    expected = ["chain report traced inversions"]
    expected += [f"{index} {chains[index]['length']} {traced[index]['length']} {traced[index]['inversions']}"
                 for index in chains]
    (work / "expected.txt").write_text("\n".join(expected) + "\n")
    (work / "prepare.status").write_text(f"{misses}\n")
    return 0


# Result

def check(args):
    work = Path(args.work)
    status = read(work / "prepare.status").strip()
    expected = [line.split() for line in read(work / "expected.txt").splitlines()[1:]]
    chains = {int(f[0]): {"report": int(f[1]), "traced": int(f[2]), "inversions": int(f[3])} for f in expected}
    stimulus = [line.strip() for line in read(work / "stimulus.mem").splitlines() if line.strip()]
    cycles = len(stimulus)
    count = len(chains)
    sent = [[int(word[count - 1 - index]) for word in stimulus] for index in range(count)]

    seen = {}
    done = False
    for line in read(args.log).splitlines():
        if not line.startswith("SHIFT "):
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01xXzZ]+)", line.strip())
        if match and len(match.group(2)) == count:
            seen[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == f"SHIFT DONE {cycles}":
            done = True
        else:
            raise InputError(f"{args.log}: cannot read the line '{line.strip()}'")
    if not done or sorted(seen) != list(range(cycles)):
        raise InputError(f"{args.log}: the simulation did not shift all {cycles} cycles")

    misses = int(status)
    print(f"{'chain':>5} {'report':>7} {'measured':>8} {'inverting':>9} {'expected':>8}  result")
    for index, chain in chains.items():
        came = [seen[cycle][count - 1 - index] for cycle in range(cycles)]
        found = []
        for lag in range(1, cycles - TAIL + 1):
            window = came[lag:]
            if any(bit not in "01" for bit in window):
                continue
            flips = {int(bit) ^ sent[index][cycle] for cycle, bit in enumerate(window)}
            if len(flips) == 1:
                found.append((lag, flips.pop()))
        expected_flip = chain["inversions"] % 2
        if len(found) != 1:
            unknown = sum(bit not in "01" for bit in came[chain["report"]:])
            reason = (f"{unknown} unknown bits after {chain['report']} cycles" if unknown
                      else "no single delay reproduces the pattern")
            print(f"{index:5d} {chain['report']:7d} {'-':>8} {'-':>9} {expected_flip:8d}  MISS")
            print(f"MISS chain {index}: {reason}")
            misses += 1
            continue
        lag, flip = found[0]
        problems = []
        if lag != chain["report"]:
            problems.append(f"shifts through {lag} stages, the report has {chain['report']}")
        if flip != expected_flip:
            problems.append(f"comes out {'inverted' if flip else 'true'}, the netlist has {chain['inversions']} inversions")
        print(f"{index:5d} {chain['report']:7d} {lag:8d} {flip:9d} {expected_flip:8d}  {'MISS' if problems else 'ok'}")
        for problem in problems:
            print(f"MISS chain {index}: {problem}")
        misses += len(problems)
    if misses:
        print(f"scan shift: {misses} misses")
        return 1
    print(f"scan shift: all {count} chains shift {cycles} cycles as reported")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--chains", required=True, help="the stitch stage's scan_chains.rpt")
    prepare_parser.add_argument("--platform", required=True)
    prepare_parser.add_argument("--model", action="append", default=[], help="a macro model or another file the bench needs")
    prepare_parser.add_argument("--edit", help="cut or swap stages in a copy of the netlist")
    prepare_parser.add_argument("--seed", type=int, default=1)
    prepare_parser.add_argument("--work", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--work", required=True)
    check_parser.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except InputError as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
