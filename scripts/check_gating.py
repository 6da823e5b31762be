#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

# Cells are told apart by the start of their master name.
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
CLOCK_GATE = ("ICG",)
FLOP = ("DFF", "SDF", "ASYNC_DFF")
LATCH = ("DLL", "DHL")
MACRO = ("fakeram_",)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "wand", "wor", "signed"}

TOKEN = re.compile(r"""
    (\s+)
  | (//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | ([()\[\]{}:;,.=\#])
  | (.)
""", re.S | re.X)
SPACE, COMMENT, ESCAPED, NAME, NUMBER, SYMBOL, OTHER = range(1, 8)

SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[(\d+)\]")


class ParseError(Exception):
    def __init__(self, position, message):
        super().__init__(message)
        self.position = position


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# NETLIST READER
class Netlist:
    def __init__(self, text):
        self.text = text
        self.tokens = self.lex()
        self.advance()
        self.module = None
        self.inputs = set()
        self.ranges = {}
        self.drivers = {}
        self.pass_through = {}
        self.gates = {}
        self.clocked = []
        self.cell_of = {}
        self.instance_count = 0
        self.parse()

    def lex(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastindex
            if kind == SPACE or kind == COMMENT:
                continue
            if kind == OTHER:
                raise ParseError(match.start(), f"unexpected character '{match.group()}'")
            value = match.group()
            if kind == ESCAPED:
                kind, value = NAME, value[1:]
                if value in KEYWORDS:
                    value = "\\" + value
            yield kind, value, match.start()
        yield None, "end of file", len(self.text)

    def advance(self):
        self.kind, self.value, self.position = next(self.tokens)

    def error(self, message):
        raise ParseError(self.position, f"{message}, found '{self.value}'")

    def expect(self, symbol):
        if self.kind != SYMBOL or self.value != symbol:
            self.error(f"expected '{symbol}'")
        self.advance()

    def accept(self, symbol):
        if self.kind == SYMBOL and self.value == symbol:
            self.advance()
            return True
        return False

    def name(self, what):
        if self.kind != NAME or self.value in KEYWORDS:
            self.error(f"expected {what}")
        value = self.value
        self.advance()
        return value

    def integer(self):
        if self.kind != NUMBER or not self.value.isdigit():
            self.error("expected an integer")
        value = int(self.value)
        self.advance()
        return value

    def parse(self):
        while self.kind is not None:
            if self.kind == NAME and self.value == "module":
                if self.module is not None:
                    self.error("expected one flat module")
                self.parse_module()
            else:
                self.error("expected 'module'")
        if self.module is None:
            raise ParseError(0, "no module in the netlist")

    # Module header, ANSI or not
    def parse_module(self):
        self.advance()
        self.module = self.name("module name")
        if self.accept("#"):
            self.error("parameters on a flat netlist")
        if self.accept("(") and not self.accept(")"):
            direction = None
            bits = None
            while True:
                if self.kind == NAME and self.value in ("input", "output", "inout"):
                    direction = self.value
                    self.advance()
                    bits = self.parse_net_type()
                net = self.name("port name")
                if direction is not None:
                    self.declare(direction, bits, net)
                if self.accept(")"):
                    break
                self.expect(",")
        self.expect(";")

        while True:
            if self.kind is None:
                self.error("expected 'endmodule'")
            if self.kind == NAME and self.value == "endmodule":
                self.advance()
                return
            if self.kind == NAME and self.value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                direction = self.value
                self.advance()
                bits = self.parse_net_type()
                self.declare(direction, bits, self.name("net name"))
                while self.accept(","):
                    self.declare(direction, bits, self.name("net name"))
                self.expect(";")
            elif self.kind == NAME and self.value == "assign":
                self.parse_assign()
            elif self.kind == NAME and self.value not in KEYWORDS:
                self.parse_instances()
            else:
                self.error("expected a declaration, assign or cell instance")

    def parse_net_type(self):
        while self.kind == NAME and self.value in ("wire", "signed"):
            self.advance()
        if not self.accept("["):
            return None
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return high, low

    def declare(self, direction, bits, net):
        if bits is not None:
            self.ranges[net] = bits
        if direction == "input":
            self.inputs.add(net)

    def parse_assign(self):
        self.advance()
        while True:
            position = self.position
            target = self.parse_expression()
            self.expect("=")
            source = self.parse_expression()
            if len(target) != len(source):
                raise ParseError(position, "assign with sides of different width")
            for target_bit, source_bit in zip(target, source):
                self.drive(target_bit, ("assign", source_bit), position)
                self.pass_through[("assign", source_bit)] = source_bit
            if self.accept(";"):
                return
            self.expect(",")

    # Expressions come back as lists of bit names, most significant first.
    def parse_expression(self):
        if self.kind == SYMBOL and self.value == "{":
            self.advance()
            if self.kind == NUMBER and self.value.isdigit():
                count = self.integer()
                self.expect("{")
                inner = self.parse_expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.accept("}"):
                    return bits
                self.expect(",")
        if self.kind == NUMBER:
            value = self.value
            self.advance()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [f"<constant {value}>"] * width
        net = self.name("net")
        if self.accept("["):
            high = self.integer()
            if self.accept(":"):
                low = self.integer()
                self.expect("]")
                step = 1 if high <= low else -1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{net}[{high}]"]
        if net in self.ranges:
            high, low = self.ranges[net]
            step = 1 if high <= low else -1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        return [net]

    def drive(self, bit, driver, position):
        if bit.startswith("<constant"):
            raise ParseError(position, "output pin tied to a constant")
        if bit in self.drivers or bit in self.inputs:
            raise ParseError(position, f"net {bit} has more than one driver")
        self.drivers[bit] = driver

    def parse_instances(self):
        cell = self.value
        self.advance()
        if self.accept("#"):
            self.skip_parentheses()
        while True:
            position = self.position
            instance = self.name("instance name")
            if self.kind == SYMBOL and self.value == "[":
                self.error("instance arrays")
            self.expect("(")
            pins = {}
            if not self.accept(")"):
                while True:
                    if not self.accept("."):
                        self.error("expected a named pin connection")
                    pin = self.name("pin name")
                    if pin in pins:
                        self.error(f"pin {pin} connected twice")
                    self.expect("(")
                    pins[pin] = [] if self.kind == SYMBOL and self.value == ")" else self.parse_expression()
                    self.expect(")")
                    if self.accept(")"):
                        break
                    self.expect(",")
            self.add_instance(cell, instance, pins, position)
            if self.accept(";"):
                return
            self.expect(",")

    def skip_parentheses(self):
        self.expect("(")
        depth = 1
        while depth:
            if self.kind is None:
                self.error("unbalanced parentheses")
            if self.kind == SYMBOL and self.value == "(":
                depth += 1
            elif self.kind == SYMBOL and self.value == ")":
                depth -= 1
            self.advance()

    def add_instance(self, cell, instance, pins, position):
        if instance in self.cell_of:
            raise ParseError(position, f"instance {instance} appears twice")
        self.instance_count += 1
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for index, bit in enumerate(bits):
                    self.drive(bit, (instance, pin if len(bits) == 1 else f"{pin}[{index}]"), position)

        def single(pin):
            bits = pins.get(pin)
            if not bits:
                raise ParseError(position, f"{cell} {instance} has no {pin} connection")
            if len(bits) != 1:
                raise ParseError(position, f"{cell} {instance} pin {pin} is {len(bits)} bits wide")
            return bits[0]

        self.cell_of[instance] = cell
        if cell.startswith(PASS_THROUGH):
            if "Y" in pins:
                self.pass_through[(instance, "Y")] = single("A")
        elif cell.startswith(CLOCK_GATE):
            if pins.get("GCLK"):
                self.gates[instance] = single("CLK")
        elif cell.startswith(FLOP) or cell.startswith(LATCH):
            kind = "flop" if cell.startswith(FLOP) else "latch"
            self.clocked.append((kind, instance, single("CLK")))
        elif cell.startswith(MACRO):
            self.clocked.append(("macro", instance, single("clk")))
        elif "CLK" in pins or "clk" in pins:
            raise ParseError(position, f"clocked cell {cell} {instance} is of no known kind")


# CLOCK TRACE
# A trace ends at an input port, at the output of a clock gate or at a
# problem, which is kept as text.
def trace(netlist, bit, cache):
    path = []
    while bit not in cache:
        if bit in path:
            result = ("problem", f"loop through {bit}")
            break
        path.append(bit)
        if bit.startswith("<constant"):
            result = ("problem", f"tied to {bit[10:-1]}")
            break
        driver = netlist.drivers.get(bit)
        if driver is None:
            result = ("port", bit) if bit in netlist.inputs else ("problem", f"net {bit} has no driver")
            break
        instance, pin = driver
        if driver in netlist.pass_through:
            bit = netlist.pass_through[driver]
            continue
        if instance in netlist.gates and pin == "GCLK":
            result = ("gate", instance)
            break
        cell = netlist.cell_of.get(instance, "")
        result = ("problem", f"net {bit} is driven by {cell} {instance} pin {pin}")
        break
    else:
        result = cache[bit]
    for step in path:
        cache[step] = result
    return result


def read_banks(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"not run: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split(None, 2)
        if not fields:
            continue
        if len(fields) < 3 or fields[0] not in ("clock", "macro", "register", "free"):
            fail(f"parse {path}:{number}: expected 'clock|macro|register|free NAME REASON', found '{line.strip()}'")
        entries.append((fields[0], fields[1], fields[2].strip(), number))
    if not any(kind == "clock" for kind, *rest in entries):
        fail(f"parse {path}: names no clock port")
    return entries


def unit_of(name):
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else "top"


# Register names drop the suffix that synthesis gives a flop ($_DFFE_PP_).
def register_name(instance):
    return SYNTHESIS_SUFFIX.sub("", instance)


def summary(names, limit=3):
    groups = {}
    for name in sorted(names):
        key = INDEX.sub("[]", name)
        groups.setdefault(key, []).append([int(index) for index in INDEX.findall(name)])
    parts = []
    for key, indices in sorted(groups.items(), key=lambda item: -len(item[1])):
        pieces = key.split("[]")
        text = pieces[0]
        for position, piece in enumerate(pieces[1:]):
            values = [index[position] for index in indices]
            low, high = min(values), max(values)
            text += f"[{high}:{low}]" if high != low else f"[{low}]"
            text += piece
        parts.append(text if len(indices) == 1 else f"{text} ({len(indices)})")
    if len(parts) > limit:
        parts = parts[:limit] + [f"{len(parts) - limit} more"]
    return ", ".join(parts)


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for row in cells:
        text = "  ".join(value.ljust(width) if column == 0 or not value[:1].isdigit() else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths)))
        lines.append(text.rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--banks", default="scripts/gated_banks.txt", help="list of clock ports, macros and banks")
    arguments = parser.parse_args()

    banks = read_banks(arguments.banks)
    try:
        text = open(arguments.netlist).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"not run: cannot read {arguments.netlist}: {error}")

    try:
        netlist = Netlist(text)
    except ParseError as error:
        line = text.count("\n", 0, error.position) + 1
        fail(f"parse {arguments.netlist}:{line}: {error}")
    if not netlist.clocked:
        fail(f"parse {arguments.netlist}: no flops, latches or macros found")

    clocks = {name for kind, name, reason, number in banks if kind == "clock"}
    problems = []
    for name in sorted(clocks - netlist.inputs):
        problems.append(f"clock port {name} is not an input of the netlist")

    # Gates and the ports they hang from
    cache = {}
    gate_root = {}
    gate_parent = {}
    for gate, clock in netlist.gates.items():
        seen = [gate]
        result = trace(netlist, clock, cache)
        if result[0] == "gate":
            gate_parent[gate] = result[1]
        while result[0] == "gate" and result[1] not in seen:
            seen.append(result[1])
            result = trace(netlist, netlist.gates[result[1]], cache)
        if result[0] == "gate":
            result = ("problem", f"loop of clock gates through {result[1]}")
        gate_root[gate] = result
        if result[0] == "problem":
            problems.append(f"gate {gate} clock not traced to a port: {result[1]}")
        elif result[1] not in clocks:
            problems.append(f"gate {gate} hangs from port {result[1]}, which is not a clock")

    # Every flop, latch and macro
    elements = []
    for kind, instance, clock in netlist.clocked:
        result = trace(netlist, clock, cache)
        name = instance if kind == "macro" else register_name(instance)
        if result[0] == "gate":
            gate = result[1]
            root = gate_root[gate]
            port = root[1] if root[0] == "port" else None
        else:
            gate = None
            port = result[1] if result[0] == "port" else None
        elements.append({"kind": kind, "name": name, "gate": gate, "port": port,
                         "problem": result[1] if result[0] == "problem" else None})

    elements.sort(key=lambda element: element["name"])
    untraced = collections.defaultdict(list)
    foreign = collections.defaultdict(list)
    for element in elements:
        if element["gate"] is not None:
            continue
        if element["problem"] is not None and element["kind"] == "macro":
            problems.append(f"macro {element['name']} clock not traced to a clock port: {element['problem']}")
        elif element["problem"] is not None:
            untraced[element["problem"]].append(element["name"])
        elif element["port"] not in clocks:
            foreign[element["port"]].append(element["name"])
    for reason, names in sorted(untraced.items()):
        problems.append(f"clock of {len(names)} registers not traced to a port: {reason} (first {names[0]})")
    for port, names in sorted(foreign.items()):
        problems.append(f"{len(names)} clock pins hang from port {port}, which is not a clock (first {names[0]})")

    macros = [element for element in elements if element["kind"] == "macro"]
    registers = [element for element in elements if element["kind"] != "macro"]
    for element in macros:
        if element["gate"] is None and element["port"] is not None:
            problems.append(f"macro {element['name']} clock is ungated from port {element['port']}")

    # Bank list against the netlist
    bank_rows = []
    free = [pattern for kind, pattern, reason, number in banks if kind == "free"]
    for kind, pattern, reason, number in banks:
        if kind == "clock":
            continue
        pool = macros if kind == "macro" else registers
        matched = [element for element in pool if fnmatch.fnmatchcase(element["name"], pattern)]
        if kind == "free":
            if not matched:
                problems.append(f"free pattern {pattern} matches no register (bank list line {number})")
            continue
        if kind == "register":
            matched = [element for element in matched
                       if not any(fnmatch.fnmatchcase(element["name"], other) for other in free)]
        gated = [element for element in matched if element["gate"] is not None]
        bank_rows.append([kind, pattern, len(matched), len(gated), len(matched) - len(gated)])
        if not matched:
            problems.append(f"{kind} pattern {pattern} matches no {kind} (bank list line {number})")
        elif kind == "register" and len(gated) < len(matched):
            first = next(element for element in matched if element["gate"] is None)
            source = f"port {first['port']}" if first["port"] else "an untraced net"
            problems.append(f"bank {pattern}: {len(matched) - len(gated)} of {len(matched)} registers ungated "
                            f"(first {first['name']} from {source})")

    # REPORT
    report = [f"Clock gating of {arguments.netlist}, module {netlist.module}, "
              f"{netlist.instance_count} instances, banks from {arguments.banks}", ""]

    units = collections.defaultdict(lambda: [0, 0, 0, 0])
    for element in elements:
        column = (2 if element["kind"] == "macro" else 0) + (0 if element["gate"] else 1)
        units[unit_of(element["name"])][column] += 1
    rows = []
    totals = [0, 0, 0, 0]
    for unit in sorted(units, key=lambda name: (name == "top", name)):
        counts = units[unit]
        totals = [total + count for total, count in zip(totals, counts)]
        rows.append(unit_row(unit, counts))
    rows.append(unit_row("all", totals))
    report += ["UNITS (flops include latches)"]
    report += table(["unit", "flops", "gated", "ungated", "macros", "gated", "ungated", "gated share"], rows)

    behind = collections.defaultdict(list)
    for element in elements:
        if element["gate"]:
            behind[element["gate"]].append(element)
    rows = []
    for gate in sorted(netlist.gates):
        root = gate_root[gate]
        source = root[1] if root[0] == "port" else "untraced"
        if gate in gate_parent:
            source += f" via {gate_parent[gate]}"
        names = [element["name"] for element in behind[gate]]
        flop_count = sum(element["kind"] != "macro" for element in behind[gate])
        rows.append([gate, source, flop_count, len(names) - flop_count, summary(names) or "nothing"])
    report += ["", "GATES"]
    report += table(["gate", "clock", "flops", "macros", "behind"], rows) if rows else ["no clock gates"]

    report += ["", "BANK LIST"]
    report += table(["kind", "pattern", "matched", "gated", "ungated"], bank_rows)

    report += ["", "VERDICT"]
    bank_matched = sum(row[2] for row in bank_rows if row[0] == "register")
    bank_gated = sum(row[3] for row in bank_rows if row[0] == "register")
    counts = (f"{sum(element['gate'] is not None for element in macros)} of {len(macros)} macros and "
              f"{bank_gated} of {bank_matched} bank registers gated, "
              f"{sum(element['gate'] is not None for element in registers)} of {len(registers)} flops and latches "
              f"behind {len(netlist.gates)} gate{'' if len(netlist.gates) == 1 else 's'}")
    report += [f"FAIL {problem}" for problem in problems]
    if problems:
        report.append(f"FAIL gating: {len(problems)} problem{'' if len(problems) == 1 else 's'}, {counts}")
    else:
        report.append(f"PASS gating: {counts}")
    print("\n".join(report))
    return 1 if problems else 0


def unit_row(unit, counts):
    flops = counts[0] + counts[1]
    macros = counts[2] + counts[3]
    total = flops + macros
    share = f"{100.0 * (counts[0] + counts[2]) / total:.1f}%" if total else "-"
    return [unit, flops, counts[0], counts[1], macros, counts[2], counts[3], share]


if __name__ == "__main__":
    sys.exit(main())
