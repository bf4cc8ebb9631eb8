#!/usr/bin/env python3
# Pin sides of the block outline

import argparse
import os
import re
import sys
from fractions import Fraction

from lef_reader import LefReader, words_of

SHOWN = 20
TOLERANCE = Fraction(1, 1000)
EDGES = ("west", "east", "north", "south")
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_USES = {"POWER", "GROUND"}
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")

OUTLINES = {
    "portrait": {
        "west": ("s_iq_*", "s_llr_*"),
        "east": ("s_harq_*", "m_harq_*"),
        "north": ("ahb_*", "m_mask_*"),
        "south": ("clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"),
    },
    "landscape": {
        "north": ("s_iq_*", "s_llr_*"),
        "south": ("s_harq_*", "m_harq_*"),
        "west": ("ahb_*", "hclk", "hresetn", "m_mask_*"),
        "east": ("clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"),
    },
}
HARQ_EDGES = {"portrait": "east", "landscape": "south"}

# DEF orientations applied to a pin shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}

DEF_SKIPPED = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def log(message):
    print(f"pin_sides: {message}", flush=True)


def stop(message):
    log(f"ERROR {message}")
    log("cannot run")
    sys.exit(2)


def microns(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def points_of(path, line, values):
    """Read '( x y )' groups of integers."""
    if len(values) % 4:
        stop(f"{path}:{line}: cannot read the points in '{' '.join(values)}'")
    points = []
    for index in range(0, len(values), 4):
        opening, x, y, closing = values[index:index + 4]
        if opening != "(" or closing != ")":
            stop(f"{path}:{line}: cannot read the points in '{' '.join(values)}'")
        try:
            points.append((int(x), int(y)))
        except ValueError:
            stop(f"{path}:{line}: '{x} {y}' is not a point in database units")
    return points


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path, for_pins):
    """Return units, die and the words of the PINS section of a DEF."""
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    units = None
    die = None
    pin_lines = None
    pins_line = 0
    statement = []
    with open(path, errors="replace") as handle:
        for line, text in enumerate(handle, 1):
            if pin_lines is not None:
                if text.split()[:2] == ["END", "PINS"]:
                    break
                pin_lines.append(text)
                continue
            fields = text.split()
            if statement or fields[:1] == ["DIEAREA"]:
                statement.extend(fields)
                if ";" not in fields:
                    continue
                die = die_of(path, line, statement)
                statement = []
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                try:
                    units = int(fields[3])
                except (IndexError, ValueError):
                    stop(f"{path}:{line}: cannot read '{text.strip()}'")
            elif fields[:1] == ["PINS"]:
                pin_lines = []
                pins_line = line
                declared = fields[1] if len(fields) > 1 else ""
            if not for_pins and units is not None and die is not None:
                break
        else:
            if pin_lines is not None:
                stop(f"{path}: the PINS section has no END PINS")

    # Check what was found
    if units is None:
        stop(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        stop(f"{path}: no DIEAREA")
    die = tuple(Fraction(value, units) for value in die)
    if not for_pins:
        return units, die, None
    if pin_lines is None:
        stop(f"{path}: no PINS section")
    if not declared.isdigit():
        stop(f"{path}:{pins_line}: cannot read the PINS count '{declared}'")
    return units, die, (int(declared), words_of(pin_lines, pins_line + 1))


def die_of(path, line, fields):
    points = points_of(path, line, fields[1:fields.index(";")])
    if len(points) < 2:
        stop(f"{path}:{line}: DIEAREA needs two points")
    box = bounds(points)
    if len(points) > 2 and (len(points) != 4 or any(x not in (box[0], box[2]) or y not in (box[1], box[3])
                                                    for x, y in points)):
        stop(f"{path}:{line}: DIEAREA is not a rectangle")
    return box


def read_def_pins(path, units, declared, words):
    """Return the pins of a DEF PINS section with shapes in microns."""
    statements = []
    for line, word in words:
        if not statements or statements[-1][-1][1] == ";":
            if word != "-":
                stop(f"{path}:{line}: '{word}' where a pin ('-') was expected")
            statements.append([])
        statements[-1].append((line, word))
    if statements and statements[-1][-1][1] != ";":
        stop(f"{path}: the last pin has no ';'")
    if len(statements) != declared:
        stop(f"{path}: PINS declares {declared} pins, {len(statements)} were read")
    return [read_def_pin(path, units, statement) for statement in statements]


def read_def_pin(path, units, words):
    if len(words) < 3:
        stop(f"{path}:{words[0][0]}: a pin without a name")
    name = words[1][1]
    pin = {"name": name, "use": "SIGNAL", "shapes": [], "unplaced": 0}

    # Split into '+' clauses
    clauses = []
    for line, word in words[2:-1]:
        if word == "+":
            clauses.append((line, []))
        elif clauses:
            clauses[-1][1].append(word)
        else:
            stop(f"{path}:{line}: '{word}' where '+' was expected in pin {name}")

    # Read ports, shapes and placements
    pending = []
    for line, values in clauses:
        if not values:
            stop(f"{path}:{line}: an empty '+' in pin {name}")
        keyword, arguments = values[0], values[1:]
        if keyword == "PORT":
            if pending:
                pin["unplaced"] += 1
            pending = []
        elif keyword in ("LAYER", "POLYGON"):
            if not arguments:
                stop(f"{path}:{line}: {keyword} without a layer in pin {name}")
            layer, rest = arguments[0], arguments[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            points = points_of(path, line, rest)
            if (keyword == "LAYER" and len(points) != 2) or (keyword == "POLYGON" and len(points) < 3):
                stop(f"{path}:{line}: {keyword} of pin {name} has {len(points)} points")
            pending.append((layer, bounds(points)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if len(arguments) != 5 or arguments[4] not in ORIENTATIONS:
                stop(f"{path}:{line}: cannot read '+ {' '.join(values)}' in pin {name}")
            (origin_x, origin_y), = points_of(path, line, arguments[:4])
            turn = ORIENTATIONS[arguments[4]]
            for layer, (x0, y0, x1, y1) in pending:
                corners = [turn(x0, y0), turn(x1, y1)]
                box = bounds(corners)
                pin["shapes"].append((layer, Fraction(box[0] + origin_x, units), Fraction(box[1] + origin_y, units),
                                      Fraction(box[2] + origin_x, units), Fraction(box[3] + origin_y, units)))
            pending = []
        elif keyword == "USE":
            pin["use"] = arguments[0] if arguments else stop(f"{path}:{line}: USE without a value")
        elif keyword == "VIA":
            stop(f"{path}:{line}: pin {name} has a VIA shape, which this check does not size")
        elif keyword in DEF_SKIPPED or keyword.startswith("ANTENNA"):
            continue
        else:
            stop(f"{path}:{line}: unexpected '+ {keyword}' in pin {name}")
    if pending:
        pin["unplaced"] += 1
    return pin


class SidesReader(LefReader):
    """Read pin shapes as boxes in microns and stop on a VIA shape."""

    top_lists = {"UNITS", "PROPERTYDEFINITIONS"}
    macro_geometry = {"OBS", "DENSITY"}
    pin_statements = {"DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAMODEL"}
    pin_prefixes = ("ANTENNA",)
    geometry_statements = {kind: {"CLASS", "WIDTH"} for kind in ("PORT", "OBS", "DENSITY")}
    reads_vias = False

    def value(self, word):
        return Fraction(word)

    def shape(self, pin, owner, line, keyword, layer, values):
        coordinates = [self.number(line, word) for word in values]
        if (keyword == "RECT" and len(coordinates) != 4) or len(coordinates) < 4 or len(coordinates) % 2:
            stop(f"{self.path}:{line}: cannot read the {keyword} in {owner}")
        if layer is None:
            stop(f"{self.path}:{line}: {keyword} before any LAYER in {owner}")
        if pin is not None:
            pin["shapes"].append((layer,) + bounds(list(zip(coordinates[0::2], coordinates[1::2]))))


def read_lef(path):
    """Return the size and pins of the one MACRO of a LEF, shapes in microns."""
    macros = SidesReader(path, stop).read()

    # Check what was found
    if len(macros) != 1:
        stop(f"{path}: {len(macros)} macros, the check reads a LEF with exactly one")
    macro = macros[0]
    if macro["size"] is None:
        stop(f"{path}: MACRO {macro['name']} has no SIZE")
    shift_x, shift_y = macro["origin"]
    for pin in macro["pins"]:
        pin["unplaced"] = 0
        pin["shapes"] = [(layer, x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return macro


def matcher(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def along(edge, box):
    """Return the span of a box along an edge."""
    return (box[0], box[2]) if edge in ("north", "south") else (box[1], box[3])


def place(pin, die, wanted):
    """Return the nearest edge of a pin and how far its shape stays from that edge."""
    box = (min(shape[1] for shape in pin["shapes"]), min(shape[2] for shape in pin["shapes"]),
           max(shape[3] for shape in pin["shapes"]), max(shape[4] for shape in pin["shapes"]))
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    nearest = min(distances.values())
    candidates = [edge for edge in EDGES if distances[edge] == nearest]
    edge = wanted if wanted in candidates else candidates[0]
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return edge, abs(gaps[edge]), box


class Rule:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def report(self, passed_message):
        for message in self.failures[:SHOWN]:
            print(f"FAIL {self.name}: {message}", flush=True)
        if len(self.failures) > SHOWN:
            print(f"FAIL {self.name}: {len(self.failures) - SHOWN} more failures not shown", flush=True)
        if not self.failures:
            print(f"PASS {self.name}: {passed_message}", flush=True)
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description="Check the edge, layer, bit order and spacing of the block's pins")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", metavar="FILE", help="layout to read (DIEAREA and PINS)")
    source.add_argument("--lef", dest="lef_path", metavar="FILE", help="abstract to read (SIZE and PIN ports)")
    parser.add_argument("--outline", required=True, choices=sorted(OUTLINES))
    die_source = parser.add_mutually_exclusive_group()
    die_source.add_argument("--die", nargs=2, type=Fraction, metavar=("WIDTH", "HEIGHT"), help="expected die in um")
    die_source.add_argument("--def-die", metavar="FILE", help="layout whose DIEAREA gives the expected die")
    parser.add_argument("--harq-pitch", type=Fraction, default=Fraction("0.2"),
                        help="smallest pin pitch in um on the edge of the HARQ ports")
    parser.add_argument("--expect-ports", type=int, metavar="N", help="expected number of signal ports")
    options = parser.parse_args()

    # Read the pins and the die
    if options.def_path:
        log(f"reading DEF {options.def_path}")
        units, die, (declared, words) = read_def(options.def_path, True)
        pins = read_def_pins(options.def_path, units, declared, words)
        log(f"UNITS DISTANCE MICRONS {units}, DIEAREA {microns(die[0])} {microns(die[1])} "
            f"{microns(die[2])} {microns(die[3])} um")
        size_name = "DIEAREA"
    else:
        log(f"reading LEF {options.lef_path}")
        macro = read_lef(options.lef_path)
        pins = macro["pins"]
        die = (Fraction(0), Fraction(0)) + macro["size"]
        log(f"MACRO {macro['name']}, SIZE {microns(die[2])} BY {microns(die[3])}")
        size_name = "SIZE"
    if not pins:
        stop("no pins found")
    width, height = die[2] - die[0], die[3] - die[1]
    if width <= 0 or height <= 0:
        stop(f"the die {microns(width)} by {microns(height)} um is empty")

    # Set the supply pins aside
    supplies = [pin["name"] for pin in pins if pin["use"] in SUPPLY_USES]
    ports = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    log(f"{len(pins)} pins, {len(ports)} signal ports, supply pins not checked: {' '.join(supplies) or 'none'}")
    if not ports:
        stop("no signal ports found")

    # Find the group of each port
    outline = OUTLINES[options.outline]
    harq_edge = HARQ_EDGES[options.outline]
    patterns = [(edge, matcher(pattern)) for edge in EDGES for pattern in outline[edge]]
    log(f"outline {options.outline}, HARQ ports on the {harq_edge} edge with a pitch of at least "
        f"{microns(options.harq_pitch)} um")
    side = Rule("side")
    layer_rule = Rule("layer")
    order = Rule("order")
    spacing = Rule("spacing")
    placed = []
    for pin in ports:
        name = pin["name"]
        groups = sorted({edge for edge, pattern in patterns if pattern.match(name)}, key=EDGES.index)
        if not groups:
            side.fail(f"{name} belongs to no group of the {options.outline} outline")
        elif len(groups) > 1:
            side.fail(f"{name} belongs to the groups of the {' and '.join(groups)} edges")
        wanted = groups[0] if len(groups) == 1 else None
        if not pin["shapes"]:
            side.fail(f"{name} has no placed shape")
            continue
        if pin["unplaced"]:
            side.fail(f"{name} has {pin['unplaced']} port(s) that are not placed")
        edge, gap, box = place(pin, die, wanted)
        placed.append((pin, wanted, edge, box))
        if wanted and edge != wanted:
            side.fail(f"{name} is on the {edge} edge, its group is on the {wanted} edge")
        elif gap > TOLERANCE:
            side.fail(f"{name} stands {microns(gap)} um off the {edge} edge")

    # Count the pins on each edge
    for edge in EDGES:
        layers = {}
        for pin, _, pin_edge, _ in placed:
            if pin_edge == edge:
                for shape_layer in {shape[0] for shape in pin["shapes"]}:
                    layers[shape_layer] = layers.get(shape_layer, 0) + 1
        count = sum(1 for entry in placed if entry[2] == edge)
        shown = ", ".join(f"{name} {layers[name]}" for name in sorted(layers))
        log(f"{edge} edge: {count} pins ({shown or 'none'})")

    # Check the layers
    for pin, _, edge, _ in placed:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [EDGE_LAYERS[edge]]:
            layer_rule.fail(f"{pin['name']} on the {edge} edge is on {' '.join(layers)}, not {EDGE_LAYERS[edge]}")

    # Check the bit order of each bus
    buses = {}
    for pin, _, edge, box in placed:
        bit = BUS_BIT.match(pin["name"])
        if bit:
            buses.setdefault(bit.group(1), []).append((int(bit.group(2)), edge, box))
    for name in sorted(buses):
        # Order only the bits on the edge that holds most of the bus, because the side rule reports the rest
        edges = [entry[1] for entry in buses[name]]
        edge = max(EDGES, key=edges.count)
        bits = sorted((entry for entry in buses[name] if entry[1] == edge), key=lambda entry: entry[0])
        axis = "x" if edge in ("north", "south") else "y"
        for (index, _, box), (next_index, _, next_box) in zip(bits, bits[1:]):
            low, high = sum(along(edge, box)) / 2, sum(along(edge, next_box)) / 2
            if next_index == index:
                order.fail(f"{name}[{index}] appears twice")
                break
            if high <= low:
                order.fail(f"{name} on the {edge} edge: [{index}] at {axis} {microns(low)} um, "
                           f"[{next_index}] at {axis} {microns(high)} um")
                break

    # Check overlaps and the HARQ pitch
    smallest_pitch = None
    for edge in EDGES:
        row = sorted(((along(edge, box), pin["name"]) for pin, _, pin_edge, box in placed if pin_edge == edge),
                     key=lambda entry: (entry[0][0] + entry[0][1], entry[1]))
        reach = None
        for span, name in sorted(row):
            if reach is not None and span[0] <= reach[0][1]:
                contact = "touch" if span[0] == reach[0][1] else "overlap"
                spacing.fail(f"{reach[1]} and {name} {contact} on the {edge} edge")
            if reach is None or span[1] > reach[0][1]:
                reach = (span, name)
        if edge != harq_edge:
            continue
        for (span, name), (next_span, next_name) in zip(row, row[1:]):
            pitch = (next_span[0] + next_span[1] - span[0] - span[1]) / 2
            smallest_pitch = pitch if smallest_pitch is None else min(smallest_pitch, pitch)
            if pitch < options.harq_pitch:
                spacing.fail(f"{name} and {next_name} stand {microns(pitch)} um apart on the {edge} edge, "
                             f"under {microns(options.harq_pitch)} um")
    if smallest_pitch is not None:
        log(f"smallest pitch on the {harq_edge} edge: {microns(smallest_pitch)} um")

    # Report the first four rules
    results = [
        side.report(f"{len(ports)} signal ports stand on the edges of their groups"),
        layer_rule.report(f"{len(placed)} pins on M4 on the west and east edges and on M5 on the north and south"),
        order.report(f"{len(buses)} buses stand in index order"),
        spacing.report(f"no pins overlap, and pins on the {harq_edge} edge stand at least "
                       f"{microns(options.harq_pitch)} um apart"),
    ]

    # Compare the die
    expected = None
    if options.die:
        expected = tuple(options.die)
        log(f"expected die {microns(expected[0])} by {microns(expected[1])} um from --die")
    elif options.def_die:
        log(f"reading DIEAREA of {options.def_die}")
        _, other, _ = read_def(options.def_die, False)
        expected = (other[2] - other[0], other[3] - other[1])
        log(f"expected die {microns(expected[0])} by {microns(expected[1])} um from {options.def_die}")
    if expected:
        size = Rule("size")
        if abs(width - expected[0]) > TOLERANCE or abs(height - expected[1]) > TOLERANCE:
            size.fail(f"{size_name} {microns(width)} BY {microns(height)} differs from the die "
                      f"{microns(expected[0])} by {microns(expected[1])} um")
        results.append(size.report(f"{size_name} {microns(width)} BY {microns(height)} matches the die"))
    else:
        log(f"{size_name} {microns(width)} BY {microns(height)} not compared, no --die or --def-die given")

    # Count the ports
    if options.expect_ports is not None:
        count = Rule("ports")
        if len(ports) != options.expect_ports:
            count.fail(f"{len(ports)} signal ports, {options.expect_ports} expected")
        results.append(count.report(f"{len(ports)} signal ports as expected"))

    passed = sum(results)
    log(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
