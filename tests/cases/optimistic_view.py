import re
import sys

# IN OUT PIN TIMING_TYPE TABLE DELTA: every value of TABLE in the first TIMING_TYPE group of PIN moves by DELTA ns.
source, target, pin, timing_type, table, delta = sys.argv[1:7]
delta = float(delta)

with open(source) as handle:
    lines = handle.read().split("\n")

in_pin = in_arc = in_table = False
edited = 0
for number, text in enumerate(lines):
    if re.match(r'\s*pin\("([^"]+)"\)', text):
        in_pin = re.match(r'\s*pin\("([^"]+)"\)', text).group(1) == pin
        in_arc = in_table = False
    elif in_pin and re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", text) and not edited:
        in_arc = True
    elif in_arc and re.match(rf"\s*{table}\(", text):
        in_table = True
    elif in_table and re.match(r'\s*values\("', text):
        values = re.search(r'values\("([^"]*)"\)', text).group(1).split(",")
        moved = ",".join(f"{float(value) + delta:.5f}" for value in values)
        lines[number] = re.sub(r'values\("[^"]*"\)', f'values("{moved}")', text)
        edited += 1
        in_arc = in_table = False

if edited != 1:
    sys.exit(f"optimistic_view: no {timing_type} {table} table of pin {pin} in {source}")
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"optimistic_view: {pin} {timing_type} {table} moved by {delta:+.3f} ns in {target}")
