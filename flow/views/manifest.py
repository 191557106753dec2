import glob
import hashlib
import os
import subprocess
import sys

out = sys.argv[1]
places = dict(argument.split("=", 1) for argument in sys.argv[2:])


def stamp(folder, prefix):
    found = sorted(os.path.basename(path) for path in glob.glob(os.path.join(folder, prefix + "-*")))
    if not found:
        sys.exit(f"manifest: no {prefix} stamp in {folder}")
    return found[-1]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


top_run = f"ECO of the routed top ({stamp(places['top_stamps'], 'eco')})"
lookup_run = f"partition route ({stamp(places['lookup_stamps'], 'route')})"
views_run = f"partition views, one session a corner ({stamp(places['lookup_stamps'], 'final-views')})"

# WHAT EACH VIEW IS
made = {
    "pcl_top.gds": (f"{places['pcl_top']}/6_final.gds", top_run),
    "pcl_top.v": (f"{places['pcl_top']}/6_final.v", top_run),
    "pcl_top.lef": ("write_abstract_lef", "make views, slow session"),
    "pcl_lookup.gds": (f"{places['pcl_lookup']}/6_final.gds", lookup_run),
    "pcl_lookup.v": (f"{places['pcl_lookup']}/6_final.v", lookup_run),
    "pcl_lookup.lef": (f"{places['pcl_lookup_views']}/pcl_lookup.lef", views_run),
}
for corner in ("slow", "typ", "fast"):
    made[f"pcl_top_{corner}.lib"] = ("write_timing_model's arcs, flow/views/late_model.tcl", f"make views, {corner} session")
    made[f"pcl_top_{corner}_early.lib"] = ("flow/views/early_model.tcl", f"make views, {corner} session")
    made[f"pcl_lookup_{corner}.lib"] = (f"{places['pcl_lookup_views']}/pcl_lookup_{corner}.lib, library renamed", views_run)
    made[f"pcl_lookup_{corner}_early.lib"] = (f"{places['pcl_lookup_views']}/pcl_lookup_{corner}_early.lib", views_run)
    for level in ("pcl_top", "pcl_lookup"):
        made[f"{level}_{corner}.spef"] = ("extract_parasitics", f"make views, {corner} session")
for level, source in (("pcl_top", "flow/top"), ("pcl_lookup", "flow/lookup")):
    for mode in ("func", "shift"):
        made[f"{level}_{mode}.sdc"] = (f"write_sdc from {source}/{mode}.sdc", "make views, slow and fast loaded")

# MANIFEST
commit = git("rev-parse", "--short=7", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += " with uncommitted changes"
lines = [
    "# Hand-off views of pcl_top and pcl_lookup, written by make views (flow/views/manifest.py).",
    f"# commit {commit}",
    "# LEVEL_CORNER.lib gives the setup and hold checks, as tables over the input's transition, and the late",
    "# (maximum path) clock-to-output delays, for setup, with derates and the corner's extraction, for a clock",
    "# transition at the clock pins of at most 0.15 ns. LEVEL_CORNER_early.lib gives the same checks and the early",
    "# (minimum path) clock-to-output delays, for hold, and is read as the minimum library of its corner.",
    "# file  bytes  sha1  source  run",
]
for name in sorted(made):
    path = os.path.join(out, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"manifest: view {name} is missing or empty")
    with open(path, "rb") as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()
    source, run = made[name]
    lines.append(f"{name}  {os.path.getsize(path)}  {digest}  {source}  {run}")
extra = sorted(set(os.listdir(out)) - set(made) - {"logs", "manifest.txt"})
if extra:
    sys.exit(f"manifest: files that no entry names: {' '.join(extra)}")

with open(os.path.join(out, "manifest.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"views: {len(made)} files in {out}, commit {commit}")
