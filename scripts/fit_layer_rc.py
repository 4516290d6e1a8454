#!/usr/bin/env python3
"""Fits the estimates' wire resistance and capacitance to OpenRCX extraction.

usage: fit_layer_rc.py NETS_CSV [REPORT]

NETS_CSV is written by scripts/layer_rc_nets.tcl. The per-layer values serve the
global-route estimate, the signal value the placement estimate and the clock value the
clock nets before routing. Values are in kohm/um and fF/um, as set_layer_rc takes them.
"""

import csv
import sys

import numpy as np

# A layer that carries less than this share of the routed length is left at a token value,
# because its coefficient is not determined by the data.
MIN_LAYER_SHARE = 0.002
TOKEN = 1e-10


def fit_layers(lengths, target, names):
    """Least squares through the origin, dropping layers whose coefficient comes out negative."""
    share = lengths.sum(axis=0) / lengths.sum()
    active = [i for i in range(len(names)) if share[i] >= MIN_LAYER_SHARE]
    while True:
        solution, *_ = np.linalg.lstsq(lengths[:, active], target, rcond=None)
        negative = [layer for layer, value in zip(active, solution) if value <= 0]
        if not negative:
            break
        active = [layer for layer in active if layer not in negative]
    values = np.full(len(names), TOKEN)
    values[active] = solution
    return values


def fit_single(length, target):
    return float(length @ target / (length @ length))


def quality(estimate, target):
    """Relative error of the summed value, and the median and 90th percentile of each net's."""
    total = (estimate.sum() - target.sum()) / target.sum()
    keep = target > 0
    each = np.abs(estimate[keep] - target[keep]) / target[keep]
    return total, float(np.median(each)), float(np.percentile(each, 90))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        rows = list(csv.reader(handle))
    header, rows = rows[0], rows[1:]
    layers = header[5:]
    if header[:5] != ["net", "type", "extracted_r_kohm", "extracted_c_ff", "steiner_um"] or not rows:
        sys.exit(f"fit: {sys.argv[1]} is not a net table")
    kind = np.array([row[1] for row in rows])
    data = np.array([[float(value) for value in row[2:]] for row in rows])
    resistance, capacitance, steiner, routed = data[:, 0], data[:, 1], data[:, 2], data[:, 3:]
    for name, values in (("resistance", resistance), ("capacitance", capacitance), ("routed length", routed)):
        if not (values > 0).any():
            sys.exit(f"fit: {sys.argv[1]} gives no net a positive {name}")

    lines = []
    layer_r = fit_layers(routed, resistance, layers)
    layer_c = fit_layers(routed, capacitance, layers)
    share = routed.sum(axis=0) / routed.sum()
    lines.append(f"# {len(rows)} nets, {int((kind == 'clock').sum())} of them clock nets")
    lines.append("# layer share_pct resistance_kohm_um capacitance_ff_um")
    for name, part, r, c in zip(layers, share, layer_r, layer_c):
        lines.append(f"{name} {100 * part:.1f} {r:.5e} {c:.5e}")
    lines.append("global_route r " + " ".join(f"{v:+.3f}" for v in quality(routed @ layer_r, resistance)))
    lines.append("global_route c " + " ".join(f"{v:+.3f}" for v in quality(routed @ layer_c, capacitance)))

    for name, chosen in (("signal", kind == "signal"), ("clock", kind == "clock")):
        if not chosen.any():
            lines.append(f"{name} none")
            continue
        r = fit_single(steiner[chosen], resistance[chosen])
        c = fit_single(steiner[chosen], capacitance[chosen])
        lines.append(f"{name} {r:.5e} {c:.5e}")
        lines.append(f"{name} r " + " ".join(f"{v:+.3f}" for v in quality(steiner[chosen] * r, resistance[chosen])))
        lines.append(f"{name} c " + " ".join(f"{v:+.3f}" for v in quality(steiner[chosen] * c, capacitance[chosen])))
    lines.append("# quality rows: error of the sum, median and 90th percentile of each net's error")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
