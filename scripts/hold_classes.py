import argparse
import collections
import os
import re
import sys

import odb

HOLD = re.compile(r"hold\d+$")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
SRAM = re.compile(r"(fakeram|fakeregfile)")
CLASSES = ["scan link", "SRAM input", "port", "functional"]
CONE_LIMIT = 4000


class Failure(Exception):
    pass


# CLOCK REGIONS
# The boundaries of cras::clock_region: the centres of the channels on either
# side of each tile column, from the core outline, the tile's width and the
# two settings of the top's config.mk.
def setting(config, name):
    with open(config) as text:
        for line in text:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)\s*$", line)
            if match:
                return float(match.group(1))
    raise Failure(f"{config} sets no {name}")


def region_bounds(block, config):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "cras_tile"]
    if not tiles:
        return None
    scale = block.getDbUnitsPerMicron()
    channel = setting(config, "CRAS_TILE_CHANNEL")
    east = setting(config, "CRAS_EAST_WIDTH")
    width = tiles[0].getMaster().getWidth() / scale
    core = block.getCoreArea()
    x0, x1 = core.xMin() / scale, core.xMax() / scale
    head = x1 - x0 - 4 * width - 3 * channel - east
    origins = [x0 + head + column * (width + channel) for column in range(4)]
    return [origin - channel / 2 for origin in origins] + [origins[3] + width + channel / 2]


class Design:
    def __init__(self, path, config):
        if not os.path.exists(path):
            raise Failure(f"no database {path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise Failure(f"{path} holds no design")
        self.block = chip.getBlock()
        self.scale = self.block.getDbUnitsPerMicron()
        self.bounds = region_bounds(self.block, config)
        self.cones = {}

    def region(self, inst):
        if self.bounds is None:
            return 0
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / self.scale
        return sum(1 for bound in self.bounds if x >= bound)

    # CHAIN ENDS
    # Repeaters are looked through both ways, so a hold buffer between two
    # others counts with the path that the whole chain delays.
    def start(self, iterm, seen):
        net = iterm.getNet()
        if net is None:
            raise Failure(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is not connected")
        if net.getName() in seen:
            raise Failure(f"buffer loop at net {net.getName()}")
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            raise Failure(f"net {net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        if REPEATER.match(inst.getMaster().getName()):
            return self.start(self.input_of(inst), seen)
        return ("pin", drivers[0])

    def ends(self, iterm, seen):
        net = iterm.getNet()
        if net is None:
            raise Failure(f"{iterm.getInst().getName()} drives no net")
        if net.getName() in seen:
            raise Failure(f"buffer loop at net {net.getName()}")
        seen.add(net.getName())
        found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for other in net.getITerms():
            if not other.isInputSignal():
                continue
            inst = other.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                found += self.ends(self.output_of(inst), seen)
            else:
                found.append(("pin", other))
        return found

    @staticmethod
    def input_of(inst):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            raise Failure(f"{inst.getName()} ({inst.getMaster().getName()}) is not a one-input repeater")
        return inputs[0]

    @staticmethod
    def output_of(inst):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            raise Failure(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(outputs)} outputs")
        return outputs[0]

    # LAUNCH REGIONS
    # The regions of the registers, macros, tiles and ports whose paths reach
    # a driver through logic, found backwards with a bound on the cone.
    def launch_regions(self, iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock() or master.isSequential():
            return {self.region(inst)}
        key = inst.getName()
        if key in self.cones:
            return self.cones[key]
        regions = set()
        stack = [inst]
        visited = {key}
        while stack:
            cell = stack.pop()
            for pin in cell.getITerms():
                if not pin.isInputSignal() or pin.getNet() is None:
                    continue
                net = pin.getNet()
                if net.getSigType() in ("POWER", "GROUND"):
                    continue
                if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                    regions.add("port")
                for driver in net.getITerms():
                    if not driver.isOutputSignal():
                        continue
                    source = driver.getInst()
                    if source.getMaster().isBlock() or source.getMaster().isSequential():
                        regions.add(self.region(source))
                    elif source.getName() not in visited:
                        visited.add(source.getName())
                        stack.append(source)
            if len(visited) > CONE_LIMIT:
                raise Failure(f"the fan-in cone of {key} exceeds {CONE_LIMIT} cells")
        self.cones[key] = regions
        return regions


def scan_input(pin):
    name = pin.getMTerm().getName()
    master = pin.getInst().getMaster()
    if name == "SI" and master.findMTerm("SE") is not None:
        return "flop"
    if master.getName() == "cras_tile" and name.startswith("scan_in"):
        return "tile"
    if master.getName().startswith("DLL") and name == "D":
        return "latch"
    return None


def scan_source(start):
    if start[0] == "port":
        return "port"
    master = start[1].getInst().getMaster().getName()
    return "tile" if master == "cras_tile" else "latch" if master.startswith("DLL") else "flop"


def classify(design, start, ends):
    pins = [end[1] for end in ends if end[0] == "pin"]
    if any(scan_input(pin) for pin in pins):
        return "scan link"
    if any(SRAM.match(pin.getInst().getMaster().getName()) for pin in pins):
        return "SRAM input"
    if start[0] == "port" or any(end[0] == "port" for end in ends):
        return "port"
    return "functional"


def count(path, config):
    design = Design(path, config)
    buffers = collections.Counter()
    crossing = collections.Counter()
    from_port = collections.Counter()
    scan = collections.Counter()
    links = collections.defaultdict(set)
    total = 0
    for inst in design.block.getInsts():
        if not HOLD.fullmatch(inst.getName()):
            continue
        master = inst.getMaster().getName()
        if not REPEATER.match(master) or master.startswith(("INV", "CKINV")):
            raise Failure(f"{inst.getName()} is a {master}, not a buffer")
        total += 1
        start = design.start(design.input_of(inst), set())
        ends = design.ends(design.output_of(inst), set())
        if not ends:
            raise Failure(f"{inst.getName()} drives nothing")
        kind = classify(design, start, ends)
        buffers[kind] += 1
        if kind == "scan link":
            target = next(scan_input(end[1]) for end in ends if end[0] == "pin" and scan_input(end[1]))
            scan[f"{scan_source(start)} to {target}"] += 1
        links[kind].add(start[1] if start[0] == "port" else start[1].getInst().getName())
        if design.bounds is None:
            continue
        if start[0] == "port":
            from_port[kind] += 1
            continue
        capture = {design.region(end[1].getInst()) for end in ends if end[0] == "pin"}
        launch = design.launch_regions(start[1])
        if launch - {"port"} - capture or len(capture) > 1:
            crossing[kind] += 1
    if total == 0:
        raise Failure(f"{path} has no buffer named hold<N>")
    return design, total, buffers, crossing, from_port, links, scan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database (6_final.odb)")
    parser.add_argument("--config", default="flow/cras_top/config.mk",
                        help="config.mk with CRAS_TILE_CHANNEL and CRAS_EAST_WIDTH")
    arguments = parser.parse_args()
    try:
        design, total, buffers, crossing, from_port, links, scan = count(arguments.database, arguments.config)
    except Failure as error:
        print(f"FAIL hold_classes {arguments.database}: {error}")
        sys.exit(1)

    name = design.block.getName()
    regions = design.bounds is not None
    print(f"hold buffers of {name} in {arguments.database}: {total}")
    header = f"{'class':<12} {'buffers':>8} {'share':>7} {'drivers':>8}"
    if regions:
        header += f" {'one region':>11} {'two regions':>12} {'from a port':>12}"
    print(header)
    for kind in CLASSES:
        line = f"{kind:<12} {buffers[kind]:>8} {100 * buffers[kind] / total:>6.1f}% {len(links[kind]):>8}"
        if regions:
            if kind == "port":
                line += f" {'-':>11} {'-':>12} {'-':>12}"
            else:
                within = buffers[kind] - crossing[kind] - from_port[kind]
                line += f" {within:>11} {crossing[kind]:>12} {from_port[kind]:>12}"
        print(line)
    print("scan links by their ends: " + ", ".join(f"{link} {scan[link]}" for link in sorted(scan)))
    for kind in CLASSES:
        print(f"FIGURE {name} hold buffers {kind}: {buffers[kind]}")


if __name__ == "__main__":
    main()
