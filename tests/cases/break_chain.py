#!/usr/bin/env python3
import argparse
import re

from scan_chains import clean, parse, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("broken")
    arguments = parser.parse_args()

    modules = parse([arguments.netlist])
    flops, _ = trace(modules, arguments.top, arguments.chain, {})

    # The flop in the middle of the chain takes its predecessor's scan input, so one flop drops out of the chain.
    middle = len(flops) // 2
    target = flops[middle]
    skipped = flops[middle - 1]
    instances = modules[arguments.top].instances
    old_net = instances[target][1]["SCD"]
    new_net = instances[skipped][1]["SCD"]

    with open(arguments.netlist) as handle:
        text = handle.read()
    name = "\\" + target + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", target) else target
    start = text.index(f" {name} (")
    end = text.index(");", start)
    block = text[start:end]
    pattern = re.compile(r"\.SCD\(" + re.escape(old_net) + r"\s*\)")
    if len(pattern.findall(block)) != 1:
        raise SystemExit(f"break_chain: SCD of {target} not found")
    replacement = ".SCD(" + new_net + (" )" if new_net.startswith("\\") else ")")
    block = pattern.sub(lambda match: replacement, block)

    with open(arguments.broken, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"{arguments.top} chain {arguments.chain}: {target} now shifts from {clean(new_net)}, {skipped} is skipped")


if __name__ == "__main__":
    main()
