#!/usr/bin/env python3
"""Compare the abstract of a block with a reference LEF."""

import argparse
import sys

from lef_reader import LefReader

SHOWN = 20


def fail(message):
    print(f"compare_lef: FAIL {message}")
    sys.exit(1)


def log(message):
    print(f"compare_lef: {message}")


class AbstractReader(LefReader):
    """Read pin shapes in database units and keep VIA shapes."""

    # Read strictly, because replaced bytes would let two different pin names compare equal.
    errors = "strict"
    top_blocks = LefReader.top_blocks | {"PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK"}
    unnamed_blocks = {"PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK"}
    pin_statements = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                      "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                      "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
    geometry_statements = {"PORT": {"CLASS"}}
    unique_pins = True
    units = 10000

    # Message wording
    port_owner = "a PORT of pin {name}"
    layer_error = "LAYER without a name"
    iterate_error = "{keyword} ITERATE is not supported"

    def value(self, word):
        return round(float(word) * self.units)

    def unit(self, keyword, values):
        if keyword == "DATABASE" and len(values) == 2 and values[0] == "MICRONS":
            self.units = int(float(values[1]))

    def shape(self, pin, owner, line, keyword, layer, values):
        if pin is None:
            return
        if keyword == "VIA":
            if len(values) != 3:
                fail(f"{self.path}:{line}: VIA needs a point and a via name")
            pin["shapes"].append(("VIA " + values[2], tuple(self.number(line, word) for word in values[:2])))
            return
        if layer is None:
            fail(f"{self.path}:{line}: {keyword} before any LAYER in {owner}")
        coords = [self.number(line, word) for word in values]
        if keyword == "RECT":
            if len(coords) != 4:
                fail(f"{self.path}:{line}: RECT needs 4 numbers, has {len(coords)}")
            x1, y1, x2, y2 = coords
            coords = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif len(coords) < 6 or len(coords) % 2:
            fail(f"{self.path}:{line}: POLYGON needs 3 or more points")
        pin["shapes"].append((layer, keyword, tuple(coords)))


def read_lef(path, wanted):
    """Return the size, origin, pins and units of one macro of a LEF."""
    reader = AbstractReader(path, fail)
    macros = reader.read()

    # Check what was found
    names = [macro["name"] for macro in macros]
    chosen = [macro for macro in macros if wanted is None or macro["name"] == wanted]
    if not names:
        fail(f"{path}: no MACRO")
    if wanted is not None and not chosen:
        fail(f"{path}: no MACRO {wanted} (macros: {' '.join(names)})")
    if wanted is None and len(names) > 1:
        fail(f"{path}: {len(names)} macros, choose one with --macro")
    macro = chosen[0]
    if macro["size"] is None:
        fail(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        fail(f"{path}: MACRO {macro['name']} has no pins")
    for pin in macro["pins"]:
        if not pin["shapes"]:
            fail(f"{path}: pin {pin['name']} has no PORT shapes")
        pin["shapes"] = set(pin["shapes"])
    macro["pins"] = {pin["name"]: pin for pin in macro["pins"]}
    macro["units"] = reader.units
    macro["ignored"] = sorted(reader.ignored)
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
