#!/usr/bin/env python3
# ============================================================================
# scan_shift.py                 Scan chain trace and shift simulation
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS       = 16
EXTRA_CYCLES = 128
SIM_TIMEOUT  = 900

BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: scan: {text}", flush=True)


def stop(text):
    fail(text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            statement.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1
    rest = "".join(statement).strip()
    if rest:
        yield rest


def split_pins(body):
    pins = {}
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise ValueError("unbalanced pin list")
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = body[match.end():index - 1].strip()
        position = index
    if body[position:].strip(" ,\n\t"):
        raise ValueError(f"unparsed pin text '{body[position:position + 40]}'")
    return pins


def net_name(text):
    return re.sub(r"\s+", " ", text.strip())


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.outputs = set()
        self.inputs = set()
        self.aliases = {}
        modules = 0
        for statement in statements(Path(path).read_text()):
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "module":
                modules += 1
                continue
            if head == "endmodule":
                continue
            if head in ("input", "output"):
                match = re.fullmatch(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                if not match:
                    raise ValueError(f"unparsed port '{statement[:60]}'")
                names = [name.strip() for name in match.group(5).split(",")]
                target = self.inputs if match.group(1) == "input" else self.outputs
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.add(f"{name}[{bit}]")
                    else:
                        target.add(name)
                continue
            if head == "wire":
                continue
            if head == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise ValueError(f"unparsed assign '{statement[:60]}'")
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.fullmatch(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement '{statement[:60]}'")
            name = net_name(match.group(2))
            self.cells[name] = match.group(1)
            self.pins[name] = {pin: net_name(net) for pin, net in split_pins(match.group(3)).items()}
        if modules != 1:
            raise ValueError(f"{modules} modules, a flat netlist has one")
        self.sinks = defaultdict(list)
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.sinks[net].append((instance, pin))
        for target, source in self.aliases.items():
            self.sinks[source].append((None, target))

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def next_links(netlist, start):
    """Scan inputs and scan outputs reached from a net through buffers."""
    reached = []
    stack = [(start, 0, 0)]
    seen = set()
    while stack:
        net, inversions, cells = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            reached.append(("port", net, inversions, cells))
        for instance, pin in netlist.sinks.get(net, []):
            if instance is None:
                stack.append((pin, inversions, cells))
                continue
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", instance, inversions, cells))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((netlist.pins[instance].get("Y"), inversions, cells + 1))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((netlist.pins[instance].get("Y"), inversions + 1, cells + 1))
    return reached


def trace(netlist, chain):
    port = f"scan_in[{chain}]"
    if port not in netlist.inputs:
        fail(f"chain {chain}: no port {port}")
        return None
    flops = []
    inversions = 0
    link_cells = 0
    net = port
    on_chain = set()
    while True:
        reached = next_links(netlist, net)
        if not reached:
            where = f"flop {flops[-1]}" if flops else port
            fail(f"chain {chain}: {where} drives no scan input and no scan output")
            return None
        if len(reached) > 1:
            names = ", ".join(name for _, name, _, _ in reached[:4])
            where = f"flop {flops[-1]}" if flops else port
            fail(f"chain {chain}: {where} drives {len(reached)} scan links ({names})")
            return None
        kind, name, links, cells = reached[0]
        inversions += links
        link_cells += cells
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain}: ends at {name}, not scan_out[{chain}]")
                return None
            if not flops:
                fail(f"chain {chain}: holds no scan flop")
                return None
            return {"flops": flops, "invert": inversions % 2, "cells": link_cells}
        if name in on_chain:
            fail(f"chain {chain}: loops back to flop {name}")
            return None
        on_chain.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.pins[name].get("QN")
        if not net:
            fail(f"chain {chain}: flop {name} has no QN net")
            return None


def trace_all(netlist):
    chains = {}
    owner = {}
    for chain in range(CHAINS):
        result = trace(netlist, chain)
        if result is None:
            continue
        for flop in result["flops"]:
            if flop in owner:
                fail(f"chain {chain}: flop {flop} is also on chain {owner[flop]}")
            owner[flop] = chain
        chains[chain] = result
    flops = netlist.scan_flops()
    loose = [flop for flop in flops if flop not in owner]
    if loose:
        fail(f"{len(loose)} of {len(flops)} scan flops are on no chain, for example {loose[0]}")
    return chains, len(flops)


# ----------------------------------------------------------------------------
# Netlist edits for the bad case
# ----------------------------------------------------------------------------

def replace_pin(statement, pin, net):
    pattern = re.compile(r"\.%s\s*\((\\\S+\s|[^()]*)\)" % pin)
    if not pattern.search(statement):
        raise ValueError(f"no pin {pin} in '{statement[:60]}'")
    return pattern.sub(lambda match: f".{pin}({net})", statement, count=1)


def edit_netlist(netlist, chains, edit_file, output):
    text = Path(netlist.path).read_text()

    def instance_span(name):
        found = [match.start() for match in re.finditer(r"(?m)^\s*\w+\s+%s\s*\(" % re.escape(name), text)]
        if len(found) != 1:
            raise ValueError(f"instance {name} found {len(found)} times in the netlist text")
        return found[0], text.index(";", found[0])

    def set_pin(name, pin, net):
        nonlocal text
        start, end = instance_span(name)
        text = text[:start] + replace_pin(text[start:end], pin, net) + text[end:]

    for line in Path(edit_file).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "se-low" and len(words) == 3:
            chain, position = int(words[1]), int(words[2])
            flop = chains[chain]["flops"][position]
            set_pin(flop, "SE", "1'b0")
            print(f"edit: SE of chain {chain} flop {position} ({flop}) tied low")
        elif words[0] == "swap-si" and len(words) == 5:
            first = chains[int(words[1])]["flops"][int(words[2])]
            second = chains[int(words[3])]["flops"][int(words[4])]
            first_net = netlist.pins[first]["SI"]
            second_net = netlist.pins[second]["SI"]
            set_pin(first, "SI", second_net + " ")
            set_pin(second, "SI", first_net + " ")
            print(f"edit: scan inputs of chain {words[1]} flop {words[2]} and chain {words[3]} flop {words[4]} swapped")
        else:
            raise ValueError(f"unparsed edit '{line}'")
    Path(output).write_text(text)


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def write_parameters(chains, path):
    cycles = max(len(chain["flops"]) for chain in chains.values()) + EXTRA_CYCLES
    lines = [f"localparam int SHIFT_CYCLES = {cycles};", "",
             "function automatic int chain_length(int chain);",
             "  case (chain)"]
    lines += [f"    {chain}: return {len(result['flops'])};" for chain, result in sorted(chains.items())]
    lines += ["    default: return -1;", "  endcase", "endfunction", "",
              "function automatic bit chain_invert(int chain);",
              "  case (chain)"]
    lines += [f"    {chain}: return 1'b{result['invert']};" for chain, result in sorted(chains.items())]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]
    Path(path).write_text("\n".join(lines))


def simulate(args, netlist_path, chains, work):
    write_parameters(chains, work / "scan_chains.svh")
    macros = sorted(str(path) for path in Path("sim/macros").glob("*.sv"))
    compile_command = ["iverilog", "-g2012", "-I", str(work), "-s", "prc_scan_tb",
                       "-o", str(work / "sim.vvp"), args.bench, str(netlist_path), args.cells] + macros
    with open(work / "compile.log", "w") as log:
        status = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        stop(f"iverilog failed, see {work / 'compile.log'}")
    try:
        result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True,
                                text=True, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        stop(f"shift simulation passed the {SIM_TIMEOUT} s time-out")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    seen = set()
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+): length (\d+), (true|inverted), (\d+) bits compared, (\d+) mismatches(.*)", line)
        if not match:
            continue
        chain, length, polarity, compared, mismatches = (int(match.group(1)), int(match.group(2)),
                                                        match.group(3), int(match.group(4)), int(match.group(5)))
        seen.add(chain)
        if mismatches or compared < EXTRA_CYCLES:
            fail(f"chain {chain}: {mismatches} of {compared} shifted bits wrong{match.group(6)}")
        else:
            print(f"ok:   chain {chain:2d} length {length:4d} {polarity:8s} {compared} bits")
    for chain in chains:
        if chain not in seen:
            fail(f"chain {chain}: no result in {work / 'sim.log'}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tests/scan/prc_scan_tb.sv")
    parser.add_argument("--cells", default="build/checks/cells/asap7_cells.v")
    parser.add_argument("--edit", help="edits applied to a copy of the netlist")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.bench, args.cells):
        if not Path(path).is_file():
            stop(f"no file {path}")

    try:
        netlist = Netlist(args.netlist)
    except ValueError as error:
        stop(f"{args.netlist}: {error}")

    netlist_path = Path(args.netlist)
    if args.edit:
        chains, _ = trace_all(netlist)
        if failures:
            stop("the netlist to edit does not trace cleanly")
        netlist_path = work / "edited.v"
        try:
            edit_netlist(netlist, chains, args.edit, netlist_path)
            netlist = Netlist(netlist_path)
        except (ValueError, KeyError, IndexError) as error:
            stop(f"edit: {error}")

    chains, total = trace_all(netlist)
    lengths = [len(result["flops"]) for result in chains.values()]
    print(f"scan: {total} scan flops, {len(chains)} of {CHAINS} chains traced, "
          f"{sum(lengths)} flops on them")
    for chain, result in sorted(chains.items()):
        polarity = "inverted" if result["invert"] else "true"
        print(f"trace: chain {chain:2d} length {len(result['flops']):4d} {polarity:8s} "
              f"{result['cells']} buffers and inverters in its links")
    if chains:
        simulate(args, netlist_path, chains, work)

    if failures:
        print(f"FAIL: scan: {len(failures)} failures")
        sys.exit(1)
    print(f"PASS: scan: {CHAINS} chains shift with the traced lengths and polarities")


if __name__ == "__main__":
    main()
