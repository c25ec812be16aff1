# ------------------------------------------------------------------
# crosstalk_spef.py : Miller factors on couplings to aggressor nets
# ------------------------------------------------------------------
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--prefix", required=True)
parser.add_argument("--late", required=True)
parser.add_argument("--late-factor", type=float, required=True)
parser.add_argument("--early", required=True)
parser.add_argument("--early-factor", type=float, required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

for factor in (args.late_factor, args.early_factor):
    if factor < 0:
        sys.exit(f"a Miller factor must not be negative: {factor}")


def net_of(node):
    return node.split(":")[0]


names = {}
aggressors = set()
unit_ff = None
coupling = {}
totals = {}
outputs = {"late": open(args.late, "w"), "early": open(args.early, "w")}
factors = {"late": args.late_factor, "early": args.early_factor}


def write(line):
    for stream in outputs.values():
        stream.write(line)


# Each net's block is held until its end: its total is rewritten once
# the couplings to aggressors in it are known.
def flush(block, net, added):
    header = block[0].split()
    total = float(header[2])
    for side, stream in outputs.items():
        header_line = f"*D_NET {header[1]} {total + added * (factors[side] - 1):.6g}\n"
        stream.write(header_line)
        for line in block[1:]:
            stream.write(line if isinstance(line, str) else line[side])


section = None
block = []
net = None
added = 0.0
number = 0
with open(args.spef) as stream:
    for line in stream:
        number += 1
        words = line.split()
        if net is None:
            if words[:1] == ["*C_UNIT"]:
                scale = {"FF": 1.0, "PF": 1e3}.get(words[2].upper())
                if scale is None:
                    sys.exit(f"{args.spef}:{number}: unknown capacitance unit {words[2]}")
                unit_ff = float(words[1]) * scale
            if words[:1] == ["*NAME_MAP"]:
                section = "names"
            elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
                if words[1].startswith(args.prefix):
                    aggressors.add(words[0])
            if words[:1] == ["*D_NET"]:
                net = words[1]
                block = [line]
                added = 0.0
                section = None
                continue
            write(line)
            continue

        if words[:1] == ["*CAP"]:
            section = "cap"
        elif words[:1] in (["*RES"], ["*CONN"], ["*INDUC"]):
            section = words[0]
        elif words[:1] == ["*END"]:
            block.append(line)
            if net not in aggressors:
                flush(block, net, added)
                if added:
                    coupling[net] = added
                    totals[net] = float(block[0].split()[2])
            net = None
            block = []
            continue
        elif section == "cap" and len(words) == 4:
            ends = (net_of(words[1]), net_of(words[2]))
            if net not in aggressors and (ends[0] in aggressors or ends[1] in aggressors):
                own = words[1] if ends[1] in aggressors else words[2]
                value = float(words[3])
                added += value
                block.append({side: f"{words[0]} {own} {value * factor:.6g}\n"
                              for side, factor in factors.items()})
                continue
        block.append(line)

for stream in outputs.values():
    stream.close()

if net is not None:
    sys.exit(f"{args.spef}: the last net has no *END")
if unit_ff is None:
    sys.exit(f"{args.spef}: no *C_UNIT")
if not aggressors:
    sys.exit(f"{args.spef}: no net named {args.prefix}*")
if not coupling:
    sys.exit(f"{args.spef}: no net couples to the aggressors")


# Rows as the layout checks write them
def row(kind, *words):
    text = f"{kind:<8}" + "".join(f" {str(word):<14}" for word in words)
    return text.rstrip() + "\n"


total_ff = sum(coupling.values()) * unit_ff
ranked = sorted(coupling, key=coupling.get, reverse=True)
with open(args.report, "w") as report:
    report.write(row("section", "crosstalk", "coupling"))
    report.write(row("input", "spef", args.spef))
    report.write(row("figure", "miller_factor_late", f"{args.late_factor:.2f}"))
    report.write(row("figure", "miller_factor_early", f"{args.early_factor:.2f}"))
    report.write(row("figure", "aggressor_nets", len(aggressors)))
    report.write(row("figure", "victim_nets", len(coupling)))
    report.write(row("figure", "coupling_total", f"{total_ff:.2f}", "fF"))
    report.write(row("figure", "coupling_largest", f"{coupling[ranked[0]] * unit_ff:.2f}", "fF"))
    report.write(row("row", "victim", "coupling_fF", "total_fF", "share_pct"))
    for victim in ranked[:10]:
        share = 100.0 * coupling[victim] / totals[victim] if totals[victim] else 0.0
        report.write(row("row", names.get(victim, victim), f"{coupling[victim] * unit_ff:.2f}",
                         f"{totals[victim] * unit_ff:.2f}", f"{share:.1f}"))
    report.write(row("verdict", "pass", 0))
