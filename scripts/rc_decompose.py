#!/usr/bin/env python3
"""Splits each worst endpoint's slack difference, extraction minus estimate, by clock and
data path and by net, and groups it by kind of net.

usage: rc_decompose.py FOLDER REPORT

FOLDER is written by scripts/rc_decompose.tcl. A positive difference means that
extraction gives more slack than the estimate.
"""

import json
import sys
from collections import defaultdict

HIGH_FANOUT = 10
DETOUR_RATIO = 1.5
CLASSES = [
    ("clock_trunk", "clock trunk nets"),
    ("gate_register", "clock gate to register nets"),
    ("gate_enable", "clock gate enables"),
    ("high_fanout", f"nets of fanout {HIGH_FANOUT} or more"),
    ("short", "nets within one or two GCells"),
    ("detour", "nets whose guides detour"),
    ("macro", "nets beside the macros"),
    ("other", "other nets"),
]


def read_paths(file_name):
    decoder = json.JSONDecoder()
    with open(file_name) as handle:
        text = handle.read()
    paths = {}
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        block, position = decoder.raw_decode(text, position)
        for check in block["checks"]:
            paths[check["endpoint"]] = check
    return paths


def read_nets(file_name):
    nets = {}
    gcell = None
    with open(file_name) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("# gcell_um"):
                gcell = (float(fields[2]), float(fields[3]))
                continue
            if line.startswith("#"):
                continue
            if len(fields) != 18:
                sys.exit(f"rc decompose: unread line in {file_name}: {line.strip()}")
            nets[fields[0]] = {
                "type": fields[1], "driver": fields[2], "fanout": int(fields[3]),
                "enable": fields[4] == "1", "macro": fields[5] == "1",
                "span": (int(fields[6]), int(fields[7])), "hpwl": float(fields[8]),
                "est_c": float(fields[9]), "ext_c": float(fields[10]),
                "est_r": float(fields[11]), "ext_r": float(fields[12]),
                "grt": float(fields[13]), "routed": float(fields[14]), "guide": float(fields[15]),
                "grt_layers": fields[16], "routed_layers": fields[17],
            }
    if gcell is None or not nets:
        sys.exit(f"rc decompose: {file_name} holds no nets")
    return nets, gcell


def net_class(net, gcell):
    if net["type"] == "clock":
        return "gate_register" if net["driver"].startswith("ICG") else "clock_trunk"
    if net["enable"]:
        return "gate_enable"
    if net["fanout"] >= HIGH_FANOUT:
        return "high_fanout"
    if net["span"][0] * net["span"][1] <= 2:
        return "short"
    if net["grt"] > DETOUR_RATIO * net["hpwl"] and net["grt"] - net["hpwl"] > 2 * gcell[0]:
        return "detour"
    if net["macro"]:
        return "macro"
    return "other"


def increments(points):
    """Arrival increment into each point, in ps, keyed by pin, with its net."""
    result = []
    previous = None
    for point in points:
        arrival = point["arrival"] * 1e12
        if previous is not None and "net" in point:
            result.append((point["pin"], point["net"], arrival - previous))
        previous = arrival
    return result


def last_arrival(points):
    return points[-1]["arrival"] * 1e12 if points else 0.0


def split(estimated, extracted):
    """Contribution of each part to the slack difference, extraction minus estimate."""
    parts = {}
    launch_est = last_arrival(estimated.get("source_clock_path", []))
    launch_ext = last_arrival(extracted.get("source_clock_path", []))
    capture_est = last_arrival(estimated.get("target_clock_path", []))
    capture_ext = last_arrival(extracted.get("target_clock_path", []))
    data_est = estimated["data_arrival_time"] * 1e12 - launch_est
    data_ext = extracted["data_arrival_time"] * 1e12 - launch_ext
    parts["launch"] = -(launch_ext - launch_est)
    parts["capture"] = capture_ext - capture_est
    parts["data"] = -(data_ext - data_est)
    parts["slack"] = (extracted["slack"] - estimated["slack"]) * 1e12
    parts["other"] = parts["slack"] - parts["launch"] - parts["capture"] - parts["data"]
    return parts


def net_contributions(estimated, extracted):
    """Slack difference by net, where both timings follow the same pins; None otherwise."""
    contributions = defaultdict(float)
    matched = True
    for key, sign in (("source_clock_path", -1), ("source_path", -1), ("target_clock_path", 1)):
        est = increments(estimated.get(key, []))
        ext = increments(extracted.get(key, []))
        if [pin for pin, _, _ in est] != [pin for pin, _, _ in ext]:
            matched = False
            continue
        for (_, net, before), (_, _, after) in zip(est, ext):
            contributions[net] += sign * (after - before)
    return contributions, matched


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, report = sys.argv[1], sys.argv[2]
    estimated = read_paths(f"{folder}/paths_estimated.json")
    extracted = read_paths(f"{folder}/paths_extracted.json")
    nets, gcell = read_nets(f"{folder}/nets.txt")
    sets = defaultdict(list)
    with open(f"{folder}/endpoints.txt") as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            kind, endpoint, _ = line.split()
            sets[kind].append(endpoint)

    lines = [f"# gcell {gcell[0]:.3f} by {gcell[1]:.3f} um; difference = extracted - estimated slack, ps"]
    for kind in ("estimate", "extraction"):
        endpoints = sets[kind]
        if not endpoints:
            sys.exit(f"rc decompose: no endpoints by {kind}")
        totals = defaultdict(float)
        by_class = defaultdict(float)
        by_class_count = defaultdict(int)
        by_net = defaultdict(float)
        by_net_count = defaultdict(int)
        differences = []
        unmatched = 0
        for endpoint in endpoints:
            if endpoint not in estimated or endpoint not in extracted:
                sys.exit(f"rc decompose: no path to {endpoint}")
            parts = split(estimated[endpoint], extracted[endpoint])
            differences.append(parts["slack"])
            for name, value in parts.items():
                totals[name] += value
            contributions, matched = net_contributions(estimated[endpoint], extracted[endpoint])
            unmatched += not matched
            seen = set()
            for net, value in contributions.items():
                kind_of_net = net_class(nets[net], gcell) if net in nets else "other"
                by_class[kind_of_net] += value
                if kind_of_net not in seen and abs(value) >= 2.0:
                    by_class_count[kind_of_net] += 1
                    seen.add(kind_of_net)
                by_net[net] += value
                by_net_count[net] += 1
        count = len(endpoints)
        beyond = sum(abs(d) > 20 for d in differences)
        lines.append("")
        lines.append(f"## {count} worst endpoints by {kind}: {beyond} beyond 20 ps, "
                     f"mean {sum(differences) / count:+.1f} ps, "
                     f"range {min(differences):+.1f} to {max(differences):+.1f} ps, "
                     f"{unmatched} with a data path that differs between the two")
        lines.append("# part mean_ps")
        for name in ("launch", "capture", "data", "other", "slack"):
            lines.append(f"{name} {totals[name] / count:+.2f}")
        lines.append("# class mean_ps endpoints_with_2ps_or_more")
        for key, label in CLASSES:
            lines.append(f"{key} {by_class[key] / count:+.2f} {by_class_count[key]}")
        lines.append("# net class paths sum_ps est_c_ff ext_c_ff est_r_ohm ext_r_ohm grt_um routed_um hpwl_um grt_layers routed_layers")
        for net in sorted(by_net, key=lambda name: -abs(by_net[name]))[:25]:
            info = nets.get(net)
            if info is None:
                lines.append(f"{net} ? {by_net_count[net]} {by_net[net]:+.1f}")
                continue
            lines.append(f"{net} {net_class(info, gcell)} {by_net_count[net]} {by_net[net]:+.1f} "
                         f"{info['est_c']:.2f} {info['ext_c']:.2f} {info['est_r']:.0f} {info['ext_r']:.0f} "
                         f"{info['grt']:.1f} {info['routed']:.1f} {info['hpwl']:.1f} "
                         f"{info['grt_layers']} {info['routed_layers']}")

    # every path net by class, capacitance and length against extraction
    lines.append("")
    lines.append("# class nets est_c_ff ext_c_ff est_r_ohm ext_r_ohm grt_um routed_um")
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for info in nets.values():
        row = sums[net_class(info, gcell)]
        row[0] += 1
        for i, key in enumerate(("est_c", "ext_c", "est_r", "ext_r", "grt", "routed"), 1):
            row[i] += info[key]
    for key, _ in CLASSES:
        row = sums[key]
        lines.append(f"{key} {row[0]} " + " ".join(f"{value:.1f}" for value in row[1:]))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(report, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
