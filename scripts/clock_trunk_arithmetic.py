#!/usr/bin/env python3
"""usage: clock_trunk_arithmetic.py computed.txt placement.txt global_route.txt extraction.txt RUNS OUTPUT

Makes the clock trunk's tables, as reStructuredText list-tables, from the reports of
scripts/clock_trunk_arithmetic.tcl. RUNS names the run of each report, in the same order.
"""
import math
import statistics
import sys

LN9 = math.log(9.0)


def read_report(path):
    nets = {}
    buffers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "net":
                layers = line[line.index("{") + 1:line.rindex("}")].split()
                nets[fields[1]] = {
                    "level": int(fields[2]), "sinks": int(fields[3]), "placed": float(fields[4]),
                    "capacitance": float(fields[5]), "resistance": float(fields[6]),
                    "elmore": float(fields[7]),
                    "routed": sum(float(length) for length in layers[1::2]),
                    "layers": dict(zip(layers[0::2], map(float, layers[1::2]))),
                }
            elif fields[0] == "buffer":
                buffers[fields[1]] = {
                    "level": int(fields[2]), "input": float(fields[5]), "output": float(fields[6]),
                    "input_slew": float(fields[7]), "output_slew": float(fields[8]),
                }
            else:
                raise SystemExit(f"clock trunk arithmetic: unparsed line in {path}: {line.strip()}")
    if not nets or not buffers:
        raise SystemExit(f"clock trunk arithmetic: no trunk in {path}")
    return nets, buffers


def level_nets(nets, level):
    return [net for net in nets.values() if net["level"] == level]


def level_buffers(buffers, level):
    return [buffer for buffer in buffers.values() if buffer["level"] == level]


def mean(values):
    return statistics.mean(values) if values else float("nan")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    reports = [read_report(path) for path in sys.argv[1:5]]
    runs = sys.argv[5].split()
    if len(runs) != 4:
        raise SystemExit("clock trunk arithmetic: RUNS must name four runs")
    computed_nets, computed_buffers = reports[0]
    extracted_nets = reports[3][0]
    top = max(net["level"] for net in computed_nets.values())

    # per level, from the computed report; the level -1 net is the port's
    rows = []
    for level in range(-1, top + 1):
        nets = level_nets(computed_nets, level)
        extracted = level_nets(extracted_nets, level)
        name = "port" if level < 0 else str(level)
        if level == top:
            buffers = level_buffers(computed_buffers, level)
            rows.append([name, "", "", "", "", "", "", "", "", f"{mean([b['output'] - b['input'] for b in buffers]):.1f}"])
            continue
        branch = mean([net["placed"] / net["sinks"] for net in nets])
        routed = mean([net["routed"] for net in nets])
        resistance = mean([net["resistance"] / net["sinks"] for net in nets])
        capacitance = mean([net["capacitance"] for net in nets])
        extracted_c = mean([net["capacitance"] for net in extracted])
        elmore = mean([net["elmore"] for net in nets])
        sinks = level_buffers(computed_buffers, level + 1)
        drivers = level_buffers(computed_buffers, level)
        wire_delay = mean([sink["input"] for sink in sinks]) - (mean([driver["output"] for driver in drivers]) if drivers else float("nan"))
        buffer_delay = mean([driver["output"] - driver["input"] for driver in drivers]) if drivers else float("nan")
        rows.append([
            name, f"{branch:.1f}", f"{routed:.1f}", f"{resistance * 1e3:.0f}",
            f"{capacitance:.1f} ({extracted_c:.1f})", f"{elmore:.1f}", "" if math.isnan(wire_delay) else f"{wire_delay:.1f}", f"{LN9 * elmore:.1f}",
            f"{mean([sink['input_slew'] for sink in sinks]):.1f}",
            "" if math.isnan(buffer_delay) else f"{buffer_delay:.1f}",
        ])
    level_table = list_table(
        f"Clock trunk by level at SS, computed from the fitted layer values on {runs[3]}'s routes",
        ["Level", "Branch (um)", "Routed per net (um)", "Branch R (ohm)", f"Net C (fF, {runs[3]} extracted)",
         "Elmore (ps)", "Wire delay, STA (ps)", "Wire slew ln(9) x Elmore (ps)", "Sink input slew (ps)", "Buffer delay (ps)"],
        rows)

    # tap arrivals at the tap buffers' inputs
    names = ["Computed", "Tree stage, placement estimate", "Global-route estimate", "Extraction"]
    rows = []
    for name, run, (nets, buffers) in zip(names, runs, reports):
        taps = level_buffers(buffers, top)
        arrivals = [tap["input"] for tap in taps]
        slews = [tap["input_slew"] for tap in taps]
        rows.append([
            f"{name} ({run})", f"{min(arrivals):.1f}", f"{mean(arrivals):.1f}", f"{max(arrivals):.1f}",
            f"{max(arrivals) - min(arrivals):.1f}", f"{max(slews):.1f}",
            f"{mean([tap['output'] - tap['input'] for tap in taps]):.1f}",
        ])
    tap_table = list_table(
        f"Arrival at the {len(taps)} tap buffers' inputs at SS, late rise (ps)",
        ["Parasitics (run)", "Min", "Mean", "Max", "Spread", "Worst input slew", "Tap buffer delay"],
        rows)

    with open(sys.argv[6], "w") as handle:
        handle.write(level_table + "\n" + tap_table)
    print(level_table + "\n" + tap_table, end="")


if __name__ == "__main__":
    main()
