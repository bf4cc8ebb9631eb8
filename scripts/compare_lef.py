#!/usr/bin/env python3
"""Compare the abstract of a block with a reference LEF."""

import argparse
import os
import re
import sys

SHOWN = 20

# Statements read past without comparing them
IGNORED_TOP = {"NAMESCASESENSITIVE", "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING",
               "FIXEDMASK"}
IGNORED_TOP_BLOCKS = {"PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE",
                      "SPACING", "MAXVIASTACK"}
IGNORED_MACRO = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}
IGNORED_PIN = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAPARTIALMETALAREA",
               "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
               "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR"}


def fail(message):
    print(f"compare_lef: FAIL {message}")
    sys.exit(1)


def log(message):
    print(f"compare_lef: {message}")


def tokens(path):
    """Return (line, word) pairs, keeping quoted strings whole and dropping comments."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    words = []
    with open(path) as handle:
        for line, text in enumerate(handle, 1):
            for match in re.finditer(r'"[^"]*"|#.*|;|[^\s;]+', text):
                if match.group(0).startswith("#"):
                    break
                words.append((line, match.group(0)))
    return words


def read_lef(path, wanted):
    """Return the size, origin, pins and units of one macro of a LEF."""
    words = tokens(path)
    position = 0
    ignored = set()

    def take():
        nonlocal position
        if position >= len(words):
            fail(f"{path}: the file ends inside a statement")
        position += 1
        return words[position - 1]

    def rest():
        """Return the words up to the next ';'."""
        found = []
        while True:
            line, word = take()
            if word == ";":
                return found
            found.append(word)

    def close(name):
        line, word = take()
        if word != name:
            fail(f"{path}:{line}: 'END {word}' where 'END {name}' was expected")

    def number(line, word):
        try:
            return round(float(word) * units)
        except ValueError:
            fail(f"{path}:{line}: '{word}' is not a number")

    def geometry(pin, owner):
        """Read LAYER, RECT, POLYGON and VIA statements up to a bare END."""
        layer = None
        while True:
            line, keyword = take()
            if keyword == "END":
                return
            values = rest()
            if keyword == "LAYER":
                layer = values[0] if values else fail(f"{path}:{line}: LAYER without a name")
                continue
            if keyword == "CLASS" and pin is not None:
                ignored.add("PORT CLASS")
                continue
            if keyword not in ("RECT", "POLYGON", "VIA"):
                fail(f"{path}:{line}: unexpected statement '{keyword}' in {owner}")
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"]:
                fail(f"{path}:{line}: {keyword} ITERATE is not supported")
            if pin is None:
                continue
            if keyword == "VIA":
                if len(values) != 3:
                    fail(f"{path}:{line}: VIA needs a point and a via name")
                pin["shapes"].add(("VIA " + values[2], tuple(number(line, word) for word in values[:2])))
                continue
            if layer is None:
                fail(f"{path}:{line}: {keyword} before any LAYER in {owner}")
            coords = [number(line, word) for word in values]
            if keyword == "RECT":
                if len(coords) != 4:
                    fail(f"{path}:{line}: RECT needs 4 numbers, has {len(coords)}")
                x1, y1, x2, y2 = coords
                coords = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif len(coords) < 6 or len(coords) % 2:
                fail(f"{path}:{line}: POLYGON needs 3 or more points")
            pin["shapes"].add((layer, keyword, tuple(coords)))

    def read_pin(name, pins):
        if name in pins:
            fail(f"{path}: pin {name} is defined twice")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set(), "ports": 0}
        pins[name] = pin
        while True:
            line, keyword = take()
            if keyword == "END":
                close(name)
                return
            if keyword == "PORT":
                pin["ports"] += 1
                geometry(pin, f"a PORT of pin {name}")
                continue
            values = rest()
            if keyword == "DIRECTION" and values:
                pin["direction"] = " ".join(values)
            elif keyword == "USE" and len(values) == 1:
                pin["use"] = values[0]
            elif keyword in IGNORED_PIN:
                ignored.add(keyword)
            else:
                fail(f"{path}:{line}: unexpected statement '{keyword}' in pin {name}")

    def read_macro(name):
        macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}}
        while True:
            line, keyword = take()
            if keyword == "END":
                close(name)
                return macro
            if keyword == "PIN":
                read_pin(take()[1], macro["pins"])
                continue
            if keyword == "OBS":
                ignored.add("OBS")
                geometry(None, f"the OBS of {name}")
                continue
            values = rest()
            if keyword == "SIZE" and len(values) == 3 and values[1] == "BY":
                macro["size"] = (number(line, values[0]), number(line, values[2]))
            elif keyword == "ORIGIN" and len(values) == 2:
                macro["origin"] = (number(line, values[0]), number(line, values[1]))
            elif keyword in IGNORED_MACRO:
                ignored.add(keyword)
            else:
                fail(f"{path}:{line}: unexpected statement '{keyword}' in MACRO {name}")

    # Walk the top level
    units = 10000
    names = []
    macro = None
    while position < len(words):
        line, keyword = take()
        if keyword == "END":
            close("LIBRARY")
            break
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or keyword in IGNORED_TOP:
            rest()
        elif keyword == "UNITS":
            while True:
                line, keyword = take()
                if keyword == "END":
                    close("UNITS")
                    break
                values = rest()
                if keyword == "DATABASE" and len(values) == 2 and values[0] == "MICRONS":
                    units = int(float(values[1]))
        elif keyword in IGNORED_TOP_BLOCKS:
            # Skip tech blocks up to their own END
            ignored.add(keyword)
            name = keyword if keyword in ("PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK") else take()[1]
            while True:
                if take()[1] == "END" and take()[1] == name:
                    break
        elif keyword == "MACRO":
            name = take()[1]
            names.append(name)
            found = read_macro(name)
            if wanted is None or name == wanted:
                macro = macro or found
        else:
            fail(f"{path}:{line}: unexpected statement '{keyword}'")

    # Check what was found
    if not names:
        fail(f"{path}: no MACRO")
    if wanted is not None and macro is None:
        fail(f"{path}: no MACRO {wanted} (macros: {' '.join(names)})")
    if wanted is None and len(names) > 1:
        fail(f"{path}: {len(names)} macros, choose one with --macro")
    if macro["size"] is None:
        fail(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        fail(f"{path}: MACRO {macro['name']} has no pins")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no PORT shapes")
    macro["units"] = units
    macro["ignored"] = sorted(ignored)
    return macro


def show(shape, common):
    scale = lambda value: f"{value / common:g}"
    if shape[0].startswith("VIA "):
        return f"{shape[0]} at {' '.join(map(scale, shape[1]))}"
    layer, keyword, coords = shape
    return f"{layer} {keyword} {' '.join(map(scale, coords))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF of the released block")
    parser.add_argument("--candidate", required=True, help="LEF to check against it")
    parser.add_argument("--macro", help="macro to compare, needed when a file holds several")
    args = parser.parse_args()

    # Read both abstracts
    macros = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        log(f"reading {role} {path}")
        macro = read_lef(path, args.macro)
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        log(f"{role}: MACRO {macro['name']}, {len(macro['pins'])} pins, {shapes} pin shapes, "
            f"{macro['units']} units per micron")
        if macro["ignored"]:
            log(f"{role}: ignored {', '.join(macro['ignored'])}")
        macros[role] = macro
    reference, candidate = macros["reference"], macros["candidate"]

    # Bring both to the finer database unit
    common = max(reference["units"], candidate["units"])
    if reference["units"] != candidate["units"]:
        log(f"database units differ ({reference['units']} and {candidate['units']}), "
            f"compared at {common}")
    for macro in (reference, candidate):
        ratio = common // macro["units"]
        if common % macro["units"]:
            fail(f"database units {reference['units']} and {candidate['units']} have no common grid")
        macro["size"] = tuple(value * ratio for value in macro["size"])
        macro["origin"] = tuple(value * ratio for value in macro["origin"])
        for pin in macro["pins"].values():
            pin["shapes"] = {(shape[0], tuple(v * ratio for v in shape[1])) if shape[0].startswith("VIA ")
                             else (shape[0], shape[1], tuple(v * ratio for v in shape[2]))
                             for shape in pin["shapes"]}

    differences = []
    notes = []

    # Compare the outline
    size = lambda pair: f"{pair[0] / common:g} BY {pair[1] / common:g}"
    if reference["size"] != candidate["size"]:
        differences.append(f"SIZE {size(candidate['size'])} differs from {size(reference['size'])}")
    if reference["origin"] != candidate["origin"]:
        differences.append(f"ORIGIN {size(candidate['origin'])} differs from {size(reference['origin'])}")

    # Compare the pin lists
    reference_pins, candidate_pins = reference["pins"], candidate["pins"]
    for name in reference_pins:
        if name not in candidate_pins:
            differences.append(f"pin {name} is missing from the candidate")
    for name in candidate_pins:
        if name not in reference_pins:
            differences.append(f"pin {name} is not in the reference")
    common_pins = [name for name in reference_pins if name in candidate_pins]
    candidate_order = [name for name in candidate_pins if name in reference_pins]
    if common_pins != candidate_order:
        moved = sum(1 for a, b in zip(common_pins, candidate_order) if a != b)
        first = next(a for a, b in zip(common_pins, candidate_order) if a != b)
        notes.append(f"pins are in another order ({moved} positions differ, first at pin {first})")

    # Compare each pin
    compared = 0
    for name in common_pins:
        old, new = reference_pins[name], candidate_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name} {field.upper()} {new[field]} differs from {old[field]}")
        compared += len(old["shapes"] | new["shapes"])
        for shape in sorted(old["shapes"] - new["shapes"], key=str):
            differences.append(f"pin {name} lost {show(shape, common)}")
        for shape in sorted(new["shapes"] - old["shapes"], key=str):
            differences.append(f"pin {name} gained {show(shape, common)}")

    # Report
    log(f"compared {len(common_pins)} pins and {compared} shapes")
    for note in notes:
        log(f"note: {note}")
    for difference in differences[:SHOWN]:
        log(f"DIFF {difference}")
    if len(differences) > SHOWN:
        log(f"{len(differences) - SHOWN} more differences not shown")
    if differences:
        fail(f"{len(differences)} differences between {args.candidate} and {args.reference}")
    log(f"PASS {args.candidate} matches {args.reference}: size {size(reference['size'])}, "
        f"{len(common_pins)} pins, {compared} shapes")


if __name__ == "__main__":
    main()
