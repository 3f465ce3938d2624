import argparse
import os
import re
import subprocess
import sys

import odb

# TARGETS
# Starting utilization of the specification's floorplan table, in percent of
# the core. Both outlines are sized for it from the synthesized netlist, and
# the outline is rounded up to whole rows and sites, so a placed design may
# read up to 2 points under it. Placement then adds port buffers, ties, taps
# and repair buffers. In the tile, where cells are all of the content, that
# may add 6 points; at the top, where cells are a tenth of the content beside
# the tiles and macros, 2 points.
UTILIZATION = {"cras_tile": (58.0, 2.0, 6.0), "cras_top": (52.0, 2.0, 2.0)}
TOP_LAYER = {"cras_tile": "M5", "cras_top": "M7"}
CHAINS = {"cras_tile": 8, "cras_top": 17}
CHAIN_SPREAD = 0.10
PAIR_CHANNEL = (6.0, 10.0)
TILE_CHANNEL = 12.0
SRAMS = ("fakeregfile_128x64", "fakeram_256x128")
EDGE = 0.001

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def check(name, function, *args):
    """Runs one check; one that can't run fails."""
    try:
        passed, detail = function(*args)
    except Exception as error:
        passed, detail = False, f"could not run: {error}"
    report(name, passed, detail)


# SETTINGS
def settings(config, names):
    """The flow's own values of the variables, as ORFS evaluates config.mk."""
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-C", flow,
               f"DESIGN_CONFIG={os.path.abspath(config)}", f"CRAS_ROOT={os.getcwd()}"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        key, _, value = line.partition(": ")
        values[key.strip()] = value.strip()
    return values


# DATABASE
class Design:
    def __init__(self, path, name):
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.scale = self.block.getDbUnitsPerMicron()
        self.name = name
        if self.block.getName() != name:
            raise ValueError(f"{path} holds {self.block.getName()}, not {name}")
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        self.die = [v / self.scale for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.core = [v / self.scale for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]

    def box(self, rect):
        return [rect.xMin() / self.scale, rect.yMin() / self.scale,
                rect.xMax() / self.scale, rect.yMax() / self.scale]

    def blocks(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def pins(self):
        """Signal ports: {name: (box, layer)}."""
        found = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    found[bterm.getName()] = (self.box(shape), shape.getTechLayer().getName())
        return found


def side(design, box):
    x0, y0, x1, y1 = design.die
    if abs(box[0] - x0) < EDGE:
        return "west"
    if abs(box[2] - x1) < EDGE:
        return "east"
    if abs(box[1] - y0) < EDGE:
        return "south"
    if abs(box[3] - y1) < EDGE:
        return "north"
    return "inside"


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin - EDGE and b[0] < a[2] + margin - EDGE \
        and a[1] < b[3] + margin - EDGE and b[1] < a[3] + margin - EDGE


# UTILIZATION
def utilization(design):
    target, under, over = UTILIZATION[design.name]
    area = 0.0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight() / design.scale ** 2
    x0, y0, x1, y1 = design.core
    percent = 100.0 * area / ((x1 - x0) * (y1 - y0))
    passed = target - under <= percent <= target + over
    return passed, f"{percent:.1f}% of the core, target {target:.0f}% (-{under:.0f}/+{over:.0f})"


# PINS
def tile_pin_sides(design):
    pins = design.pins()
    if not pins:
        return False, "no placed signal pin"
    wrong = sorted(name for name, (box, layer) in pins.items() if side(design, box) != "south")
    if wrong:
        return False, f"{len(wrong)} pins off the south edge, first {wrong[:4]}"
    return True, f"all {len(pins)} signal pins on the south edge"


def tile_pin_ends(design):
    pins = design.pins()
    middle = (design.die[0] + design.die[2]) / 2
    names = [name for name in pins if name.startswith("bc_") or name in ("stall", "hazard")]
    if not names:
        return False, "no broadcast or stall pin"
    west = sorted(name for name in names if pins[name][0][2] < middle)
    if west:
        return False, f"{len(west)} broadcast or stall pins in the west half, first {west[:4]}"
    return True, f"{len(names)} broadcast and stall pins in the east half of the edge"


def top_pin_sides(design):
    pins = design.pins()
    if not pins:
        return False, "no placed signal pin"
    centre_y = (design.die[1] + design.die[3]) / 2
    head_east = min(design.box(inst.getBBox())[0] for inst in tiles(design))
    wrong = []
    for name, (box, layer) in pins.items():
        edge = side(design, box)
        if name.startswith("pix_"):
            good = edge == "east"
        elif name.startswith("s_axi_"):
            good = edge == "north" and box[2] <= head_east
        elif re.match(r"(scan_|test_mode)", name):
            good = edge == "west" and box[3] <= centre_y
        elif name in ("clk", "axi_clk"):
            south = sorted(design.box(inst.getBBox()) for inst in tiles(design)
                           if design.box(inst.getBBox())[1] < centre_y)
            pin_x = (box[0] + box[2]) / 2
            good = (edge == "south" and len(south) == 4
                    and south[1][2] <= pin_x <= south[2][0])
        elif re.match(r"(seg_|rst_n$|axi_rst_n$)", name):
            good = edge == "west"
        else:
            good = False
        if not good:
            wrong.append(f"{name} ({edge})")
    if wrong:
        return False, f"{len(wrong)} pins on the wrong edge, first {sorted(wrong)[:4]}"
    return True, f"all {len(pins)} signal pins on their edges"


# BLOCKS
def keepouts(design, halo):
    """Rows and placed cells stay outside every block's halo; blocks keep it between them."""
    blocks = [(inst.getName(), design.box(inst.getBBox())) for inst in design.blocks()]
    if not blocks:
        return False, "no macro or tile"
    faults = []
    for index, (name, box) in enumerate(blocks):
        for other, other_box in blocks[index + 1:]:
            if overlaps(box, other_box, halo):
                faults.append(f"{name} and {other}")
    for row in design.block.getRows():
        row_box = design.box(row.getBBox())
        for name, box in blocks:
            if overlaps(row_box, box, halo):
                faults.append(f"row {row.getName()} in the halo of {name}")
    # Cells are judged once legalized; before that, the rows hold them out.
    cells = [inst for inst in design.block.getInsts() if not inst.getMaster().isBlock()]
    legal = cells and all(inst.isPlaced() for inst in cells) and legalized(design, cells)
    for inst in cells if legal else []:
        cell_box = design.box(inst.getBBox())
        for name, box in blocks:
            if overlaps(cell_box, box, halo):
                faults.append(f"cell {inst.getName()} in the halo of {name}")
                break
    if faults:
        return False, f"{len(faults)} intrusions, first {faults[:3]}"
    judged = f"{len(cells)} legalized cells" if legal else "cells not legalized yet, so rows only"
    return True, f"{len(blocks)} blocks keep a {halo:.1f} um halo from each other and from rows; {judged}"


def legalized(design, cells):
    rows = {row.getOrigin()[1] for row in design.block.getRows()}
    return all(inst.getLocation()[1] in rows for inst in cells)


def sram_orientations(design):
    srams = [inst for inst in design.blocks() if inst.getMaster().getName() in SRAMS]
    if not srams:
        return False, "no SRAM macro"
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in srams if inst.getOrient() not in ("R0", "MY")]
    if wrong:
        return False, f"{len(wrong)} SRAMs neither R0 nor MY, first {wrong[:3]}"
    return True, f"all {len(srams)} SRAMs R0 or MY"


def tiles(design):
    return [inst for inst in design.blocks() if inst.getMaster().getName() == "cras_tile"]


def tile_orientations(design):
    placed = tiles(design)
    if len(placed) != 8:
        return False, f"{len(placed)} tiles, not 8"
    boxes = [design.box(inst.getBBox()) for inst in placed]
    centre_x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
    centre_y = (design.core[1] + design.core[3]) / 2
    wrong = []
    for inst, box in zip(placed, boxes):
        north = (box[1] + box[3]) / 2 > centre_y
        east = (box[0] + box[2]) / 2 > centre_x
        expected = {(True, False): "R0", (True, True): "MY", (False, False): "MX", (False, True): "R180"}[(north, east)]
        if inst.getOrient() != expected:
            wrong.append(f"{inst.getName()} {inst.getOrient()} for {expected}")
    if wrong:
        return False, f"{len(wrong)} tiles misoriented, first {wrong[:3]}"
    return True, "north tiles R0, south MX, eastern columns mirrored in x"


def tile_channels(design):
    boxes = sorted((design.box(inst.getBBox()) for inst in tiles(design)), key=lambda b: (b[1], b[0]))
    if len(boxes) != 8:
        return False, f"{len(boxes)} tiles, not 8"
    widest = 0.0
    for row in (boxes[:4], boxes[4:]):
        for west, east in zip(row, row[1:]):
            widest = max(widest, east[0] - west[2])
    return widest <= TILE_CHANNEL + EDGE, f"widest channel between tiles {widest:.2f} um (at most {TILE_CHANNEL:.0f})"


def accumulator_links(design, macro):
    """Tiles whose acc_* pins share a point-to-point net with the macro."""
    links = {}
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or len(net.getITerms()) > 4:
            continue
        for other in net.getITerms():
            inst = other.getInst()
            if inst.getMaster().getName() == "cras_tile" and other.getMTerm().getName().startswith("acc_"):
                links[inst.getName()] = links.get(inst.getName(), 0) + 1
    return max(links, key=links.get) if links else None


def accumulator_pairs(design):
    placed = {inst.getName(): inst for inst in tiles(design)}
    if len(placed) != 8:
        return False, f"{len(placed)} tiles, not 8"
    pairs = {}
    for inst in design.blocks():
        if inst.getMaster().getName() == "fakeregfile_128x64":
            tile = accumulator_links(design, inst)
            if tile:
                pairs.setdefault(tile, []).append(inst)
    centre_y = (design.core[1] + design.core[3]) / 2
    faults = []
    channels = []
    for name, tile in placed.items():
        macros = pairs.get(name, [])
        if len(macros) != 2:
            faults.append(f"{name} has {len(macros)} accumulator macros")
            continue
        west, east = sorted(macros, key=lambda m: m.getBBox().xMin())
        west_box, east_box = design.box(west.getBBox()), design.box(east.getBBox())
        tile_box = design.box(tile.getBBox())
        channel = east_box[0] - west_box[2]
        channels.append(channel)
        if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
            faults.append(f"{name} pair is {west.getOrient()}/{east.getOrient()}, not MY/R0")
        if not PAIR_CHANNEL[0] - EDGE <= channel <= PAIR_CHANNEL[1] + EDGE:
            faults.append(f"{name} channel {channel:.2f} um")
        if not west_box[1] <= centre_y <= west_box[3] or abs(west_box[1] - east_box[1]) > EDGE:
            faults.append(f"{name} pair off the spine's centre line")
        middle = (west_box[2] + east_box[0]) / 2
        if not tile_box[0] <= middle <= tile_box[2]:
            faults.append(f"{name} channel at {middle:.1f} um is not under the tile")
    if faults:
        return False, f"{len(faults)} faults, first {faults[:3]}"
    return True, (f"8 pairs MY/R0 on the centre line, channels {min(channels):.2f} to "
                  f"{max(channels):.2f} um under their tiles")


# LAYERS
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]


def routing_layers(design, configured):
    limit = TOP_LAYER[design.name]
    if configured != limit:
        return False, f"MAX_ROUTING_LAYER is {configured}, the limit {limit}"
    highest = LAYER_ORDER.index(limit)
    above = [f"{name} on {layer}" for name, (box, layer) in design.pins().items()
             if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest]
    wired = 0
    for net in design.block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        wired += 1
        layer = wire_top_layer(wire)
        if LAYER_ORDER.index(layer) > highest:
            above.append(f"net {net.getName()} on {layer}")
    if above:
        return False, f"{len(above)} signal shapes above {limit}, first {above[:3]}"
    detail = f"MAX_ROUTING_LAYER {configured}, every signal pin at or below it"
    if wired:
        detail += f", {wired} routed nets too"
    return True, detail


def wire_top_layer(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return LAYER_ORDER[highest]
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            name = decoder.getLayer().getName()
            if name in LAYER_ORDER:
                highest = max(highest, LAYER_ORDER.index(name))


# SCAN CHAINS
def chain_steps(net, tile_lengths, depth=0):
    """The chain elements that a net feeds, looking through buffers and
    inverters only where no element hangs on the net itself."""
    if net is None:
        raise ValueError("a chain ends on an open net")
    ends = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    steps = [(None, name, 0) for name in ends]
    repeaters = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            steps.append((inst, inst.findITerm("QN") or inst.findITerm("Q"), 1))
        elif master == "cras_tile" and pin.startswith("scan_in"):
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            steps.append((inst, inst.findITerm(f"scan_out[{index}]"), tile_lengths.get(index, 0)))
        elif re.match(r"(BUF|INV|HB|DLL)", master):
            repeaters.append(inst)
    if steps or depth >= 32:
        return steps
    for inst in repeaters:
        output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
        steps += chain_steps(output.getNet(), tile_lengths, depth + 1)
    return steps


def follow(design, net, tile_lengths, seen):
    """Flops (and tile chains) from a net to the scan_out port it reaches."""
    length = 0
    while True:
        steps = chain_steps(net, tile_lengths)
        if len(steps) != 1:
            raise ValueError(f"net {net.getName()} feeds {len(steps)} chain elements")
        inst, output, count = steps[0]
        if inst is None:
            return length, output
        key = (inst.getName(), output.getMTerm().getName())
        if key in seen:
            raise ValueError(f"a chain loops at {inst.getName()}")
        seen.add(key)
        length += count
        net = output.getNet()


def scan_chains(design, tile_lengths=None):
    expected = CHAINS[design.name]
    lengths = {}
    seen = set()
    for index in range(expected):
        bterm = design.block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            return False, f"no port scan_in[{index}]"
        length, end = follow(design, bterm.getNet(), tile_lengths or {}, seen)
        if end != f"scan_out[{index}]":
            return False, f"scan_in[{index}] reaches {end}"
        if length == 0:
            return False, f"chain {index} holds no flop: the chains are not stitched"
        lengths[index] = length
    flops = sum(1 for inst in design.block.getInsts() if inst.getMaster().findMTerm("SI") is not None)
    stitched = len([key for key in seen if key[1] in ("QN", "Q")])
    if stitched != flops:
        return False, f"{flops - stitched} of {flops} scan flops on no chain"
    balanced = lengths
    if design.name == "cras_top":
        balanced = {index: length for index, length in lengths.items() if index < 16}
    mean = sum(balanced.values()) / len(balanced)
    spread = max(balanced.values()) / mean - 1
    passed = spread <= CHAIN_SPREAD
    return passed, (f"{expected} chains, lengths {min(lengths.values())} to {max(lengths.values())}, "
                    f"longest {100 * spread:.1f}% over the mean")


def tile_chain_lengths(design):
    lengths = {}
    seen = set()
    for index in range(CHAINS["cras_tile"]):
        length, end = follow(design, design.block.findBTerm(f"scan_in[{index}]").getNet(), {}, seen)
        lengths[index] = length
    return lengths


# LEVELS
def check_tile(path, config):
    design = Design(path, "cras_tile")
    values = settings(config, ["MAX_ROUTING_LAYER"])
    check("cras_tile utilization", utilization, design)
    check("cras_tile pin sides", tile_pin_sides, design)
    check("cras_tile broadcast pins", tile_pin_ends, design)
    check("cras_tile routing layers", routing_layers, design, values.get("MAX_ROUTING_LAYER"))
    check("cras_tile scan chains", scan_chains, design)
    return design


def check_top(path, config, tile):
    design = Design(path, "cras_top")
    values = settings(config, ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X"])
    check("cras_top utilization", utilization, design)
    check("cras_top pin sides", top_pin_sides, design)
    check("cras_top keep-outs", keepouts, design, float(values["MACRO_ROWS_HALO_X"]))
    check("cras_top SRAM orientations", sram_orientations, design)
    check("cras_top tile orientations", tile_orientations, design)
    check("cras_top tile channels", tile_channels, design)
    check("cras_top accumulator pairs", accumulator_pairs, design)
    check("cras_top routing layers", routing_layers, design, values.get("MAX_ROUTING_LAYER"))
    # The top counts each tile chain at its length in the placed tile.
    try:
        lengths = tile_chain_lengths(tile)
    except Exception:
        lengths = {}
    check("cras_top scan chains", scan_chains, design, lengths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="placed cras_tile database")
    parser.add_argument("--tile-config", default="flow/cras_tile/config.mk")
    parser.add_argument("--top", help="cras_top database with its pins placed")
    parser.add_argument("--top-config", default="flow/cras_top/config.mk")
    arguments = parser.parse_args()

    tile = None
    try:
        tile = check_tile(arguments.tile, arguments.tile_config)
    except Exception as error:
        report("cras_tile database", False, f"could not run: {error}")
    if arguments.top:
        try:
            check_top(arguments.top, arguments.top_config, tile)
        except Exception as error:
            report("cras_top database", False, f"could not run: {error}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"check_floorplan: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


main()
