#!/usr/bin/env python3
# ------------------------------------------------------------------
# sdc_sources.py : files that an SDC reads through source
# ------------------------------------------------------------------
import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(.*?)\s*(?:;\s*(?:#.*)?)?$")
SCRIPT_DIR = re.compile(r"^\s*set\s+(\w+)\s+\[\s*file\s+dirname\s+\[\s*info\s+script\s*\]\s*\]\s*$")
VARIABLE = re.compile(r"\$(?:\{(\w+)\}|(\w+))")


class Unresolved(Exception):
    pass


def resolve(word, variables, where):
    if word[:1] in "{\"" and word[-1:] in "}\"":
        word = word[1:-1]
    if word.startswith("-") or " " in word:
        raise Unresolved(f"{where}: source with options or several words: {word}")

    def value(match):
        name = match.group(1) or match.group(2)
        if name not in variables:
            raise Unresolved(f"{where}: ${name} is not set from [info script] before this source")
        return variables[name]

    path = VARIABLE.sub(value, word)
    if "$" in path or "[" in path:
        raise Unresolved(f"{where}: cannot resolve {word}")
    return os.path.normpath(path)


# Tcl keeps its variables across source, so one table serves the walk,
# which follows the files in the order they are read.
def walk(path, variables, found):
    if path in found:
        return
    found.append(path)
    if not os.path.isfile(path):
        return
    with open(path, encoding="utf-8", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            match = SCRIPT_DIR.match(line)
            if match:
                variables[match.group(1)] = os.path.dirname(path) or "."
                continue
            match = SOURCE.match(line)
            if match:
                walk(resolve(match.group(1), variables, f"{path}:{number}"), variables, found)


def main():
    parser = argparse.ArgumentParser(description="List an SDC file and every file that it sources, recursively.")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    found = []
    try:
        for path in args.sdc:
            walk(os.path.normpath(path), {}, found)
    except Unresolved as error:
        print(f"sdc_sources: {error}", file=sys.stderr)
        return 1
    print("\n".join(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
