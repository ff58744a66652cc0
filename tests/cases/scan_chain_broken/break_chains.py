#!/usr/bin/env python3
"""Write a stitched netlist with one scan link skipped and a chain list with two flops swapped."""

import re
import sys

SKIPPED_CHAIN = 3
SWAPPED_CHAIN = 5

netlist_path, chains_path, output = sys.argv[1:4]


def plain(name):
    return name.replace("\\", "").strip()


chains = {}
lines = open(chains_path).read().splitlines()
index = None
for number, line in enumerate(lines):
    match = re.match(r"chain (\d+) ", line)
    if match:
        index = int(match.group(1))
        chains[index] = []
    elif line.strip() == "end":
        index = None
    elif index is not None and line.strip():
        chains[index].append(number)

# chain 5: two neighbours change places in the list alone
first = chains[SWAPPED_CHAIN][len(chains[SWAPPED_CHAIN]) // 3]
lines[first], lines[first + 1] = lines[first + 1], lines[first]
with open(f"{output}/scan_chains.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"chain {SWAPPED_CHAIN}: {plain(lines[first])} and {plain(lines[first + 1])} swapped in the list")

# chain 3: one flop takes the scan input of the flop before it, which drops out of the chain
middle = len(chains[SKIPPED_CHAIN]) // 2
skipped = plain(lines[chains[SKIPPED_CHAIN][middle - 1]])
taker = plain(lines[chains[SKIPPED_CHAIN][middle]])
statements = open(netlist_path).read().split(";\n")
found = {}
for position, statement in enumerate(statements):
    match = re.match(r"\s*\S+\s+(\\\S+|\S+)\s*\(", statement)
    if match and plain(match.group(1)) in (skipped, taker):
        found[plain(match.group(1))] = position
if len(found) != 2:
    sys.exit(f"{skipped} or {taker} is not in {netlist_path}")
skipped_input = re.search(r"\.SI\(([^()]*)\)", statements[found[skipped]]).group(1)
statements[found[taker]] = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({skipped_input})", statements[found[taker]])
with open(f"{output}/stitched.v", "w") as handle:
    handle.write(";\n".join(statements))
print(f"chain {SKIPPED_CHAIN}: {taker} takes the scan input of {skipped}")
