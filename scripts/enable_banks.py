#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

TOP = "towanda_lmc"
BANK_BITS = 8
REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
             "$dffsr", "$dffsre"}
CELL_REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/cells/lmc_cell_models.v"]
BLACKBOXES = ["fakeram_256x128", "fakeram_256x64", "ICGx1_ASAP7_75t_R", "BUFx4_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_R"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        fail(f"{command[0]} ended with status {status}, see {log}")
    return time.time() - start


def table(header, rows, aligns):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()


# ELABORATION
def elaborate(files, out_dir):
    script = os.path.join(out_dir, "flat.ys")
    options = " ".join(f"--blackboxed-module {name}" for name in BLACKBOXES)
    # The reverse pass unrolls loops far beyond the frontend's default limit.
    with open(script, "w") as handle:
        handle.write(f"read_slang --unroll-limit 100000 --top {TOP} {options} tb/lmc_fault_pkg.sv "
                     f"{' '.join(MODELS)} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {TOP}\nproc\nflatten\nmemory\nopt_clean\nopt_dff\nopt_clean\n")
        # Memory rows get one write enable per bit, which only merging joins.
        # The registers are kept so that the merge leaves them as they are.
        handle.write("setattr -set keep 1 t:$*dff* t:$*dffe\nopt -full -keepdc\nopt_clean\n")
        handle.write(f"write_json {out_dir}/flat.json\nwrite_verilog -norename -noattr {out_dir}/flat.v\n")
    return run(["yosys", "-q", "-l", os.path.join(out_dir, "yosys.log"), script], os.path.join(out_dir, "yosys.out"))


# NAMES
def scope(name, net):
    path = net.get("attributes", {}).get("hdlname", name).split(" ")
    return path[:-1]


def bit_names(module):
    """{bit: (Verilog reference, scope)}, the name nearest the top first."""
    names = {}
    ranked = sorted(module["netnames"].items(),
                    key=lambda item: (bool(item[1].get("hide_name")), len(scope(*item)), len(item[0]), item[0]))
    for name, net in ranked:
        escaped = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
        width, offset, upto = len(net["bits"]), net.get("offset", 0), net.get("upto", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                place = offset + (width - 1 - index if upto else index)
                reference = escaped if width == 1 and offset == 0 else f"{escaped}[{place}]"
                names[bit] = (reference, None if net.get("hide_name") else name)
    return names


def rtl_modules(files):
    """{file: module} and {instance name: module} as the RTL writes them."""
    by_file, by_instance = {}, {}
    for path in files:
        text = re.sub(r"//.*", "", open(path).read())
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            by_file[path] = name
    known = set(by_file.values()) | set(BLACKBOXES)
    for path in files:
        text = re.sub(r"//.*", "", open(path).read())
        for kind, instance in re.findall(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text):
            if kind in known:
                by_instance[instance] = kind
    return by_file, by_instance


def register_names(module, cells, hierarchy):
    """Public names of the registers behind these cells, in the scope that declares them."""
    by_file, by_instance = hierarchy
    found = set()
    for cell in cells:
        wanted = set(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        home = by_file.get(cell["attributes"].get("src", "").split(":")[0])
        best = None
        for name, net in module["netnames"].items():
            if net.get("hide_name") or not wanted & set(net["bits"]):
                continue
            path = scope(name, net)
            owner = by_instance.get(path[-1]) if path else TOP
            rank = (owner != home, -len(wanted & set(net["bits"])), -len(path), len(name))
            if best is None or rank < best[0]:
                best = (rank, name, net)
        if best is None:
            found.add("?")
            continue
        _, name, net = best
        offset = net.get("offset", 0)
        places = [offset + index for index, bit in enumerate(net["bits"]) if bit in wanted]
        if len(places) < len(net["bits"]):
            name += f"[{max(places)}:{min(places)}]" if len(places) > 1 else f"[{places[0]}]"
        found.add(name)
    return merge_slices(found)


def merge_slices(names):
    """Joins slices of one register, as a[7:4] and a[3:0] into a[7:0]."""
    spans = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", name)
        if match:
            high = int(match[2])
            spans.setdefault(match[1], []).append((int(match[3]) if match[3] else high, high))
        else:
            spans.setdefault(name, None)
    joined = []
    for base, parts in spans.items():
        if parts is None:
            joined.append(base)
            continue
        parts.sort()
        runs = [list(parts[0])]
        for low, high in parts[1:]:
            if low <= runs[-1][1] + 1:
                runs[-1][1] = max(runs[-1][1], high)
            else:
                runs.append([low, high])
        joined += [f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]" for low, high in runs]
    return sorted(joined)


def signal_name(module, bit, names, driver, depth=3):
    """A public name of the bit, else the public signals that the logic before it reads."""
    reference, public = names[bit]
    if public:
        return public
    memory = re.search(r"\$memory\\(\S+?)\$wren\[(\d+)\]", reference)
    if memory:
        return f"write of {memory[1]}[{memory[2]}]"
    sources, frontier = [], [bit]
    for _ in range(depth):
        following = []
        for each in frontier:
            cell = driver.get(each)
            if not cell:
                continue
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "input":
                    continue
                for source in cell["connections"][port]:
                    if not isinstance(source, int):
                        continue
                    name = names[source][1]
                    if name:
                        name = re.sub(r"\[\d+\]$", "", name)
                        if name not in sources:
                            sources.append(name)
                    else:
                        following.append(source)
        frontier = following
    if not sources:
        return f"unnamed ({reference.strip()})"
    shown = sources[:3] + ([f"{len(sources) - 3} more"] if len(sources) > 3 else [])
    return f"f({', '.join(shown)})"


# BANKS
def find_banks(module):
    gated = {}
    driver = {}
    for name, cell in module["cells"].items():
        if CLOCK_GATE.match(cell["type"]):
            gated[cell["connections"]["GCLK"][0]] = (name.rsplit(".", 1)[0], cell["connections"]["CLK"][0])
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = cell
    groups = {}
    total = 0
    instantiated = 0
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if CELL_REGISTER.match(kind):
            instantiated += 1
            continue
        if kind not in REGISTERS:
            continue
        total += int(cell["parameters"]["WIDTH"], 2)
        clock = cell["connections"]["CLK"][0]
        edge = int(cell["parameters"]["CLK_POLARITY"], 2)
        enable, level = None, 1
        if "EN" in cell["connections"]:
            enable = cell["connections"]["EN"][0]
            level = int(cell["parameters"]["EN_POLARITY"], 2)
            if isinstance(enable, str):
                enable = None if enable == str(level) else "never"
        entry = groups.setdefault((clock, edge, enable, level), {"bits": [], "cells": []})
        entry["bits"].extend(cell["connections"]["Q"])
        entry["cells"].append(cell)
    return groups, total, instantiated, gated, driver


# COUNTERS
def instrument(netlist, banks, names, gated, out_path):
    lines = ["", "  // WORKLOAD COUNTERS"]
    for index, (clock, edge, enable, level) in enumerate(banks):
        test = names[enable][0] if level else f"!{names[enable][0]}"
        event = "posedge" if edge else "negedge"
        # Cycles of a gated bank are those of the clock before its gate.
        source = gated[clock][1] if clock in gated else clock
        lines += [f"  reg [31:0] power_cycles_{index} = 32'd0;",
                  f"  reg [31:0] power_loads_{index} = 32'd0;",
                  f"  always @({event} {names[source][0]}) power_cycles_{index} <= power_cycles_{index} + 32'd1;",
                  f"  always @({event} {names[clock][0]}) if ({test}) power_loads_{index} <= power_loads_{index} + 32'd1;",
                  f"  final $display(\"BANK {index} %0d %0d\", power_cycles_{index}, power_loads_{index});"]
    text = open(netlist).read()
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{netlist} has no endmodule")
    with open(out_path, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])


# TABLE
def report(module, names, groups, order, total, instantiated, gated, driver, hierarchy, log, test):
    text = open(log).read()
    if "BENCH PASS" not in text or re.search(r"BENCH FAIL|%Error|Assertion failed", text):
        fail(f"the bench did not pass +test={test} on the elaborated netlist, see {log}")
    counts = {int(index): (int(cycles), int(loads)) for index, cycles, loads in re.findall(r"^BANK (\d+) (\d+) (\d+)$", text, re.M)}
    if sorted(counts) != list(range(len(order))):
        fail(f"{log} holds {len(counts)} bank counts for {len(order)} banks")

    rows = []
    in_banks = 0
    behind_gate = 0
    for index, key in enumerate(order):
        entry = groups[key]
        registers = register_names(module, entry["cells"], hierarchy)
        cycles, loads = counts[index]
        unit = registers[0].split(".", 1)[0] if "." in registers[0] else "top"
        in_banks += len(entry["bits"])
        notes = []
        if key[0] in gated:
            notes.append(f"gated by {gated[key[0]][0]}")
            behind_gate += len(entry["bits"])
        if cycles == 0:
            notes.append("clock still")
        shown = registers if len(registers) <= 3 else registers[:2] + [f"and {len(registers) - 2} more"]
        rows.append([unit, ", ".join(shown), signal_name(module, key[0], names, driver), len(entry["bits"]),
                     ("" if key[3] else "not ") + signal_name(module, key[2], names, driver),
                     f"{loads / cycles:.4f}" if cycles else "-", "; ".join(notes)])
    rows.sort(key=lambda row: (row[0], row[1]))
    print(f"Banks of {BANK_BITS} or more flops under one clock and enable, +test={test}\n")
    table(["unit", "registers", "clock", "flops", "enable", "load rate", "note"], rows,
          ["<", "<", "<", ">", "<", ">", "<"])
    gated_bits = sum(len(entry["bits"]) for key, entry in groups.items() if key[0] in gated)
    print(f"{in_banks} of {total} flops of the elaborated RTL are in {len(rows)} banks "
          f"({100 * in_banks / total:.1f}%). {gated_bits} flops run on a gated clock "
          f"({', '.join(sorted(name for name, _ in gated.values()))}), {behind_gate} of them in banks. "
          f"The count leaves out {instantiated} instantiated register cells.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out_dir = os.path.abspath(args.out)

    try:
        files = json.load(open(args.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.design} lists no RTL files ({error})")
    for path in files + MODELS + ["tb/lmc_fault_pkg.sv", "tb/towanda_lmc_tb.sv"]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    seconds = {"elaboration": elaborate(files, out_dir)}
    module = json.load(open(os.path.join(out_dir, "flat.json")))["modules"][TOP]
    names = bit_names(module)
    groups, total, instantiated, gated, driver = find_banks(module)
    order = sorted(key for key, entry in groups.items()
                   if key[2] not in (None, "never") and len(entry["bits"]) >= BANK_BITS)
    for clock, edge, enable, level in order:
        for bit in (clock, enable):
            if bit not in names:
                fail(f"bit {bit} of a bank has no name in the netlist")

    # SIMULATION
    instrumented = os.path.join(out_dir, "flat_counted.v")
    instrument(os.path.join(out_dir, "flat.v"), order, names, gated, instrumented)
    seconds["build"] = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--x-assign", "unique", "--x-initial", "unique", "--top-module", "towanda_lmc_tb",
                            "--output-split", "20000", "-Mdir", os.path.join(out_dir, "obj"), "-j", str(args.jobs),
                            "tb/lmc_fault_pkg.sv", instrumented, *MODELS, "tb/towanda_lmc_tb.sv"],
                           os.path.join(out_dir, "build.log"))
    log = os.path.join(out_dir, f"{args.test}.log")
    seconds["run"] = run([os.path.join(out_dir, "obj", "Vtowanda_lmc_tb"), "+verilator+rand+reset+0",
                          "+verilator+seed+1", f"+test={args.test}", "+period_ns=1"], log)
    report(module, names, groups, order, total, instantiated, gated, driver, rtl_modules(files), log, args.test)
    print("Times: " + ", ".join(f"{step} {value:.0f} s" for step, value in seconds.items()))


if __name__ == "__main__":
    main()
