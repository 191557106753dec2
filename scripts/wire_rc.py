"""Resistance and capacitance per micron of a routed block, from its DEF and its SPEF."""
import re
import statistics
import sys

if len(sys.argv) != 3:
    sys.exit("usage: wire_rc.py ROUTED.def ROUTED.spef")
def_path, spef_path = sys.argv[1], sys.argv[2]

# ROUTED LENGTH BY LAYER
lengths = {}
clock_nets = set()


def add_net(statement):
    name = statement.split()[1]
    if "+ USE CLOCK" in statement:
        clock_nets.add(name)
    layers = lengths.setdefault(name, {})
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
        layer = segment.split()[0]
        last_x = last_y = None
        total = 0
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            if last_x is not None:
                total += abs(x - last_x) + abs(y - last_y)
            last_x, last_y = x, y
        layers[layer] = layers.get(layer, 0) + total / 1000


with open(def_path) as def_file:
    in_nets = False
    statement = []
    for line in def_file:
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if in_nets:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                add_net(" ".join(statement))
                statement = []
if not lengths:
    sys.exit(f"no routed nets in {def_path}")

# EXTRACTED TOTALS
names = {}
extracted = {}
with open(spef_path) as spef_file:
    section = None
    net = None
    for line in spef_file:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if not line.strip():
                continue
            section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            extracted[net] = [float(fields[2]), 0.0]
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN")):
            section = "other"
        elif line.startswith("*END"):
            net = None
            section = None
        elif section == "res" and net is not None:
            fields = line.split()
            if len(fields) == 4:
                extracted[net][1] += float(fields[3])
if not extracted:
    sys.exit(f"no nets in {spef_path}")

# PER LAYER
# Nets of 100 um or more with 90% of their length on one layer give that layer's figures. Capacitance is in
# fF/um, resistance in ohm/um.
by_layer = {}
weighted = {}
for name, layers in lengths.items():
    totals = extracted.get(name) or extracted.get(name.replace("\\", ""))
    length = sum(layers.values())
    if totals is None or length < 100:
        continue
    capacitance, resistance = totals
    kind = "clock" if name in clock_nets else "signal"
    sums = weighted.setdefault(kind, [0.0, 0.0, 0.0])
    sums[0] += length
    sums[1] += resistance
    sums[2] += capacitance
    layer, part = max(layers.items(), key=lambda item: item[1])
    if part >= 0.9 * length:
        by_layer.setdefault((layer, kind), []).append((resistance / length, 1000 * capacitance / length))

print(f"{'layer':10s} {'kind':6s} {'nets':>6s} {'ohm/um':>8s} {'fF/um':>8s}")
for (layer, kind), rows in sorted(by_layer.items()):
    resistance = statistics.median(row[0] for row in rows)
    capacitance = statistics.median(row[1] for row in rows)
    print(f"{layer:10s} {kind:6s} {len(rows):6d} {resistance:8.3f} {capacitance:8.3f}")
for kind, (length, resistance, capacitance) in sorted(weighted.items()):
    print(f"{'all':10s} {kind:6s} {'':6s} {resistance / length:8.3f} {1000 * capacitance / length:8.3f}   "
          f"length-weighted over {length:.0f} um")
