#!/usr/bin/env python3
# ------------------------------------------------------------------
# signoff_summary.py : one line per sign-off step and result
# ------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path


@dataclass
class Rule:
    title: str
    # (pattern, least count): lines that a passing log must hold
    needs: list = field(default_factory=list)
    # the sign-off command's own verdict, quoted as it stands
    verdict: bool = False


LISTED = re.compile(r"listed miss \((\S+)\)|listed in signoff/pending as (\S+)")
TROUBLE = re.compile(r"FAIL|MISS|failed|missing|ERROR|Error|error:|refused|No rule to make target|\*\*\*")
MISSING_TARGET = re.compile(r"No rule to make target '([^']+)'")
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$", re.M)

RULES = {
    "layout": Rule("layout of both levels to GDS", [(r"^layout: every file written$", 1)]),
    "signoff-idm_slice": Rule("sign-off run, idm_slice", verdict=True),
    "signoff-idm_top": Rule("sign-off run, idm_top", verdict=True),
    "check-bump-sources": Rule("bump feed points against the routed top",
                               [(r"^check-bump-sources: signoff/idm_top\.bumps\.toml matches \S+$", 1)]),
    "gatesim-scan": Rule("scan shift through every chain", [(r"^gatesim scan: PASS$", 1)]),
    "gatesim-reset": Rule("four-state reset simulation", [(r"^gatesim reset: PASS$", 1)]),
    "check-flat-timing": Rule("flat timing", [(r"^flat_timing\.rpt: \d+ sections, all limits met$", 1)]),
    "check-boundary-clock": Rule("boundary clock", [(r"^boundary_clock\.rpt: \d+ sections, all limits met$", 1)]),
    "check-ir-shift": Rule("static IR drop in shift", [(r"^ir_shift\.rpt: \d+ sections, all limits met$", 1)]),
    "check-crosstalk": Rule("crosstalk", [(r"^crosstalk\S*: \d+ sections, all limits met$", 1)]),
    "check-floorplan": Rule("floorplan targets", [(r"^check_floorplan idm_slice: passed$", 1),
                                                  (r"^check_floorplan idm_top: passed$", 1)]),
    "check-scan-chains": Rule("scan chain lengths", [(r"^scan chains: .*: (pass|listed miss \(\S+\))$", 1)]),
    "check-routed": Rule("routed slack and router markers", [(r"^idm_slice: .*: (pass|listed miss \(\S+\))$", 3),
                                                             (r"^idm_top: .*: (pass|listed miss \(\S+\))$", 3)]),
    "cell-reports": Rule("cell list and Vt mix", [(r"^Result: PASS$", 8)]),
    "equiv": Rule("equivalence to the RTL", [(r"^idm_slice equivalence: exit 0, equivalent\b", 1),
                                             (r"^idm_top equivalence: exit 0, equivalent\b", 1)]),
    "check-model": Rule("reference model self-test", [(r"^BENCH PASS: \d+ checks$", 1)]),
}


def pending_keys(path):
    try:
        with open(path) as stream:
            return {line.split()[0] for line in stream if line.strip()}
    except FileNotFoundError:
        return set()


def trouble(text, count=2):
    found = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if TROUBLE.search(line) and line not in found:
            found.append(line)
        if len(found) == count:
            break
    if not found:
        tail = [line.strip() for line in text.splitlines() if line.strip()]
        found = tail[-1:] or ["empty log"]
    return "; ".join(line[:160] for line in found)


def judge(name, steps, pending):
    """Result, reason and seconds of one step."""
    rule = RULES.get(name)
    log = steps / f"{name}.log"
    status_file = steps / f"{name}.status"
    if not status_file.exists() or not log.exists():
        return "NOT RUN", f"no exit status or no log in {steps}", None
    words = status_file.read_text().split()
    if len(words) != 2 or not all(word.lstrip("-").isdigit() for word in words):
        return "FAIL", f"unreadable exit status in {status_file}", None
    status, seconds = int(words[0]), int(words[1])
    text = log.read_text(errors="replace")
    missing = MISSING_TARGET.search(text)
    if missing and status != 0:
        return "NOT RUN", f"missing: no target {missing.group(1)}", seconds
    if rule is None:
        return "FAIL", "no rule to read this step's log", seconds

    if rule.verdict:
        verdicts = VERDICT.findall(text)
        lines = VERDICT.finditer(text)
        quoted = [match.group(0).strip() for match in lines]
        if not quoted:
            return "FAIL", f"exit {status}, no SIGNOFF verdict line in the log: {trouble(text)}", seconds
        line = quoted[-1]
        if verdicts[-1] == "PASS" and status == 0:
            return "PASS", line, seconds
        if verdicts[-1] == "OPEN" and status == 0:
            return "PENDING", line, seconds
        return "FAIL", f"{line} (exit {status})", seconds

    if status != 0:
        return "FAIL", f"exit {status}: {trouble(text)}", seconds
    for pattern, least in rule.needs:
        count = len(re.findall(pattern, text, re.M))
        if count < least:
            return "FAIL", f"log unparsed: {count} of {least} lines matching '{pattern}'", seconds
    listed = sorted({group for match in LISTED.finditer(text) for group in match.groups() if group})
    if listed:
        unknown = [key for key in listed if key not in pending]
        if unknown:
            return "FAIL", f"listed as pending but not in signoff/pending: {', '.join(unknown)}", seconds
        return "PENDING", f"listed in signoff/pending: {', '.join(listed)}", seconds
    return "PASS", "", seconds


def main():
    parser = argparse.ArgumentParser(description="Summary of a make signoff run.")
    parser.add_argument("steps", nargs="+", help="step names, in the order they ran")
    parser.add_argument("--dir", required=True, help="folder of NAME.status and NAME.log")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    steps = Path(args.dir)
    pending = pending_keys(args.pending)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
        commit += " with local changes" if dirty else ""
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"

    results = [(name,) + judge(name, steps, pending) for name in args.steps]
    width = max(len(name) for name in args.steps)
    lines = [f"make signoff, commit {commit}, step logs in {steps}", ""]
    lines.append(f"{'step':<{width}}  {'result':<8}  {'time':>7}  detail")
    for name, result, reason, seconds in results:
        shown = f"{seconds} s" if seconds is not None else "-"
        title = RULES[name].title if name in RULES else name
        detail = f"{title}: {reason}" if reason else title
        lines.append(f"{name:<{width}}  {result:<8}  {shown:>7}  {detail}")

    # Misses that signoff/pending lists leave the run OPEN, as the
    # sign-off command words it; any other result but PASS fails it.
    failed = [f"{name} {result}" for name, result, _, _ in results if result not in ("PASS", "PENDING")]
    pending = [name for name, result, _, _ in results if result == "PENDING"]
    passed = len(results) - len(failed) - len(pending)
    lines.append("")
    if failed:
        lines.append(f"make signoff: FAIL, {len(failed)} of {len(results)} results neither PASS nor PENDING"
                     f" ({', '.join(failed)})" + (f", {len(pending)} PENDING ({', '.join(pending)})" if pending else ""))
    elif pending:
        lines.append(f"make signoff: OPEN, {passed} of {len(results)} results PASS, {len(pending)} PENDING"
                     f" as signoff/pending lists ({', '.join(pending)})")
    else:
        lines.append(f"make signoff: PASS, {len(results)} of {len(results)} results PASS")
    report = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
