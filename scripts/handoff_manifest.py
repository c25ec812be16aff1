#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_manifest.py : manifest and age check of the hand-off
# ------------------------------------------------------------------
import argparse
import hashlib
import os
import subprocess
import sys
import time

USES = {
    "routed_netlist": "routed gate netlist, physical-only cells left out",
    "parasitics_all_corners": "SPEF of the routed level, one for every corner (the kit has one RC set)",
    "abstract": "LEF abstract, pins and obstructions",
    "layout": "GDS",
    "layout_with_slices_merged": "GDS with the slices' layouts and the cells merged in; the SRAMs have no layout",
    "cell_list_script": "script that derives the restricted libraries from the kit",
    "restricted_library": "restricted library derived from the kit",
    "model_against_layout": "timing models compared with the routed levels at their ports",
}

VERDICTS = {"model_against_layout": "model compare: PASS"}

NOTES = [
    "The SPEF of each level serves every corner: extraction has one set of rules for ASAP7, so the flow "
    "writes one SPEF, and sta scales nothing with the corner's Liberty.",
    "The constraints of each mode are written flat by sta on the routed top, with the port budgets set "
    "against its mean clock arrival; they source no other file.",
    "The SRAM macros have Liberty and LEF views only (fakeram, typical), listed with the libraries.",
]


def use_of(key):
    if key.startswith("timing_model_"):
        return f"Liberty timing model at {key.rsplit('_', 1)[1]}, one session a corner"
    if key.startswith("constraints_") and key.endswith("_flattened"):
        return f"SDC of mode {key.split('_')[1]}, flattened"
    return USES.get(key, key.replace("_", " "))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder.")
    parser.add_argument("--run", required=True, help="run name")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=FILE",
                        help="the file whose date no view of LEVEL may be older than")
    parser.add_argument("--file", action="append", nargs=3, default=[], metavar=("LEVEL", "NAME", "USE"))
    parser.add_argument("--out", default=None, help="default: DIR/MANIFEST.txt")
    args = parser.parse_args()

    if not args.run.strip():
        sys.exit("handoff_manifest: no run name")
    try:
        commit = git("rev-parse", "HEAD")
        dirty = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: no git commit: {error}")
    run = f"{args.run} at {commit[:12]}" + (" with local changes" if dirty else "")
    tag = f"{args.run}@{commit[:7]}" + ("+" if dirty else "")

    databases = {}
    for item in args.database:
        level, _, path = item.partition("=")
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: no database {path} for {level}")
        databases[level] = path

    rows = []
    problems = []
    for level, name, key in args.file:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            problems.append(f"{name}: missing")
            rows.append((level, name, use_of(key), "-", "-", "-"))
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{name}: empty")
        database = databases.get(level)
        if database and os.path.getmtime(path) < os.path.getmtime(database):
            stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
            problems.append(f"{name}: older than {database} ({stamp})")
        # a report that closes with its own verdict
        if key in VERDICTS:
            with open(path, errors="replace") as stream:
                last = ([line.strip() for line in stream if line.strip()] or [""])[-1]
            if not last.startswith(VERDICTS[key]):
                problems.append(f"{name}: closes with '{last[:100]}', not '{VERDICTS[key]}'")
        rows.append((level, name, use_of(key), str(size), sha256(path), tag))

    # every file of the folder is listed
    listed = {name for _, name, _ in args.file} | {"MANIFEST.txt"}
    for name in sorted(os.listdir(args.dir)):
        if name not in listed:
            problems.append(f"{name}: in the folder but not in the manifest")

    lines = [f"Hand-off of the Grasmere-IDM block, run {run}", ""]
    lines.append(f"Every file comes from run {args.run} of commit {commit}"
                 + (", built with local changes (+ in the run column)." if dirty else "."))
    lines += [f"A view must not be older than its level's database: {level} {path}."
              for level, path in sorted(databases.items())]
    lines.append("")
    lines += NOTES
    lines.append("")
    heads = ("level", "file", "use", "bytes", "sha256", "run")
    widths = [max(len(row[index]) for row in rows + [heads]) for index in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    if problems:
        lines += ["Faults:"] + [f"  {problem}" for problem in problems] + [""]
        lines.append(f"handoff: FAIL, {len(problems)} faults in {len(rows)} files")
    else:
        lines.append(f"handoff: PASS, {len(rows)} files")

    out = args.out or os.path.join(args.dir, "MANIFEST.txt")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"handoff: {problem}")
    print(lines[-1])
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
