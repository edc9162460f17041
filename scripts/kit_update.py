#!/usr/bin/env python3
# Kit update copy

import gzip
import re
import shutil
import sys
from pathlib import Path

CAPACITANCE_SCALE = 1.12
SCALED_LAYERS = range(1, 8)
SCALED_NAMES = {f"M{layer}" for layer in SCALED_LAYERS}


def is_banned(name, body):
    """An xp33 AOI or OAI cell of any Vt, or a flip-flop of SLVT."""
    if re.fullmatch(r"(AOI\d+|OAI\d+|A2O1A1I|O2A1O1I)xp33_ASAP7_75t_\w+", name):
        return True
    return name.endswith("_ASAP7_75t_SL") and re.search(r"^\s*ff(_bank)?\s*\(", body, re.M) is not None


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        return file.read()


def write_text(path, text):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "wt") as file:
        file.write(text)


def cell_spans(text):
    """(name, start, end) of each cell group, by brace depth."""
    spans = []
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M):
        depth, position = 1, match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        end = text.find("\n", position) + 1 or len(text)
        spans.append((match.group(1), match.start(), end))
    return spans


def strip_liberty(path):
    """Remove every banned cell from one Liberty file; return (kept, removed names)."""
    text = read_text(path)
    kept, removed, pieces, last = 0, [], [], 0
    for name, start, end in cell_spans(text):
        if is_banned(name, text[start:end]):
            pieces.append(text[last:start])
            last = end
            removed.append(name)
        else:
            kept += 1
    if removed:
        pieces.append(text[last:])
        write_text(path, "".join(pieces))
    return kept, removed


def scale_set_rc(path):
    """Raise -capacitance of set_layer_rc on M1 to M7 and of set_wire_rc."""
    lines, changed = [], []
    for line in path.read_text().splitlines(keepends=True):
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        if (layer and layer.group(1) in SCALED_NAMES) or re.match(r"\s*set_wire_rc\b", line):
            value = re.search(r"-capacitance\s+(\S+)", line)
            if value:
                scaled = float(value.group(1)) * CAPACITANCE_SCALE
                line = line[:value.start(1)] + f"{scaled:.6E}" + line[value.end(1):]
                changed.append((layer.group(1) if layer else line.split()[1], float(value.group(1)), scaled))
        lines.append(line)
    path.write_text("".join(lines))
    return changed


def scale_rules(path):
    """Raise coupling and fringe capacitance in every table of M1 to M7 but the resistance ones."""
    lines, scaled_rows, scaling = [], 0, False
    first = None
    for line in path.read_text().splitlines(keepends=True):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            scaling = int(header.group(1)) in SCALED_LAYERS and header.group(2) != "RESOVER"
        elif line.startswith("END DIST"):
            pass
        elif scaling and re.match(r"[\d.]", line):
            fields = line.split()
            if len(fields) == 4:
                before = (float(fields[1]), float(fields[2]))
                fields[1], fields[2] = (f"{value * CAPACITANCE_SCALE:g}" for value in before)
                if first is None and before[0] > 0:
                    first = (before, (float(fields[1]), float(fields[2])))
                line = " ".join(fields) + "\n"
                scaled_rows += 1
        lines.append(line)
    path.write_text("".join(lines))
    return scaled_rows, first


def main(source, target):
    source, target = Path(source), Path(target)

    # Copy the installed platform
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    print(f"kit update: copied {source} to {target}")

    # Remove banned cells from every Liberty file
    removed_total, files = 0, 0
    removed_names = set()
    for path in sorted((target / "lib").rglob("asap7sc7p5t_*.lib*")):
        kept, removed = strip_liberty(path)
        files += 1
        removed_total += len(removed)
        removed_names.update(removed)
        if removed:
            print(f"kit update: {path.name}: {len(removed)} cells removed, {kept} kept")
    print(f"kit update: {removed_total} cells removed from {files} Liberty files, {len(removed_names)} distinct names")

    # Check that no banned cell is left
    left = []
    for path in sorted((target / "lib").rglob("asap7sc7p5t_*.lib*")):
        text = read_text(path)
        left += [name for name, start, end in cell_spans(text) if is_banned(name, text[start:end])]
    if left or not removed_total:
        sys.exit(f"kit update: failed, {len(left)} banned cells left and {removed_total} removed")

    # Raise the layer capacitance for the flow
    changed = scale_set_rc(target / "setRC.tcl")
    for name, before, after in changed:
        print(f"kit update: setRC.tcl {name} capacitance {before:.6E} -> {after:.6E} fF/um")
    if len(changed) != len(SCALED_NAMES) + 2:
        sys.exit(f"kit update: failed, {len(changed)} capacitance values raised in setRC.tcl")

    # Raise the extraction rules' capacitance for sign-off
    rows, first = scale_rules(target / "rcx_patterns.rules")
    print(f"kit update: rcx_patterns.rules: {rows} table rows of M1 to M7 scaled by {CAPACITANCE_SCALE}")
    print(f"kit update: M1 OVER 0 at 0.018 um: coupling {first[0][0]:g} -> {first[1][0]:g}, fringe {first[0][1]:g} -> {first[1][1]:g}")
    if not rows:
        sys.exit("kit update: failed, no extraction table scaled")
    print(f"kit update: wrote {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: kit_update.py INSTALLED_PLATFORM COPY")
    main(*sys.argv[1:])
