# Antenna check on the GDS
#
# check_antennas reads the routed database, where a macro is only its LEF and
# a net is only its own wires. This check reads the streamed GDS with every
# cell's and macro's layout, so it also counts the metal and gates inside
# the SRAMs and the cells, and every physical island that a short joins.
#
# Rules: the technology LEF's, for each metal layer from li1 to met5 its
# ANTENNADIFFSIDEAREARATIO (side area = perimeter x THICKNESS) and for each
# cut layer from mcon to via4 its ANTENNADIFFAREARATIO, each a PWL of the
# diffusion area joined to the gate. At layer N a gate sees the metal that
# layer N and the layers below join to it, and a diffusion (a driver's drain
# or source, a diode or a tap) counts only once those layers join it.
#
# The PWL is applied as two checks: with no diffusion joined, the first
# point's ratio; with diffusion, the line through the PWL's last two points.
# A net joined to less diffusion than the second-to-last point's abscissa
# (0.0225 um2 in the kit, less than any cell's drain) is judged by that line
# too, and one joined to more than the last point's (22.5 um2) by the line
# beyond it.
#
# Run under openroad -python, which has both klayout.db and odb:
#   ANTENNA_GDS=GDS ANTENNA_TLEF=TLEF ANTENNA_REPORT=FILE [ANTENNA_ODB=ODB]
#   [ANTENNA_THREADS=N] [ANTENNA_LIST=N] openroad -python -exit scripts/antenna_gds.py
# With ANTENNA_ODB, each violation names the design's pin and net at a gate
# of the island. The last line is 'antenna_gds: pass, ...' or
# 'antenna_gds: FAIL, ...', and the exit code is 0 only for a pass.

import os
import re
import sys
import time


def fail(message):
    print(f"antenna_gds: FAIL, {message}")
    sys.stdout.flush()
    os._exit(1)


try:
    import klayout.db as kdb
except ImportError as error:
    fail(f"cannot load klayout.db ({error})")

gds_path = os.environ.get("ANTENNA_GDS", "")
tlef_path = os.environ.get("ANTENNA_TLEF", "")
report_path = os.environ.get("ANTENNA_REPORT", "")
odb_path = os.environ.get("ANTENNA_ODB", "")
threads = int(os.environ.get("ANTENNA_THREADS", "4"))
listed = int(os.environ.get("ANTENNA_LIST", "40"))
for name, path in (("ANTENNA_GDS", gds_path), ("ANTENNA_TLEF", tlef_path)):
    if not os.path.isfile(path):
        fail(f"{name} ({path or 'unset'}) is not a file")
if not report_path:
    fail("ANTENNA_REPORT is unset")
if odb_path and not os.path.isfile(odb_path):
    fail(f"ANTENNA_ODB ({odb_path}) is not a file")

# The kit's GDS layers, drawing purpose
GDS_LAYERS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon1": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# Each metal with the cut above it, bottom up
STACK = [("li1", "mcon"), ("met1", "via"), ("met2", "via2"), ("met3", "via3"), ("met4", "via4"), ("met5", None)]


# Read the technology LEF's antenna rules
def read_rules(path):
    text = open(path).read()
    rules = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        rule = {}
        thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, re.M)
        if thickness:
            rule["thickness"] = float(thickness.group(1))
        for key in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
            pwl = re.search(rf"^\s*{key}\s+PWL\s*\((.*?)\)\s*;", body, re.M | re.S)
            if pwl:
                points = [tuple(float(v) for v in pair.split())
                          for pair in re.findall(r"\(\s*([\d.]+\s+[\d.]+)\s*\)", pwl.group(1))]
                if len(points) < 2:
                    fail(f"unparsed {key} of {name} in {path}")
                rule[key] = points
        rules[name] = rule
    return rules


rules = read_rules(tlef_path)
checks = []
for metal, cut in STACK:
    rule = rules.get(metal, {})
    if "thickness" not in rule or "ANTENNADIFFSIDEAREARATIO" not in rule:
        fail(f"no THICKNESS or ANTENNADIFFSIDEAREARATIO for {metal} in {tlef_path}")
    if cut and "ANTENNADIFFAREARATIO" not in rules.get(cut, {}):
        fail(f"no ANTENNADIFFAREARATIO for {cut} in {tlef_path}")


def pwl_limit(points, diffusion):
    # Linear between points, and beyond the last two along their line
    if diffusion <= 0.0:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0) if x1 > x0 else y1
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y1 + (y1 - y0) * (diffusion - x1) / (x1 - x0)


def line_of(points):
    # Intercept and slope of the PWL's last segment
    (x0, y0), (x1, y1) = points[-2], points[-1]
    slope = (y1 - y0) / (x1 - x0)
    return y0 - slope * x0, slope


# Read the GDS
started = time.time()
layout = kdb.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {gds_path}")
top = tops[0]
dbu = layout.dbu
indexes = {}
for name, (number, datatype) in GDS_LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        if name in ("met5", "via4"):
            index = layout.layer(number, datatype)
        else:
            fail(f"{gds_path} has no {name} ({number}/{datatype})")
    indexes[name] = index
print(f"antenna_gds: read {gds_path}, top cell {top.name}, in {time.time() - started:.0f} s")

# Design names at a point, from the routed database
instance_grid = None
if odb_path:
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    odb_dbu = block.getDbUnitsPerMicron()
    bin_size = 20.0
    instance_grid = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        x0, y0, x1, y1 = (v / odb_dbu for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for gx in range(int(x0 // bin_size), int(x1 // bin_size) + 1):
            for gy in range(int(y0 // bin_size), int(y1 // bin_size) + 1):
                instance_grid.setdefault((gx, gy), []).append((inst, (x0, y0, x1, y1)))


def design_pin(point, shapes_region):
    # The input pin of the cell under a gate whose shapes touch the island
    if instance_grid is None:
        return "a gate (no database given to name it)"
    x, y = point
    for inst, (x0, y0, x1, y1) in instance_grid.get((int(x // 20.0), int(y // 20.0)), []):
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        names = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal():
                continue
            # The pin's outline in the cell as placed
            rect = iterm.getBBox()
            pin_region = kdb.Region(kdb.Box(*(round(v / odb_dbu / dbu) for v in
                                              (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))))
            if not pin_region.interacting(shapes_region).is_empty():
                names.append(f"{inst.getName()}/{iterm.getMTerm().getName()} (net {net.getName()})")
        if names:
            return ", ".join(names)
        return f"inside {inst.getName()} ({inst.getMaster().getName()}), no input pin of it on the island"
    return "no cell under the gate"


def lift(net, path):
    # The net in the topmost circuit that it reaches through subcircuit pins,
    # with the part of the probe's path above that circuit
    path = list(path)
    while path:
        pins = list(net.each_pin())
        if not pins:
            break
        upper = path[-1].net_for_pin(pins[0].pin_id())
        if upper is None:
            break
        net = upper
        path.pop()
    return net, path


def inner_point(polygon):
    # A point inside a polygon: the vertex mean of one of its trapezoids
    piece = next(iter(kdb.Region(polygon).decompose_trapezoids_to_region().each()))
    points = list(piece.each_point_hull())
    return kdb.Point(sum(p.x for p in points) // len(points), sum(p.y for p in points) // len(points))


# One extraction for each metal layer, with the layers below it joined
violations = []
extraction_seconds = 0.0
for level, (metal, cut) in enumerate(STACK):
    level_start = time.time()
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads
    regions = {name: l2n.make_polygon_layer(indexes[name], name) for name in
               ["diff", "tap", "poly", "licon1"] + [m for m, _ in STACK[:level + 1]]
               + [c for _, c in STACK[:level + 1] if c]}
    gate = regions["diff"] & regions["poly"]
    diffusion = (regions["diff"] - regions["poly"]) + regions["tap"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    conductors = [gate, diffusion, regions["poly"], regions["licon1"]]
    for m, c in STACK[:level + 1]:
        conductors.append(regions[m])
        if c:
            conductors.append(regions[c])
    for region in conductors:
        l2n.connect(region)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon1"])
    l2n.connect(diffusion, regions["licon1"])
    l2n.connect(regions["licon1"], regions["li1"])
    for (m, c), (upper, _) in zip(STACK[:level + 1], STACK[1:level + 1] + [(None, None)]):
        if c:
            l2n.connect(regions[m], regions[c])
            if upper:
                l2n.connect(regions[c], regions[upper])
    l2n.extract_netlist()
    extraction_seconds += time.time() - level_start

    judged = [(metal, "side", rules[metal]["ANTENNADIFFSIDEAREARATIO"], 0.0, rules[metal]["thickness"])]
    if cut:
        judged.append((cut, "area", rules[cut]["ANTENNADIFFAREARATIO"], 1.0, 0.0))
    for layer, kind, points, area_factor, perimeter_factor in judged:
        region = regions[layer]
        intercept, slope = line_of(points)
        flagged = l2n.antenna_check(gate, 1.0, 0.0, region, area_factor, perimeter_factor, points[0][1], [diffusion])
        flagged += l2n.antenna_check(gate, 1.0, 0.0, region, area_factor, perimeter_factor, intercept,
                                     [[diffusion, slope]])
        seen = set()
        for polygon in flagged.each():
            path = []
            net = l2n.probe_net(region, inner_point(polygon), path)
            if net is None:
                fail(f"no net under a flagged {layer} shape at {polygon.bbox().center()}")
            net, path = lift(net, path)
            key = (net.circuit().name, net.cluster_id)
            if key in seen:
                continue
            seen.add(key)
            gates = l2n.shapes_of_net(net, gate, True)
            gate_area = gates.area() * dbu * dbu
            diffusion_area = l2n.shapes_of_net(net, diffusion, True).area() * dbu * dbu
            shapes = l2n.shapes_of_net(net, region, True).merged()
            antenna = shapes.area() * dbu * dbu * area_factor + shapes.perimeter() * dbu * perimeter_factor
            if gate_area <= 0.0:
                fail(f"flagged {layer} net {key} has no gate")
            ratio = antenna / gate_area
            limit = pwl_limit(points, diffusion_area)
            # Place the net in the top cell through the probe's subcircuit path
            transform = kdb.DCplxTrans()
            for subcircuit in path:
                transform = transform * subcircuit.trans
            first_gate = next(iter(gates.each())).bbox().center()
            where = transform * kdb.DPoint(first_gate.x * dbu, first_gate.y * dbu)
            inside = net.circuit().name != top.name
            if inside:
                name = f"inside {net.circuit().name}, not joined to a pin of it at this layer"
            else:
                island = kdb.Region()
                for m, _ in STACK[:level + 1]:
                    island += l2n.shapes_of_net(net, regions[m], True)
                name = design_pin((where.x, where.y), island)
            violations.append({
                "layer": layer, "kind": kind, "ratio": ratio, "limit": limit, "gate_area": gate_area,
                "diffusion_area": diffusion_area, "gates": gates.count(), "x": where.x, "y": where.y,
                "inside_cell": inside, "name": name, "over_line": ratio > limit,
            })
    print(f"antenna_gds: {metal}{' and ' + cut if cut else ''}: {sum(1 for v in violations if v['layer'] in (metal, cut))} "
          f"nets over, after {time.time() - started:.0f} s")
    del l2n

# Report
design = [v for v in violations if not v["inside_cell"]]
inside = [v for v in violations if v["inside_cell"]]
with open(report_path, "w") as handle:
    handle.write(f"# Antenna check of {gds_path} by scripts/antenna_gds.py, rules from {tlef_path}\n")
    handle.write("# layer kind ratio limit gate_um2 diffusion_um2 gates x_um y_um where\n")
    for v in sorted(violations, key=lambda v: -v["ratio"] / v["limit"]):
        handle.write(f"{v['layer']} {v['kind']} {v['ratio']:.0f} {v['limit']:.0f} {v['gate_area']:.4f} "
                     f"{v['diffusion_area']:.4f} {v['gates']} {v['x']:.3f} {v['y']:.3f} {v['name']}\n")
by_layer = {}
for v in design:
    by_layer[v["layer"]] = by_layer.get(v["layer"], 0) + 1
print(f"antenna_gds: extraction {extraction_seconds:.0f} s of {time.time() - started:.0f} s, {threads} threads")
for v in sorted(design, key=lambda v: -v["ratio"] / v["limit"])[:listed]:
    print(f"antenna_gds: {v['name']}: {v['ratio']:.0f} on {v['layer']}, against {v['limit']:.0f} "
          f"(gate {v['gate_area']:.3f} um2, diffusion {v['diffusion_area']:.3f} um2, at {v['x']:.2f} {v['y']:.2f})")
summary = (f"{len(design)} islands over a ratio in the design's wiring "
           f"({', '.join(f'{k} {n}' for k, n in sorted(by_layer.items())) or 'none'}), "
           f"{len(inside)} inside cells or macros; report {report_path}")
if violations:
    print(f"antenna_gds: FAIL, {summary}")
    sys.stdout.flush()
    os._exit(1)
print(f"antenna_gds: pass, {summary}")
sys.stdout.flush()
os._exit(0)
