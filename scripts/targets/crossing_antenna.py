import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# The sign-off tool's antenna check reads each level alone, so a net that crosses a partition's edge is never
# seen whole. This runs the kit's antenna deck on the assembled GDS, with its diode credit made layer by layer:
# the stock deck counts a diode on the net at every layer, even one that only a higher metal joins.
name = os.environ.get("ITEM", "top_crossing_antenna")
# KLayout takes a relative report path from the layout's folder, so every path is made absolute.
gds = os.path.abspath(os.environ["GDS"])
top_cell = os.environ.get("TOP_CELL", "pcl_top")
work = os.path.abspath(os.environ["WORK"])
threads = os.environ.get("THREADS", "4")
timeout_s = int(os.environ.get("TIMEOUT_S", "10800"))
shown = 10

if not os.path.isfile(gds):
    sys.exit(f"GDS '{gds}' cannot be read")
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
with open(os.path.join(deck_dir, "antenna.drc")) as deck_file:
    deck = deck_file.read()

# STRICT DECK
# Each edit must apply exactly once, or the kit's deck has changed and the check stops.
edits = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{deck_dir}'"),
]
for old, new in edits:
    if deck.count(old) != 1:
        sys.exit(f"the kit's antenna deck has {deck.count(old)} copies of \"{old}\", expected one")
    deck = deck.replace(old, new)
os.makedirs(work, exist_ok=True)
strict = os.path.join(work, "strict_antenna.drc")
with open(strict, "w") as deck_file:
    deck_file.write(deck)

# RUN
report = os.path.join(work, "antenna.lyrdb")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", strict, "-rd", f"input={gds}", "-rd", f"topcell={top_cell}",
           "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={os.path.join(work, 'deck.log')}"]
with open(os.path.join(work, "klayout.log"), "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s)
if result.returncode != 0:
    sys.exit(f"klayout exited with {result.returncode}, see {os.path.join(work, 'klayout.log')}")
if not os.path.isfile(report):
    sys.exit(f"klayout wrote no report {report}")

# MARKERS
root = ElementTree.parse(report).getroot()
if root.find("categories") is None or root.find("items") is None:
    sys.exit(f"{report} has no categories or items section")
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit(f"{report} lists no rule")
markers = []
for item in root.find("items").findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    value = item.find("values/value")
    markers.append((rule, value.text if value is not None else ""))
per_rule = Counter(rule for rule, _ in markers)

# VERDICT
count = len(markers)
figure = f"{count} markers ({len(rules)} rules, top cell {top_cell})"
bar = "no antenna marker on the assembled layout, diodes credited layer by layer"
print(f"{'PASS' if count == 0 else 'FAIL':5} {name:32}  {figure:60}  {bar}")
for rule, number in sorted(per_rule.items()):
    print(f"      {rule}: {number}")
for rule, value in markers[:shown]:
    print(f"      {rule} {value}")
sys.exit(1 if count else 0)
