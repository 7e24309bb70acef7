#!/usr/bin/env python3
"""Netlist cells and scan chains"""

import argparse
import collections
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "parameter", "localparam", "supply0", "supply1", "tri", "wand",
    "wor", "defparam", "genvar", "generate", "endgenerate", "always", "initial",
    "specify", "endspecify", "function", "endfunction", "task", "endtask",
    "primitive", "table", "endtable", "not", "and", "or", "buf", "nand", "nor",
    "xor", "xnor", "if", "else", "begin", "end",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(")
MODULE = re.compile(rf"^\s*module\s+({IDENTIFIER})")
CORE_CHAINS = 19
RING_CHAIN = 19


def plain(name):
    # Compare names without Verilog or database escapes
    return name.replace("\\", "").strip()


def read_netlist(path):
    modules = set()
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                modules.add(plain(match.group(1)))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[plain(match.group(2))] = plain(match.group(1))
    return modules, instances


def read_connections(path):
    # Map each instance to its pins' nets, and list the nets that a TIELO drives
    pins = collections.defaultdict(dict)
    ties = set()
    current = None
    cell = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cell, current = plain(match.group(1)), plain(match.group(2))
            if current is None:
                continue
            for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({IDENTIFIER})\s*\)", line):
                pins[current][pin] = plain(net)
                if cell.startswith("TIELO"):
                    ties.add(plain(net))
            if ");" in line:
                current = None
    return pins, ties


def read_models(paths):
    modules = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    modules.add(plain(match.group(1)))
    return modules


def check_models(arguments):
    netlist_modules, instances = read_netlist(arguments.netlist)
    if not instances:
        print(f"netlist_info: no cell instances found in {arguments.netlist}")
        return 1
    models = read_models(arguments.models)
    counts = collections.Counter(instances.values())
    print(f"netlist_info: {len(instances)} instances of {len(counts)} cells in {arguments.netlist}")

    # Count the instances of each flavour
    flavours = collections.Counter()
    for cell, count in counts.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        flavours[match.group(1) if match else "other"] += count
    print("netlist_info: by flavour " + ", ".join(f"{key} {value}" for key, value in sorted(flavours.items())))

    # Report each cell without a model
    missing = sorted(cell for cell in counts if cell not in models and cell not in netlist_modules)
    for cell in missing:
        print(f"netlist_info: no model for {cell} ({counts[cell]} instances)")
    if missing:
        return 1
    print(f"netlist_info: every cell has a model ({len(models)} models read)")
    return 0


def check_chains(arguments):
    _, instances = read_netlist(arguments.netlist)
    chains = collections.defaultdict(list)
    problems = []

    # Read the chain file
    with open(arguments.chains) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                problems.append(f"line {number}: cannot read '{text}'")
                continue
            chains[int(fields[0])].append((int(fields[2]), fields[1], fields[3], number))

    # Check each chain against the netlist
    seen = {}
    lengths = {}
    for chain in range(RING_CHAIN + 1):
        entries = sorted(chains.pop(chain, []))
        if not entries:
            problems.append(f"chain {chain} is empty")
            continue
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        for index, (position, entry_clock, name, number) in enumerate(entries):
            if position != index:
                problems.append(f"line {number}: chain {chain} position {position}, expected {index}")
            if entry_clock != clock:
                problems.append(f"line {number}: chain {chain} on {entry_clock}, expected {clock}")
            key = plain(name)
            if key in seen:
                problems.append(f"line {number}: {name} already in chain {seen[key]}")
            seen[key] = chain
            cell = instances.get(key)
            if cell is None:
                problems.append(f"line {number}: {name} is not in the netlist")
            elif not cell.startswith("SDFH"):
                problems.append(f"line {number}: {name} is a {cell}, not a scan flop")
        lengths[chain] = len(entries)
    for chain in sorted(chains):
        problems.append(f"chain {chain} is beyond the {RING_CHAIN + 1} scan ports")

    # Report
    for problem in problems[:20]:
        print(f"netlist_info: {problem}")
    if len(problems) > 20:
        print(f"netlist_info: {len(problems) - 20} more problems")
    if problems:
        return 1
    print(f"netlist_info: {len(lengths)} chains, {len(seen)} flops, lengths "
          + " ".join(str(lengths[chain]) for chain in sorted(lengths)))

    # Accept a flop outside the chains only as a spare with D, SI and SE tied low
    outside = sorted(name for name, cell in instances.items() if cell.startswith("SDFH") and name not in seen)
    pins, ties = read_connections(arguments.netlist)
    spares = [name for name in outside
              if name.startswith("spare_") and all(pins[name].get(pin) in ties for pin in ("D", "SI", "SE"))]
    others = [name for name in outside if name not in spares]
    print(f"netlist_info: {len(spares)} spare flops with D, SI and SE tied low are in no chain")
    if others:
        print(f"netlist_info: {len(others)} other scan flops of the netlist are in no chain: " + ", ".join(others[:5]))
        return 1
    with open(arguments.plusargs, "w") as handle:
        for chain in sorted(lengths):
            handle.write(f"+chain_length_{chain}={lengths[chain]}\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="check that every cell has a model")
    models.add_argument("netlist")
    models.add_argument("models", nargs="+")
    chains = commands.add_parser("chains", help="check the chain file against the netlist")
    chains.add_argument("netlist")
    chains.add_argument("chains")
    chains.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            return check_models(arguments)
        return check_chains(arguments)
    except OSError as error:
        print(f"netlist_info: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
