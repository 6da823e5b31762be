#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

GROUPS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
TOLERANCE_MW = 1e-4


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    return path


def table(header, rows, aligns=None):
    """A reStructuredText simple table."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    print("\n".join(lines))
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


# REPORT
def read_figures(run):
    path = need(os.path.join(run, "report.json"))
    try:
        figures = json.load(open(path))["checks"]["power"]["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no power figures ({error})")
    values = {}
    for name in ("power_mw",) + tuple(f"{group}_power_mw" for group in GROUPS):
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure checks.power.figures.{name}")
        values[name] = float(value)
    return values


# INSTANCE TABLE
def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# SRAM VIEWS
def read_macro_libs(run):
    """{master: (rise pJ, fall pJ)} of each clk pin's internal power."""
    folder = os.path.join(run, "power")
    paths = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name)) if os.path.isdir(folder) else []
    if not paths:
        fail(f"missing file {folder}/macro0.lib")
    energies = {}
    for name in paths:
        path = os.path.join(folder, name)
        text = open(need(path)).read()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        volts = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
        farads = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
        pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)", text, re.S)
        if not (cell and volts and farads and pin):
            fail(f"{path}: cell, units or the clk pin not found")
        # Energy is in the library's capacitance unit times its voltage unit squared.
        picojoules = float(farads[1]) * (1.0 if farads[2].lower() == "pf" else 1e-3) * (1e-6 if volts[1] else 1.0)
        edges = []
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin[1])
            if not found:
                fail(f"{path}: no {edge} on pin clk of {cell[1]}")
            values = {float(value) for value in found[1].split(",")}
            # A slew-dependent table would need the pin's slew, which the run does not keep.
            if len(values) != 1:
                fail(f"{path}: the {edge} of pin clk depends on slew ({sorted(values)})")
            edges.append(values.pop() * picojoules)
        energies[cell[1]] = tuple(edges)
    return energies


# ACTIVITY
def read_activity(run, wanted):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    pattern = re.compile(r'^set "::so::activity\(((?:[^)\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match[1])
            if name in wanted:
                try:
                    found[name] = (float(match[2]), float(match[3]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
        else:
            fail(f"{path} ends without the annotation loop, so it may be cut short")
    return found


# CLOCK NETS
def clock_drivers(def_path):
    """{instance: pin} of every instance pin on a net that the DEF marks USE CLOCK."""
    pins = {}
    inside = False
    statement = []
    with open(need(def_path)) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if not re.search(r"\+\s*USE\s+CLOCK\b", text):
                continue
            head = text.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance != "PIN":
                    pins.setdefault(instance.replace("\\", ""), set()).add(pin)
    if not inside:
        fail(f"{def_path} has no NETS section")
    if not pins:
        fail(f"{def_path} marks no net USE CLOCK")
    return pins


def signoff_groups(run):
    path = need(os.path.join(run, "power", "clocks.log"))
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", open(path).read(), re.M):
        groups[name] = group
    if not groups:
        fail(f"{path} lists no GROUP line")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the same layout")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--period-ns", type=float, default=1.0, help="period of the macros' clock")
    args = parser.parse_args()

    figures = read_figures(args.run)
    instances = read_instances(args.run)
    energies = read_macro_libs(args.run)
    try:
        stated = tomllib.load(open(need(args.limits), "rb"))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{args.limits} has no power.macro_mw ({error})")

    macros = sorted(name for name, row in instances.items() if row[0] in energies)
    if not macros:
        fail("no instance of the SRAM views is in the instance table")
    for name in macros:
        if not isinstance(stated.get(instances[name][0]), (int, float)):
            fail(f"{args.limits} states no power.macro_mw for {instances[name][0]}")
    added = {name: stated[instances[name][0]] / 1e3 for name in macros}

    # RECONCILE
    table_w = sum(row[4] for row in instances.values())
    total_w = table_w + sum(added.values())
    parts_w = [sum(row[column] for row in instances.values()) for column in (1, 2, 3)]
    if abs(total_w * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"table {table_w * 1e3:.4f} mW plus stated access {sum(added.values()) * 1e3:.4f} mW "
             f"is not the reported {figures['power_mw']:.4f} mW")

    print("Sign-off groups\n")
    rows = [[group, f"{figures[group + '_power_mw']:.3f}"] for group in GROUPS]
    rows.append(["total", f"{figures['power_mw']:.3f}"])
    table(["group", "mW"], rows)
    print(f"Internal, switching and leakage sum to {sum(parts_w) * 1e3:.3f} mW, the instance table's total. "
          f"The stated access power ({sum(added.values()) * 1e3:.3f} mW for {len(macros)} macros) makes up "
          f"the reported total of {figures['power_mw']:.3f} mW. Clock, sequential, combinational and macro "
          f"sum to {sum(figures[group + '_power_mw'] for group in GROUPS[3:]):.3f} mW.\n")

    # BY UNIT
    units = {}
    for name, row in instances.items():
        unit = name.split(".", 1)[0] if "." in name else "top"
        entry = units.setdefault(unit, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row[4]
        entry[2] += added.get(name, 0.0)
    print("By unit\n")
    rows = [[unit, count, mw(watts), mw(access), mw(watts + access), f"{100 * (watts + access) / total_w:.1f}"]
            for unit, (count, watts, access) in sorted(units.items(), key=lambda item: -item[1][1] - item[1][2])]
    rows.append(["total", len(instances), mw(table_w), mw(total_w - table_w), mw(total_w), "100.0"])
    table(["unit", "instances", "table mW", "access mW", "total mW", "%"], rows)

    # BY CELL CLASS
    pins = clock_drivers(args.def_path)
    unknown = sorted(set(pins) - set(instances))
    if unknown:
        fail(f"{len(unknown)} instances on clock nets are not in the instance table, first {unknown[0]}")
    classes = {}
    for name, row in instances.items():
        cell = row[0]
        if name in added:
            kind = "macros"
        elif REGISTER_CELL.match(cell):
            kind = "flops"
        elif CLOCK_GATE_CELL.match(cell):
            kind = "clock gates"
        elif BUFFER_CELL.match(cell) and "Y" in pins.get(name, ()):
            kind = "clock buffers and inverters"
        else:
            kind = "other"
        classes[name] = kind
    print("By cell class\n")
    order = ("flops", "clock gates", "clock buffers and inverters", "macros", "other")
    rows = []
    for kind in order:
        members = [name for name, value in classes.items() if value == kind]
        watts = sum(instances[name][4] for name in members)
        access = sum(added.get(name, 0.0) for name in members)
        rows.append([kind, len(members), mw(watts), mw(access), mw(watts + access), f"{100 * (watts + access) / total_w:.1f}"])
    rows.append(["total", len(instances), mw(table_w), mw(total_w - table_w), mw(total_w), "100.0"])
    table(["class", "instances", "table mW", "access mW", "total mW", "%"], rows)

    # The run's own grouping is the cross-check of the class rules.
    groups = signoff_groups(args.run)
    for name in macros:
        groups[name] = "macro"
    meant = {"flops": "sequential", "clock gates": "clock", "clock buffers and inverters": "clock",
             "macros": "macro", "other": "combinational"}
    differ = sorted(name for name, kind in classes.items() if meant[kind] != groups.get(name, "combinational"))
    rows = []
    for group in GROUPS[3:]:
        watts = sum(instances[name][4] + added.get(name, 0.0) for name, kind in classes.items() if meant[kind] == group)
        count = sum(1 for kind in classes.values() if meant[kind] == group)
        rows.append([group, count, f"{figures[group + '_power_mw']:.3f}", mw(watts)])
    table(["sign-off group", "instances", "reported mW", "from classes mW"], rows)
    print(f"Clock buffers and inverters are the buffer and inverter cells whose output Y lies on a net that "
          f"the DEF marks USE CLOCK ({sum(1 for kind in classes.values() if kind == 'clock buffers and inverters')} cells). "
          f"Flops are the register cells ({REGISTER_CELL.pattern}), scan flops and lockup latches included.\n")
    if differ:
        fail(f"{len(differ)} instances fall in another sign-off group than their class gives, "
             f"first {differ[0]} ({classes[differ[0]]}, sign-off {groups.get(differ[0], 'combinational')})")
    for group in GROUPS[3:]:
        watts = sum(instances[name][4] + added.get(name, 0.0) for name, kind in classes.items() if meant[kind] == group)
        if abs(watts * 1e3 - figures[group + "_power_mw"]) > TOLERANCE_MW:
            fail(f"the classes give {watts * 1e3:.4f} mW of {group}, the report {figures[group + '_power_mw']:.4f} mW")

    # MACROS
    activity = read_activity(args.run, {f"{name}.ce_in" for name in macros})
    missing = [name for name in macros if f"{name}.ce_in" not in activity]
    if missing:
        fail(f"no activity for {missing[0]}.ce_in")
    print("Macros\n")
    rows = []
    for name in macros:
        cell, internal, switching, leakage, total = instances[name]
        rise, fall = energies[cell]
        clock_w = (rise + fall) * 1e-12 / (args.period_ns * 1e-9)
        duty = activity[f"{name}.ce_in"][1]
        rows.append([name, cell, f"{rise:.3f}", f"{fall:.3f}", mw(clock_w), mw(total), mw(leakage),
                     f"{stated[cell]:.1f}", f"{duty:.4f}"])
    table(["instance", "master", "rise pJ", "fall pJ", "clk mW", "table mW", "leakage mW", "access mW", "ce_in duty"], rows,
          ["<", "<"] + [">"] * 7)
    rate = sum(activity[f"{name}.ce_in"][1] for name in macros)
    print(f"The clk column is both edges' energy at {1 / args.period_ns:g} GHz. The ce_in duty is the share of "
          f"cycles with ce_in high, {rate:.3f} accesses a cycle over all {len(macros)} macros.")


if __name__ == "__main__":
    main()
