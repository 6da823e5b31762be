#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def pin_sections(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"not run: cannot read {path}: {error.strerror}")
    pins = {}
    name = None
    body = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if name is None:
            match = re.match(r"PIN\s+(\S+)$", text)
            if match:
                name = match.group(1)
                body = []
            continue
        if text == f"END {name}":
            if name in pins:
                fail(f"parse {path}:{number}: pin {name} appears twice")
            pins[name] = body
            name = None
            continue
        if re.match(r"PIN\s", text):
            fail(f"parse {path}:{number}: pin {text.split()[1]} opens inside pin {name}")
        body.append(" ".join(text.split()))
    if name is not None:
        fail(f"parse {path}: pin {name} has no END")
    if not pins:
        fail(f"parse {path}: no PIN section")
    return pins


def as_text(pins):
    out = []
    for name in sorted(pins):
        out.append(f"PIN {name}")
        out.extend(f"  {line}" for line in pins[name])
    return out


def read_reference(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"not run: cannot read {path}: {error.strerror}")
    pins = {}
    name = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("PIN "):
            name = line[4:]
            pins[name] = []
        elif line.startswith("  ") and name is not None:
            pins[name].append(line[2:])
        else:
            fail(f"parse {path}:{number}: unexpected line '{line}'")
    if not pins:
        fail(f"parse {path}: no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--reference", help="pin text written earlier by this script")
    arguments = parser.parse_args()
    pins = pin_sections(arguments.lef)
    if arguments.reference is None:
        print("\n".join(as_text(pins)))
        return
    reference = read_reference(arguments.reference)
    problems = []
    for name in sorted(set(reference) - set(pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference)):
        problems.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(reference)):
        if pins[name] != reference[name]:
            changed = [line for line in pins[name] if line not in reference[name]]
            problems.append(f"pin {name} differs: {'; '.join(changed[:2]) or 'lines removed'}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL pins: {len(problems)} of {len(reference)} differ from {arguments.reference}")
        sys.exit(1)
    print(f"PASS pins: {len(pins)} pin sections of {arguments.lef} equal {arguments.reference}")


main()
