#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_ports.py : copy a flat netlist without some output ports
# ------------------------------------------------------------------
"""Copy a flat gate netlist, turning the named output ports of its top
module into internal wires. Their drivers stay in place, so the copy
differs from the netlist only in its port list."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {top}")
    if header.search(text, match.end()):
        sys.exit(f"drop_ports: module {top} is defined twice")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"drop_ports: module {top} has no endmodule")

    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            sys.exit(f"drop_ports: {port} is not a port of {top}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"

    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            sys.exit(f"drop_ports: expected one output declaration of {port}, found {len(found)}")
        body = declaration.sub(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", body)

    return text[:match.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop (repeatable)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.port)
    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
