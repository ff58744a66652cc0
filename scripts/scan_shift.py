#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through every chain."""

import argparse
import gzip
import os
import re
import subprocess
import sys

CHAINS = 8
MARGIN = 256
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(7)}
CHAIN_CLOCKS[7] = "ring_clk"


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# liberty functions

def tokens(text):
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text):
        yield token


def parse_function(text):
    items = list(tokens(text))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
        if match and depth == 1:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
        elif cell is not None:
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
            if match and depth == 2:
                pin = match.group(2)
                pin_depth = depth
            match = re.match(r"direction\s*:\s*(\w+)", stripped)
            if match and pin is not None:
                (cell.inputs if match.group(1) == "input" else cell.outputs).append(pin)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
            if match and pin is not None:
                cell.functions[pin] = parse_function(match.group(1))
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
            if match and depth == 2:
                cell.state = (match.group(1), match.group(2))
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
            if match and depth == 3:
                cell.next_state = parse_function(match.group(1))
            if stripped.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 1:
            cell = None


def scan_inversion(cell, output):
    """1 when the flop's output is SI inverted in shift, 0 when it is SI, None otherwise."""
    if cell.state is None or cell.next_state is None or output not in cell.functions:
        return None
    seen = set()
    for shifted in (0, 1):
        for data in (0, 1):
            values = {"SE": 1, "SI": shifted, "D": data}
            try:
                state = evaluate(cell.next_state, values)
            except KeyError:
                return None
            values = {cell.state[0]: state, cell.state[1]: 1 - state}
            seen.add(evaluate(cell.functions[output], values) ^ shifted)
    return seen.pop() if len(seen) == 1 else None


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    top = re.search(r"\bmodule\s+doppler_engine\b(.*?)\bendmodule\b", text, re.S)
    if top is None:
        fail(f"{path} has no module doppler_engine")
    body = top.group(1)
    ports = {}
    instances = {}
    aliases = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if match:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{match.group(5)}[{bit}]"] = match.group(1)
            else:
                ports[match.group(5)] = match.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1)\b", statement) or statement.startswith("("):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if match is None:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), connections)
    return ports, instances, aliases


class Design:
    def __init__(self, ports, instances, aliases, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.drivers = {}
        self.constants = {}
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.drivers[net] = (name, pin)

    def resolve(self, net):
        for _ in range(16):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def constant(self, net, depth=0):
        """The value a net holds in shift, or None when it is not constant there."""
        net = self.resolve(net)
        if net in ("1'b0", "1'h0", "0"):
            return 0
        if net in ("1'b1", "1'h1", "1"):
            return 1
        if net == "scan_enable":
            return 1
        if net in self.constants:
            return self.constants[net]
        value = None
        driver = self.drivers.get(net)
        if driver is not None and depth < 32:
            name, pin = driver
            master, connections = self.instances[name]
            cell = self.cells[master]
            if cell.state is None and not cell.clock_gate and pin in cell.functions:
                values = {}
                for input_pin in cell.inputs:
                    values[input_pin] = self.constant(connections.get(input_pin, ""), depth + 1)
                if all(v is not None for v in values.values()):
                    value = evaluate(cell.functions[pin], values)
        self.constants[net] = value
        return value

    def trace(self, net):
        """(kind, name, inversions) of the flop or port that drives a net in shift."""
        inversions = 0
        for _ in range(64):
            net = self.resolve(net)
            if self.ports.get(net) == "input":
                return "port", net, inversions
            driver = self.drivers.get(net)
            if driver is None:
                raise ValueError(f"net {net} has no driver")
            name, pin = driver
            master, connections = self.instances[name]
            cell = self.cells[master]
            if cell.state is not None:
                return "flop", name, inversions
            if cell.clock_gate or pin not in cell.functions:
                raise ValueError(f"net {net} comes from {name} ({master})")
            values = {}
            free = []
            for input_pin in cell.inputs:
                value = self.constant(connections.get(input_pin, ""))
                if value is None:
                    free.append(input_pin)
                else:
                    values[input_pin] = value
            if len(free) != 1:
                raise ValueError(f"net {net} comes through logic in {name} ({master})")
            values[free[0]] = 0
            low = evaluate(cell.functions[pin], values)
            values[free[0]] = 1
            high = evaluate(cell.functions[pin], values)
            if low == high:
                raise ValueError(f"{name} ({master}) holds net {net} at {low} in shift")
            inversions += low
            net = connections.get(free[0], "")
        raise ValueError(f"net {net} passes more than 64 cells")

    def clock_root(self, net):
        for _ in range(64):
            net = self.resolve(net)
            if net in self.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, _ = driver
            master, connections = self.instances[name]
            cell = self.cells[master]
            if cell.clock_gate:
                net = connections.get("CLK", "")
            elif len(cell.inputs) == 1:
                net = connections.get(cell.inputs[0], "")
            else:
                return None
        return None


def read_chains(path):
    chains = []
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)", line)
            if match and chain is None:
                chain = {"index": int(match.group(1)), "clock": match.group(2),
                         "length": int(match.group(3)), "flops": []}
            elif line == "end" and chain is not None:
                chains.append(chain)
                chain = None
            elif chain is not None and not line.startswith("chain"):
                chain["flops"].append(plain(line))
            else:
                fail(f"{path} line {number} is not understood: {line[:80]}")
    if chain is not None:
        fail(f"{path} ends inside chain {chain['index']}")
    return chains


def check_structure(design, chains):
    """Follow each chain through the netlist, and give its inversion from scan_in to scan_out."""
    problems = []
    inversions = {}
    placed = {}
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            problems.append(f"chain {index}: {len(flops)} flops listed, length {chain['length']}")
        if CHAIN_CLOCKS.get(index) != chain["clock"]:
            problems.append(f"chain {index}: clock {chain['clock']}, wanted {CHAIN_CLOCKS.get(index)}")
        total = 0
        source = f"scan_in[{index}]"
        for position, flop in enumerate(flops):
            if flop in placed:
                problems.append(f"chain {index}: {flop} is also on chain {placed[flop]}")
            placed[flop] = index
            if flop not in design.instances:
                problems.append(f"chain {index}: no instance {flop} in the netlist")
                source = None
                continue
            master, connections = design.instances[flop]
            cell = design.cells[master]
            output = next((pin for pin in ("QN", "Q") if pin in connections), None)
            own = scan_inversion(cell, output) if output else None
            if own is None:
                problems.append(f"chain {index}: {flop} ({master}) is not a scan flop with its output connected")
                source = None
                continue
            if design.constant(connections.get("SE", "")) != 1:
                problems.append(f"chain {index}: SE of {flop} is not scan_enable")
            root = design.clock_root(connections.get("CLK", ""))
            if root != chain["clock"]:
                problems.append(f"chain {index}: {flop} is clocked from {root}, not {chain['clock']}")
            try:
                _, name, link = design.trace(connections.get("SI", ""))
                if source is not None and name != source:
                    problems.append(f"chain {index}: SI of {flop} (position {position}) comes from {name}, "
                                    f"the list gives {source}")
                total += link
            except ValueError as reason:
                problems.append(f"chain {index}: SI of {flop} (position {position}): {reason}")
            total += own
            source = flop
        try:
            _, name, link = design.trace(f"scan_out[{index}]")
            if source is not None and name != source:
                problems.append(f"chain {index}: scan_out[{index}] comes from {name}, the list ends at {source}")
            total += link
        except ValueError as reason:
            problems.append(f"chain {index}: scan_out[{index}]: {reason}")
        inversions[index] = total % 2
    scan_flops = [name for name, (master, connections) in design.instances.items()
                  if master in design.cells and "SI" in design.cells[master].inputs
                  and design.cells[master].state is not None]
    loose = [name for name in scan_flops if name not in placed]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    return problems, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow = os.environ.get("FLOW_BUILD", "build/flow")
    parser.add_argument("--netlist", default=f"{flow}/stitched.v")
    parser.add_argument("--chains", default=f"{flow}/scan_chains.txt")
    parser.add_argument("--work", default="build/own_checks/scan_shift")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    libraries = [path for path in os.environ.get("SLOW_LIBS", "").split()
                 if os.path.basename(path).startswith("asap7sc7p5t_")]
    if not libraries:
        fail("SLOW_LIBS names no ASAP7 cell library")
    os.makedirs(arguments.work, exist_ok=True)

    cells = {}
    for path in libraries:
        read_liberty(path, cells)
    ports, instances, aliases = read_netlist(arguments.netlist)
    models = {"fakeram_256x128", "fakeram7_2048x39"}
    # taps, fillers and decaps have no Liberty view and no signal pins
    physical = {master for master, connections in instances.values() if not connections} - set(cells)
    unknown = sorted({master for master, _ in instances.values()} - set(cells) - models - physical)
    if unknown:
        fail(f"no Liberty cell for {', '.join(unknown[:5])}")
    design = Design(ports, instances, aliases, cells)

    # structure: each chain as listed, from scan_in through SI and QN to scan_out
    chains = read_chains(arguments.chains)
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAINS)):
        fail(f"{arguments.chains} lists chains {indices}, wanted 0 to {CHAINS - 1}")
    chains.sort(key=lambda chain: chain["index"])
    problems, inversions = check_structure(design, chains)
    for chain in chains:
        print(f"chain {chain['index']} clock {chain['clock']}: {chain['length']} flops, "
              f"inversion {inversions[chain['index']]} from scan_in to scan_out")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")

    # cell models from Liberty, with clock gates and macros written by hand
    cell_models = os.path.join(arguments.work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cell_models}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("yosys could not write the cell models")
    gates = os.path.join(arguments.work, "clock_gates.v")
    with open(gates, "w") as handle:
        for master in sorted({master for master, _ in instances.values()}):
            if master in cells and cells[master].clock_gate and master != "ICGx1_ASAP7_75t_L":
                handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             f"endmodule\n")
            elif master in physical:
                handle.write(f"module {master};\nendmodule\n")

    table = os.path.join(arguments.work, "chains.hex")
    with open(table, "w") as handle:
        for chain in chains:
            handle.write(f"{(inversions[chain['index']] << 31) | chain['length']:08x}\n")
    cycles = max(chain["length"] for chain in chains) + MARGIN

    binary = os.path.join(arguments.work, "scan_shift.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    result = subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb", arguments.netlist,
                             cell_models, gates, "tb/models/fakeram_256x128.v", "tb/models/fakeram7_2048x39.v",
                             "tb/models/ICGx1_ASAP7_75t_L.v", "tb/scan/scan_shift_tb.v"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-4000:])
        fail("the netlist does not compile under Icarus")
    result = subprocess.run(["vvp", "-n", binary, f"+chains={table}", f"+cycles={cycles}"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output, end="")
    verdicts = [line for line in output.splitlines() if line.startswith("shift simulation: ")]
    if result.returncode != 0 or not verdicts:
        fail(f"the simulation ended with status {result.returncode} and no verdict")
    simulated = verdicts[-1].startswith("shift simulation: PASS")

    if problems:
        print(f"chain structure: FAIL, {len(problems)} problems in the netlist or the chain list")
    else:
        print("chain structure: PASS")
    lengths = " ".join(str(chain["length"]) for chain in chains)
    if simulated and not problems:
        print(f"scan shift: PASS, {CHAINS} chains of lengths {lengths}")
        return 0
    print(f"scan shift: FAIL, chains of lengths {lengths}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
