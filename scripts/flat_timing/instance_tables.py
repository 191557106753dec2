import re
import sys

slow_report, fast_report, target, run = sys.argv[1:5]
columns = ("instance", "group", "dir", "mode", "budget", "used", "margin", "least", "early", "setup", "hold", "status")


def read(path):
    rows = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= len(columns) and re.fullmatch(r"u_lookup\d", words[0]):
                row = dict(zip(columns, words))
                rows[(row["instance"], row["group"], row["dir"])] = row
            elif line.startswith("flat-timing "):
                verdict = line.strip()
    if not rows or verdict is None:
        sys.exit(f"instance_tables: {path} has no pin groups or no verdict line")
    return rows, verdict


slow, slow_verdict = read(slow_report)
fast, fast_verdict = read(fast_report)
if set(slow) != set(fast):
    sys.exit("instance_tables: the two corners list different pin groups")

lines = [
    ".. Written by scripts/flat_timing/instance_tables.py from the reports of make flat-timing. Do not edit.",
    "",
    f"The tables below come from {run}. The verdict lines of the two corners were::",
    "",
    f"    {slow_verdict}",
    f"    {fast_verdict}",
    "",
    "All figures are in ns. ``least`` is the group's early bound and ``early`` its smallest early delay.",
    "``setup`` and ``hold`` are the worst flat slacks through the group's pins.",
    "",
]
header = ("group", "dir", "budget", "least", "slow used", "slow early", "slow setup", "slow hold",
          "fast used", "fast early", "fast setup", "fast hold", "status")
for instance in sorted({key[0] for key in slow}):
    table = [header]
    for key in sorted((key for key in slow if key[0] == instance), key=lambda key: list(slow).index(key)):
        low, high = slow[key], fast[key]
        if (low["budget"], low["least"]) != (high["budget"], high["least"]):
            sys.exit(f"instance_tables: {' '.join(key)} has other budgets at the two corners")
        status = "PASS" if low["status"] == high["status"] == "PASS" else f"{low['status']}/{high['status']}"
        table.append((key[1], key[2], low["budget"], low["least"], low["used"], low["early"], low["setup"], low["hold"],
                      high["used"], high["early"], high["setup"], high["hold"], status))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [f".. table:: ``{instance}``", ""]
    lines.append("   " + rule)
    for index, row in enumerate(table):
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("   " + rule)
    lines += ["   " + rule, ""]

with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"instance_tables: {len(slow)} pin groups of {len({key[0] for key in slow})} instances written to {target}")
