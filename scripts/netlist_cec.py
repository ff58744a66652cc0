#!/usr/bin/env python3
"""Combinational equivalence of two final netlists of the same synthesis,
register by register, by ABC's cec.

Each netlist becomes a BLIF model whose inputs are the top-level inputs and
the outputs of flip-flops, latches, clock gates and macros, named by port or
by instance and pin, and whose outputs are those cells' inputs and the
top-level outputs. SI and clock pins are left out (scan order and the clock
tree may differ between layouts), and so are the scan_out ports. Cell
functions come from the kit's Liberty at SS. ABC's cec matches inputs and
outputs by name.

    netlist_cec.py A.v B.v WORK [--flip-one]

--flip-one changes the truth table of one two-input gate of B, a bad input
on which the check must fail. Prints 'netlist cec: PASS' or 'FAIL'.
"""
import argparse
import glob
import gzip
import itertools
import re
import subprocess
import sys

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
sys.setrecursionlimit(1000000)


def read_liberty():
    files = glob.glob(f"{LIB_DIR}/*SS*.lib*") + glob.glob(f"{LIB_DIR}/fakeram*.lib")
    if not files:
        sys.exit(f"netlist cec: FAIL, no Liberty under {LIB_DIR}")
    funcs, sequential, outputs = {}, set(), {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        cell = pin = None
        with opener(name, "rt") as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    funcs.setdefault(cell, {})
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    outputs.setdefault(cell, set()).add(pin)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    funcs[cell][pin] = match.group(1)
    return funcs, sequential, outputs


FUNCS, SEQUENTIAL, OUTPUTS = read_liberty()


def truth_table(cell, pin, cache={}):
    key = (cell, pin)
    if key in cache:
        return cache[key]
    expr = FUNCS[cell][pin]
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expr)))
    text = expr.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", "&", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f'v["{m.group(1)}"]', text)
    function = eval(f"lambda v: 1 & ({text})")
    rows = []
    for bits in itertools.product([0, 1], repeat=len(names)):
        if function(dict(zip(names, bits))):
            rows.append("".join(map(str, bits)))
    cache[key] = (names, rows)
    return cache[key]


def is_cut(cell):
    return cell in SEQUENTIAL or not FUNCS.get(cell)


def is_output(cell, pin):
    return pin in OUTPUTS.get(cell, ()) or (cell.startswith("fakeram") and pin.startswith("rd_out"))


def parse(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin.group(1)] = value
        cells[name] = (cell, pins)
    if not cells:
        sys.exit(f"netlist cec: FAIL, no cells read from {path}")
    assigns = {a.strip(): b.strip() for a, b in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text)}
    ports = {"input": [], "output": []}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", text, re.M):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            ports[direction] += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            ports[direction].append(name)
    drivers, sources, sinks = {}, {}, {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_cut(cell):
                if is_output(cell, pin):
                    sources[net] = f"{name}.{pin}"
                elif pin not in ("SI", "CLK", "CLKN", "clk"):
                    sinks[f"{name}.{pin}"] = net
            elif pin in FUNCS[cell]:
                drivers[net] = (name, pin)
    for port in ports["input"]:
        sources[port] = f"port:{port}"
    for port in ports["output"]:
        if not port.startswith("scan_out"):
            sinks[f"port:{port}"] = port
    return cells, assigns, drivers, sources, sinks


def write_blif(path, netlist, inputs, keys):
    cells, assigns, drivers, sources, sinks = netlist
    ids, lines, done = {}, [], set()

    def node(net):
        net = net.strip()
        while net in assigns and net not in drivers and net not in sources:
            net = assigns[net]
        if net == "1'b0":
            return "const0"
        if net == "1'b1":
            return "const1"
        if net in sources:
            return f"pi_{inputs[sources[net]]}"
        name = ids.setdefault(net, f"n{len(ids)}")
        if name in done:
            return name
        done.add(name)
        if net in drivers:
            instance, pin = drivers[net]
            cell, pins = cells[instance]
            names, rows = truth_table(cell, pin)
            fanin = [node(pins[n]) for n in names]
            lines.append(".names " + " ".join(fanin + [name]))
            lines.extend((f"{row} 1" if names else "1") for row in rows)
        else:
            lines.append(f".names {name}")  # undriven: 0
        return name

    outputs = [(node(sinks[key]), f"po_{index}") for index, key in enumerate(keys)]
    with open(path, "w") as stream:
        stream.write(".model top\n.inputs " + " ".join(f"pi_{i}" for i in range(len(inputs))) + "\n")
        stream.write(".outputs " + " ".join(name for _, name in outputs) + "\n")
        stream.write(".names const0\n.names const1\n1\n")
        stream.write("\n".join(lines) + "\n")
        for source, name in outputs:
            stream.write(f".names {source} {name}\n1 1\n")
        stream.write(".end\n")


def flip_one(path):
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if line.startswith(".names ") and len(line.split()) == 4 and lines[index + 1] == "11 1":
            lines[index + 1] = "01 1"
            open(path, "w").write("\n".join(lines))
            return line
    sys.exit("netlist cec: FAIL, no gate to flip")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("work")
    parser.add_argument("--flip-one", action="store_true")
    args = parser.parse_args()
    first, second = parse(args.first), parse(args.second)
    keys = sorted(set(first[4]) & set(second[4]))
    unpaired = sorted(set(first[4]) ^ set(second[4]))
    names = sorted(set(first[3].values()) | set(second[3].values()))
    inputs = {name: index for index, name in enumerate(names)}
    print(f"netlist cec: {len(keys)} compare points, {len(unpaired)} without a partner, {len(inputs)} inputs")
    for key in unpaired[:20]:
        print(f"  without a partner: {key}")
    write_blif(f"{args.work}_a.blif", first, inputs, keys)
    write_blif(f"{args.work}_b.blif", second, inputs, keys)
    if args.flip_one:
        print(f"netlist cec: flipped {flip_one(args.work + '_b.blif')} in the second")
    result = subprocess.run(["yosys-abc", "-c", f"cec {args.work}_a.blif {args.work}_b.blif"],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode == 0 and "Networks are equivalent" in result.stdout and not unpaired:
        print("netlist cec: PASS")
        return 0
    print("netlist cec: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
