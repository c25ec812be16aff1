#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_report.py : cell-list compliance and Vt mix of a level
# ------------------------------------------------------------------
import argparse
import gzip
import os
import re
import sys
from collections import Counter

MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x256")
PARTITIONS = {"idm_top": ("idm_slice",)}
SLVT_LIMIT_PERCENT = 28.0
VT_NAMES = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))


class InputError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as handle:
                return handle.read()
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        raise InputError(f"{path}: cannot read: {error}")


def read_approved(path):
    approved = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[1] not in ("R", "L", "SL") or words[2] not in ("logic", "sequential", "physical"):
            raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
        approved[words[0]] = (words[1], words[2])
    if not approved:
        raise InputError(f"{path}: no cell listed")
    return approved


# ------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>(?:\d+)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?|'[01xXzZ])
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{};,.#:=?+\-*/&|^~!<>@])
""", re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "genvar", "defparam"}


def verilog_tokens(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.M)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise InputError(f"{path}:{line}: unparsed text '{text[position:position + 30].strip()}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, line))
    return tokens


def skip_group(path, tokens, index, opening, closing):
    depth = 0
    while index < len(tokens):
        value = tokens[index][1] if tokens[index][0] == "punct" else None
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError(f"{path}: '{opening}' not closed; truncated?")


def parse_verilog(path, text):
    """Modules as {name: [(master, instance, count)]}."""
    tokens = verilog_tokens(path, text)
    modules = {}
    index = 0
    while index < len(tokens):
        kind, value, line = tokens[index]
        if value != "module" or kind != "name":
            raise InputError(f"{path}:{line}: expected 'module', found '{value}'")
        if index + 1 >= len(tokens):
            raise InputError(f"{path}: file ends after 'module'")
        name = tokens[index + 1][1]
        if name in modules:
            raise InputError(f"{path}:{line}: module {name} defined twice")
        index += 2
        while index < len(tokens) and tokens[index][1] != ";":
            index += 1
        index += 1
        instances = []
        while True:
            if index >= len(tokens):
                raise InputError(f"{path}: module {name} has no endmodule; truncated?")
            kind, value, line = tokens[index]
            if kind == "name" and value == "endmodule":
                index += 1
                break
            start = index
            depth = 0
            while index < len(tokens):
                token = tokens[index]
                if token[0] == "punct" and token[1] in "([{":
                    depth += 1
                elif token[0] == "punct" and token[1] in ")]}":
                    depth -= 1
                elif token[0] == "punct" and token[1] == ";" and depth == 0:
                    break
                elif token[0] == "name" and token[1] in ("endmodule", "module") and depth == 0:
                    raise InputError(f"{path}:{token[2]}: statement without ';'")
                index += 1
            if index >= len(tokens):
                raise InputError(f"{path}: module {name} ends inside a statement; truncated?")
            statement = tokens[start:index]
            index += 1
            if not statement:
                continue
            if statement[0][0] == "name" and statement[0][1] in DECLARATIONS:
                continue
            instances.extend(parse_instances(path, statement))
        modules[name] = instances
    return modules


def parse_instances(path, statement):
    kind, master, line = statement[0]
    if kind not in ("name", "escaped"):
        raise InputError(f"{path}:{line}: unparsed statement starting '{master}'")
    position = 1
    if position < len(statement) and statement[position][1] == "#":
        position = skip_group(path, statement, position + 1, "(", ")")
    instances = []
    while True:
        if position >= len(statement) or statement[position][0] not in ("name", "escaped"):
            raise InputError(f"{path}:{line}: unparsed instance of {master}")
        name = statement[position][1]
        position += 1
        width = 1
        if position < len(statement) and statement[position][1] == "[":
            end = skip_group(path, statement, position, "[", "]")
            bounds = [token[1] for token in statement[position + 1:end - 1]]
            if len(bounds) != 3 or bounds[1] != ":" or not all(value.isdigit() for value in bounds[::2]):
                raise InputError(f"{path}:{line}: unparsed instance range of {master}")
            width = abs(int(bounds[0]) - int(bounds[2])) + 1
            position = end
        if position >= len(statement) or statement[position][1] != "(":
            raise InputError(f"{path}:{line}: unparsed instance of {master}")
        position = skip_group(path, statement, position, "(", ")")
        instances.append((master, name, width))
        if position == len(statement):
            return instances
        if statement[position][1] != ",":
            raise InputError(f"{path}:{line}: unparsed text after an instance of {master}")
        position += 1


def verilog_leaves(path, modules, top, leaves_by_name):
    """Leaf masters of the level, and leaf instances by unit."""
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    totals = {}

    def expand(name, trail):
        if name in trail:
            raise InputError(f"{path}: module {name} instantiates itself")
        if name in totals:
            return totals[name]
        result = Counter()
        for master, _, count in modules[name]:
            if master in modules and master not in leaves_by_name:
                for leaf, leaf_count in expand(master, trail + (name,)).items():
                    result[leaf] += leaf_count * count
            else:
                result[master] += count
        totals[name] = result
        return result

    leaves = expand(top, ())
    units = Counter()
    for master, name, count in modules[top]:
        if master in modules and master not in leaves_by_name:
            units[name] += sum(expand(master, (top,)).values()) * count
        elif master in leaves_by_name and unit_of(name) == "(level logic)":
            units[name] += count
        else:
            units[unit_of(name)] += count
    return leaves, units


def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)
    return parts[0] if len(parts) > 1 else "(level logic)"


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def def_leaves(path, text):
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if found is None:
        raise InputError(f"{path}: no COMPONENTS section")
    declared = int(found.group(1))
    leaves = Counter()
    units = Counter()
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component '{statement.strip()[:60]}'")
        leaves[words[2]] += 1
        units[unit_of(words[1])] += 1
    if sum(leaves.values()) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} but holds {sum(leaves.values())}")
    return leaves, units


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cell-list compliance and Vt mix of one level.")
    parser.add_argument("design", help="Verilog netlist or DEF (.gz allowed)")
    parser.add_argument("--level", required=True, help="level name, also the top module")
    parser.add_argument("--approved", required=True, help="approved_cells.txt")
    parser.add_argument("--units", action="store_true", help="add instance counts by unit")
    parser.add_argument("--out", help="report file (also printed)")
    parser.add_argument("--checkpoint", action="store_true",
                        help="an intermediate layout: the SLVT share is reported, not judged")
    args = parser.parse_args()

    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    approved = read_approved(args.approved)
    allowed = set(MACROS) | set(PARTITIONS.get(args.level, ()))
    text = read_text(args.design)
    is_def = args.design.endswith((".def", ".def.gz"))
    if is_def:
        leaves, units = def_leaves(args.design, text)
        source = "DEF"
    else:
        modules = parse_verilog(args.design, text)
        leaves, units = verilog_leaves(args.design, modules, args.level, allowed)
        source = "Verilog netlist"
    if not leaves:
        raise InputError(f"{args.design}: level {args.level} holds no instance")

    off_list = Counter({master: count for master, count in leaves.items()
                        if master not in approved and master not in allowed})
    by_vt = {kind: Counter() for kind in ("logic", "sequential", "physical")}
    others = Counter()
    for master, count in leaves.items():
        if master in approved:
            vt, kind = approved[master]
            by_vt[kind][vt] += count
        elif master in allowed:
            others[master] += count
    counted = {vt: by_vt["logic"][vt] + by_vt["sequential"][vt] for vt, _ in VT_NAMES}
    total = sum(counted.values())
    slvt_share = 100.0 * counted["SL"] / total if total else 0.0

    failures = []
    if off_list:
        failures.append(f"{sum(off_list.values())} off-list instances")
    if total == 0:
        failures.append("no standard cell to count")
    # A placement is a step on the way: its Vt mix is reported, and the cap
    # is judged on the netlists and the routed database.
    if slvt_share > SLVT_LIMIT_PERCENT and not args.checkpoint:
        failures.append(f"SLVT share {slvt_share:.1f}% over {SLVT_LIMIT_PERCENT:.0f}%")

    title = f"Cell list and Vt mix: {args.level}"
    lines = [title, "=" * len(title), "",
             f"Design: {args.design} ({source}), top {args.level}.",
             f"Approved list: {args.approved} ({len(approved)} cells).", ""]

    lines += ["1 List compliance", "-----------------", ""]
    lines.append(f"Off-list instances: {sum(off_list.values())} (must be 0).")
    if off_list:
        width = max(len(master) for master in off_list)
        lines += ["", "The off-list masters follow.", "",
                  f"{'=' * width}  =========", f"{'master':<{width}}  instances", f"{'=' * width}  ========="]
        lines += [f"{master:<{width}}  {count:>9}" for master, count in sorted(off_list.items())]
        lines.append(f"{'=' * width}  =========")
    lines.append("")

    lines += ["2 Vt mix", "--------", ""]
    lines.append("The share counts standard cells with a timing model (logic and sequential). "
                 "Physical-only cells (taps, fillers, decaps), macros and partitions are not counted in it.")
    lines += ["", "The instances by threshold flavour follow.", "",
              "=====  ==========  ==========  ========  ========  =============",
              "Vt     logic       sequential  counted   share     physical-only",
              "=====  ==========  ==========  ========  ========  ============="]
    for vt, label in VT_NAMES:
        share = 100.0 * counted[vt] / total if total else 0.0
        lines.append(f"{label:<5}  {by_vt['logic'][vt]:>10}  {by_vt['sequential'][vt]:>10}  {counted[vt]:>8}  "
                     f"{share:>7.1f}%  {by_vt['physical'][vt]:>13}")
    lines.append(f"{'total':<5}  {sum(by_vt['logic'].values()):>10}  {sum(by_vt['sequential'].values()):>10}  "
                 f"{total:>8}  {100.0 if total else 0.0:>7.1f}%  {sum(by_vt['physical'].values()):>13}")
    lines += ["=====  ==========  ==========  ========  ========  =============", "",
              f"SLVT share: {slvt_share:.1f}% of counted instances (limit {SLVT_LIMIT_PERCENT:.0f}%).", ""]
    sequential = Counter()
    for master, count in leaves.items():
        if approved.get(master, ("", ""))[1] == "sequential":
            sequential[re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)?", master).group(1) or "other"] += count
    flops = sequential["DFF"] + sequential["SDF"] + sequential["ASYNC"]
    latches = sequential["DHL"] + sequential["DLL"]
    lines += [f"Sequential cells: {flops} flip-flops, {latches} latches, {sequential['ICG']} clock gates.", ""]

    lines += ["3 Macros and partitions", "-----------------------", ""]
    if others:
        lines += [f"- {master}: {count}" for master, count in sorted(others.items())]
    else:
        lines.append("None.")
    lines.append("")

    if args.units:
        width = max(12, max(len(unit) for unit in units))
        lines += ["4 Instances by unit", "-------------------", "",
                  "Every instance of the level is counted, macros and physical-only cells included, "
                  "by the first part of its hierarchical name.", "",
                  f"{'=' * width}  =========", f"{'unit':<{width}}  instances", f"{'=' * width}  ========="]
        lines += [f"{unit:<{width}}  {count:>9}" for unit, count in sorted(units.items())]
        lines += [f"{'total':<{width}}  {sum(units.values()):>9}", f"{'=' * width}  =========", ""]

    lines.append("Result: " + ("PASS" if not failures else "FAIL (" + ", ".join(failures) + ")"))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"cell_report: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
