#!/usr/bin/env python3
"""Power split by group and unit"""

import argparse
import collections
import json
import re
import sys

# Power of the specification for each macro shape, added by sign-off, in mW
SPEC_SRAM_MW = {"fakeram7_128x64": 2.0, "fakeram7_256x32": 1.8}

# Sign-off's power figure must be met within this, in mW
TOTAL_TOLERANCE_MW = 0.05

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INPUT_PINS = re.compile(r"^([A-E][0-9]?|CLK|SE|SI|ENA|RESETN|SETN|clk|ce_in|we_in|addr_in|wd_in)$")
FLOP = re.compile(r"^(DFF|SDF)")
SRAM = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_DRIVER = re.compile(r"^(BUF|INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>[0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>[0-9]+)
  | (?P<punct>[()\[\]{},;.:])
""", re.S | re.X)
TOP = "top"


class InputError(Exception):
    pass


def log(text):
    print("power_split: " + text, flush=True)


def open_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


# Power table

def read_power(path):
    text = open_text(path, "power table")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
    if not text.endswith("\n"):
        raise InputError(f"{path}:{len(lines)}: last line has no newline, the file is cut short")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields instead of {len(POWER_HEADER)}: {line[:80]!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power field is not a number: {line[:80]!r}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f"{path}:{number}: the parts do not add up to the total: {line[:80]!r}")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


# Netlist

def tokens(path, text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.stream = list(tokens(path, text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.stream):
            raise InputError(f"{self.path}: the netlist ends before endmodule")
        return self.stream[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise InputError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise InputError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value.lstrip("\\")

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise InputError(f"{self.path}:{line}: expected a number, found {value!r}")
        return int(value)

    def bits(self, widths):
        # Read one connection and return its bits, most significant first
        kind, value, line = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            result = self.bits(widths)
            while self.peek()[1] == ",":
                self.take(",")
                result += self.bits(widths)
            self.take("}")
            return result
        if kind == "constant":
            self.take()
            return [None]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    parser = Parser(path, open_text(path, "netlist"))
    parser.take("module")
    top = parser.identifier()
    parser.take("(")
    while parser.peek()[1] != ")":
        parser.identifier()
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")

    widths = {}
    directions = {}
    cells = {}
    while True:
        kind, value, line = parser.peek()
        if value == "endmodule":
            parser.take()
            break
        if value in ("input", "output", "inout", "wire"):
            parser.take()
            bus = None
            if parser.peek()[1] == "[":
                parser.take("[")
                high = parser.number()
                parser.take(":")
                low = parser.number()
                parser.take("]")
                bus = (high, low)
            while True:
                name = parser.identifier()
                if bus:
                    widths[name] = bus
                if value != "wire":
                    directions[name] = value
                if parser.peek()[1] != ",":
                    break
                parser.take(",")
            parser.take(";")
            continue
        if kind not in ("name", "escaped") or value in ("assign", "module"):
            raise InputError(f"{path}:{line}: cannot read a statement starting {value!r}")

        # Read a cell with named pins
        cell = parser.identifier()
        name = parser.identifier()
        parser.take("(")
        pins = {}
        while parser.peek()[1] != ")":
            parser.take(".")
            pin = parser.identifier()
            if pin not in OUTPUT_PINS and not INPUT_PINS.match(pin):
                raise InputError(f"{path}:{line}: pin {pin} of {cell} is neither a known input nor output")
            parser.take("(")
            pins[pin] = parser.bits(widths)
            parser.take(")")
            if parser.peek()[1] == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        if name in cells:
            raise InputError(f"{path}:{line}: cell {name} appears twice")
        cells[name] = (cell, pins)
    if parser.index != len(parser.stream):
        raise InputError(f"{path}:{parser.peek()[2]}: text after endmodule")

    # Expand the ports to bits
    ports = {}
    for name, direction in directions.items():
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return top, cells, ports


def connect(cells, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for bit, direction in ports.items():
        if direction == "input":
            drivers[bit] = None
        else:
            loads[bit].append((None, bit))
    for name, (cell, pins) in cells.items():
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[bit] = name
                else:
                    loads[bit].append((name, pin))
    return drivers, loads


# Groups

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP


def trace_clock(cells, drivers, loads):
    # Walk back from every register clock pin to the clock ports
    roots = set()
    for name, (cell, pins) in cells.items():
        if not (FLOP.match(cell) or SRAM.match(cell)):
            continue
        bit = (pins.get("CLK") or pins.get("clk") or [None])[0]
        while bit is not None:
            driver = drivers.get(bit)
            if driver is None:
                roots.add(bit)
                break
            kind, driver_pins = cells[driver]
            bit = (driver_pins.get("CLK") or driver_pins.get("A") or [None])[0]

    # Walk forward from the clock ports through buffers and gates
    buffers = {}
    dummies = set()
    gates = set()
    seen = set()
    pending = [(root, root) for root in sorted(roots)]
    while pending:
        bit, domain = pending.pop()
        for name, pin in loads.get(bit, []):
            if name is None or name in seen:
                continue
            cell, pins = cells[name]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                seen.add(name)
                gates.add(name)
                gated = pins["GCLK"][0] if pins.get("GCLK") else None
                if gated is not None:
                    pending.append((gated, name))
            elif CLOCK_DRIVER.match(cell) and pin == "A":
                seen.add(name)
                output = [bit for pin, bits in pins.items() if pin in OUTPUT_PINS for bit in bits if bit]
                if output:
                    buffers[name] = domain
                    pending.extend((out, domain) for out in output)
                else:
                    dummies.add(name)
    return sorted(roots), buffers, dummies, gates


def attribute(cells, drivers, loads, combinational, register_units):
    # Give each endpoint pin a unit
    def endpoint_unit(name):
        if name is None:
            return TOP
        unit = unit_of(name)
        return unit if unit in register_units else TOP

    # Step back from the endpoints one cell level at a time
    unit = {}
    how = {}
    level = {}
    for name in combinational:
        cell, pins = cells[name]
        votes = collections.Counter()
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for bit in bits:
                for load, load_pin in loads.get(bit, []):
                    if load is None or load not in combinational:
                        votes[endpoint_unit(load)] += 1
        if votes:
            level[name] = votes
    rank = 1
    while level:
        for name, votes in level.items():
            unit[name] = min(votes, key=lambda key: (-votes[key], key))
            how[name] = ("output", rank)
        following = collections.defaultdict(collections.Counter)
        for name in level:
            cell, pins = cells[name]
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for bit in bits:
                    driver = drivers.get(bit)
                    if driver in combinational and driver not in unit:
                        following[driver][unit[name]] += 1
        level = following
        rank += 1

    # Step forward from the sources for cells that reach no endpoint
    left = combinational - set(unit)
    level = {}
    for name in left:
        cell, pins = cells[name]
        votes = collections.Counter()
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for bit in bits:
                driver = drivers.get(bit, "")
                if driver is None or (driver and driver not in combinational):
                    votes[endpoint_unit(driver)] += 1
        if votes:
            level[name] = votes
    rank = 1
    while level:
        for name, votes in level.items():
            unit[name] = min(votes, key=lambda key: (-votes[key], key))
            how[name] = ("input", rank)
        following = collections.defaultdict(collections.Counter)
        for name in level:
            cell, pins = cells[name]
            for pin, bits in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for bit in bits:
                    for load, load_pin in loads.get(bit, []):
                        if load in left and load not in unit:
                            following[load][unit[name]] += 1
        level = following
        rank += 1
    return unit, how


# Report

class Sum:
    def __init__(self):
        self.count = 0
        self.parts = [0.0, 0.0, 0.0, 0.0]

    def add(self, row):
        self.count += 1
        for index in range(4):
            self.parts[index] += row[index + 1]

    def merge(self, other):
        self.count += other.count
        for index in range(4):
            self.parts[index] += other.parts[index]

    @property
    def total(self):
        return self.parts[3] * 1e3


def line(label, group):
    internal, switching, leakage, total = (part * 1e3 for part in group.parts)
    return f"{label:<34} {group.count:>7}  {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>9.3f}"


def heading(title):
    print()
    print(title)
    print(f"{'group':<34} {'cells':>7}  {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")


def main():
    parser = argparse.ArgumentParser(description="Split sign-off power by group and unit")
    parser.add_argument("power", help="sign-off power table (instances.tsv)")
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    parser.add_argument("--report", help="sign-off report.json, to check the total against its power_mw")
    arguments = parser.parse_args()

    # Read inputs
    log(f"reading the power table {arguments.power}")
    power = read_power(arguments.power)
    log(f"{len(power)} instances with power")
    log(f"reading the netlist {arguments.netlist}")
    top, cells, ports = read_netlist(arguments.netlist)
    log(f"module {top}: {len(cells)} cells, {len(ports)} port bits")
    figures = None
    if arguments.report:
        log(f"reading the sign-off report {arguments.report}")
        try:
            figures = json.loads(open_text(arguments.report, "sign-off report"))["figures"]
            float(figures["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{arguments.report}: no figures.power_mw ({error})")

    # Match power rows with cells
    for name, (cell, pins) in cells.items():
        if name not in power:
            raise InputError(f"cell {name} ({cell}) of the netlist has no row in {arguments.power}")
        if power[name][0] != cell:
            raise InputError(f"cell {name} is {cell} in the netlist but {power[name][0]} in {arguments.power}")
    physical = [name for name in power if name not in cells]
    for name in physical:
        if not PHYSICAL.match(power[name][0]):
            raise InputError(f"instance {name} ({power[name][0]}) of {arguments.power} is not in the netlist")

    # Sort cells into groups
    log("tracing the clock network back from every register and SRAM clock pin")
    drivers, loads = connect(cells, ports)
    roots, buffers, dummies, gates = trace_clock(cells, drivers, loads)
    log(f"clock roots {', '.join(roots)}: {len(buffers)} buffers, {len(dummies)} dummy loads, {len(gates)} gates")
    srams = sorted(name for name, (cell, pins) in cells.items() if SRAM.match(cell))
    registers = {name for name, (cell, pins) in cells.items() if FLOP.match(cell)}
    clock = set(buffers) | dummies | gates
    combinational = set(cells) - clock - registers - set(srams)
    register_units = {unit_of(name) for name in registers}
    log(f"attributing {len(combinational)} combinational cells through connectivity")
    unit, how = attribute(cells, drivers, loads, combinational, register_units)
    by_output = sum(1 for name in how if how[name][0] == "output")
    by_input = sum(1 for name in how if how[name][0] == "input")
    unplaced = len(combinational) - len(unit)
    log(f"{by_output} by output cone, {by_input} by input cone, {unplaced} unattributed")

    # Add up
    sram_rows = collections.OrderedDict()
    for name in srams:
        label = name[:-len(".u_ram")] if name.endswith(".u_ram") else name
        sram_rows.setdefault(label, Sum()).add(power[name])
    spec_mw = sum(SPEC_SRAM_MW.get(cells[name][0], 0.0) for name in srams)
    missing = sorted({cells[name][0] for name in srams} - set(SPEC_SRAM_MW))
    if missing:
        raise InputError(f"no power of the specification for {', '.join(missing)}")
    clock_rows = {"tree buffers": Sum(), "dummy loads": Sum(), "gates": Sum()}
    domains = collections.defaultdict(Sum)
    for name in buffers:
        clock_rows["tree buffers"].add(power[name])
        domains[buffers[name]].add(power[name])
    for name in dummies:
        clock_rows["dummy loads"].add(power[name])
    for name in gates:
        clock_rows["gates"].add(power[name])
    register_rows = collections.defaultdict(Sum)
    for name in registers:
        register_rows[unit_of(name)].add(power[name])
    logic_rows = collections.defaultdict(Sum)
    for name in combinational:
        logic_rows[unit.get(name, "unattributed")].add(power[name])
    physical_sum = Sum()
    for name in physical:
        physical_sum.add(power[name])

    # Print the split by group
    heading(f"Power by group of {top}, mW (power table {arguments.power})")
    sram_sum = Sum()
    for label, group in sram_rows.items():
        print(line(f"SRAM {label}", group))
        sram_sum.merge(group)
    print(line("SRAM macros, all", sram_sum))
    clock_sum = Sum()
    for label, group in clock_rows.items():
        print(line(f"clock {label}", group))
        clock_sum.merge(group)
    print(line("clock network, all", clock_sum))
    register_sum = Sum()
    for label in sorted(register_rows, key=lambda key: -register_rows[key].total):
        print(line(f"registers {label}", register_rows[label]))
        register_sum.merge(register_rows[label])
    print(line("registers, all", register_sum))
    logic_sum = Sum()
    for label in sorted(logic_rows, key=lambda key: -logic_rows[key].total):
        print(line(f"combinational {label}", logic_rows[label]))
        logic_sum.merge(logic_rows[label])
    print(line("combinational, all", logic_sum))
    print(line("fill, decap and tap cells", physical_sum))
    table_sum = Sum()
    for group in (sram_sum, clock_sum, register_sum, logic_sum, physical_sum):
        table_sum.merge(group)
    print(line("power table, all", table_sum))
    print(f"{'SRAM power of the specification':<34} {len(srams):>7}  {'':>9} {'':>9} {'':>9} {spec_mw:>9.3f}")
    total_mw = table_sum.total + spec_mw
    print(f"{'total':<34} {'':>7}  {'':>9} {'':>9} {'':>9} {total_mw:>9.3f}")

    # Print the clock network by branch
    print()
    print("Clock tree buffers by branch (the clock port or the gate that the branch starts from), mW")
    for domain in sorted(domains, key=lambda key: -domains[key].total):
        print(f"  {domain:<40} {domains[domain].count:>5} buffers {domains[domain].total:>8.3f}")

    # Print the split by unit
    print()
    print("Registers and combinational logic by unit, mW")
    print(f"{'unit':<20} {'registers':>9} {'power':>8} {'logic cells':>11} {'power':>8} {'both':>8}")
    units = sorted(set(register_rows) | set(logic_rows),
                   key=lambda key: -(register_rows[key].total + logic_rows[key].total))
    for label in units:
        both = register_rows[label].total + logic_rows[label].total
        print(f"{label:<20} {register_rows[label].count:>9} {register_rows[label].total:>8.3f} "
              f"{logic_rows[label].count:>11} {logic_rows[label].total:>8.3f} {both:>8.3f}")

    # State the rules
    print()
    print("Rules")
    print("  An SRAM is named by its wrapper's RTL path. Registers are DFF* and SDF* cells, and a register's unit")
    print("  is the first part of its name (top for a register of the top module). The clock network is every")
    print("  buffer, inverter and ICG reached from the clock ports before a register or SRAM clock pin. A dummy load")
    print("  is such a buffer or inverter with no output. A combinational cell takes the unit of the registers that")
    print("  its output cone reaches first. Cells are visited one level at a time back from the register, SRAM, gate")
    print("  enable and output port pins, and each cell takes the unit held by most of its nearest loads, ties to the")
    print("  first name. An SRAM, gate or port endpoint counts for top unless its first name part is a register unit.")
    print("  Cells whose output cone reaches no endpoint take the unit of their input cone the same way.")
    print(f"  {by_output} combinational cells were placed by output cone, {by_input} by input cone, "
          f"{unplaced} by neither.")

    # Check the specification's SRAM power and the total
    print()
    counts = collections.Counter(cells[name][0] for name in srams)
    terms = " + ".join(f"{counts[shape]} x {SPEC_SRAM_MW[shape]:.1f}" for shape in sorted(counts))
    print(f"SRAM power of the specification: {terms} = {spec_mw:.3f} mW")
    sram_internal = sram_sum.parts[0] * 1e3 / max(len(srams), 1)
    print(f"  The power table holds {sram_sum.total:.3f} mW for the {len(srams)} macros, {sram_internal:.3f} mW of "
          f"internal power each on average, which is the kit view's clock-pin charge.")
    status = 0
    if figures:
        signoff_mw = float(figures["power_mw"])
        print(f"  The power table sums to {table_sum.total:.3f} mW. Sign-off reports {signoff_mw:.3f} mW, "
              f"{signoff_mw - table_sum.total:.3f} mW more, which is the specification's SRAM power, so the power "
              f"table does not hold it." if abs(signoff_mw - total_mw) <= TOTAL_TOLERANCE_MW else
              f"  The power table sums to {table_sum.total:.3f} mW against sign-off's {signoff_mw:.3f} mW.")
        print()
        print("Against the sign-off report, mW")
        pairs = [
            ("total", total_mw, "power_mw"),
            ("SRAM macros and specification", sram_sum.total + spec_mw, "macro_power_mw"),
            ("clock network", clock_sum.total, "clock_power_mw"),
            ("registers", register_sum.total, "sequential_power_mw"),
            ("combinational and fill", logic_sum.total + physical_sum.total, "combinational_power_mw"),
        ]
        for label, value, key in pairs:
            if key in figures:
                print(f"  {label:<32} {value:>9.3f}  {key} {float(figures[key]):>9.3f}  "
                      f"difference {value - float(figures[key]):+.3f}")
        if abs(total_mw - signoff_mw) > TOTAL_TOLERANCE_MW:
            print(f"FAIL total {total_mw:.3f} mW differs from sign-off's {signoff_mw:.3f} mW "
                  f"by more than {TOTAL_TOLERANCE_MW} mW")
            status = 1
        else:
            print(f"PASS total {total_mw:.3f} mW equals sign-off's {signoff_mw:.3f} mW "
                  f"within {TOTAL_TOLERANCE_MW} mW")
    else:
        print("  No sign-off report given, so the total was not checked.")
    if unplaced:
        print(f"FAIL {unplaced} combinational cells could not be attributed to a unit")
        status = 1
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_split: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
