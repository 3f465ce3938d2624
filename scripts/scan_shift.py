#!/usr/bin/env python3
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF")
LOCKUP = re.compile(r"DLL")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
MIN_WINDOW = 200
OWN_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_cells.v")
# Clock lag of each region of the top in the shift simulation, ns a region
# from the head eastwards: chains run eastwards, so every link that leaves a
# region is captured at least this much later than it is launched.
REGION_LAG = 0.2


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}

    def root(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # Net index after assigns are merged
    def index(self):
        self.loads = {}
        self.buffer_drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, bit in list(pins.items()):
                bit = self.root(bit)
                pins[pin] = bit
                self.loads.setdefault(bit, []).append((name, pin))
                if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                    self.buffer_drivers[bit] = name
        self.output_bits = {self.root(bit): bit for port in self.outputs for bit in self.bits(port)}
        self.input_bits = {self.root(bit): bit for port in self.inputs for bit in self.bits(port)}


def identifier(token):
    if token.startswith("\\") and SIMPLE.match(token[1:]):
        return token[1:]
    return token


def parse(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        module = None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position]

        def expression():
            token = take()
            if token == "{":
                result = []
                while True:
                    result += expression()
                    if take() == "}":
                        return result
            if "'" in token:
                width, value = token.split("'")
                digits = value[1:].replace("_", "").lower()
                if value[0].lower() != "b":
                    digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[value[0].lower()]))[2:]
                return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
            name = identifier(token)
            if peek() != "[":
                return module.bits(name)
            take()
            msb = int(take())
            if take() == ":":
                lsb = int(take())
                take()
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{msb}]"]

        while position < len(tokens):
            token = take()
            if token == "module":
                module = Module(identifier(take()))
                modules[module.name] = module
                while take() != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif module is None:
                continue
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take()
                    width = (msb, int(take()))
                    take()
                while True:
                    name = identifier(take())
                    if width:
                        module.ranges[name] = width
                    if token == "input":
                        module.inputs.append(name)
                    elif token == "output":
                        module.outputs.append(name)
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    module.alias[module.root(target)] = module.root(source)
            else:
                master = identifier(token)
                name = identifier(take())
                pins = {}
                take()
                while peek() != ")":
                    take()
                    pin = identifier(take())
                    take()
                    bits = [] if peek() == ")" else expression()
                    take()
                    pins[pin] = bits
                    if peek() == ",":
                        take()
                take()
                take()
                module.instances[name] = (master, pins)
    return modules


def flatten_pins(modules, module):
    # Scalar pins for cells, one pin per bit for the modules of the netlist
    for name, (master, pins) in module.instances.items():
        flat = {}
        for pin, bits in pins.items():
            if master in modules:
                flat.update(zip(modules[master].bits(pin), bits))
            elif bits:
                flat[pin] = bits[0]
        module.instances[name] = (master, flat)
    module.index()


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        self.deepest = 0
        self.latches = {}
        for module in modules.values():
            flatten_pins(modules, module)

    # The input port that drives a net through buffers and inverters, however
    # many: the fan-out repair strings the scan enable through 69 buffers on
    # its way to some flops (clean run 3), past the 64 that an earlier bound
    # allowed. A loop of buffers ends the search without a port.
    def source(self, module, bit):
        inverted = False
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit in module.input_bits:
                self.deepest = max(self.deepest, len(seen) - 1)
                return module.input_bits[bit], inverted
            driver = module.buffer_drivers.get(bit)
            if driver is None:
                return None, inverted
            master, pins = module.instances[driver]
            inverted ^= INVERTER.match(master) is not None
            bit = pins.get("A")
        return None, inverted

    def scan_enable_ok(self, module, bit):
        port, inverted = self.source(module, bit)
        return port == "scan_en" and not inverted

    # Chain elements on a net: scan flop SI pins, scan_in pins of modules and scan_out ports
    def hops(self, module, bit, inverted, seen):
        found = []
        if bit in seen:
            return found
        seen.add(bit)
        if module.output_bits.get(bit, "").startswith("scan_out["):
            found.append(("port", module.output_bits[bit], inverted))
        for name, pin in module.loads.get(bit, []):
            master, pins = module.instances[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inverted))
            elif pin == "D" and LOCKUP.match(master):
                found.append(("latch", name, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                found += self.hops(module, pins["Y"], inverted ^ (INVERTER.match(master) is not None), seen)
            elif master in self.modules and pin.startswith("scan_in["):
                found.append(("module", (name, pin), inverted))
        return found

    # Follows one chain from a scan_in port bit to a scan_out port
    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        bit = module.root(start)
        length = 0
        inverted = False
        last = start
        visited = set()
        while True:
            found = self.hops(module, bit, inverted, set())
            if not found:
                result = (None, length, inverted, f"no scan flop or port after {last}")
                break
            if len(found) > 1:
                names = ", ".join("/".join(item) if kind == "module" else item for kind, item, _ in found[:3])
                result = (None, length, inverted, f"{last} branches to {names}")
                break
            kind, item, inverted = found[0]
            if kind == "port":
                result = (item, length, inverted, None)
                break
            if item in visited:
                result = (None, length, inverted, f"loop at {item}")
                break
            visited.add(item)
            master, pins = module.instances[item[0] if kind == "module" else item]
            if kind == "latch":
                # A lockup latch passes the bit in the same cycle while its
                # clock is low, so it must open on the clock port's low phase.
                port, clock_inverted = self.source(module, pins.get("CLK", ""))
                if port not in ("clk", "axi_clk") or clock_inverted:
                    result = (None, length, inverted, f"lockup latch {item} is not clocked by clk or axi_clk")
                    break
                self.latches[port] = self.latches.get(port, 0) + 1
                bit = pins.get("Q")
                last = item
            elif kind == "module":
                name, pin = item
                port, sub_length, sub_inverted, problem = self.trace(master, pin)
                length += sub_length
                inverted ^= sub_inverted
                if problem:
                    result = (None, length, inverted, f"{name}: {problem}")
                    break
                if not self.scan_enable_ok(module, pins.get("scan_en", "")):
                    result = (None, length, inverted, f"scan_en of {name} is not on scan_en")
                    break
                bit = pins.get(port)
                last = f"{name}/{port}"
            else:
                if not self.scan_enable_ok(module, pins.get("SE", "")):
                    result = (None, length, inverted, f"SE of {item} is not on scan_en")
                    break
                length += 1
                output = "QN" if "QN" in pins else "Q"
                inverted ^= output == "QN"
                bit = pins.get(output)
                last = item
            if bit is None:
                result = (None, length, inverted, f"{last} has no output net")
                break
        self.chains[key] = result
        return result


# The kit models only the RVT cells. Each flavour gets a wrapper that adds
# 20 ps to every flop and latch output, so that flops behind a clock gate never
# sample in the same time step as the flops that feed them.
def cells_command(model_path, flavour_path, paths):
    source = "".join(open(path).read() for path in paths)
    source = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_model", source)
    open(model_path, "w").write(source)
    own = set(re.findall(r"^module (\w+)", open(OWN_MODELS).read(), re.M))
    lines = ["`timescale 1ns/1ps"]
    for match in re.finditer(r"module (\w+)_ASAP7_75t_model\s*(\(([^)]*)\))?\s*;(.*?)endmodule", source, re.S):
        name, ports, body = match.group(1), match.group(3), match.group(4)
        ports = [port.strip() for port in ports.split(",")] if ports else []
        outputs = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
            outputs.update(port.strip() for port in declaration.group(1).split(","))
        sequential = re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", name) is not None
        for flavour in ("R", "L", "SL"):
            if f"{name}_ASAP7_75t_{flavour}" in own:
                continue
            lines.append(f"module {name}_ASAP7_75t_{flavour}" + (f" ({', '.join(ports)});" if ports else ";"))
            connections = []
            for port in ports:
                lines.append(f"  {'output' if port in outputs else 'input'} {port};")
                if port in outputs and sequential:
                    lines.append(f"  wire {port}_model;")
                    lines.append(f"  assign #0.020 {port} = {port}_model;")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            if ports:
                lines.append(f"  {name}_ASAP7_75t_model u_cell ({', '.join(connections)});")
            lines.append("endmodule")
    open(flavour_path, "w").write("\n".join(lines) + "\n")
    return 0


# The top's netlist with every register, latch and tile clock pin lagging by
# its clock region's share, so that a link between regions without a working
# lockup latch loses a bit. Clock gates keep their clock.
def skew_command(netlist_path, regions_path, out_path):
    regions = {}
    for number, line in enumerate(open(regions_path), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            print(f"{regions_path} line {number}: not read: {line.strip()}")
            return 1
        regions[fields[0].replace("\\", "")] = int(fields[1])
    text = open(netlist_path).read()
    module = re.search(r"^module cras_top\b.*?^endmodule", text, re.S | re.M)
    if module is None:
        print(f"no module cras_top in {netlist_path}")
        return 1
    statements = module.group(0)[:-len("endmodule")].split(";")
    lags = []
    wires = []
    counts = {}
    for index, statement in enumerate(statements):
        header = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if header is None:
            continue
        master, name = header.groups()
        pin = "CLK" if SEQUENTIAL.match(master) else "clk" if master == "cras_tile" else None
        if pin is None:
            continue
        key = name.lstrip("\\").replace("\\", "")
        if key not in regions:
            print(f"{name} ({master}) has no clock region in {regions_path}")
            return 1
        wire = f"region_lag_{len(lags)}"
        pattern = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        nets = pattern.findall(statement)
        if len(nets) != 1:
            print(f"{name}: no single .{pin} connection")
            return 1
        statements[index] = pattern.sub(f".{pin}({wire})", statement)
        lag = REGION_LAG * regions[key]
        wires.append(f"\n  wire {wire}")
        lags.append(f"  assign #{lag:.3f} {wire} = {nets[0].strip()} ;\n")
        counts[regions[key]] = counts.get(regions[key], 0) + 1
    # The lagged clocks are declared ahead of the cells that use them.
    statements[1:1] = wires
    body = ";".join(statements) + "".join(lags) + "endmodule"
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n" + text[:module.start()] + body + text[module.end():])
    spread = ", ".join(f"region {region} {count} at {REGION_LAG * region:.1f} ns" for region, count in sorted(counts.items()))
    print(f"FIGURE cras_top clock pins lagged by region: {spread}", file=sys.stderr)
    return 0


def trace_command(top, chains, paths):
    try:
        modules = parse(paths)
    except (IndexError, KeyError, ValueError) as error:
        print(f"cannot parse {' '.join(paths)}: {error!r}")
        return 1
    if top not in modules:
        print(f"no module {top} in {' '.join(paths)}")
        return 1
    tracer = Tracer(modules)
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        end, length, inverted, problem = tracer.trace(top, port)
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        print(f"{chain} {length} {int(inverted)} {problem or 'ok'}")
    print(f"FIGURE {top} scan enable depth: {tracer.deepest} buffers and inverters from its port to the deepest enable pin", file=sys.stderr)
    latches = ", ".join(f"{count} on {port}" for port, count in sorted(tracer.latches.items())) or "none"
    print(f"FIGURE {top} lockup latches on the chains: {latches}", file=sys.stderr)
    return 0


def check_command(level, chains_path, log_path):
    chains = []
    for line in open(chains_path):
        chain, length, inverted, problem = line.rstrip("\n").split(" ", 3)
        chains.append((int(chain), int(length), inverted == "1", problem))
    rows = [line.split() for line in open(log_path) if line.startswith("shift ")]
    passed = failed = 0
    if not rows:
        print(f"no shift cycles in {log_path}")
        failed = len(chains) or 1
    for chain, length, inverted, problem in chains if rows else []:
        # Chain c is the c-th character from the right of each logged vector
        scan_in = "".join(row[1][-1 - chain] for row in rows)
        scan_out = "".join(row[2][-1 - chain] for row in rows)
        complement = scan_in.translate(str.maketrans("01", "10"))
        expected, opposite = (complement, scan_in) if inverted else (scan_in, complement)
        cycles = len(rows)
        seen = None
        wrong_polarity = False
        for delay in range(cycles - MIN_WINDOW + 1):
            if scan_out[delay:] in (expected[:cycles - delay], opposite[:cycles - delay]):
                seen = delay
                wrong_polarity = scan_out[delay:] != expected[:cycles - delay]
                break
        if seen is None:
            simulated = f"no pattern in {cycles} cycles"
        elif wrong_polarity:
            simulated = f"{seen} cycles with the opposite polarity"
        else:
            simulated = f"{seen} cycles"
        netlist = f"{length} flops" if problem == "ok" else f"broken, {problem}"
        good = problem == "ok" and length > 0 and seen == length and not wrong_polarity
        print(f"chain {chain}: netlist {netlist}, simulation {simulated}, {'pass' if good else 'FAIL'}")
        passed += good
        failed += not good
    print(f"scan_shift {level}: {passed} chains passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    if len(sys.argv) > 4 and sys.argv[1] == "trace":
        sys.exit(trace_command(sys.argv[2], int(sys.argv[3]), sys.argv[4:]))
    if len(sys.argv) > 4 and sys.argv[1] == "cells":
        sys.exit(cells_command(sys.argv[2], sys.argv[3], sys.argv[4:]))
    if len(sys.argv) == 5 and sys.argv[1] == "skew":
        sys.exit(skew_command(*sys.argv[2:]))
    if len(sys.argv) == 5 and sys.argv[1] == "check":
        sys.exit(check_command(*sys.argv[2:]))
    print("usage: scan_shift.py cells MODEL FLAVOURS KIT_FILE... | trace TOP CHAINS NETLIST... | skew NETLIST REGIONS OUT"
          " | check LEVEL CHAINS_FILE LOG", file=sys.stderr)
    sys.exit(2)
