#!/usr/bin/env python3
# ------------------------------------------------------------------
# model_compare.py : timing model of a level against its layout
# ------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

KINDS = (("input_setup", "input setup"), ("input_hold", "input hold"),
         ("output_max", "clock to output, late"), ("output_min", "clock to output, early"))
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+)\s*;")


class CompareError(Exception):
    pass


def write_wrapper(netlist, level, path):
    """A module with the level's ports around one instance of its model."""
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(level)}\b", line) is not None
                continue
            found = DECLARATION.match(line)
            if found:
                ports.append(found.groups())
            elif re.match(r"^\s*(wire|endmodule)\b|^\s*\w+\s+\S+\s*\(", line) and ports:
                break
    if not ports:
        raise CompareError(f"{netlist}: no port of module {level}")
    lines = [f"module {level}_wrapper ({', '.join(name for *_, name in ports)});"]
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for *_, name in ports)
    lines += [f"  {level} u_model (\n    {connections});", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return len(ports)


def run_side(args, side, wrapper, figures_file, log_file):
    env = dict(os.environ, COMPARE_SIDE=side, COMPARE_LEVEL=args.level, COMPARE_CORNER=args.corner,
               COMPARE_LIBS=" ".join(args.libs), COMPARE_NETLIST=args.netlist, COMPARE_SPEF=args.spef,
               COMPARE_MODEL=args.model, COMPARE_WRAPPER=wrapper, COMPARE_SDC=args.sdc,
               COMPARE_OUT=figures_file)
    if os.path.exists(figures_file):
        os.remove(figures_file)
    command = [args.sta, "-no_splash", "-exit", "-threads", str(args.threads), args.script]
    with open(log_file, "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log_file) as log:
            errors = [line.strip() for line in log if "Error" in line or "error" in line]
        raise CompareError(f"{side} session exit {status}: {'; '.join(errors[:2]) or 'see ' + log_file}")
    return read_figures(figures_file)


def read_figures(path):
    figures = {}
    closed = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                closed = closed or words[1:2] == ["figures"]
                continue
            if len(words) != 4 or words[0] not in dict(KINDS):
                raise CompareError(f"{path}:{number}: unparsed line '{line.strip()}'")
            figures[(words[0], words[1], words[2])] = float(words[3])
    if not closed:
        raise CompareError(f"{path}: no closing line, the session did not finish")
    return figures


def compare(level_figures, model_figures):
    rows = []
    for kind, title in KINDS:
        keys = {key for key in level_figures if key[0] == kind} | {key for key in model_figures if key[0] == kind}
        both = sorted(key for key in keys if key in level_figures and key in model_figures)
        only_level = sum(1 for key in keys if key not in model_figures)
        only_model = sum(1 for key in keys if key not in level_figures)
        if both:
            differences = [(model_figures[key] - level_figures[key], key) for key in both]
            largest, key = max(differences, key=lambda item: abs(item[0]))
            mean = sum(abs(value) for value, _ in differences) / len(differences)
            rows.append((title, len(both), only_level, only_model, f"{largest:+.2f}", f"{mean:.2f}",
                         f"{key[1]} ({key[2]})", f"{level_figures[key]:.2f} / {model_figures[key]:.2f}"))
        else:
            rows.append((title, 0, only_level, only_model, "-", "-", "-", "-"))
    return rows


def table(heads, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip(), rule]
    text += ["  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description="Port timing of a level's model against the routed level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="cells and blocks of the level at the corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--model", required=True, help="the level's timing model at the corner")
    parser.add_argument("--sdc", required=True, help="SDC the views are written from")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "model_compare.tcl"))
    args = parser.parse_args()

    title = f"{args.level} at {args.corner}"
    lines = [title, "-" * len(title), ""]
    status = 0
    try:
        for path in [args.netlist, args.spef, args.model, args.sdc] + args.libs:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CompareError(f"missing input {path}")
        os.makedirs(args.work, exist_ok=True)
        stem = os.path.join(args.work, f"{args.level}_{args.corner}")
        ports = write_wrapper(args.netlist, args.level, f"{stem}_wrapper.v")
        level_figures = run_side(args, "level", f"{stem}_wrapper.v", f"{stem}_level.txt", f"{stem}_level.log")
        model_figures = run_side(args, "model", f"{stem}_wrapper.v", f"{stem}_model.txt", f"{stem}_model.log")
        if not level_figures or not model_figures:
            raise CompareError(f"no port figures ({len(level_figures)} of the level, {len(model_figures)} of the model)")
        lines += [f"Routed netlist {args.netlist} with {args.spef}, against the model {args.model}; "
                  f"{ports} port declarations. Differences are model minus level, in ps.", ""]
        lines += table(("figure", "compared", "level only", "model only", "largest", "mean abs",
                        "at port (clock)", "level / model"), compare(level_figures, model_figures))
        largest = max((abs(model_figures[key] - level_figures[key]) for key in level_figures if key in model_figures),
                      default=0.0)
        lines += ["", f"Largest difference at {args.corner}: {largest:.2f} ps."]
    except (OSError, CompareError) as error:
        lines.append(f"Not compared: {error}.")
        status = 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
