#!/usr/bin/env python3
import re
import sys
from collections import Counter

# KINDS BY INSTANCE NAME
# The clock tree builder names its buffers clkbuf* and delaybuf*; the top's
# clock structure names its cells clock_* and axi_clock_*, and the global
# route's slew repair clock_slew_buffer*. Hold repair writes hold<N>; every
# other repair name is a design or timing repair.
KINDS = [
    ("hold", re.compile(r"hold\d+$")),
    ("clock", re.compile(r"(clkbuf|delaybuf|clkload).*|(axi_)?clock_(rise|branch|tap|level|gates|leaf|pad)\w*|clock_slew_buffer\d+")),
    ("repair", re.compile(r"(place|rebuffer|wire|input|output|load_slew|clone|max_length|split|fanout)\d+")),
]
BUFFER = re.compile(r"(BUF|HB)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
STATEMENT = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|assign|\.|\)|//|$)")


def count(path):
    counts = Counter()
    try:
        with open(path) as netlist:
            lines = netlist.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    if not any(line.startswith("module ") for line in lines):
        raise SystemExit(f"FAIL {path}: no module")
    if [line for line in lines if line.strip()][-1].strip() != "endmodule":
        raise SystemExit(f"FAIL {path}: ends without endmodule")
    for number, line in enumerate(lines, 1):
        match = INSTANCE.match(line)
        if match:
            cell, name = match.groups()
            if not BUFFER.match(cell):
                continue
            kind = next((kind for kind, pattern in KINDS if pattern.fullmatch(name)), "synthesis")
            counts[kind] += 1
        elif not STATEMENT.match(line) and not line.startswith(" "):
            raise SystemExit(f"FAIL {path} line {number}: not read: {line[:80]}")
    return counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: buffer_counts.py NETLIST.v ...")
    for path in sys.argv[1:]:
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            raise SystemExit(f"FAIL {path}: no buffer found")
        fields = " ".join(f"{kind} {counts[kind]}" for kind in ("hold", "clock", "repair", "synthesis"))
        print(f"buffers {path}: {fields} total {total}")


if __name__ == "__main__":
    main()
