"""Map a detailed route's violations against the placed objects around them.

usage: python route_violation_map.py CONTEXT DRC_REPORT TABLE PICTURE

CONTEXT is written by scripts/route_context.tcl from the routed or global-routed database,
DRC_REPORT by detailed_route -output_drc. TABLE gets violations by layer and type, and for
each kind of neighbourhood the share of the core it covers against the share of the
violations that fall in it. PICTURE is a PNG of the violation density over the macros and
the port buffers.
"""

import collections
import re
import struct
import sys
import zlib

import numpy

STEP = 0.1

# neighbourhood of each object kind, in um around its box
REACH = {
    "macro_pin": 2.0,
    "port_buffer": 1.0,
    "clock_gate": 0.5,
    "sram_clock_buffer": 0.5,
    "tap": 0.2,
    "supply_stack": 0.15,
}


def fail(message):
    sys.exit("violation map: " + message)


def read_context(path):
    core = None
    objects = collections.defaultdict(list)
    cells = []
    for line in open(path):
        fields = line.split()
        kind, name = fields[0], fields[1]
        box = tuple(float(value) for value in fields[2:6])
        if kind == "core":
            core = box
        elif kind == "supply_via":
            # the M2 to M5 stacks land on the rails under every M5 strap
            if name.startswith("VIA23") or name.startswith("VIA34"):
                objects["supply_stack"].append(box)
        elif kind == "supply_wire":
            continue
        else:
            objects[kind].append(box)
            if kind not in ("macro", "macro_pin"):
                cells.append((kind, name.split("|")[1], box))
    if core is None:
        fail(f"{path} gives no core box")
    return core, objects, cells


def read_report(path):
    violations = []
    record = None
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            record = {"type": line.split(":", 1)[1].strip(), "sources": []}
        elif line.startswith("srcs:"):
            record["sources"] = line.split(":", 1)[1].split()
        elif line.startswith("bbox"):
            match = pattern.match(line)
            if match is None or record is None:
                fail(f"unparsed line in {path}: {line}")
            record["box"] = tuple(float(match.group(index)) for index in range(1, 5))
            record["layer"] = match.group(5)
            violations.append(record)
            record = None
        elif line:
            fail(f"unparsed line in {path}: {line}")
    return violations


def mask_of(boxes, core, reach, shape):
    mask = numpy.zeros(shape, dtype=bool)
    for x0, y0, x1, y1 in boxes:
        i0 = max(0, int((x0 - reach - core[0]) / STEP))
        i1 = min(shape[0], int(numpy.ceil((x1 + reach - core[0]) / STEP)))
        j0 = max(0, int((y0 - reach - core[1]) / STEP))
        j1 = min(shape[1], int(numpy.ceil((y1 + reach - core[1]) / STEP)))
        mask[i0:i1, j0:j1] = True
    return mask


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        fail("usage: route_violation_map.py CONTEXT DRC_REPORT TABLE PICTURE")
    context_path, report_path, table_path, picture_path = sys.argv[1:]
    core, objects, cells = read_context(context_path)
    violations = read_report(report_path)
    if not violations:
        fail(f"{report_path} holds no violation")
    if not objects["macro"] or not objects["port_buffer"] or not objects["supply_stack"]:
        fail(f"{context_path} lacks macros, port buffers or supply stacks")

    shape = (int((core[2] - core[0]) / STEP) + 1, int((core[3] - core[1]) / STEP) + 1)
    macro_mask = mask_of(objects["macro"], core, 0.0, shape)
    free = ~macro_mask
    masks = {kind: mask_of(objects[kind], core, reach, shape) & free for kind, reach in REACH.items()}

    centres = []
    for violation in violations:
        x0, y0, x1, y1 = violation["box"]
        i = min(shape[0] - 1, max(0, int(((x0 + x1) / 2 - core[0]) / STEP)))
        j = min(shape[1] - 1, max(0, int(((y0 + y1) / 2 - core[1]) / STEP)))
        centres.append((i, j))

    lines = []
    total = len(violations)
    lines.append(f"violations: {total}")
    lines.append("")
    lines.append("by layer and type")
    by_layer_type = collections.Counter((v["layer"], v["type"]) for v in violations)
    for (layer, kind), count in sorted(by_layer_type.items(), key=lambda item: -item[1])[:25]:
        lines.append(f"  {layer:4} {kind:28} {count:7}")
    lines.append("")
    lines.append("by neighbourhood (not exclusive): share of free core area, share of violations, ratio")
    free_area = free.sum()
    for kind, mask in masks.items():
        area_share = mask.sum() / free_area
        inside = sum(1 for i, j in centres if mask[i, j])
        share = inside / total
        ratio = share / area_share if area_share else float("inf")
        layers = collections.Counter(v["layer"] for v, (i, j) in zip(violations, centres) if mask[i, j])
        top = ", ".join(f"{layer} {count}" for layer, count in layers.most_common(3))
        lines.append(f"  {kind:18} area {100 * area_share:5.1f}%  violations {inside:7} ({100 * share:5.1f}%)  ratio {ratio:5.2f}  ({top})")
    over_macro = sum(1 for i, j in centres if macro_mask[i, j])
    lines.append(f"  {'over a macro':18} violations {over_macro:7} ({100 * over_macro / total:5.1f}%)")
    lines.append("")

    # local cell density in 5 um bins
    bin_um = 5.0
    bins = (int((core[2] - core[0]) / bin_um) + 1, int((core[3] - core[1]) / bin_um) + 1)
    cell_area = numpy.zeros(bins)
    delay_area = numpy.zeros(bins)
    for kind, master, (x0, y0, x1, y1) in cells:
        bx = min(bins[0] - 1, int(((x0 + x1) / 2 - core[0]) / bin_um))
        by = min(bins[1] - 1, int(((y0 + y1) / 2 - core[1]) / bin_um))
        cell_area[bx, by] += (x1 - x0) * (y1 - y0)
        if kind == "delay":
            delay_area[bx, by] += (x1 - x0) * (y1 - y0)
    free_bins = numpy.zeros(bins)
    for bx in range(bins[0]):
        for by in range(bins[1]):
            block = free[int(bx * bin_um / STEP):int((bx + 1) * bin_um / STEP), int(by * bin_um / STEP):int((by + 1) * bin_um / STEP)]
            free_bins[bx, by] = block.sum() * STEP * STEP
    density = numpy.where(free_bins > 5.0, cell_area / numpy.maximum(free_bins, 1e-9), numpy.nan)
    counts = numpy.zeros(bins)
    for i, j in centres:
        counts[min(bins[0] - 1, int(i * STEP / bin_um)), min(bins[1] - 1, int(j * STEP / bin_um))] += 1
    lines.append("by local cell density of 5 um bins outside the macros: bins, share of violations, violations per bin, delay cell share of area")
    for low, high in ((0.0, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 0.8), (0.8, 2.0)):
        chosen = (density >= low) & (density < high)
        number = int(chosen.sum())
        inside = counts[chosen].sum()
        delay_share = delay_area[chosen].sum() / max(cell_area[chosen].sum(), 1e-9)
        per_bin = inside / number if number else 0.0
        lines.append(f"  {low:.1f} to {min(high, 1.0):.1f}  bins {number:5}  violations {100 * inside / total:5.1f}%  per bin {per_bin:7.1f}  delay cells {100 * delay_share:4.1f}%")
    lines.append("")

    # masters named by the violations' sources
    by_master = collections.Counter()
    instance_master = {}
    for line in open(context_path):
        fields = line.split()
        if "|" in fields[1]:
            name, master = fields[1].split("|")
            instance_master[name] = master
    for violation in violations:
        for source in violation["sources"]:
            kind, _, name = source.partition(":")
            if kind == "inst":
                by_master[instance_master.get(name, "unknown")] += 1
    clock_words = ("clknet", "_split", "clk", "clock_macro_buffer")
    with_supply = sum(1 for v in violations if any(source in ("net:VDD", "net:VSS") for source in v["sources"]))
    with_clock = sum(1 for v in violations if any(source.startswith("net:") and any(word in source for word in clock_words) for source in v["sources"]))
    lines.append(f"violations naming a supply net {with_supply} ({100 * with_supply / total:.1f}%), a clock net {with_clock} ({100 * with_clock / total:.1f}%)")
    lines.append("")
    lines.append("cell masters named as sources")
    for master, count in by_master.most_common(12):
        lines.append(f"  {master:32} {count:7}")

    with open(table_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    # picture: violations per 0.5 um pixel in red, macros grey, port buffers blue
    scale = 3
    width = int((core[2] - core[0]) * scale) + 1
    height = int((core[3] - core[1]) * scale) + 1
    heat = numpy.zeros((width, height))
    for violation in violations:
        x0, y0, x1, y1 = violation["box"]
        px = min(width - 1, max(0, int(((x0 + x1) / 2 - core[0]) * scale)))
        py = min(height - 1, max(0, int(((y0 + y1) / 2 - core[1]) * scale)))
        heat[px, py] += 1
    image = numpy.full((height, width, 3), 24, dtype=numpy.uint8)
    for kind, colour in (("macro", (110, 110, 110)), ("port_buffer", (60, 110, 255)), ("sram_clock_buffer", (40, 220, 40)), ("clock_gate", (40, 180, 40))):
        for x0, y0, x1, y1 in objects[kind]:
            i0, i1 = int((x0 - core[0]) * scale), int((x1 - core[0]) * scale) + 1
            j0, j1 = int((y0 - core[1]) * scale), int((y1 - core[1]) * scale) + 1
            image[max(0, height - j1):max(0, height - j0), max(0, i0):i1] = colour
    level = numpy.clip(heat / 4.0, 0.0, 1.0)
    for px, py in zip(*numpy.nonzero(heat)):
        image[height - 1 - py, px] = (255, int(200 * (1 - level[px, py])), 0)
    write_png(picture_path, [image[row].flatten().tolist() for row in range(height)])


main()
