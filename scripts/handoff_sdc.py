#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
FLAVOURS = ["RVT", "LVT", "SLVT"]
MODES = ["func", "shift"]
ROOT = Path(__file__).resolve().parent.parent

SIGNOFF_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$")

# MEASUREMENT
# The session is set up as the sign-off run sets up its timing of one mode at
# one corner, and reads the flow's constraints with the sign-off tool's sdc.tcl.
# The reference register that each at_mean_arrival call chose is then reported with its
# late and early arrival, which the timer adds to a budget with that register
# as reference pin.
SESSION = r"""
set libs [list {libs}]
set out {work}
file mkdir $out
foreach lib $libs {{
  # The clock gate's falling arc is conditional on ENA or SE, and OpenSTA then
  # passes no rising edge through a gate whose enable is constant. The sign-off
  # run reads the gate without the condition, and so does this copy.
  if {{[string match *SEQ_* [file tail $lib]]}} {{
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub -all {{(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}} $text {{\1}} text
    set lib $out/[file tail $lib]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
  }}
  read_liberty $lib
}}
read_db {odb}
sta::set_path_divider [lindex [exec grep -m1 {{^\*DIVIDER}} {spef}] 1]
read_spef {spef}
sta::set_path_divider /

set ::clock_tree_built 1
source {sdc}
sta::worst_slack_cmd max

foreach {{variable clock}} [list {calls}] {{
  set words [set ::$variable]
  if {{[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"}} {{
    error "$variable is '$words': at_mean_arrival found no clock tree for $clock"
  }}
  set pin [lindex $words 3]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  puts [format "ARRIVAL %s %s %.3f %.3f %.3f" $clock [get_full_name $pin] [mean_clock_arrival $clock] $late $early]
}}
"""


def kit_libraries(platform, corner):
    folder = platform / "lib" / "NLDM"
    names = []
    for flavour in FLAVOURS:
        names += [f"asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib",
                  f"asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz"]
    names += ["fakeregfile_128x64.lib", "fakeram_256x128.lib"]
    return [folder / name for name in names]


def arrival_calls(text):
    calls = [match.groups() for match in map(ARRIVAL_CALL.match, text.splitlines()) if match]
    if not calls:
        sys.exit("handoff_sdc: the constraints call no at_mean_arrival")
    return calls


def measure(arguments, mode, name, corner):
    source = ROOT / "constraints" / f"{arguments.level}_{mode}.sdc"
    calls = arrival_calls(source.read_text())
    libs = kit_libraries(arguments.platform, corner) + [Path(lib.replace("CORNER", name)) for lib in arguments.lib]
    spef = arguments.handoff / arguments.level / f"{arguments.level}_{name}.spef"
    for path in libs + [arguments.odb, spef]:
        if not path.is_file():
            sys.exit(f"handoff_sdc: no file {path}")
    stem = arguments.handoff / "logs" / f"{arguments.level}_{mode}_{name}_arrival"
    with tempfile.TemporaryDirectory() as work:
        script = SESSION.format(libs=" ".join(str(lib) for lib in libs), work=work, odb=arguments.odb,
                                spef=spef, sdc=source, calls=" ".join(f"{var} {clock}" for var, clock in calls))
        Path(f"{stem}.tcl").write_text(script)
        with open(f"{stem}.log", "w") as log:
            result = subprocess.run(["openroad", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                     f"{stem}.tcl"], stdout=log, stderr=subprocess.STDOUT)
    lines = Path(f"{stem}.log").read_text().splitlines()
    arrivals = {}
    for line in lines:
        if line.startswith("ARRIVAL "):
            _, clock, pin, mean, late, early = line.split()
            arrivals[clock] = (pin, mean, late, early)
    missing = {clock for _, clock in calls} - set(arrivals)
    if result.returncode or missing:
        tail = "\n".join(lines[-10:])
        sys.exit(f"handoff_sdc: {arguments.level} {mode} {name}: session failed (exit {result.returncode}, "
                 f"no arrival of {sorted(missing)}), see {stem}.log\n{tail}")
    return arrivals


def arrival_block(level, mode, arrivals):
    clocks = sorted({clock for corner in arrivals.values() for clock in corner})
    width = max(len(pin) for corner in arrivals.values() for pin, *_ in corner.values())
    lines = [
        "#",
        "# As sign-off times this database, each budget counts from one register of",
        "# its clock, the one whose arrival at the timed corner is nearest the mean.",
        "# A -max delay adds that register's late arrival and a -min delay its early",
        "# one, derated and with parasitics (ps). cras_corner names the corner of the",
        "# Liberty and SPEF that are read: slow (SS), typ (TT) or fast (FF).",
        "#",
        f"# {'clock':<8} {'corner':<6} {'register clock pin':<{width}} {'mean':>8} {'late':>8} {'early':>8}",
    ]
    for clock in clocks:
        for name in CORNERS:
            pin, mean, late, early = arrivals[name][clock]
            lines.append(f"# {clock:<8} {name:<6} {pin:<{width}} {mean:>8} {late:>8} {early:>8}")
    lines += [
        f'if {{![info exists cras_corner]}} {{ error "{level}_{mode}.sdc: set cras_corner to slow, typ or fast" }}',
        "switch -- $cras_corner {",
    ]
    for name in CORNERS:
        values = "; ".join(f"set {clock}_late {arrivals[name][clock][2]}; set {clock}_early {arrivals[name][clock][3]}"
                           for clock in clocks)
        lines.append(f"  {name} {{ {values} }}")
    lines += [f'  default {{ error "{level}_{mode}.sdc: cras_corner is $cras_corner, not slow, typ or fast" }}', "}"]
    return lines


def rewrite(level, mode, arrivals):
    source = f"constraints/{level}_{mode}.sdc"
    text = (ROOT / source).read_text()
    clocks = dict(arrival_calls(text))
    lines = [f"# Generated by scripts/handoff_sdc.py from {source} and the released",
             "# database of this hand-off. Edit those, not this file.", ""]
    source_lines = text.splitlines()

    # The clock tree section goes ahead of the comment above the source line.
    tree = next((index for index, line in enumerate(source_lines) if SIGNOFF_SOURCE.match(line)), None)
    if tree is None:
        sys.exit(f"handoff_sdc: {source} does not source the sign-off sdc.tcl")
    while tree > 0 and source_lines[tree - 1].startswith("#"):
        tree -= 1

    block_written = False
    for number, line in enumerate(source_lines, 1):
        if number - 1 == tree:
            lines += ["# CLOCK TREE",
                      "# The tree is built, so the clocks are propagated, and the derates above",
                      "# take on-chip variation.",
                      "set_propagated_clock [all_clocks]",
                      "set_operating_conditions -analysis_type on_chip_variation",
                      ""]
        if SIGNOFF_SOURCE.match(line):
            continue
        if ARRIVAL_CALL.match(line):
            if not block_written:
                block = arrival_block(level, mode, arrivals)
                if re.fullmatch(r"# [A-Z0-9 -]+", lines[-1]):
                    block = block[1:]
                lines += block
                block_written = True
            continue
        budget = BUDGET.match(line)
        if budget:
            indent, command, variable, side, delay, rest = budget.groups()
            if variable not in clocks:
                sys.exit(f"handoff_sdc: {source}:{number}: ${variable} is not set by at_mean_arrival")
            clock = clocks[variable]
            sign = "+" if command == "set_input_delay" else "-"
            edge = "late" if side == "max" else "early"
            line = f"{indent}{command} -clock {clock} -{side} [expr {{{delay} {sign} ${clock}_{edge}}}] {rest}"
        elif not line.lstrip().startswith("#") and (re.search(r"signoff|mean_arrival|mean_clock_arrival", line)
                                                     or any(re.search(rf"\${name}\b", line) for name in clocks)):
            sys.exit(f"handoff_sdc: {source}:{number}: no rule for this line: {line.strip()}")
        lines.append(line)
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("odb", type=Path)
parser.add_argument("handoff", type=Path)
parser.add_argument("--lib", action="append", default=[],
                    help="a macro's Liberty view, with CORNER for slow, typ or fast")
parser.add_argument("--platform", type=Path,
                    default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()
arguments.odb = arguments.odb.resolve()
arguments.handoff = arguments.handoff.resolve()
(arguments.handoff / "logs").mkdir(parents=True, exist_ok=True)

# One session for each mode and corner, as in sign-off, since at_mean_arrival
# picks its register at the one corner that the session times.
sessions = [(mode, name, corner) for mode in MODES for name, corner in CORNERS.items()]
with ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(lambda session: measure(arguments, *session), sessions))

for mode in MODES:
    arrivals = {name: result for (session_mode, name, _), result in zip(sessions, results) if session_mode == mode}
    target = arguments.handoff / arguments.level / f"{arguments.level}_{mode}.sdc"
    target.write_text(rewrite(arguments.level, mode, arrivals))
    for name in CORNERS:
        for clock, (pin, mean, late, early) in sorted(arrivals[name].items()):
            print(f"sdc: {arguments.level} {mode} {name} {clock}, mean {mean} ps, {pin} late {late} early {early} ps")
