#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chain_report.py : scan shift results against the stitch reports
# ------------------------------------------------------------------
"""Per-chain scan shift results compared with the stitch reports.

Top chain j (j < 8) is chain j of the top's report, and top chain 8+24k+j
is chain j of slice k, which every slice shares.
"""

import argparse
import re
import sys

TOP_CHAINS = 8
SLICE_CHAINS = 24
SLICES = 4
CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS

RESULT_HEAD = re.compile(r"^cycles (\d+) walk (\d+) max_length (\d+) seed (\d+)$")
RESULT_ROW = re.compile(r"^chain (\d+) length (-?\d+) (true|inverting|none) (PASS|FAIL)(?: (.*))?$")
RESULT_TAIL = re.compile(r"^chains (\d+) failed (\d+)$")

STITCH_HEAD = re.compile(r"^chain\s+length\s+clock\s+first\s+last$")
STITCH_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$")
CHANGE_TITLE = re.compile(r"^Clock changes\b.*:$")
CHANGE_HEAD = re.compile(r"^chain\s+from\s+clock\s+to\s+clock$")
CHANGE_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
STITCH_NOTE = "SI takes the previous flop's QN, so the data inverts at every flop."


class ParseError(Exception):
    pass


def read_results(path):
    """Return the run figures and a dict chain -> (length, polarity, verdict, reason)."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines:
        raise ParseError(f"{path}: empty")
    head = RESULT_HEAD.match(lines[0])
    if not head:
        raise ParseError(f"{path}:1: unparsed line: {lines[0]}")
    figures = dict(zip(("cycles", "walk", "max_length", "seed"), map(int, head.groups())))
    rows = {}
    tail = None
    for number, line in enumerate(lines[1:], start=2):
        row = RESULT_ROW.match(line)
        if row:
            chain = int(row.group(1))
            if chain in rows:
                raise ParseError(f"{path}:{number}: chain {chain} listed twice")
            rows[chain] = (int(row.group(2)), row.group(3), row.group(4), row.group(5) or "")
            continue
        end = RESULT_TAIL.match(line)
        if end and tail is None:
            tail = (int(end.group(1)), int(end.group(2)))
            continue
        raise ParseError(f"{path}:{number}: unparsed line: {line}")
    if tail is None:
        raise ParseError(f"{path}: no closing line, the run did not finish")
    if sorted(rows) != list(range(CHAINS)) or tail[0] != CHAINS:
        raise ParseError(f"{path}: {len(rows)} chains listed, {CHAINS} expected")
    failed = sum(1 for row in rows.values() if row[2] == "FAIL")
    if failed != tail[1]:
        raise ParseError(f"{path}: closing line counts {tail[1]} failed chains, rows give {failed}")
    return figures, rows


def read_stitch(path, count):
    """Return dict chain -> (length, clocks), the clock changes and their title."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or not STITCH_HEAD.match(lines[0]):
        raise ParseError(f"{path}:1: no chain table header")
    chains = {}
    changes = []
    titles = []
    state = "rows"
    for number, line in enumerate(lines[1:], start=2):
        if state == "rows":
            row = STITCH_ROW.match(line)
            if row:
                chains[int(row.group(1))] = (int(row.group(2)), row.group(3))
                continue
            if line.strip() == "":
                state = "after"
                continue
        elif state == "after":
            if line.strip() == "":
                continue
            if CHANGE_TITLE.match(line):
                titles.append(line)
                state = "change_head"
                continue
            if line == STITCH_NOTE:
                state = "done"
                continue
        elif state == "change_head":
            if CHANGE_HEAD.match(line):
                state = "changes"
                continue
        elif state == "changes":
            row = CHANGE_ROW.match(line)
            if row:
                changes.append((int(row.group(1)), row.group(2), row.group(3), row.group(4), row.group(5)))
                continue
            if line.strip() == "":
                state = "after"
                continue
        elif state == "done" and line.strip() == "":
            continue
        raise ParseError(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(count)):
        raise ParseError(f"{path}: {len(chains)} chains listed, {count} expected")
    if state != "done":
        raise ParseError(f"{path}: the report ends before its closing note")
    return chains, changes, " ".join(titles)


def place_of(chain):
    """Level, instance and local chain index of a top-level chain."""
    if chain < TOP_CHAINS:
        return "idm_top", "top", chain
    slice_index, local = divmod(chain - TOP_CHAINS, SLICE_CHAINS)
    return "idm_slice", f"u_slice{slice_index}", local


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--result", required=True, help="per-chain results of the testbench")
    parser.add_argument("--top-stitch", required=True, help="stitch report of idm_top")
    parser.add_argument("--slice-stitch", required=True, help="stitch report of idm_slice")
    parser.add_argument("--require-stitch", type=int, choices=(0, 1), default=0)
    parser.add_argument("--netlists", nargs="*", default=[], help="netlists, for the report header")
    parser.add_argument("--out", required=True, help="text report to write")
    args = parser.parse_args()

    problems = []
    try:
        figures, rows = read_results(args.result)
    except (OSError, ParseError) as error:
        print(f"scan report: {error}", file=sys.stderr)
        return 1

    stitch = {}
    notes = []
    for level, path, count in (("idm_top", args.top_stitch, TOP_CHAINS),
                               ("idm_slice", args.slice_stitch, SLICE_CHAINS)):
        try:
            stitch[level] = read_stitch(path, count)
        except FileNotFoundError:
            if args.require_stitch:
                problems.append(f"stitch report {path} missing")
            notes.append(f"No stitch report of {level} ({path}): its lengths were not compared.")
        except (OSError, ParseError) as error:
            problems.append(str(error))

    lines = []
    lines.append("Scan shift on the gate-level top, mode shift, clk and pclk at 100 MHz in phase")
    for netlist in args.netlists:
        lines.append(f"netlist      {netlist}")
    lines.append(f"cycles       {figures['cycles']} (walking {figures['walk']}, random {figures['cycles'] - figures['walk']})")
    lines.append(f"max length   {figures['max_length']}")
    lines.append(f"seed         {figures['seed']}")
    lines.append("")
    lines.append(f"{'chain':<6} {'instance':<9} {'local':<6} {'length':>6} {'stitch':>6} {'clocks':<14} {'output':<10} result")

    failed = 0
    for chain in range(CHAINS):
        level, instance, local = place_of(chain)
        length, polarity, verdict, reason = rows[chain]
        expected = "-"
        clocks = "-"
        if level in stitch:
            expected_length, clocks = stitch[level][0][local]
            expected = str(expected_length)
            if verdict == "PASS" and length != expected_length:
                verdict = "FAIL"
                reason = f"stitch report gives {expected_length}"
        if verdict == "FAIL":
            failed += 1
        shown = str(length) if length > 0 else "-"
        if polarity == "none":
            polarity = "-"
        text = f"{chain:<6} {instance:<9} {local:<6} {shown:>6} {expected:>6} {clocks:<14} {polarity:<10} {verdict}"
        lines.append(f"{text} {reason}".rstrip())

    for level in ("idm_top", "idm_slice"):
        if level in stitch and stitch[level][1]:
            lines.append("")
            lines.append(f"{level} stitch report: {stitch[level][2]}")
            for local, source, source_clock, target, target_clock in stitch[level][1]:
                shift = ""
                if level == "idm_top":
                    shift = f", shift {rows[local][2]}"
                lines.append(f"  chain {local}: {source} ({source_clock}) to {target} ({target_clock}){shift}")

    lines.append("")
    lines.extend(notes)
    lines.extend(problems)
    passed = failed == 0 and not problems
    lines.append(f"chains {CHAINS} failed {failed}: {'PASS' if passed else 'FAIL'}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for note in notes + problems:
        print(note)
    print(f"scan shift: {CHAINS - failed} of {CHAINS} chains pass, report in {args.out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
