"""Summary of the view check's tables for the integration notes, worst margin by level, corner and arc type.

Usage: python3 scripts/flat_timing/view_summary.py FOLDER
FOLDER holds view-check-CORNER-LEVEL.txt for the slow and fast corners and the steps lookup and top. A missing
table, a row that does not parse or a table without its verdict stops the summary.
"""
import re
import sys

folder = sys.argv[1]
ROW = re.compile(r"^(\S+)\s+(late|early)\s+(\w+)\s+(rise|fall)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(PASS|FAIL|NOPATH|NOPOINT|MISSING)$")
KINDS = {"rising_edge": "clock to output", "falling_edge": "clock to output",
         "setup_rising": "setup check", "recovery_rising": "setup check",
         "hold_rising": "hold check", "removal_rising": "hold check"}

rows = []
for step, level in (("lookup", "pcl_lookup"), ("top", "pcl_top")):
    for corner in ("slow", "fast"):
        path = f"{folder}/view-check-{corner}-{step}.txt"
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"view_summary: {error}")
        verdict = [line for line in lines if line.startswith(f"view-check {corner} {step}: ")]
        if len(verdict) != 1:
            sys.exit(f"view_summary: {path} has no verdict line")
        groups = {}
        started = False
        for line in lines:
            if line.startswith("-----"):
                started = True
                continue
            if not started:
                continue
            if not line.strip():
                break
            match = ROW.match(line)
            if not match:
                sys.exit(f"view_summary: {path}: unparsed row '{line}'")
            pin, view, arc, edge, shown, flat, margin, where, status = match.groups()
            if arc not in KINDS:
                sys.exit(f"view_summary: {path}: unknown arc type {arc}")
            kind = KINDS[arc]
            key = (view if kind == "clock to output" else "both", kind)
            group = groups.setdefault(key, [0, 0, None])
            group[0] += 1
            if status != "PASS":
                group[1] += 1
            if margin != "-":
                value = float(margin)
                group[2] = value if group[2] is None else min(group[2], value)
        if not groups:
            sys.exit(f"view_summary: {path} has no rows")
        for (view, kind) in sorted(groups, key=lambda key: (key[1] != "clock to output", key[0] != "late", key[1])):
            count, failed, worst = groups[(view, kind)]
            rows.append((level, corner, view, kind, str(count), str(failed),
                         "-" if worst is None else f"{worst:+.3f}"))
        rows.append(None)

header = ("level", "corner", "view", "arc", "arcs", "failed", "worst (ns)")
table = [row for row in rows if row]
widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in table:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
