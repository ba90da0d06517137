"""Hold a placed level and its flow settings to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
"""

import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Pin sides by port name, first match wins
PIN_SIDES = {
    "grk_tile": [(r"rec_", "west"), (r"res_", "east"), (r"", "south")],
    "grk_top": [(r"tick_", "west"), (r"greek", "east"), (r"", "south")],
}

# Targets of each level
TARGETS = {
    "grk_tile": {"max_layer": "M5", "chains": 2, "height": 84.0, "aspect": 1.25,
                 "utilization": 58.0, "clocks": {"clk_core"}},
    "grk_top": {"max_layer": "M7", "chains": 17, "die": (360.0, 384.0), "keepout": 30.0,
                "channel": 12.0,
                "clocks": {"clk_core", "pclk"}},
}

# Macro orientations at the top: even index, odd index
ORIENTATIONS = {"grk_tile": ("R0", "R0"), "fakeram7_256x256": ("R0", "R0"),
                "fakeram_256x128": ("MY", "R0")}

findings = []


def fail(text):
    findings.append(text)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2).strip()
    return settings


def load(path, extra_lefs=()):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        for vt in ("L", "SL"):
            odb.read_lef(db, os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        for lef in extra_lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: nothing to read in {path}")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def check_settings(level, settings):
    targets = TARGETS[level]
    if settings.get("MAX_ROUTING_LAYER") != targets["max_layer"]:
        fail(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {targets['max_layer']}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        fail(f"settings: MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if int(settings.get("SCAN_CHAINS", "0")) != targets["chains"]:
        fail(f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not {targets['chains']}")
    if level == "grk_tile":
        if float(settings.get("CORE_UTILIZATION", "0")) != targets["utilization"]:
            fail(f"settings: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not 58")
        if float(settings.get("CORE_HEIGHT", "0")) != targets["height"]:
            fail(f"settings: CORE_HEIGHT is {settings.get('CORE_HEIGHT')}, not 84")


def check_outline(level, block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    print(f"outline {width:.3f} x {height:.3f} um")
    targets = TARGETS[level]
    if level == "grk_tile":
        if abs(height - targets["height"]) > 0.5:
            fail(f"outline: tile height {height:.2f} um, not 84")
        if max(width, height) / min(width, height) > targets["aspect"]:
            fail(f"outline: tile {width:.1f} x {height:.1f} um is not near square")
    else:
        planned_width, planned_height = targets["die"]
        if abs(width / planned_width - 1) > 0.1 or abs(height / planned_height - 1) > 0.1:
            fail(f"outline: die {width:.1f} x {height:.1f} um, planned about 360 x 384")


def check_utilization(level, block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    free = 100.0 * cells / max(core_area - macros, 1)
    print(f"utilization {utilization:.1f}% of the core, cells {free:.1f}% of the free area")
    if level == "grk_tile" and not 55.0 <= utilization <= 80.0:
        fail(f"utilization: {utilization:.1f}% is outside 55 to 80% for a tile sized at 58%")
    if free > 80.0:
        fail(f"utilization: cells fill {free:.1f}% of the free area")


def check_threshold_voltages(block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / max(cells, 1)
    print(f"threshold voltages: {slvt} of {cells} cells SLVT, {share:.1f}%")
    if share > 35.0:
        fail(f"vt: {share:.1f}% of cells are SLVT, above 35%")


# Tiles stand in rows with their banks, so the nearest macro east and north of each
# tile sets the width of the channel beside it
def check_channels(block, widest):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "grk_tile"]
    for box in tiles:
        east = [other.xMin() - box.xMax() for other in macros
                if other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin()]
        north = [other.yMin() - box.yMax() for other in macros
                 if other.yMin() >= box.yMax() and other.xMin() < box.xMax() and other.xMax() > box.xMin()]
        for gap in [min(east)] if east else []:
            if gap / dbu > widest:
                fail(f"channels: {gap / dbu:.1f} um east of the tile at ({box.xMin() / dbu:.1f}, {box.yMin() / dbu:.1f}), above {widest:.0f}")
        for gap in [min(north)] if north else []:
            if gap / dbu > widest:
                fail(f"channels: {gap / dbu:.1f} um north of the tile at ({box.xMin() / dbu:.1f}, {box.yMin() / dbu:.1f}), above {widest:.0f}")
    print(f"channels: {len(tiles)} tiles")


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(level, block, max_layer):
    tech_layers = [layer.getName() for layer in block.getDb().getTech().getLayers()
                   if layer.getType() == "ROUTING"]
    highest = tech_layers.index(max_layer)
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() == "NONE" or not bterm.getBPins():
            fail(f"pins: {name} is not placed")
            continue
        expected = next(side for pattern, side in PIN_SIDES[level] if name.startswith(pattern))
        side = side_of(block, bterm)
        if side != expected:
            fail(f"pins: {name} is on the {side} edge, planned {expected}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if tech_layers.index(box.getTechLayer().getName()) > highest:
                    fail(f"pins: {name} on {box.getTechLayer().getName()}, above {max_layer}")
        checked += 1
    print(f"pins checked {checked}")


def wire_boxes(wire):
    """The shapes of a routed net's wire: segments and vias."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape.getBox()


def check_keepout(block):
    die = block.getDieArea()
    size = int(TARGETS["grk_top"]["keepout"] * block.getDbUnitsPerMicron())
    keepout = odb.Rect(die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), keepout):
            fail(f"keep-out: {inst.getName()} lies in it")
    covered = any(contains(b.getBBox(), keepout) and not b.isSoft() for b in block.getBlockages())
    if not covered:
        fail("keep-out: no hard placement blockage covers it")
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if contains(o.getBBox(), keepout)}
    for layer in block.getDb().getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getName().startswith("M") and layer.getName() not in blocked:
            fail(f"keep-out: {layer.getName()} is open to routing")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for box in wire_boxes(wire):
            if overlaps(box, keepout):
                fail(f"keep-out: {net.getName()} is routed through it")
                break
    for net in block.getNets():
        for swire in net.getSWires():
            if any(overlaps(box, keepout) for box in swire.getWires()):
                fail(f"keep-out: {net.getName()} has grid wires in it")
                break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(box, keepout):
                    fail(f"keep-out: pin {bterm.getName()} lies in it")


def check_macros(block):
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in ORIENTATIONS:
            continue
        match = re.search(r"(\d+)", inst.getName())
        index = int(match.group(1)) if match else -1
        counts[master] = counts.get(master, 0) + 1
        expected = ORIENTATIONS[master][index % 2]
        if inst.getOrient() != expected:
            fail(f"macros: {inst.getName()} is {inst.getOrient()}, planned {expected}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macros: {inst.getName()} is {inst.getPlacementStatus()}")
    for master in ORIENTATIONS:
        if counts.get(master, 0) != 8:
            fail(f"macros: {counts.get(master, 0)} of {master}, not 8")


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


def through_buffers(net):
    """The flop pin, tile pin or port behind a net, past repair buffers and inverters."""
    while True:
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
            continue
        return driver


def clock_root(iterm):
    while True:
        driver = driver_of(iterm.getNet())
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            iterm = inst.findITerm("A")
        else:
            return f"{master} {inst.getName()}"


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                words = line.split()
                chains.append({"index": int(words[1]), "clock": words[3], "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())
    return chains


def check_scan(level, block, chain_path):
    targets = TARGETS[level]
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"(DFF|DHL|DLL)", master) and not master.startswith("DFFASRHQN"):
            fail(f"scan: {inst.getName()} is a {master}, not a scan flop")
    if not os.path.isfile(chain_path):
        fail(f"scan: no chain file {chain_path}")
        return
    chains = read_chains(chain_path)
    if len(chains) != targets["chains"]:
        fail(f"scan: {len(chains)} chains, planned {targets['chains']}")
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    for chain in chains:
        clocks = set()
        previous = None
        for name in chain["flops"]:
            inst = block.findInst(name)
            if inst is None or not inst.getMaster().getName().startswith("SDFH"):
                fail(f"scan: chain {chain['index']} names {name}, which is no scan flop")
                previous = None
                continue
            seen.add(name)
            clocks.add(clock_root(inst.findITerm("CLK")))
            source = through_buffers(inst.findITerm("SI").getNet())
            if previous is not None and not (isinstance(source, odb.dbITerm) and source.getInst().getName() == previous):
                fail(f"scan: chain {chain['index']} breaks before {name}")
            if previous is None and not isinstance(source, odb.dbBTerm):
                fail(f"scan: chain {chain['index']} does not start at a port")
            previous = name
        if len(clocks) != 1 or not clocks <= targets["clocks"]:
            fail(f"scan: chain {chain['index']} runs on clocks {sorted(str(c) for c in clocks)}")
        if chain["flops"] and re.search(r"[./]stage1\W", chain["flops"][-1] + "$"):
            fail(f"scan: chain {chain['index']} ends on a synchroniser's first stage")
    missing = scan_flops - seen
    if missing:
        fail(f"scan: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    print(f"scan chains {len(chains)}, flops {len(seen)}")


def check_wires(block, max_layer):
    tech_layers = [layer.getName() for layer in block.getDb().getTech().getLayers()
                   if layer.getType() == "ROUTING"]
    highest = tech_layers.index(max_layer)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif opcode == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            else:
                continue
            if layer is not None and layer.getName() in tech_layers and tech_layers.index(layer.getName()) > highest:
                fail(f"routing: {net.getName()} uses {layer.getName()}, above {max_layer}")
                break


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database", help="placed .odb, or a .def")
    parser.add_argument("--config", help="flow settings; default flow/LEVEL/config.mk")
    parser.add_argument("--chains", help="chain file; default scan_chains.txt beside the database")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF for a .def")
    args = parser.parse_args()

    settings = read_settings(args.config or f"flow/{args.level}/config.mk")
    chain_path = args.chains or os.path.join(os.path.dirname(args.database), "scan_chains.txt")
    _, block = load(args.database, args.lef)
    max_layer = TARGETS[args.level]["max_layer"]

    check_settings(args.level, settings)
    check_outline(args.level, block)
    check_utilization(args.level, block)
    check_pins(args.level, block, max_layer)
    check_threshold_voltages(block)
    if args.level == "grk_top":
        check_keepout(block)
        check_macros(block)
        check_channels(block, TARGETS["grk_top"]["channel"])
    check_scan(args.level, block, chain_path)
    check_wires(block, max_layer)

    for finding in findings[:60]:
        print(f"FLOORPLAN FAIL {finding}")
    if findings:
        print(f"FLOORPLAN FAIL {len(findings)} findings in {args.database}")
        sys.exit(1)
    print(f"FLOORPLAN PASS {args.database}")


if __name__ == "__main__":
    main()
