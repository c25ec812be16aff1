# ------------------------------------------------------------------
# stale_stages.py : stages whose stamp or outputs are out of date
# ------------------------------------------------------------------
import os
import subprocess
import sys

# ------------------------------------------------------------------
# Stamps from make
# ------------------------------------------------------------------

stamps = []
build = None
ended = False
for number, line in enumerate(sys.stdin, 1):
    kind, _, value = line.rstrip("\n").partition(" ")
    if ended:
        sys.exit(f"stale: line {number} follows the end of the stamp list")
    if kind == "end" and not value:
        ended = True
    elif kind == "build" and len(value.split()) == 1 and build is None:
        build = value.rstrip("/") + "/"
    elif kind == "stamp" and len(value.split()) == 2:
        name, path = value.split()
        stamps.append({"name": name, "file": path, "header": "", "input": [],
                       "output": [], "optional": []})
    elif kind == "header" and stamps:
        stamps[-1]["header"] = value
    elif kind in ("input", "output", "optional") and stamps and len(value.split()) == 1:
        stamps[-1][kind].append(value)
    else:
        sys.exit(f"stale: stamp list line {number} unparsed: {line.rstrip()!r}")
if not ended:
    sys.exit("stale: the stamp list from make has no end line")
if build is None:
    sys.exit("stale: the stamp list from make names no build folder")
if not stamps:
    sys.exit("stale: make lists no stamp")
for stamp in stamps:
    if not stamp["output"]:
        sys.exit(f"stale: stamp {stamp['name']} has no outputs")

# Written by some stage, so it may be missing before that stage runs.
# A file under the build folder is written by some rule of make, whether
# its stamp is listed or not.
built = {path: stamp["name"] for stamp in stamps for path in stamp["output"] + stamp["optional"]}


def label(name):
    return name.replace(".", " ")


# ------------------------------------------------------------------
# Stamp text
# ------------------------------------------------------------------

# The same command lines as the stamp rule, so that the text agrees
# with a stamp written by make. Inputs are listed once, as in $^.
def stamp_text(stamp, inputs):
    header = subprocess.run(["bash", "-c", stamp["header"] or ":"], capture_output=True, text=True)
    if header.returncode:
        sys.exit(f"stale: {label(stamp['name'])}: command lines failed: {header.stderr.strip()}")
    sums = subprocess.run(["sha256sum", *inputs], capture_output=True, text=True)
    if sums.returncode:
        sys.exit(f"stale: {label(stamp['name'])}: sums failed: {sums.stderr.strip()}")
    return header.stdout + sums.stdout


def changed_inputs(old, new):
    def split(text):
        lines = text.splitlines()
        sums = {}
        command = []
        for line in lines:
            digest, _, path = line.partition("  ")
            if len(digest) == 64 and path:
                sums[path] = digest
            else:
                command.append(line)
        return command, sums

    old_command, old_sums = split(old)
    new_command, new_sums = split(new)
    reasons = []
    if old_command != new_command:
        reasons.append("command changed")
    for path, digest in new_sums.items():
        if path not in old_sums:
            reasons.append(f"{path} added")
        elif old_sums[path] != digest:
            reasons.append(f"{path} changed")
    for path in old_sums:
        if path not in new_sums:
            reasons.append(f"{path} dropped")
    return reasons or ["input order changed"]


# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

faults = []
stale = {}
for stamp in stamps:
    name = stamp["name"]
    inputs = list(dict.fromkeys(stamp["input"]))
    missing = [path for path in inputs if not os.path.isfile(path)]
    waiting = [path for path in missing if built.get(path, name) != name or path.startswith(build)]
    if len(waiting) < len(missing):
        faults += [f"{label(name)}: input {path} is missing and no stage writes it"
                   for path in missing if path not in waiting]
        continue
    if waiting:
        stale[name] = [f"waits on {path}" for path in waiting]
        continue

    text = stamp_text(stamp, inputs)
    if not os.path.isfile(stamp["file"]):
        stale[name] = ["no stamp"]
        continue
    with open(stamp["file"]) as stream:
        old = stream.read()
    if old != text:
        stale[name] = changed_inputs(old, text)
        continue

    # A stamp that matches still reruns the stage if an output is older
    stamp_time = os.stat(stamp["file"]).st_mtime_ns
    reasons = []
    for path in stamp["output"]:
        if not os.path.exists(path):
            reasons.append(f"no {path}")
        elif os.stat(path).st_mtime_ns < stamp_time:
            reasons.append(f"{path} older than its stamp")
    if reasons:
        stale[name] = reasons

if faults:
    for fault in faults:
        print(f"stale: {fault}", file=sys.stderr)
    sys.exit(f"stale: {len(faults)} missing inputs, stages not judged")

# Stages that read what a stale stage writes rerun if it writes new content
following = set()
written = {path for stamp in stamps if stamp["name"] in stale for path in stamp["output"] + stamp["optional"]}
grown = True
while grown:
    grown = False
    for stamp in stamps:
        if stamp["name"] in stale or stamp["name"] in following or not written & set(stamp["input"]):
            continue
        following.add(stamp["name"])
        written |= set(stamp["output"] + stamp["optional"])
        grown = True

width = max(len(label(stamp["name"])) for stamp in stamps)
for stamp in stamps:
    if stamp["name"] in stale:
        print(f"{label(stamp['name']):<{width}}  runs: {', '.join(stale[stamp['name']])}")
for stamp in stamps:
    if stamp["name"] in following:
        print(f"{label(stamp['name']):<{width}}  follows if the stages before it write new content")
print(f"stale: {len(stale)} of {len(stamps)} stages run, {len(following)} more may follow")
