#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan_chains.py : chain lengths of both levels against target
# ------------------------------------------------------------------
import argparse
import sys

from scan_chain_report import SLICE_CHAINS, SLICES, TOP_CHAINS, ParseError, read_stitch

PENDING_KEY = "scan_chain_balance"

parser = argparse.ArgumentParser(description="Lengths of the 104 chains within a share of the longest.")
parser.add_argument("--top-stitch", required=True)
parser.add_argument("--slice-stitch", required=True)
parser.add_argument("--limit-pct", type=float, default=5.0)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# Every slice shares the slice's own chains.
try:
    top, _, _ = read_stitch(args.top_stitch, TOP_CHAINS)
    part, _, _ = read_stitch(args.slice_stitch, SLICE_CHAINS)
except (OSError, ParseError) as error:
    sys.exit(f"check_scan_chains: FAIL: {error}")
lengths = [length for length, _ in top.values()] + SLICES * [length for length, _ in part.values()]
longest = max(lengths)
shortest = min(lengths)
if longest <= 0:
    sys.exit("check_scan_chains: FAIL: no chain holds a flop")
spread = 100.0 * (longest - shortest) / longest

pending = set()
try:
    with open(args.pending) as stream:
        pending = {line.split()[0] for line in stream if line.strip()}
except FileNotFoundError:
    pass

print(f"top {len(top)} chains of {min(l for l, _ in top.values())} to {max(l for l, _ in top.values())} flops")
print(f"slice {len(part)} chains of {min(l for l, _ in part.values())} to {max(l for l, _ in part.values())} flops, "
      f"{SLICES} slices")
described = (f"{len(lengths)} chains of {shortest} to {longest} flops, "
             f"spread {spread:.1f}% of the longest (limit {args.limit_pct:.1f}%)")
met = spread <= args.limit_pct
if met and PENDING_KEY in pending:
    print(f"scan chains: {described}: met, but {PENDING_KEY} is listed in {args.pending}; remove the row")
    sys.exit(1)
elif met:
    print(f"scan chains: {described}: pass")
elif PENDING_KEY in pending:
    print(f"scan chains: {described}: listed miss ({PENDING_KEY})")
else:
    print(f"scan chains: {described}: FAIL, not listed")
    sys.exit(1)
