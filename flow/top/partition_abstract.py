#!/usr/bin/env python3
# The partition's bus pins are Metal5 shapes that run from its edge across an SRAM to its bus column. In the
# abstract that the top reads, each is cut back to its outer micron, so that global routing at the top reaches it
# at the edge and not over the partition. The rest of the shape stays under the abstract's Metal5 obstruction.
# The pins' antenna figures are kept as written, since they count the whole shape and the wire behind it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
depth = 1.0
text = open(source).read()
antenna_statements = len(re.findall(r"^\s*ANTENNA\w+ [^;]*;", text, re.M))

size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"{source}: no SIZE statement")
width = float(size.group(1))

pin_block = re.compile(r"(  PIN (pbw_(?:in|out)_(?:data|ctrl)\[\d+\])\n.*?  END \2\n)", re.S)
rect = re.compile(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
cut = 0


def cut_rect(match):
    global cut
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    if x1 <= 0.0005:
        x2 = min(x2, x1 + depth)
    elif x2 >= width - 0.0005:
        x1 = max(x1, x2 - depth)
    else:
        sys.exit(f"{source}: a bus pin shape at x {x1} to {x2} touches neither side edge")
    cut += 1
    return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"


def cut_pin(match):
    return rect.sub(cut_rect, match.group(1))


text, pins = pin_block.subn(cut_pin, text)
if pins != 2 * (256 + 32) or cut != pins:
    sys.exit(f"{source}: {pins} bus pins and {cut} shapes found, 576 of each expected")
if len(re.findall(r"^\s*ANTENNA\w+ [^;]*;", text, re.M)) != antenna_statements:
    sys.exit(f"{source}: antenna statements lost while cutting the bus pins")
open(target, "w").write(text)
print(f"partition abstract: {pins} bus pins cut back to {depth:g} um at the edge, {antenna_statements} antenna "
      f"statements kept, written to {target}")
