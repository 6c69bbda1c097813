#!/usr/bin/env python3
# Hand-off view check and power report copy

import argparse
import hashlib
import json
import mmap
import os
import re
import sys

MEMORY = re.compile(r"fakeram|fakeregfile|\bmacros?\b|\bsram", re.IGNORECASE)
FIGURE = re.compile(r"\d")
ESTIMATE_NOTE = " (estimate: SRAM figure from typical-only models)"

# Die edge that each port group faces, and the layer of that edge
SIDES = [
    (re.compile(r"^lane[01]_"), "west"),
    (re.compile(r"^rec_"), "east"),
    (re.compile(r"^(s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$)"), "north"),
    (re.compile(r"^scan_"), "south"),
]
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYERS = {"M8", "M9"}
RESERVED_LAYER = "M7"
RESERVED_PITCH = 0.064
RESERVED_OFFSET = 0.016
# A wire on a track keeps half its width and the spacing from any obstruction
RESERVED_SPACING = 0.032
RESERVED_CLEARANCE = 0.016 + RESERVED_SPACING
# A supply via landing is at most this wide; anything wider inside a
# stripe is a band that closes tracks
LANDING_WIDTH = 0.1
CHAINS = 40

# Largest difference between the power report's clock and the constraints'
PERIOD_TOLERANCE_PS = 0.5
CLOCK = re.compile(r"create_clock\s+-name\s+(\S+)(?:\s+-period\s+([0-9.]+))?")
MINIMUM_PERIOD = re.compile(r'related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*'
                            r'rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"')
POWER_PERIOD = re.compile(r"^clk period ([0-9.]+) ns\b", re.MULTILINE)


def say(message):
    print(f"handoff: {message}", flush=True)


# Copy the power report, and mark every SRAM figure as an estimate
def copy_power(source, target):
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        say(f"FAIL no power report at {source}")
        return 1
    lines = open(source).read().splitlines()
    marked = 0
    memory_lines = 0
    in_memory_section = False
    result = []
    for line in lines:
        if not line.strip():
            in_memory_section = False
        elif line.rstrip().endswith(":") and MEMORY.search(line):
            in_memory_section = True
        names_memory = MEMORY.search(line) is not None
        if FIGURE.search(line) and (names_memory or in_memory_section):
            memory_lines += 1
            if "estimate" not in line.lower():
                line += ESTIMATE_NOTE
                marked += 1
        result.append(line)
    if memory_lines == 0:
        say(f"FAIL {source} gives no SRAM figure")
        return 1
    with open(target, "w") as output:
        output.write("\n".join(result) + "\n")
    say(f"power report copied to {target}: {memory_lines} SRAM lines, {marked} newly marked as estimates")
    return 0


def rect(words):
    return tuple(float(value) for value in words[1:5])


# Pins, supply ports and obstructions of the abstract
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if in_obs:
                obstructions.setdefault(layer, []).append(rect(words))
            elif pin is not None:
                pins[pin].append((layer, rect(words)))
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return size, pins, obstructions


def side_of(box, size, margin=0.01):
    x0, y0, x1, y1 = box
    width, height = size
    touching = []
    if x0 <= margin:
        touching.append("west")
    if x1 >= width - margin:
        touching.append("east")
    if y0 <= margin:
        touching.append("south")
    if y1 >= height - margin:
        touching.append("north")
    return touching


def read_stripes(path):
    stripes = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        left, right = (float(value) for value in line.split())
        stripes.append((left, right))
    return stripes


def check_lef(path, stripes_path, faults):
    size, pins, obstructions = read_lef(path)
    if size is None:
        faults.append("the LEF gives no SIZE")
        return
    stripes = read_stripes(stripes_path)
    if not stripes:
        faults.append(f"{stripes_path} lists no stripes")
        return

    # Supply pins on M8 and M9
    for supply in ("VDD", "VSS"):
        layers = {layer for layer, _ in pins.get(supply, [])}
        if not SUPPLY_LAYERS <= layers:
            faults.append(f"{supply} has pins on {sorted(layers)}, not on {sorted(SUPPLY_LAYERS)}")

    # Signal pins on their edge and layer
    signals = [name for name in pins if name not in ("VDD", "VSS")]
    for name in signals:
        expected = next((side for pattern, side in SIDES if pattern.search(name)), None)
        shapes = pins[name]
        if expected is None:
            faults.append(f"pin {name} belongs to no known edge")
            continue
        if not shapes:
            faults.append(f"pin {name} has no shape")
            continue
        for layer, box in shapes:
            if expected not in side_of(box, size) or layer != EDGE_LAYERS[expected]:
                faults.append(f"pin {name} is on {layer} at {box}, not on the {expected} edge on {EDGE_LAYERS[expected]}")
                break
    say(f"LEF: {size[0]} x {size[1]} um, {len(signals)} signal pins on their edges, supply pins on M8 and M9")

    # Reserved layer: closed between the stripes, open inside them but for
    # supply via landings
    boxes = obstructions.get(RESERVED_LAYER, [])
    width, height = size
    bands = sorted((box for box in boxes if box[2] - box[0] > LANDING_WIDTH), key=lambda box: box[0])
    edges = [0.0]
    for left, right in stripes:
        edges += [left, right]
    edges.append(width)
    gaps = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2) if edges[i + 1] - edges[i] > 1e-6]
    for left, right in gaps:
        left = left + RESERVED_SPACING if left > 0 else left
        right = right - RESERVED_SPACING if right < width else right
        if not any(box[0] <= left + 1e-6 and box[2] >= right - 1e-6 and box[1] <= 1e-6 and box[3] >= height - 1e-6
                   for box in bands):
            faults.append(f"{RESERVED_LAYER} between x {left} and {right} is not closed")
            break
    tracks = 0
    open_tracks = 0
    band_closed = 0
    for left, right in stripes:
        for box in bands:
            if box[0] < right - 1e-6 and box[2] > left + 1e-6:
                faults.append(f"{RESERVED_LAYER} stripe {left}-{right} is covered by {box}")
                break
        first = round((left - RESERVED_OFFSET) / RESERVED_PITCH)
        last = round((right - RESERVED_OFFSET) / RESERVED_PITCH)
        for track in range(first, last + 1):
            x = RESERVED_OFFSET + track * RESERVED_PITCH
            if not left <= x <= right:
                continue
            tracks += 1
            if any(box[0] < x + RESERVED_CLEARANCE - 1e-6 and box[2] > x - RESERVED_CLEARANCE + 1e-6 for box in bands):
                band_closed += 1
            if not any(box[0] < x + RESERVED_CLEARANCE - 1e-6 and box[2] > x - RESERVED_CLEARANCE + 1e-6
                       for box in boxes):
                open_tracks += 1
    if tracks == 0:
        faults.append(f"no {RESERVED_LAYER} tracks found in the stripes")
        return
    if band_closed:
        faults.append(f"{band_closed} {RESERVED_LAYER} tracks in the stripes lie closer to a band than a wire's spacing")
    say(f"LEF: {len(stripes)} {RESERVED_LAYER} stripes, {open_tracks} of {tracks} tracks in them free over the "
        f"whole height")


def check_liberty(path, lef_pins, faults):
    text = open(path).read()
    if not re.search(r"\bcell\s*\(\s*\"?vertexer\"?\s*\)", text):
        faults.append(f"{path} has no cell vertexer")
        return
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
    missing = [name for name in lef_pins if name not in ("VDD", "VSS") and name not in pins]
    if missing:
        faults.append(f"{path} lacks {len(missing)} pins, {missing[0]} among them")
    checks = len(re.findall(r"timing_type\s*:\s*(setup|hold)_rising", text))
    arcs = len(re.findall(r"timing_type\s*:\s*rising_edge", text))
    if checks == 0 or arcs == 0:
        faults.append(f"{path} has {checks} checks and {arcs} clock-to-output arcs")
    say(f"{os.path.basename(path)}: {len(pins)} pins, {checks} setup and hold checks, {arcs} clock-to-output arcs")

    # Report the model's minimum periods for the clocks' owners to compare
    minimum = dict(MINIMUM_PERIOD.findall(text))
    if sorted(minimum) != ["axi_clk", "clk"]:
        faults.append(f"{path} gives minimum periods for {sorted(minimum)}, not for axi_clk and clk")
        return
    say(f"{os.path.basename(path)}: minimum period "
        + ", ".join(f"{clock} {float(value):.1f} ps" for clock, value in sorted(minimum.items(), reverse=True)))


def check_spef(path, faults):
    with open(path) as spef:
        head = spef.read(4096)
    if '*DESIGN "vertexer"' not in head:
        faults.append(f"{path} is not a SPEF of vertexer")
        return
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
    if nets == 0:
        faults.append(f"{path} holds no net")
    say(f"{os.path.basename(path)}: {nets} nets")


def check_verdict(path, faults):
    with open(path) as report:
        lines = [line.strip() for line in report if line.strip()]
    verdict = lines[-1] if lines else ""
    if verdict != "PASS":
        faults.append(f"{path} ends in '{verdict}', not PASS")
    else:
        say(f"{os.path.basename(path)}: PASS")


# The functional mode holds scan_en at 0, and the shift mode times it as a
# tester input with the scan budget, so it must not be held there.
SCAN_EN_CASE = re.compile(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?scan_en\}?\]")
SCAN_EN_DELAY = re.compile(r"^set_input_delay\s+([-\d.]+)\s+(.*\[get_ports\s+\{?scan_en\}?\].*)$", re.M)
SCAN_BUDGET_PS = 2000.0


def check_sdc(path, mode, faults, periods):
    text = open(path).read()
    created = CLOCK.findall(text)
    clocks = [name for name, _ in created]
    if sorted(clocks) != ["axi_clk", "clk"]:
        faults.append(f"{path} creates the clocks {clocks}")
    for name, period in created:
        if not period:
            faults.append(f"{path} creates {name} without a period")
        else:
            periods[name] = float(period)
    cases = [int(value) for value in SCAN_EN_CASE.findall(text)]
    if mode == "func":
        if cases != [0]:
            faults.append(f"{path} does not hold scan_en at 0 alone")
        scan_en = "scan_en at 0"
    else:
        if cases:
            faults.append(f"{path} holds scan_en at {cases[0]} by case analysis, so its tree goes untimed")
        late = [float(value) for value, rest in SCAN_EN_DELAY.findall(text) if "-min" not in rest.split()]
        if not late or abs(max(late) - SCAN_BUDGET_PS) > PERIOD_TOLERANCE_PS:
            faults.append(f"{path} gives scan_en no input delay of {SCAN_BUDGET_PS:g} ps")
        scan_en = f"scan_en timed at {max(late) if late else 0:g} ps"
    if "-library" in text:
        faults.append(f"{path} still names a library")
    say(f"{os.path.basename(path)}: clocks "
        + ", ".join(f"{name} {float(period or 0):g} ps" for name, period in created) + f", {scan_en}")


# The power figures hold only at the functional clock of the views
def check_power(path, periods, faults):
    if "clk" not in periods:
        faults.append(f"no clk period in vertexer_func.sdc to compare {path} with")
        return
    found = POWER_PERIOD.findall(open(path).read())
    if len(found) != 1:
        faults.append(f"{path} gives {len(found)} clk periods, not one")
        return
    period = float(found[0]) * 1000
    if abs(period - periods["clk"]) > PERIOD_TOLERANCE_PS:
        faults.append(f"{path} is at a clk period of {period:g} ps, the functional constraints at {periods['clk']:g} ps")
        return
    say(f"{os.path.basename(path)}: clk period {period:g} ps, as in vertexer_func.sdc")


def check_scan(path, faults):
    description = json.load(open(path))
    chains = description.get("chains", [])
    if len(chains) != CHAINS:
        faults.append(f"{path} describes {len(chains)} chains, not {CHAINS}")
        return
    for chain in chains:
        if chain["length"] == 0 or len(chain["cells"]) != chain["length"] or not chain["clocks"]:
            faults.append(f"{path}: chain {chain['index']} is empty or without a clock")
            return
    say(f"{os.path.basename(path)}: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flip-flops")


def check_gds(path, faults):
    with open(path, "rb") as gds:
        data = mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ)
    if data[2:4] != b"\x00\x02" or data.find(b"\x06\x06vertexer") < 0:
        faults.append(f"{path} is no GDS with a cell vertexer")
        return
    say(f"vertexer.gds: a GDS with the cell vertexer")


def check(folder):
    views = ["vertexer.gds", "vertexer.lef", "vertexer_SS.lib", "vertexer_FF.lib", "vertexer.v",
             "vertexer_scan.json", "vertexer_SS.spef", "vertexer_TT.spef", "vertexer_FF.spef",
             "vertexer_func.sdc", "vertexer_shift.sdc", "vertexer_power_TT.txt", "reports/reserved_stripes.txt",
             "reports/parasitics.txt", "reports/reference_SS.txt", "reports/reference_FF.txt"]
    verdicts = [f"reports/readback_{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("SS", "FF")] \
        + [f"reports/agreement_{corner}.txt" for corner in ("SS", "FF")] + ["reports/min_period.txt"]
    views += verdicts
    faults = []
    present = set()
    for view in views:
        path = os.path.join(folder, view)
        if not os.path.isfile(path):
            faults.append(f"{view} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{view} is empty")
        else:
            present.add(view)
            say(f"{view}: {os.path.getsize(path):,} bytes")

    def path(view):
        return os.path.join(folder, view)

    func_periods = {}
    shift_periods = {}

    # Look into each view that is there
    checks = [
        (["vertexer.gds"], lambda: check_gds(path("vertexer.gds"), faults)),
        (["vertexer.lef", "reports/reserved_stripes.txt"],
         lambda: check_lef(path("vertexer.lef"), path("reports/reserved_stripes.txt"), faults)),
        (["vertexer.lef", "vertexer_SS.lib"], lambda: check_liberty(path("vertexer_SS.lib"), read_lef(path("vertexer.lef"))[1], faults)),
        (["vertexer.lef", "vertexer_FF.lib"], lambda: check_liberty(path("vertexer_FF.lib"), read_lef(path("vertexer.lef"))[1], faults)),
        (["vertexer_SS.spef"], lambda: check_spef(path("vertexer_SS.spef"), faults)),
        (["vertexer_TT.spef"], lambda: check_spef(path("vertexer_TT.spef"), faults)),
        (["vertexer_FF.spef"], lambda: check_spef(path("vertexer_FF.spef"), faults)),
        (["vertexer_func.sdc"], lambda: check_sdc(path("vertexer_func.sdc"), "func", faults, func_periods)),
        (["vertexer_shift.sdc"], lambda: check_sdc(path("vertexer_shift.sdc"), "shift", faults, shift_periods)),
        (["vertexer_func.sdc", "vertexer_power_TT.txt"],
         lambda: check_power(path("vertexer_power_TT.txt"), func_periods, faults)),
        (["vertexer_scan.json"], lambda: check_scan(path("vertexer_scan.json"), faults)),
    ]
    checks += [([report], lambda report=report: check_verdict(path(report), faults)) for report in verdicts]
    for needed, run in checks:
        if not set(needed) <= present:
            continue
        try:
            run()
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"a check of {', '.join(needed)} could not run: {error}")
    for fault in faults:
        say(f"FAIL {fault}")
    say(f"{len(faults)} faults in {folder}")
    return 1 if faults else 0


# Compare the SPEF files of the corners
# The kit has one set of extraction rules, so sign-off writes the same wires
# for every corner; the notes say so only if the files are equal.
def compare_spef(paths):
    digests = {}
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            say(f"FAIL {path} is missing or empty")
            return 1
        digest = hashlib.sha256()
        nets = 0
        with open(path, "rb") as spef:
            for line in spef:
                digest.update(line)
                if line.startswith(b"*D_NET"):
                    nets += 1
        digests[path] = digest.hexdigest()
        say(f"{os.path.basename(path)}: {nets} nets, {os.path.getsize(path):,} bytes, sha256 {digests[path][:16]}")
    if len(set(digests.values())) == 1:
        say(f"the {len(paths)} corners' files are identical: they hold the same wires and values")
    else:
        say(f"the corners' files differ: {len(set(digests.values()))} distinct contents")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views, or copy the power report into them.")
    commands = parser.add_subparsers(dest="command", required=True)
    power = commands.add_parser("power")
    power.add_argument("source")
    power.add_argument("target")
    views = commands.add_parser("check")
    views.add_argument("folder")
    spef = commands.add_parser("spef")
    spef.add_argument("paths", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "power":
        return copy_power(arguments.source, arguments.target)
    if arguments.command == "spef":
        return compare_spef(arguments.paths)
    return check(arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
