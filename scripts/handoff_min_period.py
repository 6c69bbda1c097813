#!/usr/bin/env python3
"""Minimum period of each clock: the hand-off model against sign-off."""

import argparse
import os
import re
import sys

LIMIT_PS = 1.0


def say(message):
    print(f"handoff: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def read_signoff(path):
    """Clocks, uncertainties, register clocks and worst paths of sign-off's sta.tsv."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no sign-off table {path}")
    clocks = {}
    setup_uncertainty = {}
    register_clocks = {}
    macros = set()
    ports = set()
    ends = []
    complete = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    clocks[fields[1]] = {"period": float(fields[2]) * 1000.0, "sources": fields[4:]}
                elif kind == "sdc" and fields[1:3] == ["set_clock_uncertainty", "-setup"] and len(fields) == 5:
                    setup_uncertainty[fields[4].split(":")[-1]] = float(fields[3]) * 1000.0
                elif kind == "sink":
                    register_clocks.setdefault(instance_of(fields[2]), set()).add(fields[1])
                elif kind == "register" and fields[2] == "1":
                    macros.add(instance_of(fields[1]))
                elif kind == "port":
                    ports.add(fields[1])
                elif kind == "slack":
                    if len(fields) != 7:
                        raise ValueError("a slack row has seven fields")
                    ends.append({"side": fields[1], "role": fields[2], "is_port": fields[3] == "1",
                                 "slack": float(fields[4]) * 1000.0, "end": fields[5], "start": fields[6]})
                elif kind == "end":
                    complete = True
            except (IndexError, ValueError) as error:
                fail(f"cannot read line {number} of {path} ({error}): {line.strip()}")
    if not complete:
        fail(f"{path} has no end row, so sign-off did not finish it")
    for what, found in (("clock", clocks), ("sink", register_clocks), ("slack", ends), ("port", ports)):
        if not found:
            fail(f"{path} has no {what} rows")
    for clock in clocks:
        if clock not in setup_uncertainty:
            fail(f"{path} has no setup uncertainty of {clock} among its SDC rows")
    return clocks, setup_uncertainty, register_clocks, macros, ports, ends


def memory_clocks(macros, register_clocks, ports, ends):
    """Clock of each memory, from the registers that its worst paths meet.

    sta.tsv names no clock for a memory, so a memory takes the one clock of
    the registers at the other end of the worst paths that start or end at it.
    A memory that meets registers of two clocks, or none, is left undecided.
    """
    met = {macro: set() for macro in macros}
    for row in ends:
        if row["is_port"] or row["start"] in ports:
            continue
        start, end = instance_of(row["start"]), instance_of(row["end"])
        for here, there in ((start, end), (end, start)):
            if here in met and there in register_clocks:
                met[here] |= register_clocks[there]
    return {macro: clocks for macro, clocks in met.items()}


def liberty_groups(text):
    """Nested groups of a Liberty text: kind, name, own attribute text and children."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    head = re.compile(r"([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{")
    top = {"kind": "", "name": "", "text": "", "children": []}
    stack = [top]
    position = 0
    while True:
        opening = head.search(text, position)
        closing = text.find("}", position)
        if opening is not None and (closing < 0 or opening.start() < closing):
            stack[-1]["text"] += text[position:opening.start()]
            group = {"kind": opening.group(1), "name": opening.group(2).strip().strip('"'), "text": "", "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
            position = opening.end()
        elif closing >= 0:
            if len(stack) == 1:
                fail("a Liberty group closes that never opened")
            stack[-1]["text"] += text[position:closing]
            stack.pop()
            position = closing + 1
        else:
            break
    if len(stack) != 1:
        fail("a Liberty group never closes")
    return top["children"]


def attribute(text, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return found.group(1).strip() if found else None


def model_minimum_periods(path):
    """{clock pin: minimum period in ps} of the cell vertexer in a Liberty file."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no model {path}")
    with open(path) as liberty:
        groups = liberty_groups(liberty.read())
    libraries = [group for group in groups if group["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    unit = attribute(library["text"], "time_unit")
    scale = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}.get((unit or "").replace(" ", ""))
    if scale is None:
        fail(f"{path} has a time unit of {unit}, which this check does not know")
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == "vertexer"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells named vertexer, not one")

    def pins(group):
        for child in group["children"]:
            if child["kind"] == "pin":
                yield child
            elif child["kind"] == "bus":
                yield from pins(child)

    periods = {}
    for pin in pins(cells[0]):
        for timing in pin["children"]:
            if timing["kind"] != "timing" or attribute(timing["text"], "timing_type") != "minimum_period":
                continue
            values = []
            for constraint in timing["children"]:
                if constraint["kind"] in ("rise_constraint", "fall_constraint"):
                    found = re.search(r"values\s*\(\s*\"([^\"]+)\"", constraint["text"])
                    if not found:
                        fail(f"cannot read the {constraint['kind']} of pin {pin['name']}'s minimum period in {path}")
                    values += [float(value) for value in found.group(1).split(",")]
            if not values:
                fail(f"pin {pin['name']}'s minimum period in {path} has no values")
            periods[pin["name"]] = max(periods.get(pin["name"], 0.0), max(values) * scale)
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--views", required=True, help="hand-off folder with vertexer_SS.lib")
    args = parser.parse_args()

    facts = os.path.join(args.signoff, "timing", "func", "SS", "sta.tsv")
    model = os.path.join(args.views, "vertexer_SS.lib")
    clocks, uncertainty, register_clocks, macros, ports, ends = read_signoff(facts)
    say(f"sign-off at func SS: {len(ends)} endpoints, clocks {', '.join(sorted(clocks))}")

    # Clock of every register and memory
    owner = {instance: names for instance, names in register_clocks.items()}
    for macro, names in memory_clocks(macros, register_clocks, ports, ends).items():
        if len(names) != 1:
            fail(f"cannot tell the clock of memory {macro} from {facts}: its worst paths meet "
                 f"{', '.join(sorted(names)) or 'no register'}")
        owner[macro] = names
    say(f"{len(register_clocks)} registers and {len(macros)} memories with a clock")

    # Worst setup slack inside each clock, and from each clock to each other
    inner = {}
    crossing = {}
    gates = []
    for row in ends:
        if row["side"] != "max" or row["is_port"] or row["start"] in ports or row["role"].startswith("output"):
            continue
        launch = owner.get(instance_of(row["start"]), set())
        capture = owner.get(instance_of(row["end"]), set())
        if len(launch) != 1 or len(capture) != 1:
            gates.append(row)
            continue
        key = (next(iter(launch)), next(iter(capture)))
        table = inner if key[0] == key[1] else crossing
        if key not in table or row["slack"] < table[key]["slack"]:
            table[key] = row

    periods = model_minimum_periods(model)
    say(f"model {model}: minimum period on {', '.join(sorted(periods)) or 'no pin'}")

    rows = []
    failures = 0
    notes = []
    for clock in sorted(clocks):
        period = clocks[clock]["period"]
        if (clock, clock) not in inner:
            fail(f"{facts} has no path launched and captured by {clock}")
        worst = inner[(clock, clock)]
        figure = period - worst["slack"]
        net = figure - uncertainty[clock]
        sources = [pin for pin in clocks[clock]["sources"] if pin in periods]
        if len(sources) > 1:
            fail(f"clock {clock} has a minimum period on several pins of the model: {', '.join(sources)}")
        if sources:
            value = periods[sources[0]]
            gap = value - figure
            verdict = "ok" if abs(gap) <= LIMIT_PS else "FAIL"
            failures += verdict != "ok"
            rows.append((clock, period, worst["slack"], figure, net, f"{value:.1f}", f"{gap:+.2f}", verdict))
        else:
            rows.append((clock, period, worst["slack"], figure, net, "none", "-", "sign-off"))
            notes.append(f"{clock}: the model has no minimum period, so the figure {figure:.1f} ps comes from "
                         f"sign-off's report {facts} and passes on that basis only")
        say(f"{clock}: worst inner setup slack {worst['slack']:+.1f} ps at {period:.0f} ps "
            f"({worst['start']} to {worst['end']}), minimum period {figure:.1f} ps, "
            f"{net:.1f} ps without the {uncertainty[clock]:.0f} ps setup uncertainty")

    # Write the report
    os.makedirs(os.path.join(args.views, "reports"), exist_ok=True)
    report = os.path.join(args.views, "reports", "min_period.txt")
    with open(report, "w") as output:
        output.write(f"Minimum period of {model} against {facts}, ps\n\n")
        output.write(f"{'clock':8} {'period':>8} {'slack':>8} {'minimum':>9} {'net':>8} {'model':>8} "
                     f"{'diff':>7}  verdict\n")
        for clock, period, slack, figure, net, value, gap, verdict in rows:
            output.write(f"{clock:8} {period:8.1f} {slack:+8.1f} {figure:9.1f} {net:8.1f} {value:>8} "
                         f"{gap:>7}  {verdict}\n")
        output.write("\nminimum = period - worst setup slack between registers and memories of the clock "
                     "(uncertainty in)\nnet = minimum - setup uncertainty\n")
        for note in notes:
            output.write(f"\n{note}\n")
        for (launch, capture), row in sorted(crossing.items()):
            output.write(f"\nWorst setup slack from {launch} to {capture}: {row['slack']:+.1f} ps "
                         f"({row['start']} to {row['end']})\n")
        if gates:
            worst_gate = min(gates, key=lambda row: row["slack"])
            output.write(f"\nLeft out as no register or memory of one clock: {len(gates)} endpoints, "
                         f"worst {worst_gate['slack']:+.1f} ps at {worst_gate['end']}\n")
        output.write(f"\n{'FAIL' if failures else 'PASS'}\n")

    for (launch, capture), row in sorted(crossing.items()):
        say(f"worst setup slack from {launch} to {capture}: {row['slack']:+.1f} ps")
    for note in notes:
        say(note)
    say(f"report in {report}")
    if failures:
        fail(f"the model's minimum period differs from sign-off's by more than {LIMIT_PS:.0f} ps on {failures} clocks")
    say("PASS minimum period")


if __name__ == "__main__":
    main()
