import heapq
import os
import re
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -exit antenna_lef.py DATABASE LEF REPORT")
database_path, lef_path, report_path = sys.argv[1:]
for path in (database_path, lef_path):
    if not os.path.isfile(path):
        sys.exit(f"antenna_lef: missing input {path}")

db = odb.read_db(odb.dbDatabase.create(), database_path)
if db is None or db.getChip() is None:
    sys.exit(f"antenna_lef: {database_path} holds no design")
block = db.getChip().getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()
routing_names = {layer.getRoutingLevel(): layer.getName()
                 for layer in tech.getLayers() if layer.getType() == "ROUTING"}


def level_of(layer):
    return layer.getRoutingLevel() if layer is not None and layer.getType() == "ROUTING" else 0


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# NET TRACE
# Every shape is a node, joined to any shape of the same net that touches it on a shared metal. A via's level is
# its upper metal, since it joins nothing before that metal is made. A terminal's path layer is the lowest
# possible highest level on a path from the pin's shapes, and never below the pin's own layer.
def trace(bterm):
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        raise ValueError(f"{name}: no net")
    wire = net.getWire()
    if wire is None:
        raise ValueError(f"{name}: net {net.getName()} has no routed wire")

    nodes = []  # (level, [(routing level, rect)], terminal or None)
    metal = {}
    cut = {}
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            level = level_of(box.getTechLayer())
            nodes.append((level, [(level, rect_of(box))], "pin"))
            metal.setdefault(level, []).append(rect_of(box))
    if not nodes:
        raise ValueError(f"{name}: no pin shape")

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    wire_shapes = 0
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            wire_shapes += 1
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = []
                for box in via.getBoxes():
                    rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                    layer = box.getTechLayer()
                    if layer.getType() == "CUT":
                        cut.setdefault(layer.getName(), []).append(rect)
                    else:
                        boxes.append((level_of(layer), rect))
                        metal.setdefault(level_of(layer), []).append(rect)
                nodes.append((level_of(via.getTopLayer()), boxes, None))
            else:
                level = level_of(shape.getTechLayer())
                nodes.append((level, [(level, rect_of(shape))], None))
                metal.setdefault(level, []).append(rect_of(shape))
    if not wire_shapes:
        raise ValueError(f"{name}: net {net.getName()} has an empty wire")

    terminals = list(net.getITerms())
    if not terminals:
        raise ValueError(f"{name}: net {net.getName()} joins no instance terminal")
    for index, iterm in enumerate(terminals):
        for layer, rect in iterm.getGeometries():
            if level_of(layer):
                nodes.append((level_of(layer), [(level_of(layer), rect_of(rect))], index))

    # Sweep each metal for touching shapes.
    neighbours = [[] for _ in nodes]
    by_level = {}
    for node, (_, boxes, _) in enumerate(nodes):
        for level, rect in boxes:
            by_level.setdefault(level, []).append((rect, node))
    for entries in by_level.values():
        entries.sort()
        active = []
        for rect, node in entries:
            active = [entry for entry in active if entry[0][2] >= rect[0]]
            for other_rect, other in active:
                if other != node and touches(rect, other_rect):
                    neighbours[node].append(other)
                    neighbours[other].append(node)
            active.append((rect, node))

    pin_nodes = [node for node, entry in enumerate(nodes) if entry[2] == "pin"]
    if not any(nodes[other][2] is None for node in pin_nodes for other in neighbours[node]):
        raise ValueError(f"{name}: the pin shape touches no wire of net {net.getName()}")

    cost = [None] * len(nodes)
    heap = [(nodes[node][0], node) for node in pin_nodes]
    while heap:
        level, node = heapq.heappop(heap)
        if cost[node] is not None:
            continue
        cost[node] = level
        for other in neighbours[node]:
            if cost[other] is None:
                heapq.heappush(heap, (max(level, nodes[other][0]), other))

    joins = {}
    for node, (_, _, terminal) in enumerate(nodes):
        if isinstance(terminal, int) and cost[node] is not None:
            joins[terminal] = min(joins.get(terminal, cost[node]), cost[node])
    for index, iterm in enumerate(terminals):
        if index not in joins:
            raise ValueError(f"{name}: terminal {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                             f"is not joined to the pin by the routed wire")
    pin_level = min(nodes[node][0] for node in pin_nodes)
    return net, pin_level, [(iterm, joins[index]) for index, iterm in enumerate(terminals)], metal, cut


# FIGURES
# A value inside a terminal's own LEF that names a layer counts from the higher of that layer and the path's.
def figures(bterm):
    net, pin_level, joined, metal, cut = trace(bterm)
    gate, diffusion, lines = {}, {}, []
    for iterm, level in joined:
        mterm = iterm.getMTerm()
        gate_entries = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diffusion_entries = mterm.getDiffArea()
        if mterm.getIoType() == "INPUT" and not gate_entries and not diffusion_entries:
            raise ValueError(f"{bterm.getName()}: terminal {iterm.getInst().getName()}/{mterm.getName()} "
                             f"({mterm.getMaster().getName()}) has no antenna figures in its LEF")
        gate_total = diffusion_total = 0.0
        for area, layer in gate_entries:
            where = max(level, level_of(layer))
            gate[where] = gate.get(where, 0.0) + area
            gate_total += area
        for area, layer in diffusion_entries:
            where = max(level, level_of(layer))
            diffusion[where] = diffusion.get(where, 0.0) + area
            diffusion_total += area
        lines.append(f"    {iterm.getInst().getName()}/{mterm.getName()} {mterm.getMaster().getName()} "
                     f"{mterm.getIoType().lower()} gate {gate_total:.4f} diffusion {diffusion_total:.4f} "
                     f"joins {routing_names[level]}")
    metal_areas = {level: union_area(rects) / micron ** 2 for level, rects in metal.items()}
    cut_areas = {layer: union_area(rects) / micron ** 2 for layer, rects in cut.items()}
    return net, pin_level, gate, diffusion, metal_areas, cut_areas, lines


def statements(gate, diffusion, metal_areas, cut_areas):
    text = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {routing_names[level]} ;"
            for level, area in sorted(metal_areas.items()) if area > 0]
    text += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;"
             for layer, area in sorted(cut_areas.items(), key=lambda item: tech.findLayer(item[0]).getNumber())]
    text += [f"    ANTENNADIFFAREA {area:.4f} LAYER {routing_names[level]} ;"
             for level, area in sorted(diffusion.items()) if area > 0]
    if any(area > 0 for area in gate.values()):
        text.append("    ANTENNAMODEL OXIDE1 ;")
        text += [f"    ANTENNAGATEAREA {area:.4f} LAYER {routing_names[level]} ;"
                 for level, area in sorted(gate.items()) if area > 0]
    return text


# LEF EDIT
# Figures already in the file are replaced, so that the abstract can be written again from another database.
lef = open(lef_path).read()
macro = re.search(r"^MACRO (\S+)\s*$", lef, re.M)
if not macro or macro.group(1) != block.getName():
    sys.exit(f"antenna_lef: {lef_path} has no MACRO {block.getName()}")
pin_block = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
old_figures = re.compile(r"^\s*ANTENNA\w+ [^;]*;\n", re.M)
lef_signal_pins = {match.group(1) for match in pin_block.finditer(lef)
                   if not re.search(r"USE (POWER|GROUND)", match.group(2))}

errors, report, written = [], [], {}
raised_outputs = 0
bare_inputs = 0
signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_bterms:
    name = bterm.getName()
    if name not in lef_signal_pins:
        errors.append(f"{name}: signal pin missing from {lef_path}")
        continue
    try:
        net, pin_level, gate, diffusion, metal_areas, cut_areas, lines = figures(bterm)
    except ValueError as error:
        errors.append(str(error))
        continue
    written[name] = statements(gate, diffusion, metal_areas, cut_areas)
    if bterm.getIoType() == "OUTPUT" and diffusion and min(diffusion) > pin_level:
        raised_outputs += 1
    if bterm.getIoType() == "INPUT" and gate and (not diffusion or min(diffusion) > min(gate)):
        bare_inputs += 1
    report.append(f"pin {name} {bterm.getIoType().lower()} on {routing_names[pin_level]}, net {net.getName()}")
    report += lines
    report.append("    metal " + " ".join(f"{routing_names[level]} {area:.4f}"
                                          for level, area in sorted(metal_areas.items())))
    report.append("    cut " + " ".join(f"{layer} {area:.4f}" for layer, area in sorted(cut_areas.items())))
    report += written[name]
for name in sorted(lef_signal_pins - {bterm.getName() for bterm in signal_bterms}):
    errors.append(f"{name}: LEF pin has no signal terminal in {database_path}")

if errors:
    for error in errors[:20]:
        print(f"antenna_lef: error: {error}", file=sys.stderr)
    sys.exit(f"antenna_lef: {len(errors)} signal pins could not be traced, {lef_path} left unchanged")


def add_figures(match):
    name, body = match.group(1), old_figures.sub("", match.group(2))
    if name not in written:
        return f"  PIN {name}\n{body}  END {name}\n"
    use = re.search(r"^\s*USE \w+ ;\n", body, re.M)
    if not use:
        sys.exit(f"antenna_lef: pin {name} in {lef_path} has no USE statement")
    body = body[:use.end()] + "".join(line + "\n" for line in written[name]) + body[use.end():]
    return f"  PIN {name}\n{body}  END {name}\n"


origin = f"# Antenna figures written by flow/views/antenna_lef.py from {database_path}.\n"
lef = re.sub(r"^# Antenna figures written by .*\n", "", lef, flags=re.M)
lef = pin_block.sub(add_figures, lef)
version = re.search(r"^VERSION [^;]*;\n", lef, re.M)
at = version.end() if version else 0
lef = lef[:at] + origin + lef[at:]
temporary = lef_path + ".antenna"
with open(temporary, "w") as output:
    output.write(lef)
os.replace(temporary, lef_path)

with open(report_path, "w") as output:
    output.write(f"# Written by flow/views/antenna_lef.py from {database_path}.\n")
    output.write(f"# {len(written)} signal pins, {raised_outputs} outputs whose drivers join above the pin layer, "
                 f"{bare_inputs} inputs with no diffusion at or below their lowest gate's layer.\n")
    output.write("\n".join(report) + "\n")
print(f"antenna_lef: {len(written)} signal pins of {block.getName()} given antenna figures in {lef_path}, "
      f"{raised_outputs} outputs with their drivers above the pin layer, {bare_inputs} inputs with no diffusion "
      f"at their gates' layer, report {report_path}")
