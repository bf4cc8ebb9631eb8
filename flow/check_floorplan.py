# Floorplan and scan check of clid

import argparse
import math
import os
import re
import sys

import odb

PORT_SIDES = {
    "portrait": [
        (r"^s_iq_", "west"),
        (r"^s_llr_", "west"),
        (r"^(s|m)_harq_", "east"),
        (r"^ahb_", "north"),
        (r"^m_mask_", "north"),
        (r"^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in|scan_out)(\[|$)", "south"),
    ],
    "landscape": [
        (r"^(s_iq|s_llr)_", "north"),
        (r"^(s|m)_harq_", "south"),
        (r"^(ahb_|m_mask_|hclk$|hresetn$)", "west"),
        (r"^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)", "east"),
    ],
}
HARQ_EDGES = {"portrait": "east", "landscape": "south"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


# Read plain assignments of a settings file
def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match and "$" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


# Read a DEF with the platform's LEFs
def load(path):
    database = odb.dbDatabase.create()
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    for lef in lefs:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDefUnits()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")


# Check utilization and aspect ratio
def check_outline(floorplan, settings):
    failures = []
    core = floorplan.getCoreArea()
    die = floorplan.getDieArea()
    core_area = microns(floorplan, core.dx()) * microns(floorplan, core.dy())
    used = 0.0
    for inst in floorplan.getInsts():
        if is_physical(inst):
            continue
        master = inst.getMaster()
        used += microns(floorplan, master.getWidth()) * microns(floorplan, master.getHeight())
    utilization = 100 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    print(f"  utilization {utilization:.1f}% against {target:.0f}%")
    if abs(utilization - target) > 2:
        failures.append(f"utilization {utilization:.1f}% is not within 2 points of {target:.0f}%")
    landscape = settings.get("FLOORPLAN_OUTLINE") == "landscape"
    aspect = die.dx() / die.dy() if landscape else die.dy() / die.dx()
    ratio = "width over height" if landscape else "height over width"
    wanted = float(settings["CORE_ASPECT_RATIO"])
    print(f"  die {microns(floorplan, die.dx()):.2f} x {microns(floorplan, die.dy()):.2f} um, "
          f"{ratio} {aspect:.3f}")
    if abs(aspect - wanted) > 0.02 * wanted:
        failures.append(f"{ratio} is {aspect:.3f}, not {wanted}")
    return failures


# Check that no cell or row enters a macro halo
def check_keepouts(block, settings):
    failures = []
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * block.getDefUnits())
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * block.getDefUnits())
    zones = []
    for inst in block.getInsts():
        if is_macro(inst):
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y,
                          box.xMax() + halo_x, box.yMax() + halo_y))
    if not zones:
        failures.append("the layout holds no macros")
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                failures.append(f"cell {inst.getName()} stands in the keep-out of {name}")
                break
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                failures.append(f"row {row.getName()} runs into the keep-out of {name}")
                break
    return failures[:20]


# Find the die edge nearest a port
def pin_side(block, bterm):
    die = block.getDieArea()
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        return None
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


# Check port edges, pin layers and HARQ pin spacing
def check_pins(block, settings):
    failures = []
    layers = {"west": settings["IO_PLACER_H"], "east": settings["IO_PLACER_H"],
              "north": settings["IO_PLACER_V"], "south": settings["IO_PLACER_V"]}
    outline = settings.get("FLOORPLAN_OUTLINE") or "portrait"
    harq_edge = HARQ_EDGES[outline]
    harq = []
    llr_top = iq_bottom = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PORT_SIDES[outline] if re.match(pattern, name)), None)
        side = pin_side(block, bterm)
        if wanted is None:
            failures.append(f"port {name} belongs to no pin group")
            continue
        if side != wanted:
            failures.append(f"port {name} is on the {side} edge, not the {wanted}")
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != layers[side]:
                    failures.append(f"port {name} is on {box.getTechLayer().getName()}, not {layers[side]}")
        found, x, y = bterm.getFirstPinLocation()
        if wanted == harq_edge:
            harq.append(y if harq_edge in ("west", "east") else x)
        if name.startswith("s_llr_"):
            llr_top = max(llr_top or y, y)
        if name.startswith("s_iq_"):
            iq_bottom = min(iq_bottom or y, y)
    harq.sort()
    pitch = float(settings["HARQ_PIN_PITCH"]) * block.getDefUnits()
    close = sum(1 for low, high in zip(harq, harq[1:]) if high - low < pitch - 1)
    print(f"  {len(harq)} HARQ pins, {close} closer than {settings['HARQ_PIN_PITCH']} um")
    if close:
        failures.append(f"{close} HARQ pins stand closer than {settings['HARQ_PIN_PITCH']} um")
    if outline == "portrait" and llr_top is not None and iq_bottom is not None and llr_top > iq_bottom:
        failures.append("LLR pins are not below the IQ pins on the west edge")
    return failures[:20]


# Find the macro edge that holds every signal pin
def pin_edge(inst):
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() == box.xMin():
            edges.add("west")
        elif pin.xMax() == box.xMax():
            edges.add("east")
        elif pin.yMin() == box.yMin():
            edges.add("south")
        elif pin.yMax() == box.yMax():
            edges.add("north")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


# Check macro orientation and what the pin edge faces
def check_macros(block, settings):
    failures = []
    core = block.getCoreArea()
    depth = round(5 * block.getDefUnits())
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            failures.append(f"macro {name} is oriented {orient}, not N or MY")
        edge = pin_edge(inst)
        box = inst.getBBox()
        if edge not in ("west", "east"):
            failures.append(f"macro {name} has its pins on {edge or 'several edges'}")
            continue
        x0, x1 = (box.xMin() - depth, box.xMin()) if edge == "west" else (box.xMax(), box.xMax() + depth)
        if x0 < core.xMin() or x1 > core.xMax():
            failures.append(f"macro {name} faces its pins to the core edge")
        for other in macros:
            other_box = other.getBBox()
            if other is not inst and x0 < other_box.xMax() and other_box.xMin() < x1 \
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                failures.append(f"macro {name} faces its pins to {other.getName()}")
        print(f"  {name} {orient}, pins to the {edge}")
    return failures


# Find the driver of a net
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


# Trace a clock pin to its port
def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif len(inputs) == 1:
            iterm = inputs[0]
        else:
            return None
    return None


# Tell buffers and inverters from other cells
def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or re.match(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)", master.getName()):
        return False
    inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
    outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


# Find scan inputs behind a net and its repeaters
def scan_loads(net, depth=8):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm.getInst())
        elif depth and is_repeater(iterm.getInst()):
            output = next(pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
            if output.getNet() is not None:
                found += scan_loads(output.getNet(), depth - 1)
    return found


# Find flops fed from another clock within four gates
def crosses_clocks(inst, clock):
    frontier = [inst.findITerm("D")]
    for _ in range(4):
        following = []
        for pin in frontier:
            source = driver(pin.getNet()) if pin.getNet() else None
            if source is None or isinstance(source, odb.dbBTerm):
                continue
            cell = source.getInst()
            name = cell.getMaster().getName()
            if re.match(r"^(DFF|SDF|ASYNC)", name):
                if clock_root(cell.findITerm("CLK")) != clock:
                    return True
                continue
            if cell.getMaster().isBlock() or name.startswith("ICG"):
                continue
            following += [input for input in cell.getITerms() if input.isInputSignal()]
        frontier = following
    return False


# Trace and measure the scan chains
def check_chains(block, settings):
    failures = []
    count = int(settings["SCAN_CHAINS"])
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^DFFHQN", inst.getMaster().getName())]
    if plain:
        failures.append(f"{len(plain)} flops were not swapped for scan flops, such as {plain[0]}")
    visited = set()
    lengths = {}
    for index in range(count):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain = []
        clocks = set()
        while net is not None:
            loads = [inst for inst in scan_loads(net) if inst.getName() not in visited]
            if not loads:
                break
            if len(loads) > 1:
                failures.append(f"chain {index} forks at {net.getName()}")
                break
            inst = loads[0]
            visited.add(inst.getName())
            chain.append(inst)
            clocks.add(clock_root(inst.findITerm("CLK")))
            net = inst.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{index}]")
        reaches = False
        if chain and out and out.getNet():
            source = driver(out.getNet())
            while source is not None and not isinstance(source, odb.dbBTerm):
                inst = source.getInst()
                if inst.getName() == chain[-1].getName() or not is_repeater(inst):
                    break
                input_net = next(pin for pin in inst.getITerms() if pin.isInputSignal()).getNet()
                source = driver(input_net) if input_net else None
            reaches = source is not None and not isinstance(source, odb.dbBTerm) \
                and source.getInst().getName() == chain[-1].getName()
        if not chain:
            failures.append(f"scan_in[{index}] starts no chain")
            continue
        if not reaches:
            failures.append(f"chain {index} does not end at scan_out[{index}]")
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {index} runs on clocks {sorted(str(clock) for clock in clocks)}")
        clock = next(iter(clocks))
        if crosses_clocks(chain[-1], clock):
            failures.append(f"chain {index} ends on {chain[-1].getName()}, which takes data from another clock")
        lengths.setdefault(clock, []).append(len(chain))
        print(f"  chain {index:2d} on {clock}: {len(chain)} flops")
    missing = len(flops) - len(visited)
    if missing:
        failures.append(f"{missing} scan flops are in no chain")
    if lengths:
        longest = max(max(values) for values in lengths.values())
        for clock, values in lengths.items():
            if max(values) - min(values) > 1:
                failures.append(f"chains on {clock} run from {min(values)} to {max(values)} flops")
        limit = 1.1 * math.ceil(len(flops) / count)
        if longest > limit:
            failures.append(f"the longest chain has {longest} flops, over {limit:.0f}")
    enable = block.findBTerm(settings["SCAN_ENABLE_PORT"])
    if enable is None or enable.getNet() is None or len(enable.getNet().getITerms()) > 32:
        failures.append("scan enable has no buffer tree")
    return failures[:20]


# Check signal and supply layers
def check_layers(block, settings):
    failures = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings[name] not in SIGNAL_LAYERS:
            failures.append(f"{name} is {settings[name]}, outside M1 to M7")
    if settings["PDN_PIN_LAYER"] != "M9":
        failures.append(f"supply pins are on {settings['PDN_PIN_LAYER']}, not M9")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = set()
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        layers.add(box.getTechLayer().getName())
            for layer in SUPPLY_LAYERS:
                if layer not in layers:
                    failures.append(f"supply net {net.getName()} has no straps on {layer}")
            pins = {box.getTechLayer().getName() for bterm in net.getBTerms()
                    for pin in bterm.getBPins() for box in pin.getBoxes()}
            if pins != {"M9"}:
                failures.append(f"supply net {net.getName()} has pins on {sorted(pins) or 'no layer'}")
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                    failures.append(f"net {net.getName()} is routed on {layer.getName()}")
                    break
    return failures[:20]


# Run every check and count the failures
def main():
    parser = argparse.ArgumentParser(description="Check the clid layout against its floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed stage")
    parser.add_argument("--config", default="flow/config.mk", help="layout settings")
    parser.add_argument("--outline", choices=("portrait", "landscape"), help="outline, in place of the settings'")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    if arguments.outline:
        settings["FLOORPLAN_OUTLINE"] = arguments.outline
    print(f"reading {arguments.floorplan}")
    floorplan = load(arguments.floorplan)
    print(f"reading {arguments.placed}")
    placed = load(arguments.placed)

    checks = [
        ("outline", check_outline, floorplan),
        ("keep-outs", check_keepouts, placed),
        ("pins", check_pins, placed),
        ("macros", check_macros, placed),
        ("chains", check_chains, placed),
        ("layers", check_layers, placed),
    ]
    failed = 0
    for name, check, block in checks:
        print(f"checking {name}")
        failures = check(block, settings)
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        if failures:
            failed += 1
        else:
            print(f"PASS {name}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


# Exit by code, because the layout tool's Python ends with 0 otherwise
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"ERROR the check could not run: {error!r}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
