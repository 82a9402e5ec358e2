# Run as: openroad -python -exit scripts/check_floorplan.py PLACED.def [--settings FILE ...] [--only NAME,...]
# Settings files are sourced in the order given (default flow/settings.tcl), a build's own after the released ones.
# --spares names the unused spare flops, one a line, which are on no chain and reach no clock port.
import os
import re
import subprocess
import sys

import odb

UTILIZATION_TARGET = 0.63
UTILIZATION_RANGE = (60.0, 70.0)   # placed, percent: taps and placement repair add up to 7 points
ASPECT_TARGET = 1.5                # height over width
ASPECT_TOLERANCE = 0.02            # relative, for snapping to the tile grids
CORNER_DISTANCE_UM = 10.0          # clk and rst_n from the southwest corner
TOP_SIGNAL_LAYER = "M7"
CORE_CLOCK = "clk"
APB_CLOCK = "apb_pclk"
LANES = 8
APB_CHAIN = 2 * LANES + 1
FOREIGN_PORTS = {"rst_n", "apb_presetn"}

CHECKS = ["settings", "utilization", "aspect", "macros", "pins", "orientation", "scan", "layers"]

results = []


def report(check, passed, text):
    results.append((check, passed))
    print(f"{'pass' if passed else 'FAIL'} {check}: {text}")


# SETTINGS
def read_settings(paths):
    """Sources the settings files in order, as the stages do (a build's own after the released)."""
    names = ["tech_lef", "cell_lefs", "macro_lefs", "target_utilization", "aspect_ratio",
             "macro_halo", "min_routing_layer", "max_routing_layer"]
    script = "".join(f"source {{{path}}}\n" for path in paths) + "".join(f"puts [list {name} ${name}]\n" for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    return settings


def tcl_list(value):
    return [item.strip("{}") for item in value.split()]


# NETLIST TRACING
def is_flop(master):
    return re.match(r"S?DFF|SDF", master.getName()) is not None


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB\d|CKINV|CKBUF)", master.getName()) is not None


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def driver_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_of(iterm):
    """Flop, port or other cell that drives this pin through buffers and inverters."""
    seen = 0
    driver = driver_of(iterm.getNet())
    while driver is not None and seen < 64:
        if isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if not is_repeater(inst.getMaster()):
            return inst
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        driver = driver_of(inputs[0].getNet()) if inputs else None
        seen += 1
    return None


def loads_of(iterm):
    """Pins and ports that this output reaches through buffers and inverters."""
    found = []
    pending = [iterm.getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            if is_repeater(inst.getMaster()):
                pending.extend(pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal())
            else:
                found.append(load)
    return found


def clock_root(inst, cache):
    """Clock port that reaches a flop's clock pin through buffers and clock gates."""
    name = inst.getName()
    if name in cache:
        return cache[name]
    pin = inst.findITerm("CLK")
    root = None
    for _ in range(64):
        source = source_of(pin) if pin is not None else None
        if isinstance(source, odb.dbBTerm):
            root = source.getName()
            break
        if source is None or not is_clock_gate(source.getMaster()):
            break
        pin = source.findITerm("CLK")
    cache[name] = root
    return root


def flop_output(inst):
    for pin in inst.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


# CHECKS
def check_settings(settings):
    utilization = float(settings["target_utilization"])
    aspect = float(settings["aspect_ratio"])
    report("settings", abs(utilization - UTILIZATION_TARGET) < 1e-6,
           f"target utilization {utilization} (needs {UTILIZATION_TARGET})")
    report("settings", abs(aspect - ASPECT_TARGET) < 1e-6, f"aspect ratio {aspect} height over width (needs {ASPECT_TARGET})")
    report("settings", settings["max_routing_layer"] == TOP_SIGNAL_LAYER,
           f"signal routing {settings['min_routing_layer']} to {settings['max_routing_layer']} (top must be {TOP_SIGNAL_LAYER})")


def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("FILLER"):
            continue
        used += master.getWidth() * master.getHeight() / dbu ** 2
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_RANGE
    report("utilization", low <= percent <= high,
           f"{percent:.1f}% of {core_area:.0f} um2 core (cells, taps and macros; range {low:.0f} to {high:.0f}%)")


def check_aspect(block):
    for name, box in (("core", block.getCoreArea()), ("die", block.getDieArea())):
        ratio = box.dy() / box.dx()
        report("aspect", abs(ratio / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE and box.dy() > box.dx(),
               f"{name} height over width {ratio:.3f} (target {ASPECT_TARGET}, long edges west and east)")


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[2] > second[0] and first[0] < second[2] and first[3] > second[1] and first[1] < second[3]


def macro_list(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, dbu, halo_um):
    macros = macro_list(block)
    core = block.getCoreArea()
    halo = round(halo_um * dbu)
    faults = []
    if not macros:
        faults.append("no macro in the design")
    boxes = [(inst.getName(), rect_of(inst.getBBox())) for inst in macros]
    for name, box in boxes:
        if not (core.xMin() <= box[0] and box[2] <= core.xMax() and core.yMin() <= box[1] and box[3] <= core.yMax()):
            faults.append(f"{name} leaves the core")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlap(box, other_box):
                faults.append(f"{name} overlaps {other}")
    keepouts = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in boxes]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = rect_of(inst.getBBox())
        for name, keepout in keepouts:
            if overlap(box, keepout):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{inst.getName()} inside the {halo_um} um keep-out of {name}")
    if intruders > 5:
        faults.append(f"{intruders - 5} more cells inside keep-outs")
    report("macros", not faults, f"{len(macros)} macros inside the core, apart, with {halo_um} um keep-outs clear"
           if not faults else "; ".join(faults))


def pin_edges(bterm, die):
    edges = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.yMax() >= die.yMax():
                edges.add("north")
    return edges


def pin_centre(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return (sum(box.xMin() + box.xMax() for box in boxes) / (2 * len(boxes)),
            sum(box.yMin() + box.yMax() for box in boxes) / (2 * len(boxes)))


def check_pins(block, dbu):
    die = block.getDieArea()
    rules = [("lane_", "west"), ("pkt_", "east"), ("apb_", "south"), ("test_", "south")]
    faults = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edges = pin_edges(bterm, die)
        centre = pin_centre(bterm)
        if centre is None:
            faults.append(f"{name} is not placed")
            continue
        counted += 1
        if name in ("clk", "rst_n"):
            distance = max(centre[0] - die.xMin(), centre[1] - die.yMin()) / dbu
            if not edges & {"south", "west"} or distance > CORNER_DISTANCE_UM:
                faults.append(f"{name} is {distance:.1f} um from the southwest corner on {sorted(edges) or 'no edge'}")
            continue
        for prefix, edge in rules:
            if name.startswith(prefix):
                if edges != {edge}:
                    faults.append(f"{name} on {sorted(edges) or 'no edge'}, not {edge}")
                break
    report("pins", counted > 0 and not faults,
           f"{counted} pins on their edges" if not faults else "; ".join(faults[:10]) + (f"; {len(faults) - 10} more" if len(faults) > 10 else ""))


def signal_pin_centre_x(inst):
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    return sum(xs) / len(xs) if xs else None


def check_orientation(block):
    lanes = {}
    for inst in macro_list(block):
        match = re.search(r"gen_lane\\?\[(\d+)\\?\]", inst.getName())
        if match:
            lanes.setdefault(int(match.group(1)), []).append(inst)
    faults = []
    if len(lanes) != LANES:
        faults.append(f"macros of {len(lanes)} lanes found, {LANES} expected")
    for lane, banks in sorted(lanes.items()):
        if len(banks) != 2:
            faults.append(f"lane {lane} has {len(banks)} macros")
            continue
        west, east = sorted(banks, key=lambda inst: inst.getBBox().xMin())
        if west.getOrient() != "MY":
            faults.append(f"lane {lane} west bank {west.getName()} is {west.getOrient()}, not MY")
        if east.getOrient() != "R0":
            faults.append(f"lane {lane} east bank {east.getName()} is {east.getOrient()}, not R0")
        for inst, side in ((west, "east"), (east, "west")):
            box = inst.getBBox()
            centre = (box.xMin() + box.xMax()) / 2
            pins = signal_pin_centre_x(inst)
            if pins is None or (side == "east") != (pins > centre):
                faults.append(f"lane {lane} {inst.getName()} has its pins away from the channel")
    report("orientation", not faults, f"{len(lanes)} lanes with the west bank mirrored and pins facing the channel"
           if not faults else "; ".join(faults))


def check_scan(block, spares=()):
    faults = []
    # Unused spare flops hold their clock on a tie cell and join no chain
    every_flop = {inst.getName() for inst in block.getInsts() if is_flop(inst.getMaster())}
    unknown = sorted(set(spares) - every_flop)
    if unknown:
        faults.append(f"{len(unknown)} listed spare flops are no flops here, such as {unknown[0]}")
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster()) and inst.getName() not in spares]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if not flops:
        faults.append("no flops")

    clocks = {}
    domain = {inst.getName(): clock_root(inst, clocks) for inst in flops}
    unclocked = [name for name, root in domain.items() if root not in (CORE_CLOCK, APB_CLOCK)]
    if unclocked:
        faults.append(f"{len(unclocked)} flops reach no clock port, such as {unclocked[0]}")

    # chains, traced back from each scan output
    chain_of = {}
    outputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("test_scan_out")),
                     key=lambda bterm: int(re.search(r"\[(\d+)\]", bterm.getName()).group(1)))
    if len(outputs) != 2 * LANES + 2:
        faults.append(f"{len(outputs)} scan outputs, {2 * LANES + 2} expected")
    for bterm in outputs:
        chain = int(re.search(r"\[(\d+)\]", bterm.getName()).group(1))
        members = []
        source = source_of_port(bterm)
        while isinstance(source, odb.dbInst) and is_flop(source.getMaster()) and len(members) <= len(flops):
            if source.getName() in chain_of:
                faults.append(f"{source.getName()} is in chains {chain_of[source.getName()]} and {chain}")
                break
            chain_of[source.getName()] = chain
            members.append(source)
            pin = source.findITerm("SI")
            source = source_of(pin) if pin is not None else None
        start = source.getName() if isinstance(source, odb.dbBTerm) else None
        if start != f"test_scan_in[{chain}]":
            faults.append(f"chain {chain} starts at {start or 'no scan input'}")
        expected = APB_CLOCK if chain == APB_CHAIN else CORE_CLOCK
        roots = {domain[inst.getName()] for inst in members}
        if members and roots != {expected}:
            faults.append(f"chain {chain} is clocked by {sorted(map(str, roots))}, not {expected} alone")
        if chain < 2 * LANES:
            strays = [inst.getName() for inst in members if not re.search(rf"gen_lane\\?\[{chain // 2}\\?\]", inst.getName())]
            if strays:
                faults.append(f"chain {chain} holds {len(strays)} flops of other tiles, such as {strays[0]}")
        if not members:
            faults.append(f"chain {chain} is empty")
    missing = [inst.getName() for inst in flops if inst.getName() not in chain_of]
    if missing:
        faults.append(f"{len(missing)} flops are in no chain, such as {missing[0]}")

    # synchronizer first stages must be followed in the chain by their second stage
    stages = 0
    for inst in flops:
        data = inst.findITerm("D")
        source = source_of(data) if data is not None else None
        if isinstance(source, odb.dbBTerm):
            foreign = source.getName() in FOREIGN_PORTS
        elif isinstance(source, odb.dbInst) and is_flop(source.getMaster()):
            foreign = domain.get(source.getName()) != domain.get(inst.getName())
        else:
            foreign = False
        if not foreign:
            continue
        # A first stage feeds one flop of its own domain and nothing else; held data fans out.
        output = flop_output(inst)
        loads = loads_of(output) if output is not None else []
        functional = [load for load in loads if isinstance(load, odb.dbITerm) and load.getMTerm().getName() != "SI"]
        if len(functional) != 1 or functional[0].getMTerm().getName() != "D" or not is_flop(functional[0].getInst().getMaster()) \
                or domain.get(functional[0].getInst().getName()) != domain.get(inst.getName()):
            continue
        stages += 1
        followers = {load.getInst().getName() for load in functional}
        for load in loads:
            if isinstance(load, odb.dbBTerm):
                faults.append(f"chain ends on synchronizer first stage {inst.getName()}")
            elif load.getMTerm().getName() == "SI" and load.getInst().getName() not in followers:
                faults.append(f"synchronizer first stage {inst.getName()} shifts into {load.getInst().getName()}, not its second stage")
    summary = f"{len(flops)} scan flops in {len(outputs)} chains by domain, {stages} synchronizer first stages"
    if spares:
        summary = f"{len(set(spares) & every_flop)} unused spare flops apart, " + summary
    report("scan", not faults, summary + " followed by their second"
           if not faults else summary + ": " + "; ".join(faults[:10]) + (f"; {len(faults) - 10} more" if len(faults) > 10 else ""))


def source_of_port(bterm):
    net = bterm.getNet()
    driver = driver_of(net)
    for _ in range(64):
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if not is_repeater(inst.getMaster()):
            return inst
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        driver = driver_of(inputs[0].getNet()) if inputs else None
    return None


def check_layers(block, tech):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    faults.append(f"pin {bterm.getName()} on {layer.getName()}")
    wired = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                faults.append(f"net {net.getName()} on {layer.getName()}")
                break
    report("layers", not faults, f"signal pins and {wired} wired nets on {TOP_SIGNAL_LAYER} or below"
           if not faults else "; ".join(faults[:10]))


def main():
    arguments = sys.argv[1:]
    only = CHECKS
    settings_paths = []
    if "--only" in arguments:
        at = arguments.index("--only")
        only = arguments[at + 1].split(",")
        del arguments[at:at + 2]
    spares = set()
    if "--spares" in arguments:
        at = arguments.index("--spares")
        with open(arguments[at + 1]) as listing:
            spares = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
        if not spares:
            print(f"FAIL read: spare list {arguments[at + 1]} is empty")
            sys.exit(2)
        del arguments[at:at + 2]
    while "--settings" in arguments:
        at = arguments.index("--settings")
        settings_paths.append(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) != 1 or not set(only) <= set(CHECKS):
        print("usage: openroad -python -exit scripts/check_floorplan.py PLACED.def [--settings FILE ...] [--spares FILE] [--only " + ",".join(CHECKS) + "]")
        sys.exit(2)

    settings = read_settings(settings_paths or ["flow/settings.tcl"])
    db = odb.dbDatabase.create()
    for lef in [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]):
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), arguments[0])
    if chip is None:
        print(f"FAIL read: {arguments[0]} could not be read")
        sys.exit(1)
    block = chip.getBlock()
    dbu = block.getDefUnits()

    if "settings" in only:
        check_settings(settings)
    if "utilization" in only:
        check_utilization(block, dbu)
    if "aspect" in only:
        check_aspect(block)
    if "macros" in only:
        check_macros(block, dbu, float(settings["macro_halo"]))
    if "pins" in only:
        check_pins(block, dbu)
    if "orientation" in only:
        check_orientation(block)
    if "scan" in only:
        check_scan(block, spares)
    if "layers" in only:
        check_layers(block, db.getTech())

    failed = sum(1 for _, passed in results if not passed)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL run: {type(error).__name__}: {error}")
    sys.exit(2)
