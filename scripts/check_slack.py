# ------------------------------------------------------------------
# check_slack.py : placed setup slack against its limit
# ------------------------------------------------------------------
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("summary")
parser.add_argument("--level", required=True)
parser.add_argument("--limit-ps", type=float, required=True)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

figures = {}
with open(args.summary) as stream:
    for line in stream:
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{args.summary}: unreadable line: {line.strip()}")
        figures[words[0]] = float(words[1])
if "setup_wns_ps" not in figures:
    sys.exit(f"{args.summary}: no setup_wns_ps")

# a miss may land only while signoff/pending lists it
key = f"{args.level}_placed_wns"
listed = False
try:
    with open(args.pending) as stream:
        listed = any(line.split()[:1] == [key] for line in stream if line.strip())
except FileNotFoundError:
    pass

wns = figures["setup_wns_ps"]
if wns >= args.limit_ps:
    print(f"{args.level}: placed WNS {wns:.1f} ps, limit {args.limit_ps:.1f} ps: pass")
    if listed:
        sys.exit(f"{args.level}: {key} is listed in {args.pending} but met; remove the row")
elif listed:
    print(f"{args.level}: placed WNS {wns:.1f} ps, limit {args.limit_ps:.1f} ps: listed miss ({key})")
else:
    sys.exit(f"{args.level}: placed WNS {wns:.1f} ps below {args.limit_ps:.1f} ps and not listed")
