#!/usr/bin/env python3
# ============================================================================
# release_b.py : kit release B written from the installed kit
# ============================================================================

import argparse
import os
import re
import shutil
import sys

CELLS = ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd1_1")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CAP_FACTOR = 1.10
SCALED_METALS = (1, 2, 3, 4, 5)
TOLERANCE = 1e-6

# The sign-off tool scales the rules by corner only under the kit's own name.
RULES_NAME = "IHP_rcx_patterns.rules"

LIBERTY_FOLDER = "libs.ref/sg13g2_stdcell/lib"
LEF_FOLDER = "libs.ref/sg13g2_stdcell/lef"
RULES_FOLDER = "libs.tech/librelane/openrcx"

NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
NUMBER_ONLY = re.compile(NUMBER + r"$")


class ReleaseError(Exception):
    pass


def fail(path, what):
    raise ReleaseError(f"{path}: {what}")


def read_text(path):
    if not os.path.isfile(path):
        fail(path, "file not found")
    with open(path, encoding="latin-1", newline="") as stream:
        return stream.read()


def write_text(path, text):
    with open(path, "w", encoding="latin-1", newline="") as stream:
        stream.write(text)


def remove_spans(text, spans):
    for begin, end in sorted(spans, reverse=True):
        text = text[:begin] + text[end:]
    return text


def whole_lines(text, begin, end):
    line_start = text.rfind("\n", 0, begin) + 1
    if text[line_start:begin].strip() == "":
        begin = line_start
    line_end = text.find("\n", end)
    if line_end < 0:
        line_end = len(text) - 1
    if text[end:line_end + 1].strip() == "":
        end = line_end + 1
    return begin, end


# ---------------------------------------------------------------- Liberty
def group_end(text, brace, path, name):
    depth = 0
    index = brace
    while index < len(text):
        if text[index] == '"':
            index += 1
            while index < len(text) and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
        elif text.startswith("/*", index):
            index = text.find("*/", index + 2)
            if index < 0:
                fail(path, f"comment in cell {name} never closes")
            index += 1
        elif text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail(path, f"cell {name} has no closing brace")


def cell_pattern(name):
    return re.compile(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{')


CELL_HEADER = re.compile(r"^\s*cell\s*\(", re.M)


def strip_liberty(path):
    text = read_text(path)
    spans = []
    for name in CELLS:
        found = list(cell_pattern(name).finditer(text))
        if not found:
            fail(path, f"no cell {name} to remove")
        if len(found) > 1:
            fail(path, f"cell {name} appears {len(found)} times")
        begin = found[0].start()
        end = group_end(text, found[0].end() - 1, path, name)
        spans.append(whole_lines(text, begin, end))
    result = remove_spans(text, spans)

    for name in CELLS:
        if cell_pattern(name).search(result):
            fail(path, f"cell {name} still present after removal")
    before = len(CELL_HEADER.findall(text))
    after = len(CELL_HEADER.findall(result))
    if after != before - len(CELLS):
        fail(path, f"{before} cells before removal and {after} after")

    note = (f"/* Written by scripts/release_b.py from the kit's {os.path.basename(path)}"
            f" with cells {', '.join(CELLS)} removed */\n")
    return note + result, before, after


# ---------------------------------------------------------------- cell LEF
MACRO_HEADER = re.compile(r"^MACRO\s+\S+\s*$", re.M)


def strip_lef(path):
    text = read_text(path)
    spans = []
    for name in CELLS:
        found = list(re.finditer(r"^MACRO\s+" + re.escape(name) + r"\s*$", text, re.M))
        if not found:
            fail(path, f"no MACRO {name} to remove")
        if len(found) > 1:
            fail(path, f"MACRO {name} appears {len(found)} times")
        closing = re.compile(r"^END\s+" + re.escape(name) + r"\s*$", re.M)
        last = closing.search(text, found[0].end())
        if not last:
            fail(path, f"MACRO {name} has no END {name}")
        begin, end = whole_lines(text, found[0].start(), last.end())
        if text.startswith("\n", end):
            end += 1
        spans.append((begin, end))
    result = remove_spans(text, spans)

    before = len(MACRO_HEADER.findall(text))
    after = len(MACRO_HEADER.findall(result))
    if after != before - len(CELLS):
        fail(path, f"{before} macros before removal and {after} after")

    note = (f"# Written by scripts/release_b.py from the kit's {os.path.basename(path)}"
            f" with macros {', '.join(CELLS)} removed\n")
    return note + result, before, after


def routing_layers(path):
    layers = []
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            current = [words[1], False, None]
        elif current and words[:1] == ["END"] and words[1:] == [current[0]]:
            if current[1]:
                layers.append((current[0], current[2]))
            current = None
        elif current and words == ["TYPE", "ROUTING", ";"]:
            current[1] = True
        elif current and current[2] is None and len(words) == 3 and words[0] == "WIDTH" \
                and words[2] == ";":
            current[2] = float(words[1])
    if not layers:
        fail(path, "no routing layers")
    return layers


# ---------------------------------------------------------------- extraction rules
# OpenRCX reads each DIST row of the OVER, UNDER, DIAGUNDER and OVERUNDER
# tables as spacing, coupling capacitance, fringe capacitance and resistance.
# RESOVER rows hold two neighbour spacings, a third distance column and the
# resistance, so they carry no capacitance and are copied as they are.
#
# A table belongs to the metal in its header. 'Metal 5 UNDER 6' is scaled and
# 'Metal 6 OVER 5' is not, so the Metal5 to TopMetal1 capacitance rises on the
# Metal5 wire only, and TopMetal1 and TopMetal2 keep the kit's values.
HEADER_LINES = [re.compile(pattern) for pattern in (
    r"Extraction Rules for OpenRCX$",
    r"DIAGMODEL (ON|OFF)$",
    r"LayerCount \d+$",
    r"DensityRate \d+( +" + NUMBER + r")*$",
    r"DensityModel \d+$",
    r"END DensityModel \d+$",
)]
FAMILY_LINE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
WIDTH_LINE = re.compile(r"WIDTH Table (\d+) entries:((?: +" + NUMBER + r")*) *$")
TABLE_LINE = re.compile(r"Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) \d+|OVER \d+ UNDER \d+)$")
DIST_LINE = re.compile(r"DIST count (\d+) width (" + NUMBER + r")$")
DATA_LINE = re.compile(r"(" + NUMBER + r")( +" + NUMBER + r"){3} *$")


def parse_rules(text, path):
    """One entry per line: (metal, family) for a data row, None for any other."""
    rows = []
    layer_count = None
    widths = {}
    data_counts = {}
    family = None
    expect_width = False
    in_table = False
    remaining = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        rows.append(None)
        if remaining:
            if not DATA_LINE.match(line):
                fail(path, f"line {number}: expected a DIST row, read '{line}'")
            rows[-1] = family
            data_counts[family] += 1
            remaining -= 1
            continue
        if not line:
            continue
        if line == "END DIST" and remaining == 0:
            remaining = None
            continue
        if any(pattern.match(line) for pattern in HEADER_LINES):
            if line.startswith("LayerCount"):
                layer_count = int(line.split()[1])
            continue
        match = FAMILY_LINE.match(line)
        if match:
            family = (int(match.group(1)), match.group(2))
            data_counts.setdefault(family, 0)
            expect_width = True
            in_table = False
            continue
        match = WIDTH_LINE.match(line)
        if match and expect_width:
            entries = match.group(2).split()
            if len(entries) != int(match.group(1)):
                fail(path, f"line {number}: width table count differs from its entries")
            widths[family] = [float(entry) for entry in entries]
            expect_width = False
            continue
        match = TABLE_LINE.match(line)
        if match and family and not expect_width and int(match.group(1)) == family[0] \
                and (match.group(2) or "OVERUNDER") == family[1]:
            in_table = True
            continue
        match = DIST_LINE.match(line)
        if match and in_table and remaining is None:
            remaining = int(match.group(1))
            continue
        fail(path, f"line {number}: unparsed line '{line}'")
    if remaining is not None:
        fail(path, "file ends inside a DIST table")
    if layer_count is None:
        fail(path, "no LayerCount line")
    return rows, layer_count, widths, data_counts


def required_families(metal):
    families = ["RESOVER", "OVER", "UNDER", "DIAGUNDER"]
    if metal > 1:
        families.append("OVERUNDER")
    return families


def check_rules_layers(path, layer_count, widths, data_counts, layers, lef_path):
    # layer numbering against the technology LEF
    if layer_count != len(layers):
        fail(path, f"LayerCount {layer_count} but {lef_path} has {len(layers)} routing layers")
    for metal in SCALED_METALS:
        if layers[metal - 1][0] != f"Metal{metal}":
            fail(lef_path, f"routing layer {metal} is {layers[metal - 1][0]}, not Metal{metal}")
        for family in required_families(metal):
            if data_counts.get((metal, family), 0) == 0:
                fail(path, f"no 'Metal {metal} {family}' section with data")
    for (metal, family), entries in widths.items():
        if metal > len(layers):
            fail(path, f"Metal {metal} beyond LayerCount {layer_count}")
        name, width = layers[metal - 1]
        if entries and abs(entries[0] - width) > 1e-9:
            fail(path, f"Metal {metal} {family} width {entries[0]} differs from {name} "
                       f"width {width} in {lef_path}")


def scales_capacitance(family):
    return family is not None and family[0] in SCALED_METALS and family[1] != "RESOVER"


def scale_token(token):
    value = float(token)
    return token if value == 0 else f"{value * CAP_FACTOR:.9g}"


def scale_rules(text, rows):
    lines = text.splitlines(keepends=True)
    for index, family in enumerate(rows):
        if scales_capacitance(family):
            line = lines[index]
            words = list(re.finditer(r"\S+", line))
            for word in reversed(words[1:3]):
                line = line[:word.start()] + scale_token(word.group()) + line[word.end():]
            lines[index] = line
    return "".join(lines)


def check_rules(kit_path, out_path):
    kit_text = read_text(kit_path)
    out_text = read_text(out_path)
    kit_rows = parse_rules(kit_text, kit_path)[0]
    out_rows = parse_rules(out_text, out_path)[0]
    kit_lines = kit_text.splitlines()
    out_lines = out_text.splitlines()
    if kit_rows != out_rows:
        fail(out_path, "section layout differs from the kit's")
    ratios = []
    resistances = 0
    upper = 0
    for number, family in enumerate(kit_rows, 1):
        if family is None:
            if kit_lines[number - 1] != out_lines[number - 1]:
                fail(out_path, f"line {number}: differs from the kit outside the DIST rows")
            continue
        kit_values = [float(word) for word in kit_lines[number - 1].split()]
        out_values = [float(word) for word in out_lines[number - 1].split()]
        if len(kit_values) != len(out_values):
            fail(out_path, f"line {number}: column count differs from the kit")
        for column, (old, new) in enumerate(zip(kit_values, out_values)):
            factor = CAP_FACTOR if scales_capacitance(family) and column in (1, 2) else 1.0
            if old == 0:
                if new != 0:
                    fail(out_path, f"line {number}: column {column + 1} is {new}, kit has 0")
                continue
            ratio = new / old
            if abs(ratio - factor) > TOLERANCE * factor:
                fail(out_path, f"line {number}: column {column + 1} ratio {ratio:.7f} "
                               f"to the kit, expected {factor:.2f}")
            if factor != 1.0:
                ratios.append(ratio)
            elif family[0] not in SCALED_METALS:
                upper += 1
            elif column == 3:
                resistances += 1
    if not ratios:
        fail(out_path, "no capacitance was scaled")
    return len(ratios), min(ratios), max(ratios), resistances, upper


# ---------------------------------------------------------------- layer values
RC_OPTIONS = {"-layer", "-via", "-resistance", "-capacitance", "-corner"}
RC_FLAGS = {"-signal", "-clock"}


def parse_layer_rc(text, path):
    """One entry per line: (command, layer, options) for a command, None otherwise."""
    entries = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            entries.append(None)
            continue
        words = line.split()
        if words[0] not in ("set_layer_rc", "set_wire_rc") or line.endswith("\\"):
            fail(path, f"line {number}: unparsed line '{line}'")
        options = {}
        index = 1
        while index < len(words):
            word = words[index]
            if word in RC_FLAGS:
                options[word] = None
                index += 1
            elif word in RC_OPTIONS and index + 1 < len(words):
                options[word] = words[index + 1]
                index += 2
            else:
                fail(path, f"line {number}: unparsed option '{word}'")
        for key in ("-resistance", "-capacitance"):
            if key in options and not NUMBER_ONLY.match(options[key]):
                fail(path, f"line {number}: {key} value '{options[key]}' is not a number")
        entries.append((words[0], options.get("-layer"), options))
    return entries


def scales_layer_rc(entry):
    if entry is None or "-capacitance" not in entry[2]:
        return False
    command, layer, options = entry
    if command == "set_wire_rc":
        return True
    return layer in [f"Metal{metal}" for metal in SCALED_METALS]


def scale_layer_rc(text, path):
    entries = parse_layer_rc(text, path)
    found = {entry[1] for entry in entries if scales_layer_rc(entry) and entry[1]}
    for metal in SCALED_METALS:
        if f"Metal{metal}" not in found:
            fail(path, f"no capacitance for Metal{metal}")
    lines = text.splitlines(keepends=True)
    for index, entry in enumerate(entries):
        if scales_layer_rc(entry):
            lines[index] = re.sub(r"(-capacitance\s+)(\S+)",
                                  lambda match: match.group(1) + scale_token(match.group(2)),
                                  lines[index])
    note = "# Written by scripts/release_b.py from the flow's layer_rc.tcl with Metal1 to " \
           f"Metal5 and wire capacitance times {CAP_FACTOR:.2f}\n"
    return note + "".join(lines)


def check_layer_rc(source_path, out_path):
    source = parse_layer_rc(read_text(source_path), source_path)
    written = parse_layer_rc(read_text(out_path), out_path)[1:]
    if len(source) != len(written):
        fail(out_path, "line count differs from the source")
    scaled = 0
    for number, (old, new) in enumerate(zip(source, written), 1):
        if (old is None) != (new is None) or (old and old[:2] != new[:2]):
            fail(out_path, f"source line {number}: command differs")
        if old is None:
            continue
        for key in ("-resistance", "-capacitance"):
            if (key in old[2]) != (key in new[2]):
                fail(out_path, f"source line {number}: {key} differs")
            if key not in old[2]:
                continue
            factor = CAP_FACTOR if key == "-capacitance" and scales_layer_rc(old) else 1.0
            before, after = float(old[2][key]), float(new[2][key])
            if abs(after - before * factor) > TOLERANCE * abs(before * factor):
                fail(out_path, f"source line {number}: {key} {after} against {before}, "
                               f"expected factor {factor:.2f}")
            scaled += factor != 1.0
    return scaled


# ---------------------------------------------------------------- main
def outputs():
    names = [f"lib/sg13g2_stdcell_{corner}.lib" for corner in CORNERS]
    return names + ["lef/sg13g2_stdcell.lef", "lef/sg13g2_tech.lef", RULES_NAME,
                    "layer_rc.tcl", "manifest.txt"]


def clear(out):
    for name in outputs():
        path = os.path.join(out, name)
        if os.path.exists(path):
            os.remove(path)


def build(kit, layer_rc_path, out):
    # kit files in memory
    manifest = []
    liberty = {}
    for corner in CORNERS:
        source = os.path.join(kit, LIBERTY_FOLDER, f"sg13g2_stdcell_{corner}.lib")
        liberty[corner] = (source, *strip_liberty(source))
    lef_source = os.path.join(kit, LEF_FOLDER, "sg13g2_stdcell.lef")
    lef_text, macros_before, macros_after = strip_lef(lef_source)
    tech_source = os.path.join(kit, LEF_FOLDER, "sg13g2_tech.lef")
    layers = routing_layers(tech_source)

    rules_source = os.path.join(kit, RULES_FOLDER, RULES_NAME)
    rules_text = read_text(rules_source)
    rows, layer_count, widths, data_counts = parse_rules(rules_text, rules_source)
    check_rules_layers(rules_source, layer_count, widths, data_counts, layers, tech_source)
    layer_rc_text = scale_layer_rc(read_text(layer_rc_path), layer_rc_path)

    # cell views
    os.makedirs(os.path.join(out, "lib"), exist_ok=True)
    os.makedirs(os.path.join(out, "lef"), exist_ok=True)
    removed = f"cells {' '.join(CELLS)} removed"
    for corner, (source, text, before, after) in liberty.items():
        name = f"lib/sg13g2_stdcell_{corner}.lib"
        write_text(os.path.join(out, name), text)
        manifest.append((name, source, f"{removed} ({before} -> {after} cells)"))
    write_text(os.path.join(out, "lef/sg13g2_stdcell.lef"), lef_text)
    manifest.append(("lef/sg13g2_stdcell.lef", lef_source,
                     f"macros {' '.join(CELLS)} removed ({macros_before} -> {macros_after} macros)"))
    shutil.copyfile(tech_source, os.path.join(out, "lef/sg13g2_tech.lef"))
    manifest.append(("lef/sg13g2_tech.lef", tech_source, "unchanged"))

    # parasitics and self-checks
    rules_out = os.path.join(out, RULES_NAME)
    write_text(rules_out, scale_rules(rules_text, rows))
    count, lowest, highest, resistances, upper = check_rules(rules_source, rules_out)
    manifest.append((RULES_NAME, rules_source,
                     f"coupling and fringe capacitance of Metal 1 to 5 times {CAP_FACTOR:.2f}, "
                     "resistance and Metal 6 and 7 unchanged"))

    layer_rc_out = os.path.join(out, "layer_rc.tcl")
    write_text(layer_rc_out, layer_rc_text)
    layer_rc_scaled = check_layer_rc(layer_rc_path, layer_rc_out)
    manifest.append(("layer_rc.tcl", os.path.abspath(layer_rc_path),
                     f"capacitance of Metal1 to Metal5 and set_wire_rc times {CAP_FACTOR:.2f}, "
                     "resistance unchanged"))

    # manifest and summary
    width = max(len(name) for name, _, _ in manifest)
    lines = ["# Written by scripts/release_b.py: file, source and change\n"]
    lines += [f"{name:<{width}}  {source}  {change}\n" for name, source, change in manifest]
    write_text(os.path.join(out, "manifest.txt"), "".join(lines))

    print(f"release_b: {len(manifest)} files written to {out}")
    print(f"release_b: cells {macros_before} -> {macros_after} in the LEF and each Liberty")
    print(f"release_b: rules self-check: {count} capacitances of Metal 1 to 5 at ratio "
          f"{lowest:.7f} to {highest:.7f}, {resistances} resistances of Metal 1 to 5 "
          f"and {upper} values of Metal 6 and 7 unchanged")
    print(f"release_b: layer_rc self-check: {layer_rc_scaled} capacitances at "
          f"{CAP_FACTOR:.2f}, resistances unchanged")


def main():
    parser = argparse.ArgumentParser(description="Write kit release B from the installed kit.")
    parser.add_argument("--kit", required=True, help="installed kit, $PDK_ROOT/ihp-sg13g2")
    parser.add_argument("--layer-rc", required=True, help="the flow's layer_rc.tcl")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.kit):
        sys.exit(f"release_b: error: {arguments.kit}: kit folder not found")
    os.makedirs(arguments.out, exist_ok=True)
    clear(arguments.out)
    try:
        build(arguments.kit, arguments.layer_rc, arguments.out)
    except ReleaseError as error:
        clear(arguments.out)
        sys.exit(f"release_b: error: {error}")
    except BaseException:
        clear(arguments.out)
        raise


if __name__ == "__main__":
    main()
