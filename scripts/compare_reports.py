#!/usr/bin/env python3
# Before-and-after table of two sign-off runs, from their report.json files.
import json
import re
import sys

MODES = ("func", "mbist", "scan_shift", "scan_capture")
CORNERS = ("SS", "TT", "FF")


def figures(path):
    with open(path) as handle:
        return json.load(handle)["figures"]


def need(report, key, name):
    if key not in report:
        sys.exit(f"FAIL {name}: no figure {key} in its report")
    return report[key]


def worst(report, kind, mode, name):
    values = [(need(report, f"{kind}_slack_{mode}_{corner}_ns", name), corner) for corner in CORNERS]
    value, corner = min(values)
    return f"{value * 1000:+.1f} ps ({corner})"


def rails(report, name):
    """IR drop per rail, from the ir check's items."""
    with open(report["_path"]) as handle:
        checks = json.load(handle)["checks"]
    if "ir" not in checks:
        sys.exit(f"FAIL {name}: no ir check in its report")
    found = []
    for item in checks["ir"].get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        drop = re.match(r"([\d.]+) %.*?([\d.]+) mV", item.get("text", ""))
        if match and drop:
            found.append(f"{match.group(1)} {float(drop.group(1)):.2f}% ({drop.group(2)} mV)")
    if len(found) < 2:
        sys.exit(f"FAIL {name}: ir check items give no drop for both rails")
    return ", ".join(sorted(found))


def chain_lengths(path):
    lengths = [int(value) for value in re.findall(r"length (\d+)", open(path).read())]
    if len(lengths) != 16:
        sys.exit(f"FAIL {path}: {len(lengths)} chains, expected 16")
    return f"{min(lengths):,} to {max(lengths):,} flops"


def main(argv):
    chains = None
    if "--chains" in argv:
        at = argv.index("--chains")
        chains = argv[at + 1:at + 3]
        argv = argv[:at]
    if len(argv) != 4:
        sys.exit("usage: compare_reports.py NAME REPORT NAME REPORT [--chains VIEW VIEW]")
    names = argv[0::2]
    reports = []
    for name, path in zip(names, argv[1::2]):
        report = figures(path)
        report["_path"] = path
        reports.append(report)
    rows = [
        ("placed cells (sign-off's count)",
         lambda r, n: f"{int(need(r, 'placed_cells', n)):,}"),
        ("cell area", lambda r, n: f"{need(r, 'cell_area_um2', n):,.1f} um2"),
        ("utilization", lambda r, n: f"{need(r, 'utilisation_pct', n):.2f}%"),
        ("power at TT on the workload", lambda r, n: f"{need(r, 'power_mw', n):.2f} mW"),
    ]
    for mode in MODES:
        rows.append((f"worst setup, {mode}", lambda r, n, m=mode: worst(r, "setup", m, n)))
        rows.append((f"worst hold, {mode}", lambda r, n, m=mode: worst(r, "hold", m, n)))
    rows += [
        ("clock-pin slew at TT", lambda r, n: f"{need(r, 'clock_slew_ps', n):.2f} ps"),
        ("DRC violations (stock markers)",
         lambda r, n: f"{int(need(r, 'drc_violations', n))} ({int(need(r, 'drc_stock_markers', n)):,})"),
        ("IR drop per rail", lambda r, n: rails(r, n)),
        ("wire length", lambda r, n: f"{need(r, 'wire_length_um', n):,.0f} um"),
    ]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for name in names:
        print(f"     - ``{name}``")
    for label, get in rows:
        print(f"   * - {label}")
        for name, report in zip(names, reports):
            print(f"     - {get(report, name)}")
    if chains:
        print("   * - scan chain lengths")
        for path in chains:
            print(f"     - {chain_lengths(path)}")


if __name__ == "__main__":
    main(sys.argv[1:])
