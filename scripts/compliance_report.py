#!/usr/bin/env python3
# ------------------------------------------------------------------
# compliance_report.py : Vt mix and cell-list page of a level
# ------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

from cell_report import (MACROS, PARTITIONS, SLVT_LIMIT_PERCENT, VT_NAMES, InputError, def_leaves,
                         parse_verilog, read_approved, read_text, verilog_leaves)

LEF_SIZE = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", re.M | re.S)


def read_areas(paths):
    areas = {}
    for path in paths:
        for name, body in LEF_SIZE.findall(read_text(path)):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size is None:
                raise InputError(f"{path}: macro {name} has no SIZE")
            areas[name] = float(size.group(1)) * float(size.group(2))
    if not areas:
        raise InputError(f"no macro sizes in {', '.join(paths)}")
    return areas


def table(intro, heads, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(heads) - 1)
    widths = [max(len(str(value)) for value in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [intro, "", rule, "  ".join(f"{head:{align}{width}}" for head, align, width in zip(heads, aligns, widths)),
            rule]
    text += ["  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip()
             for row in rows]
    return text + [rule, ""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Vt mix and cell-list page of one level, in reStructuredText.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--database", required=True, help="routed DEF")
    parser.add_argument("--approved", required=True, help="approved_cells.txt")
    parser.add_argument("--removed", required=True, help="removed_cells.txt")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the masters")
    parser.add_argument("--run", required=True, help="run name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    approved = read_approved(args.approved)
    removed = Counter(" ".join(line.split()[1:]) for line in read_text(args.removed).splitlines()
                      if line.strip() and not line.startswith("#"))
    areas = read_areas(args.lef)
    allowed = set(MACROS) | set(PARTITIONS.get(args.level, ()))

    netlist_leaves, _ = verilog_leaves(args.netlist, parse_verilog(args.netlist, read_text(args.netlist)),
                                       args.level, allowed)
    database_leaves, _ = def_leaves(args.database, read_text(args.database))
    if not database_leaves or not netlist_leaves:
        raise InputError(f"{args.level}: no instance in the netlist or the database")
    missing = sorted(master for master in database_leaves if master not in areas)
    if missing:
        raise InputError(f"no LEF size for {', '.join(missing[:5])}")

    # Counted cells: logic and sequential cells of the routed database
    counted = {vt: [0, 0.0] for vt, _ in VT_NAMES}
    physical = Counter()
    others = Counter()
    for master, count in database_leaves.items():
        if master in approved and approved[master][1] != "physical":
            counted[approved[master][0]][0] += count
            counted[approved[master][0]][1] += count * areas[master]
        elif master in approved:
            physical[master] += count
        elif master in allowed:
            others[master] += count
    instances = sum(count for count, _ in counted.values())
    area = sum(value for _, value in counted.values())
    netlist_counted = sum(count for master, count in netlist_leaves.items()
                          if master in approved and approved[master][1] != "physical")
    slvt_instances = percent(counted["SL"][0], instances)
    slvt_area = percent(counted["SL"][1], area)
    off_netlist = Counter({m: c for m, c in netlist_leaves.items() if m not in approved and m not in allowed})
    off_database = Counter({m: c for m, c in database_leaves.items() if m not in approved and m not in allowed})

    failures = []
    if slvt_instances > SLVT_LIMIT_PERCENT:
        failures.append(f"SLVT share {slvt_instances:.1f}% over {SLVT_LIMIT_PERCENT:.0f}%")
    if off_netlist or off_database:
        failures.append(f"{sum(off_netlist.values())} off-list instances in the netlist, "
                        f"{sum(off_database.values())} in the database")
    if netlist_counted != instances:
        failures.append(f"netlist holds {netlist_counted} counted instances, database {instances}")

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    name = os.path.basename(args.out)
    lines = ["..", "   " + "-" * 66, f"   {name} : cell list and Vt mix, {args.level}", "   " + "-" * 66, ""]
    title = f"Cell list and Vt mix of {args.level}, run {args.run}"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += [f"Generated by scripts/compliance_report.py at commit {commit} from run {args.run}: "
              f"the routed netlist ``{args.netlist}`` and the routed database ``{args.database}``.", ""]

    # Threshold flavours
    lines += heading("1 Threshold flavours", "=")
    lines.append("The Vt mix counts the logic and sequential cells of the routed database, so physical-only "
                 "cells (section 3), macros and partitions are left out. "
                 + ("The slices are counted on their own page. " if args.level in PARTITIONS else "")
                 + f"The netlist holds {netlist_counted:,} such instances and the database {instances:,}.")
    lines.append("")
    rows = []
    for vt, label in VT_NAMES:
        count, vt_area = counted[vt]
        rows.append((f"{label} ({vt})", f"{count:,}", f"{percent(count, instances):.1f}%",
                     f"{vt_area:,.1f}", f"{percent(vt_area, area):.1f}%"))
    rows.append(("total", f"{instances:,}", "100.0%", f"{area:,.1f}", "100.0%"))
    lines += table("The instances and cell area by threshold flavour are given below.",
                   ("Vt", "instances", "share", "area (um2)", "share"), rows)
    verdict = "met" if slvt_instances <= SLVT_LIMIT_PERCENT else "exceeded"
    lines.append(f"SLVT cells are {slvt_instances:.1f}% of the instances and {slvt_area:.1f}% of the area. "
                 f"The specification's cap of {SLVT_LIMIT_PERCENT:.0f}% of the instances is {verdict}.")
    lines.append("")

    # Approved list
    lines += heading("2 Approved list", "=")
    kinds = Counter(kind for _, kind in approved.values())
    lines.append(f"The approved list ``{args.approved}`` holds {len(approved)} cells ({kinds['logic']} logic, "
                 f"{kinds['sequential']} sequential, {kinds['physical']} physical-only). It is derived from the "
                 "installed kit by scripts/cell_list.py, which mk/lib.mk runs. Every cell of the kit's R, L and "
                 "SL libraries is approved, except those removed for the reasons in the table below. The "
                 "restricted Liberty and LEF files hold only approved cells, so synthesis and the router can "
                 "pick no other.")
    lines.append("")
    lines += table("The removed cells are counted by reason.", ("reason", "cells"),
                   [(reason, count) for reason, count in sorted(removed.items())])
    lines.append("The SRAM macros and, at the top, the slice partition stand beside the list.")
    lines.append("")
    lines.append(f"Off-list instances: {sum(off_netlist.values())} in the routed netlist and "
                 f"{sum(off_database.values())} in the routed database.")
    lines.append("")
    if off_netlist or off_database:
        masters = sorted(set(off_netlist) | set(off_database))
        lines += table("The off-list masters follow.", ("master", "netlist", "database"),
                       [(m, off_netlist[m], off_database[m]) for m in masters])

    # Physical-only cells
    lines += heading("3 Physical-only cells", "=")
    if physical:
        rows = [(master, f"{count:,}", f"{count * areas[master]:,.1f}") for master, count in sorted(physical.items())]
        rows.append(("total", f"{sum(physical.values()):,}",
                     f"{sum(count * areas[master] for master, count in physical.items()):,.1f}"))
        lines += table("The taps and fillers kept in the routed database are listed below. The netlist leaves "
                       "them out.", ("master", "instances", "area (um2)"), rows)
    else:
        lines += ["The routed database holds no physical-only cell.", ""]

    # Macros and partitions
    lines += heading("4 Macros and partitions", "=")
    if others:
        lines += table("The blocks placed in the level are given below.", ("master", "instances"),
                       [(master, count) for master, count in sorted(others.items())])
    else:
        lines += ["The level holds no macro or partition.", ""]

    lines += heading("5 Result", "=")
    lines.append("PASS." if not failures else "FAIL: " + "; ".join(failures) + ".")
    lines.append("")

    with open(args.out, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines))
    print(f"compliance {args.level}: {'PASS' if not failures else 'FAIL (' + '; '.join(failures) + ')'}, "
          f"written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"compliance_report: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
