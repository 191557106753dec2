import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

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
# Ant.b sums the metal ratios from Metal1 up to its layer. The deck marks only gates over its limits (200 for
# Ant.b), so every marker fails.
root = ElementTree.parse(report).getroot()
if root.find("categories") is None or root.find("items") is None:
    sys.exit(f"{report} has no categories or items section")
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit(f"{report} lists no rule")
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ratio_names = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
gates = {}
for item in root.find("items").findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    values = [value.text or "" for value in item.findall("values/value")]
    shape = values[0] if values else ""
    ratios = {}
    for value in values[1:]:
        if value.startswith("[#") and "float:" in value:
            ratios[value[2:value.index("]")]] = float(value.split("float:")[1])
    ratio = None
    if rule.startswith("Ant.b_") and rule[6:] in metals:
        names = ratio_names[:metals.index(rule[6:]) + 1]
        if any(name not in ratios for name in names):
            sys.exit(f"marker of {rule} in {cell} at {shape} has no ratio for every metal up to its layer")
        ratio = sum(ratios[name] for name in names)
    key = (cell, shape)
    worst = gates.get(key)
    if worst is None or ratio is None or (worst[1] is not None and ratio > worst[1]):
        gates[key] = (rule, ratio)

# VERDICT
figure = f"{len(gates)} over (transistor gates, {len(rules)} rules, top cell {top_cell})"
bar = "no gate over the kit's antenna rules on the assembled layout"
print(f"{'PASS' if not gates else 'FAIL':5} {name:32}  {figure:60}  {bar}")
for (cell, shape), (rule, ratio) in sorted(gates.items())[:shown]:
    text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
    print(f"      over: {rule} in {cell}, {text}, gate {shape}")
sys.exit(1 if gates else 0)
