# ------------------------------------------------------------------
# check_routed.py : routed slack and router violations
# ------------------------------------------------------------------
"""Judges a routed level from the route stage's summary.

Setup and hold slack must be at least 0 ps and the router's check must
leave no violation. A miss passes only while signoff/pending lists its
key, and a listed item that is met fails, so that the row is removed.
"""
import argparse
import sys

CHECKS = [
    # figure, pending key suffix, pass test, description
    ("setup_wns_ps", "routed_setup", lambda value: value >= 0.0, "setup WNS {:.1f} ps"),
    ("hold_wns_ps", "routed_hold", lambda value: value >= 0.0, "hold WNS {:.1f} ps"),
    ("router_violations", "router_violations", lambda value: value == 0, "{:.0f} router violations"),
    ("extracted", "router_violations", lambda value: value == 1, "extraction {:.0f} (1: extracted)"),
]

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("summary")
parser.add_argument("--level", required=True)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

figures = {}
try:
    with open(args.summary) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{args.summary}: unreadable line: {line.strip()}")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f"{args.summary}: not a number: {line.strip()}")
except FileNotFoundError:
    sys.exit(f"{args.summary}: missing")

pending = set()
try:
    with open(args.pending) as stream:
        pending = {line.split()[0] for line in stream if line.strip()}
except FileNotFoundError:
    pass

# A key is met when every figure under it passes.
results = {}
for figure, suffix, passes, text in CHECKS:
    if figure not in figures:
        sys.exit(f"{args.summary}: no {figure}")
    key = f"{args.level}_{suffix}"
    value = figures[figure]
    results.setdefault(key, []).append((passes(value), text.format(value)))

failed = False
for key, items in results.items():
    described = ", ".join(text for _, text in items)
    met = all(ok for ok, _ in items)
    if met and key in pending:
        print(f"{args.level}: {described}: met, but {key} is listed in {args.pending}; remove the row")
        failed = True
    elif met:
        print(f"{args.level}: {described}: pass")
    elif key in pending:
        print(f"{args.level}: {described}: listed miss ({key})")
    else:
        print(f"{args.level}: {described}: FAIL, not listed")
        failed = True

sys.exit(1 if failed else 0)
