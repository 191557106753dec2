#!/usr/bin/env python3
import argparse
import re

from scan_chains import SPARE_PREFIX, parse, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("broken")
    arguments = parser.parse_args()

    modules = parse([arguments.netlist])
    flops, _ = trace(modules, arguments.top, arguments.chain, {})

    # The flop in the middle of the chain keeps its wiring and takes the spare prefix, so only its name says spare.
    target = flops[len(flops) // 2]
    new_name = SPARE_PREFIX + re.sub(r"\W", "_", target)

    with open(arguments.netlist) as handle:
        text = handle.read()
    name = "\\" + target + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", target) else target
    old = f" {name} ("
    if text.count(old) != 1:
        raise SystemExit(f"spare_prefix: instance {target} not found once")
    text = text.replace(old, f" {new_name} (")

    with open(arguments.broken, "w") as handle:
        handle.write(text)
    print(f"{arguments.top} chain {arguments.chain}: functional flop {target} renamed {new_name}")


if __name__ == "__main__":
    main()
