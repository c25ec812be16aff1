#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_figures.py : before-and-after figures of two or more layout runs
# ------------------------------------------------------------------
"""Print one reStructuredText table per level that sets the figures of
layout runs side by side, each read from the run's build folder:

  outline, utilization at each stage   reports/<stage>.summary, final.def
  cell area                            reports/route.summary
  cell count, hold buffers             final.def (physical-only cells out)
  global route overflow, wirelength    logs/route.log (the router's
                                       congestion table and totals)
  wirelength, power, margins, IR       signoff/<level>/report.json

Usage: run_figures.py NAME=BUILD [NAME=BUILD ...]

Every figure must be found: a missing file, section or line stops the
script with an error, never a blank cell.
"""

import json
import re
import sys

LEVELS = ("idm_slice", "idm_top")
STAGES = ("floorplan", "place", "cts", "route")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    sys.exit(f"run_figures: ERROR: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def summary(path):
    values = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}: unparsed line '{line}'")
        values[fields[0]] = fields[1]
    return values


def need(values, key, where):
    if key not in values:
        fail(f"{where}: no {key}")
    return values[key]


def def_figures(path):
    text = read(path)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not (die and units) or start < 0 or end < 0:
        fail(f"{path}: no die area, units or components")
    scale = int(units.group(1))
    cells = re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)
    logic = [(name, master) for name, master in cells
             if not master.startswith(PHYSICAL)]
    return {
        "die": (int(die.group(1)) / scale, int(die.group(2)) / scale),
        "cells": len(logic),
        "hold": sum(1 for name, _ in logic if name.startswith("hold")),
    }


def route_log(path):
    text = read(path)
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s*\d+ /\s*(\d+)\s*$",
                        text, re.M)
    lengths = re.findall(r"Total wirelength: (\d+) um", text)
    routed = re.findall(r"^Total wire length = (\d+) um", text, re.M)
    if not totals or not lengths or not routed:
        fail(f"{path}: no congestion total, global or detailed wirelength")
    return {"overflow_first": int(totals[0]), "overflow_last": int(totals[-1]),
            "grt_length": int(lengths[0]), "drt_length": int(routed[-1])}


def signoff(path):
    report = json.loads(read(path))
    figures = report.get("figures")
    if not figures:
        fail(f"{path}: no figures")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if match:
            value = re.match(r"([\d.]+) %", item.get("text", ""))
            if not value:
                fail(f"{path}: unparsed drop item '{item.get('text')}'")
            rails[match.group(1)] = float(value.group(1))
    if set(rails) != {"VDD", "VSS"}:
        fail(f"{path}: drop items {sorted(rails)}, not VDD and VSS")
    keys = ("setup_slack_ns", "hold_slack_ns", "power_mw", "wire_length_um",
            "cell_area_um2", "utilisation_pct")
    values = {key: need(figures, key, path) for key in keys}
    values["verdict"] = report.get("verdict")
    values["rails"] = rails
    return values


def level_figures(build, level):
    base = f"{build}/{level}"
    out = {}
    for stage in STAGES:
        where = f"{base}/reports/{stage}.summary"
        out[f"util_{stage}"] = float(need(summary(where), "utilization_pct", where))
    where = f"{base}/reports/route.summary"
    out["cell_area"] = float(need(summary(where), "cell_area", where))
    out.update(def_figures(f"{base}/final.def"))
    out.update(route_log(f"{base}/logs/route.log"))
    out["signoff"] = signoff(f"{build}/signoff/{level}/report.json")
    return out


def rows(figures):
    sign = figures["signoff"]
    width, height = figures["die"]
    return [
        ("outline (um)", f"{width:.3f} x {height:.3f}"),
        ("die area (um2)", f"{width * height:,.0f}"),
        *[(f"utilization, {stage} (%)", f"{figures['util_' + stage]:.2f}")
          for stage in STAGES],
        ("cell area, routed (um2)", f"{figures['cell_area']:,.0f}"),
        ("cells, routed (no physical-only)", f"{figures['cells']:,}"),
        ("hold buffers", f"{figures['hold']:,}"),
        ("global route overflow, first / last", f"{figures['overflow_first']:,} / {figures['overflow_last']:,}"),
        ("wirelength, first global route (um)", f"{figures['grt_length']:,}"),
        ("wirelength, routed (um)", f"{figures['drt_length']:,}"),
        ("sign-off wirelength (um)", f"{sign['wire_length_um']:,.0f}"),
        ("sign-off power (mW)", f"{sign['power_mw']:.1f}"),
        ("sign-off setup / hold (ps)", f"{sign['setup_slack_ns'] * 1000:+.1f} / {sign['hold_slack_ns'] * 1000:+.1f}"),
        ("sign-off drop VDD / VSS (%)", f"{sign['rails']['VDD']:.2f} / {sign['rails']['VSS']:.2f}"),
        ("sign-off verdict", str(sign["verdict"])),
    ]


def table(level, runs):
    columns = [[name for name, _ in rows(runs[0][1])]]
    heads = ["figure"]
    for name, figures in runs:
        heads.append(name)
        columns.append([value for _, value in rows(figures)])
    widths = [max(len(heads[i]), *(len(v) for v in columns[i]))
              for i in range(len(columns))]
    rule = "  ".join("=" * w for w in widths)
    lines = [level, "-" * len(level), "", rule,
             "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    for index in range(len(columns[0])):
        lines.append("  ".join(columns[c][index].ljust(widths[c])
                               for c in range(len(columns))).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main(argv):
    if len(argv) < 2:
        fail("give NAME=BUILD for each run")
    runs = []
    for arg in argv[1:]:
        name, sep, build = arg.partition("=")
        if not sep:
            fail(f"'{arg}' is not NAME=BUILD")
        runs.append((name, build))
    tables = [table(level, [(name, level_figures(build, level))
                            for name, build in runs]) for level in LEVELS]
    print(".. Generated by tools/run_figures.py "
          + " ".join(name for name, _ in runs) + "; do not edit.\n")
    print("\n".join(tables))


if __name__ == "__main__":
    main(sys.argv)
