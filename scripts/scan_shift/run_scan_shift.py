#!/usr/bin/env python3
"""Scan-shift simulation of a stitched netlist: every chain is traced, then flushed with a pseudo-random pattern."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SRAM_MODEL = ROOT / "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
SHIFT_PERIOD_NS = 40
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

# inverting and plain single-input cells by their pins
BUFFER_PINS = {frozenset({"A", "X"}): ("X", 0), frozenset({"A", "Y"}): ("Y", 1)}
GATE_PINS = frozenset({"CLK", "GATE", "GCLK"})
OUTPUT_PINS = frozenset({"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"})


def cannot_run(message):
    print(f"scan_shift: cannot run: {message}")
    sys.exit(2)


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            cannot_run(f"no module {top} in {path}")
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.connections = defaultdict(list)
        for statement in match.group(1).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.read_ports(tokens)
            elif len(tokens) > 2 and tokens[2] == "(" and tokens[0] not in ("wire", "assign", "reg"):
                self.read_instance(tokens)
            elif tokens[0] == "assign" and "=" in tokens:
                self.read_assign(tokens)

    def read_ports(self, tokens):
        width = 1
        rest = tokens[1:]
        if rest and rest[0] == "[":
            width = int(rest[1]) - int(rest[3]) + 1
            rest = rest[5:]
        for name in rest:
            if name != ",":
                self.ports[name] = (tokens[0], width)

    # an assignment between two nets is traced as a buffer
    def read_assign(self, tokens):
        split = tokens.index("=")
        target = net_name(tokens[1:split])
        source = net_name(tokens[split + 1:])
        if target is None or source is None:
            return
        name = f"assign {target}"
        self.cells[name] = "assign"
        self.pins[name] = {"A": source, "X": target}
        self.connections[source].append((name, "A"))
        self.connections[target].append((name, "X"))

    def read_instance(self, tokens):
        cell = tokens[0]
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                depth += token == "("
                depth -= token == ")"
                position += 1
                if depth == 0:
                    break
                if depth > 1 or token != "(":
                    expression.append(token)
            # a constant or a concatenation keeps its text and joins no net
            net = net_name(expression)
            pins[pin] = net if net is not None else "".join(expression)
            if net is not None:
                self.connections[net].append((name, pin))
        self.cells[name] = cell
        self.pins[name] = pins

    def is_scan_flop(self, name):
        return "SCD" in self.pins[name] and "CLK" in self.pins[name]

    def buffer(self, name):
        return BUFFER_PINS.get(frozenset(self.pins[name]))

    def drivers(self, net):
        return [(name, pin) for name, pin in self.connections.get(net, []) if pin in OUTPUT_PINS]


def net_name(expression):
    if not expression or expression[0][0].isdigit():
        return None
    base = expression[0].lstrip("\\")
    if len(expression) == 1:
        return base
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{base}[{expression[2]}]"
    return None


def next_stops(netlist, net, parity, chains):
    """Scan flops and scan outputs that a net reaches through buffers and inverters alone."""
    stops = []
    if len(netlist.drivers(net)) > 1:
        stops.append(("short", net, parity))
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match and int(match.group(1)) < chains:
        stops.append(("out", int(match.group(1)), parity))
    for name, pin in netlist.connections.get(net, []):
        if pin == "SCD" and netlist.is_scan_flop(name):
            stops.append(("flop", name, parity))
        elif pin == "A" and netlist.buffer(name):
            output, inverts = netlist.buffer(name)
            stops += next_stops(netlist, netlist.pins[name][output], parity ^ inverts, chains)
    return stops


def trace_chain(netlist, chain, chains):
    """Flops from scan_in[chain] to scan_out[chain], the path's inversion parity, and a fault if any."""
    flops = []
    seen = set()
    stops = next_stops(netlist, f"scan_in[{chain}]", 0, chains)
    while True:
        shorts = [stop[1] for stop in stops if stop[0] == "short"]
        if shorts:
            return flops, 0, f"net {shorts[0]} has {len(netlist.drivers(shorts[0]))} drivers"
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            return flops, 0, f"after {where} the chain reaches {found}"
        kind, name, parity = stops[0]
        if kind == "out":
            if name != chain:
                return flops, parity, f"chain ends at scan_out[{name}]"
            return flops, parity, None
        if name in seen:
            return flops, parity, f"chain loops at {name}"
        seen.add(name)
        flops.append(name)
        pins = netlist.pins[name]
        stops = []
        for output, inverts in (("Q", 0), ("Q_N", 1)):
            if output in pins:
                stops += next_stops(netlist, pins[output], parity ^ inverts, chains)


def clock_root(netlist, net):
    """Port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(200):
        if net in netlist.ports:
            return net
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return "?"
        name, _pin = drivers[0]
        if netlist.buffer(name):
            net = netlist.pins[name]["A"]
        elif GATE_PINS <= set(netlist.pins[name]):
            net = netlist.pins[name]["CLK"]
        else:
            return "?"
    return "?"


def read_report(path):
    lengths = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields and not line.startswith("#"):
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def write_bench(path, netlist, top, clocks, resets, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if port in clocks:
                value = "1'b0"
            elif port in resets:
                value = "1'b1" if resets[port] == "low" else "1'b0"
            elif port in ("test_mode", "scan_en"):
                value = "1'b1"
            else:
                value = "'0"
            lines.append(f"  reg {vector}{port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    half = SHIFT_PERIOD_NS // 2
    clock_rise = "\n".join(f"    {clock} = 1'b1;" for clock in clocks)
    clock_fall = "\n".join(f"    {clock} = 1'b0;" for clock in clocks)
    lines += [
        "",
        f"  reg [7:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  // the pattern bit enters at the edge after which it is applied; scan_out is read before the edge",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{half - 1};",
        '      $display("SO %b", scan_out);',
        "      #1;",
        clock_rise,
        f"      #{half};",
        clock_fall,
        "    end",
        '    $display("SCAN_SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def measure(sent, seen, minimum_overlap):
    """Shift length and polarity at which every bit after the chain's own contents matches the pattern."""
    for lag in range(0, len(sent) - minimum_overlap + 1):
        for inverted in (0, 1):
            if all(seen[t] == str(int(sent[t - lag]) ^ inverted) for t in range(lag, len(sent))):
                return lag, inverted
    return None, None


def main():
    design = json.loads((ROOT / "design.json").read_text())
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="a stitched .odb, or a netlist written from one")
    parser.add_argument("--report", type=Path, help="the flow's scan_chains.txt (default: beside the .odb)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/sims/scan_shift")
    parser.add_argument("--top", default=design["top"])
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {reset["port"]: reset["active"] for reset in [design["reset"], *design.get("more_resets", [])]}
    # chains 0 to n-2 shift on the first clock, the last chain on the second
    chain_clocks = [clocks[0]] * (args.chains - 1) + [clocks[-1]]

    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    source = args.source.resolve()
    if not source.is_file():
        cannot_run(f"no file {source}")
    report = args.report
    if source.suffix == ".odb":
        netlist_path = args.build / "netlist.v"
        environment = dict(os.environ, SCAN_DB=str(source), SCAN_NETLIST=str(netlist_path))
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(HERE / "write_netlist.tcl")],
                                capture_output=True, text=True, env=environment)
        if result.returncode or not netlist_path.is_file():
            print(result.stdout[-2000:], result.stderr[-2000:])
            cannot_run(f"openroad could not write the netlist of {source}")
        report = report or source.parent / "scan_chains.txt"
    else:
        netlist_path = source
    netlist = Netlist(netlist_path, args.top)
    flow_lengths = read_report(report)

    misses = []

    # trace
    scan_flops = {name for name in netlist.cells if netlist.is_scan_flop(name)}
    plain_flops = sorted(name for name, cell in netlist.cells.items()
                         if re.search(r"__e?df", cell) and not netlist.is_scan_flop(name))
    traced = {}
    parities = {}
    on_chains = set()
    for chain in range(args.chains):
        flops, parity, fault = trace_chain(netlist, chain, args.chains)
        traced[chain] = len(flops)
        parities[chain] = parity
        on_chains.update(flops)
        if fault:
            misses.append(f"chain {chain}: {fault}")
            traced[chain] = None
            continue
        roots = sorted({clock_root(netlist, netlist.pins[flop]["CLK"]) for flop in flops})
        if roots != [chain_clocks[chain]]:
            misses.append(f"chain {chain}: flops clocked from {', '.join(roots)}, not {chain_clocks[chain]} alone")
        if chain in flow_lengths and flow_lengths[chain] != len(flops):
            misses.append(f"chain {chain}: traced {len(flops)} flops, the flow's report {flow_lengths[chain]}")
        print(f"scan_shift: chain {chain} traced: {len(flops)} flops on {', '.join(roots)}"
              f"{', inverting' if parity else ''}, {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")
    off_chains = sorted(scan_flops - on_chains)
    if off_chains:
        misses.append(f"{len(off_chains)} of {len(scan_flops)} scan flops are on no chain, first {off_chains[0]}")
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if not flow_lengths:
        print(f"scan_shift: no flow report at {report}, lengths not compared with it")

    # pattern: longer than the longest chain twice over, so that the contents and the pattern behind them both pass
    longest = max([length for length in traced.values() if length] + list(flow_lengths.values()) + [1])
    overlap = longest + 64
    cycles = longest + overlap
    generator = random.Random(args.seed)
    sent = [[str(generator.getrandbits(1)) for _ in range(cycles)] for _ in range(args.chains)]
    with open(args.build / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(sent[chain][cycle] for chain in reversed(range(args.chains))) + "\n")

    # simulate
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    write_bench(args.build / "scan_shift_tb.v", netlist, args.top, clocks, resets, cycles)
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", str(args.build / "scan_shift.vvp"), str(args.build / "scan_shift_tb.v"),
                       str(netlist_path), "-l", str(SRAM_MODEL),
                       "-l", str(cells / "primitives.v"), "-l", str(cells / "sky130_fd_sc_hd.v")]
    (args.build / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (args.build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print("\n".join(result.stderr.splitlines()[:12]))
        cannot_run(f"iverilog failed, see {args.build}/compile.log")
    try:
        result = subprocess.run(["vvp", "-n", str(args.build / "scan_shift.vvp")], capture_output=True, text=True,
                                timeout=args.timeout, cwd=args.build)
    except subprocess.TimeoutExpired:
        cannot_run(f"simulation still running after {args.timeout} s")
    (args.build / "scan_shift.log").write_text(result.stdout + result.stderr)
    outputs = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("SO ")]
    if "SCAN_SHIFT DONE" not in result.stdout or len(outputs) != cycles:
        cannot_run(f"simulation ended early, see {args.build}/scan_shift.log")

    # measure
    for chain in range(args.chains):
        seen = [word[-1 - chain].lower() for word in outputs]
        length, inverted = measure(sent[chain], seen, overlap)
        if length is None:
            misses.append(f"chain {chain}: the pattern never comes out intact")
            length = -1
        elif traced[chain] is not None and (length != traced[chain] or inverted != parities[chain]):
            misses.append(f"chain {chain}: shifts {length} bits{' inverted' if inverted else ''}, "
                          f"traced {traced[chain]}{' inverting' if parities[chain] else ''}")
        print(f"FIGURE scan_chain_{chain}_length {length}")
    print(f"FIGURE scan_flops_total {len(scan_flops)}")

    for miss in misses:
        print(f"scan_shift: miss: {miss}")
    print(f"scan_shift: {len(misses)} misses, {cycles} shift cycles from {source}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
