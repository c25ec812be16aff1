#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_list.py : approved ASAP7 libraries from the installed kit
# ------------------------------------------------------------------
import argparse
import gzip
import os
import re
import shutil
import sys
import tempfile

CORNERS = ("SS", "TT", "FF")
VTS = (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL"))
GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x256")

LIBERTY_NAME = re.compile(
    r"^asap7sc7p5t_([A-Z0-9]+)_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_nldm_(\d+|FAKE)\.lib(\.gz)?$")
MACRO_NAME = re.compile(r"^fake(ram|ram7|regfile)_\d+x\d+\.(lib|lef)$")
CELL_LEF_NAME = re.compile(r"^asap7sc7p5t_28_(R|L|SL|SRAM)_1x_\d+[a-z]?\.lef$")
FAKE_LEF_NAME = re.compile(r"^asap7sc7p5t_(DFFHQN\w*|DFHV\w*)\.lef$")
TECH_LEF_NAME = re.compile(r"^asap7_tech_\w+\.lef$")

CELL_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
FRACTIONAL = re.compile(r"xp\d")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
FAKE_FLOP = re.compile(r"^(DFFHQNV|DFFHQNH2V|DFHV)")


class KitError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{};]|"|/\*', re.S)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="ascii") as handle:
                return handle.read()
        with open(path, encoding="ascii") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        raise KitError(f"{path}: cannot read: {error}")


def line_number(text, offset):
    return text.count("\n", 0, offset) + 1


class Place:
    """File and line of an offset, worked out only when printed."""

    def __init__(self, path, text, offset):
        self.path, self.text, self.offset = path, text, offset

    def __str__(self):
        return f"{self.path}:{line_number(self.text, self.offset)}"


def liberty_groups(path, text):
    """Library name and (name, start, end) of each cell group, by offsets."""
    depth = 0
    statement_start = 0
    library = None
    cells = []
    cell_name = None
    cell_start = None
    closed_at = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        first = token[0]
        if len(token) > 1:
            if first == "/" and depth <= 1 and not text[statement_start:match.start()].strip():
                statement_start = match.end()
            continue
        where = Place(path, text, match.start())
        if first == '"':
            raise KitError(f"{where}: string not closed")
        if first == "/":
            raise KitError(f"{where}: comment not closed")
        if closed_at is not None:
            raise KitError(f"{where}: text after the library group")
        if first == ";":
            if depth == 0:
                raise KitError(f"{where}: statement outside the library group")
            if depth == 1:
                statement_start = match.end()
            continue
        if first == "{":
            if depth <= 1:
                raw = text[statement_start:match.start()]
                header = raw.strip()
                if depth == 0:
                    found = re.fullmatch(r"library\s*\(\s*\"?(\w+)\"?\s*\)", header)
                    if found is None or library is not None:
                        raise KitError(f"{where}: expected one library group, found '{header[:60]}'")
                    library = found.group(1)
                else:
                    found = re.fullmatch(r"(\w+)\s*\(([^()]*)\)", header, re.S)
                    if found is None:
                        raise KitError(f"{where}: unparsed group header '{header[:60]}'")
                    if found.group(1) == "cell":
                        cell_name = found.group(2).strip().strip('"')
                        if not re.fullmatch(r"\w+", cell_name):
                            raise KitError(f"{where}: unparsed cell name '{cell_name}'")
                        header_offset = statement_start + len(raw) - len(raw.lstrip())
                        cell_start = text.rfind("\n", 0, header_offset) + 1
                        if text[cell_start:header_offset].strip():
                            raise KitError(f"{where}: cell group does not start its line")
            depth += 1
            continue
        depth -= 1
        if depth < 0:
            raise KitError(f"{where}: unmatched closing brace")
        if depth == 1:
            statement_start = match.end()
            if cell_name is not None:
                end = text.find("\n", match.end())
                end = len(text) if end < 0 else end + 1
                if text[match.end():end].strip():
                    raise KitError(f"{where}: text after a cell group on its line")
                cells.append((cell_name, cell_start, end))
                cell_name = None
        elif depth == 0:
            closed_at = match.end()
    if library is None:
        raise KitError(f"{path}: no library group")
    if depth != 0:
        raise KitError(f"{path}: file ends inside a group (depth {depth}); truncated?")
    if re.sub(r"/\*.*?\*/", "", text[closed_at:], flags=re.S).strip():
        raise KitError(f"{path}: text after the library group")
    if not cells:
        raise KitError(f"{path}: library {library} holds no cell")
    return library, cells


def write_liberty(path, text, cells, keep):
    pieces = []
    position = 0
    for name, start, end in cells:
        if name in keep:
            continue
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    body = "".join(pieces).encode("ascii")
    with open(path + ".tmp", "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6) as handle:
            handle.write(body)
    os.replace(path + ".tmp", path)


# ------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------
def lef_blocks(path, text):
    """Top-level statements of a LEF file: (kind, name, text)."""
    blocks = []
    lines = text.splitlines(keepends=True)
    index = 0
    ended = False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        if ended:
            raise KitError(f"{path}:{index + 1}: text after END LIBRARY")
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            if not line.rstrip().endswith(";"):
                raise KitError(f"{path}:{index + 1}: unparsed statement")
            blocks.append((keyword, None, line))
            index += 1
        elif keyword in ("SITE", "MACRO") and len(words) == 2:
            name = words[1]
            closing = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
            last = index + 1
            while last < len(lines) and not closing.match(lines[last]):
                if re.match(r"^(MACRO|SITE)\s", lines[last]):
                    raise KitError(f"{path}:{last + 1}: {keyword} {name} not closed")
                last += 1
            if last >= len(lines):
                raise KitError(f"{path}:{index + 1}: {keyword} {name} not closed; truncated?")
            blocks.append((keyword, name, "".join(lines[index:last + 1])))
            index = last + 1
        elif keyword in ("PROPERTYDEFINITIONS", "UNITS") and len(words) == 1:
            last = index + 1
            while last < len(lines) and lines[last].split() != ["END", keyword]:
                last += 1
            if last >= len(lines):
                raise KitError(f"{path}:{index + 1}: {keyword} not closed; truncated?")
            blocks.append((keyword, None, "".join(lines[index:last + 1])))
            index = last + 1
        elif words == ["END", "LIBRARY"]:
            ended = True
            index += 1
        else:
            raise KitError(f"{path}:{index + 1}: unparsed statement '{line.strip()[:60]}'")
    if not ended:
        raise KitError(f"{path}: no END LIBRARY; truncated?")
    return blocks


def lef_class(path, macro_text):
    found = re.search(r"^\s*CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", macro_text, re.M)
    if found is None:
        raise KitError(f"{path}: macro without CLASS")
    return (found.group(1) + " " + (found.group(2) or "").strip()).strip()


def check_tech_lef(path, text):
    for word in ("VERSION", "UNITS", "LAYER", "END LIBRARY"):
        if not re.search(r"^\s*" + word, text, re.M):
            raise KitError(f"{path}: no {word} statement")
    if re.search(r"^\s*MACRO\s", text, re.M):
        raise KitError(f"{path}: technology LEF holds macros")
    if not text.rstrip().endswith("END LIBRARY"):
        raise KitError(f"{path}: does not end in END LIBRARY; truncated?")


# ------------------------------------------------------------------
# Approval rule
# ------------------------------------------------------------------
def cell_kind(name, physical):
    found = CELL_SUFFIX.match(name)
    if found is None:
        raise KitError(f"cell name {name} has no Vt suffix")
    base, vt = found.groups()
    if name in physical:
        return vt, "physical", None
    kind = "sequential" if SEQUENTIAL.match(base) else "logic"
    if FAKE_FLOP.match(base):
        return vt, kind, "kit multi-bit flop without silicon (FAKE)"
    if FRACTIONAL.search(base):
        return vt, kind, "below unit drive"
    if vt == "SL" and kind == "sequential":
        return vt, kind, "SLVT flop, latch or clock gate"
    return vt, kind, None


# ------------------------------------------------------------------
# Kit survey
# ------------------------------------------------------------------
def survey_liberty(folder):
    chosen = {}
    notes = []
    releases = {}
    for entry in sorted(os.listdir(folder)):
        if MACRO_NAME.match(entry):
            continue
        found = LIBERTY_NAME.match(entry)
        if found is None:
            raise KitError(f"{folder}/{entry}: file name not understood")
        group, vt, corner, release, _ = found.groups()
        if release == "FAKE":
            notes.append(f"skipped {entry}: FAKE multi-bit flops")
            continue
        if vt == "SRAM":
            notes.append(f"skipped {entry}: SRAM threshold flavour is not used")
            continue
        if group not in GROUPS:
            raise KitError(f"{folder}/{entry}: cell group {group} not known")
        releases.setdefault((group, vt), {}).setdefault(release, {})[corner] = entry
    for group in GROUPS:
        for vt, _ in VTS:
            found = releases.get((group, vt))
            if not found:
                raise KitError(f"{folder}: no Liberty for {group} {vt}")
            whole = [release for release, files in found.items() if set(files) == set(CORNERS)]
            if len(whole) != 1:
                raise KitError(f"{folder}: {group} {vt} needs exactly one release at SS, TT and FF, found {sorted(whole)}")
            for corner in CORNERS:
                chosen[(group, vt, corner)] = os.path.join(folder, found[whole[0]][corner])
            targets = {os.path.realpath(chosen[(group, vt, corner)]): chosen[(group, vt, corner)] for corner in CORNERS}
            for release, files in sorted(found.items()):
                if release == whole[0]:
                    continue
                for entry in sorted(files.values()):
                    alias = targets.get(os.path.realpath(os.path.join(folder, entry)))
                    if alias:
                        notes.append(f"read {entry} as {os.path.basename(alias)}, which links to it")
                    else:
                        notes.append(f"skipped {entry}: release {release} is not complete at SS, TT and FF")
    return chosen, notes


def main():
    parser = argparse.ArgumentParser(description="Derive the approved ASAP7 library set.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    liberty_folder = os.path.join(args.kit, "lib", "NLDM")
    lef_folder = os.path.join(args.kit, "lef")
    for folder in (liberty_folder, lef_folder):
        if not os.path.isdir(folder):
            raise KitError(f"{folder}: missing")
    os.makedirs(args.out, exist_ok=True)
    final_out = args.out
    args.out = tempfile.mkdtemp(prefix=".cell_list.", dir=final_out)
    try:
        derive(args, liberty_folder, lef_folder)
        for entry in sorted(os.listdir(args.out)):
            os.replace(os.path.join(args.out, entry), os.path.join(final_out, entry))
    finally:
        shutil.rmtree(args.out, ignore_errors=True)


def derive(args, liberty_folder, lef_folder):

    # LEF survey
    tech_lef = None
    cell_lefs = {}
    notes = []
    for entry in sorted(os.listdir(lef_folder)):
        if TECH_LEF_NAME.match(entry):
            if tech_lef is not None:
                raise KitError(f"{lef_folder}: two technology LEFs")
            tech_lef = os.path.join(lef_folder, entry)
        elif CELL_LEF_NAME.match(entry):
            vt = CELL_LEF_NAME.match(entry).group(1)
            if vt == "SRAM":
                notes.append(f"skipped {entry}: SRAM threshold flavour is not used")
                continue
            if vt in cell_lefs:
                raise KitError(f"{lef_folder}: two cell LEFs for Vt {vt}")
            cell_lefs[vt] = os.path.join(lef_folder, entry)
        elif FAKE_LEF_NAME.match(entry):
            notes.append(f"skipped {entry}: FAKE multi-bit flops")
        elif MACRO_NAME.match(entry):
            continue
        else:
            raise KitError(f"{lef_folder}/{entry}: file name not understood")
    if tech_lef is None:
        raise KitError(f"{lef_folder}: no technology LEF")
    for _, vt in VTS:
        if vt not in cell_lefs:
            raise KitError(f"{lef_folder}: no cell LEF for Vt {vt}")

    tech_text = read_text(tech_lef)
    check_tech_lef(tech_lef, tech_text)

    header = None
    site = None
    macros = {}
    physical = set()
    for _, vt in VTS:
        path = cell_lefs[vt]
        text = read_text(path)
        blocks = lef_blocks(path, text)
        own_header = "".join(block[2] for block in blocks if block[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"))
        own_site = [block for block in blocks if block[0] == "SITE"]
        if len(own_site) != 1:
            raise KitError(f"{path}: expected one SITE")
        if header is None:
            header, site = own_header, own_site[0][2]
        elif own_header != header or own_site[0][2] != site:
            raise KitError(f"{path}: header or SITE differs from the other cell LEFs")
        for kind, name, block in blocks:
            if kind != "MACRO":
                continue
            if CELL_SUFFIX.match(name) is None or CELL_SUFFIX.match(name).group(2) != vt:
                raise KitError(f"{path}: macro {name} does not carry the suffix of Vt {vt}")
            if name in macros:
                raise KitError(f"{path}: macro {name} defined twice")
            macros[name] = block
            if lef_class(path, block) in ("CORE SPACER", "CORE WELLTAP"):
                physical.add(name)

    # Liberty survey and filtering
    chosen, liberty_notes = survey_liberty(liberty_folder)
    notes.extend(liberty_notes)
    approved = {}
    removed = {}
    cells_by_view = {}
    outputs = []
    for group in GROUPS:
        for vt, tag in VTS:
            for corner in CORNERS:
                path = chosen[(group, vt, corner)]
                text = read_text(path)
                library, cells = liberty_groups(path, text)
                names = [cell[0] for cell in cells]
                if len(set(names)) != len(names):
                    raise KitError(f"{path}: a cell is defined twice")
                for name in names:
                    if name in physical:
                        raise KitError(f"{path}: {name} has timing but its LEF class is physical-only")
                    if name not in macros:
                        raise KitError(f"{path}: {name} has no LEF macro")
                    cell_vt, kind, reason = cell_kind(name, physical)
                    if cell_vt != tag:
                        raise KitError(f"{path}: {name} is not a {vt} cell")
                    if reason:
                        removed[name] = reason
                    else:
                        approved[name] = (tag, kind)
                cells_by_view.setdefault((group, vt), {})[corner] = sorted(names)
                keep = {name for name in names if name in approved}
                target = os.path.join(args.out, f"asap7_{group}_{tag}_{corner}.lib.gz")
                if keep:
                    write_liberty(target, text, cells, keep)
                outputs.append((target if keep else "(none)", library, len(keep), len(names)))
            views = cells_by_view[(group, vt)]
            if not views["SS"] == views["TT"] == views["FF"]:
                raise KitError(f"{group} {vt}: the corners hold different cells")

    timed = set(approved) | set(removed)
    for name in sorted(macros):
        if name not in timed and name not in physical:
            raise KitError(f"LEF macro {name} has no Liberty and is not physical-only")
    for name in sorted(physical):
        approved[name] = (CELL_SUFFIX.match(name).group(2), "physical")

    # LEF outputs
    with open(os.path.join(args.out, "asap7_tech.lef"), "w", encoding="ascii") as handle:
        handle.write(tech_text)
    with open(os.path.join(args.out, "asap7_cells.lef"), "w", encoding="ascii") as handle:
        handle.write("# Approved ASAP7 standard cells, written by scripts/cell_list.py\n\n")
        handle.write(header + "\n" + site + "\n")
        for name in sorted(approved):
            handle.write(macros[name] + "\n")
        handle.write("END LIBRARY\n")

    # Macro views
    for macro in MACROS:
        liberty_path = os.path.join(liberty_folder, macro + ".lib")
        lef_path = os.path.join(lef_folder, macro + ".lef")
        liberty_text = read_text(liberty_path)
        library, cells = liberty_groups(liberty_path, liberty_text)
        if [cell[0] for cell in cells] != [macro]:
            raise KitError(f"{liberty_path}: expected the single cell {macro}")
        lef_text = read_text(lef_path)
        blocks = [block for block in lef_blocks(lef_path, lef_text) if block[0] == "MACRO"]
        if [block[1] for block in blocks] != [macro] or lef_class(lef_path, blocks[0][2]) != "BLOCK":
            raise KitError(f"{lef_path}: expected the single block macro {macro}")
        for source, text in ((liberty_path, liberty_text), (lef_path, lef_text)):
            with open(os.path.join(args.out, os.path.basename(source)), "w", encoding="ascii") as handle:
                handle.write(text)

    # Cell lists
    with open(os.path.join(args.out, "approved_cells.txt"), "w", encoding="ascii") as handle:
        handle.write("# Approved ASAP7 cells, written by scripts/cell_list.py\n")
        handle.write(f"# {'cell':<34} {'vt':<3} kind\n")
        for name in sorted(approved):
            tag, kind = approved[name]
            handle.write(f"{name:<36} {tag:<3} {kind}\n")
    with open(os.path.join(args.out, "removed_cells.txt"), "w", encoding="ascii") as handle:
        handle.write("# ASAP7 cells left out of the approved list, written by scripts/cell_list.py\n")
        for name in sorted(removed):
            handle.write(f"{name:<36} {removed[name]}\n")

    # Summary
    for note in notes:
        print(f"cell_list: {note}")
    for target, library, kept, total in outputs:
        print(f"cell_list: {os.path.basename(target):<30} {library:<42} {kept:>4} of {total:>4} cells")
    for _, tag in VTS:
        counts = {kind: sum(1 for value in approved.values() if value == (tag, kind))
                  for kind in ("logic", "sequential", "physical")}
        print(f"cell_list: Vt {tag:<2} approved: {counts['logic']} logic, {counts['sequential']} sequential, "
              f"{counts['physical']} physical-only")
    print(f"cell_list: {len(approved)} approved, {len(removed)} removed")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"cell_list: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
