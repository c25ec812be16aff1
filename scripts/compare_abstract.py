#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_abstract.py : size and pins of two LEF abstracts
# ------------------------------------------------------------------
"""Fails unless two abstracts of a macro have the same class, size,
site and symmetry, and the same pins with the same direction, use and
shapes. Obstructions may differ, and are counted."""

import argparse
import re
import sys


def read_macro(path, name):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"compare_abstract: {path}: {error}")
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"compare_abstract: {path}: no macro {name}")
    body = match.group(1)
    header = []
    pins = {}
    obstructions = 0
    position = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        header.append(body[position:pin.start()])
        position = pin.end()
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    rest = body[position:]
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", rest, re.M | re.S)
    if obs:
        obstructions = len(re.findall(r"^\s*(RECT|POLYGON)\b", obs.group(1), re.M))
        rest = rest[:obs.start()] + rest[obs.end():]
    header.append(rest)
    keys = [" ".join(line.split()) for line in "".join(header).splitlines()
            if re.match(r"\s*(CLASS|SIZE|SITE|SYMMETRY|ORIGIN|FOREIGN)\b", line)]
    return keys, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    ref_keys, ref_pins, ref_obs = read_macro(args.reference, args.macro)
    new_keys, new_pins, new_obs = read_macro(args.candidate, args.macro)
    if not ref_pins:
        sys.exit(f"compare_abstract: {args.reference}: {args.macro} has no pin")
    faults = []
    if ref_keys != new_keys:
        faults.append(f"header differs: {ref_keys} against {new_keys}")
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} is missing")
        elif name not in ref_pins:
            faults.append(f"pin {name} is new")
        elif ref_pins[name] != new_pins[name]:
            faults.append(f"pin {name} differs")
    print(f"{args.macro}: {len(ref_pins)} pins compared, obstruction shapes {ref_obs} and {new_obs}")
    for fault in faults[:20]:
        print(f"{args.macro}: {fault}")
    if faults:
        print(f"compare_abstract: FAIL, {len(faults)} differences in size or pins")
        sys.exit(1)
    print("compare_abstract: PASS, size and pins equal")


if __name__ == "__main__":
    main()
