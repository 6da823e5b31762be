#!/usr/bin/env python3
# Reach of a metal-only fix and the spare grid it gives (make spare-plan).
import gzip
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
BUDGET_PS = 50.0          # added wire delay a fix may spend at SS
CORE = (496.854, 99.360)  # frozen core, um
CLUSTER_CELLS = 15
SLEW_PS = 40.0            # input slew at which the slope is read
LOADS_FF = (5.76, 11.52)  # load points of the slope


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(cell, group):
    lib_dir = os.path.join(PLATFORM, "lib", "NLDM")
    for name in sorted(os.listdir(lib_dir)):
        if name.startswith(f"asap7sc7p5t_{group}_RVT_SS_nldm"):
            text = read(os.path.join(lib_dir, name))
            start = text.find(f"cell ({cell}_ASAP7_75t_R)")
            if start >= 0:
                end = text.find("\n  cell (", start + 1)
                return text[start:end if end > 0 else len(text)]
    sys.exit(f"FAIL cell {cell} not found in the slow {group} library")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def load_slope(cell, group):
    """Mean ps per fF over every delay table of the cell, at SLEW_PS."""
    text = cell_text(cell, group)
    slopes = []
    for match in re.finditer(r"cell_(?:rise|fall) \(\w+\) \{(.*?)\}", text, re.S):
        body = match.group(1)
        index_1 = numbers(re.search(r'index_1 \("([^"]*)"\)', body).group(1))
        index_2 = numbers(re.search(r'index_2 \("([^"]*)"\)', body).group(1))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', body.split("values", 1)[1])]
        row = rows[index_1.index(SLEW_PS)]
        low, high = (index_2.index(load) for load in LOADS_FF)
        slopes.append((row[high] - row[low]) / (index_2[high] - index_2[low]))
    if not slopes:
        sys.exit(f"FAIL no delay table read for {cell}")
    return sum(slopes) / len(slopes)


def signal_rc():
    text = read(os.path.join(PLATFORM, "setRC.tcl"))
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        sys.exit("FAIL no signal RC in the kit's setRC.tcl")
    return float(match.group(1)), float(match.group(2))  # kOhm/um, fF/um


def main():
    r_wire, c_wire = signal_rc()
    design_slope = load_slope("NAND2x1", "SIMPLE")
    spare_slope = load_slope("NAND2x2", "SIMPLE")
    # Added delay of a fix of reach d: load slopes on both legs, plus two
    # legs of distributed RC (0.5 r c d^2 each, kOhm x fF = ps).
    linear = (design_slope + spare_slope) * c_wire
    quadratic = r_wire * c_wire
    reach = (-linear + math.sqrt(linear ** 2 + 4 * quadratic * BUDGET_PS)) / (2 * quadratic)
    print(f"wire RC (signal)           {r_wire * 1000:.1f} ohm/um, {c_wire:.4f} fF/um")
    print(f"load slope at SS, x1       {design_slope:.2f} ps/fF (NAND2x1, design driver)")
    print(f"load slope at SS, x2       {spare_slope:.2f} ps/fF (NAND2x2, spare)")
    print(f"added delay of reach d     {linear:.3f} d + {quadratic:.5f} d^2 ps")
    print(f"budget                     {BUDGET_PS:.0f} ps")
    print(f"reach D                    {reach:.1f} um (Manhattan, fix point to cluster)")
    width, height = CORE
    best = None
    for rows in range(1, 8):
        half_y = height / rows / 2
        if half_y >= reach:
            continue
        pitch_x = 2 * (reach - half_y)
        columns = math.ceil(width / pitch_x)
        print(f"  {rows} rows across: pitch {width / columns:.2f} x {height / rows:.2f} um, "
              f"{columns} columns, {columns * rows} clusters")
        if best is None or columns * rows < best[0]:
            best = (columns * rows, rows, columns)
    clusters, rows, columns = best
    pitch_x, pitch_y = width / columns, height / rows
    print(f"grid                       {columns} x {rows}, pitch {pitch_x:.2f} x {pitch_y:.2f} um, "
          f"corner distance {pitch_x / 2 + pitch_y / 2:.1f} um")
    print(f"cells at most              {clusters} clusters x {CLUSTER_CELLS} = {clusters * CLUSTER_CELLS}")


if __name__ == "__main__":
    main()
