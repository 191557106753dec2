#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"sg13g2_sdf")
ANY_FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")  # hold repair puts delay cells into chains
INVERTER = re.compile(r"sg13g2_inv_")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
CONSTANT = re.compile(r"1'[bh][01]$")
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("D", "CLK", "RESET_B")
CELL_OUTPUTS = {"Q", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT"}


class ChainError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in reversed(split_top(expression[1:-1]))]
    return [clean(expression)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.aliases = {}
        self.instances = {}

        # PORTS
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for port in names.split(","):
                port = port.strip()
                self.widths[port] = int(msb) - int(lsb) + 1 if msb else 1
                if direction == "output":
                    self.outputs.add(port)

        # ASSIGNMENTS AND INSTANCES
        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.aliases[clean(target)] = clean(source)
        for cell, instance, pins in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin in split_top(pins):
                match = re.match(r"\.(\w+)\((.*)\)$", pin, re.S)
                if match:
                    connections[match.group(1)] = match.group(2).strip()
            self.instances[clean(instance)] = (cell, connections)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            modules[name] = Module(name, body)
    return modules


def driver_table(module, modules):
    table = {}
    for instance, (cell, connections) in module.instances.items():
        for pin, expression in connections.items():
            if cell in modules and pin in modules[cell].outputs:
                for index, net in enumerate(bits(expression)):
                    table[net] = (instance, pin, index)
            elif cell not in modules and pin in CELL_OUTPUTS:
                table[clean(expression)] = (instance, pin, 0)
    return table


def trace(modules, module_name, chain, cache):
    """Flops of one chain from scan_out back to scan_in, and whether the chain inverts."""
    if (module_name, chain) in cache:
        return cache[(module_name, chain)]
    module = modules[module_name]
    table = driver_table(module, modules)
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            raise ChainError(f"{module_name} chain {chain}: loop at net {net}")
        seen.add(net)
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in table:
            raise ChainError(f"{module_name} chain {chain}: net {net} has no driver")
        instance, pin, index = table[net]
        cell, connections = module.instances[instance]
        if cell in modules and pin == "scan_out":
            inner, inner_inverted = trace(modules, cell, index, cache)
            flops += [f"{instance}/{flop}" for flop in inner]
            inverted ^= inner_inverted
            net = bits(connections["scan_in"])[index]
        elif FLOP.match(cell) and pin == "Q":
            flops.append(instance)
            net = clean(connections["SCD"])
        elif BUFFER.match(cell):
            net = clean(connections["A"])
        elif INVERTER.match(cell):
            inverted = not inverted
            net = clean(connections["A"])
        else:
            raise ChainError(f"{module_name} chain {chain}: net {net} is driven by {cell} {instance}")
    flops.reverse()
    cache[(module_name, chain)] = (flops, inverted)
    return cache[(module_name, chain)]


def count_flops(modules, module_name):
    count = 0
    for instance, (cell, _) in modules[module_name].instances.items():
        if cell in modules:
            count += count_flops(modules, cell)
        elif ANY_FLOP.match(cell) and not instance.startswith(SPARE_PREFIX):
            count += 1
    return count


def check_spares(modules, module_name):
    """Spare flops of a module and those below it, and a fault for each spare pin that is not tied."""
    module = modules[module_name]
    table = driver_table(module, modules)
    spares = []
    faults = []
    for instance, (cell, connections) in module.instances.items():
        if cell in modules:
            inner, inner_faults = check_spares(modules, cell)
            spares += [f"{instance}/{flop}" for flop in inner]
            faults += [f"{instance}/{fault}" for fault in inner_faults]
            continue
        if not ANY_FLOP.match(cell) or not instance.startswith(SPARE_PREFIX):
            continue
        spares.append(instance)
        for pin in SPARE_TIED_PINS:
            net = clean(connections.get(pin, ""))
            while net in module.aliases:
                net = module.aliases[net]
            if CONSTANT.match(net):
                continue
            driver = table.get(net)
            if driver is None or not TIE.match(module.instances[driver[0]][0]):
                faults.append(f"{instance} is named as a spare, but its {pin} is not tied ({net or 'open'})")
    return spares, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)

    # Spare flops stand outside the chains. Each must have its data, clock and reset on a tie cell or a constant,
    # so that a functional flop cannot leave the count by its name alone.
    spares, faults = check_spares(modules, arguments.top)
    if faults:
        for fault in faults:
            print(f"FAIL  {arguments.top}: {fault}")
        sys.exit(1)
    print(f"{arguments.top}: {len(spares)} spare flops, all tied")

    chains = modules[arguments.top].widths["scan_out"]
    cache = {}
    plusargs = [f"+chains={chains}"]
    on_chain = set()
    total = 0
    try:
        for chain in range(chains):
            flops, inverted = trace(modules, arguments.top, chain, cache)
            total += len(flops)
            on_chain.update(flops)
            print(f"{arguments.top} chain {chain}: {len(flops)} flops{', inverted' if inverted else ''}")
            plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]
    except ChainError as error:
        sys.exit(f"FAIL  {error}")

    # Every flop must sit on exactly one chain, a plain flop included.
    flops = count_flops(modules, arguments.top)
    if total != flops or len(on_chain) != total:
        sys.exit(f"FAIL  {arguments.top}: the chains hold {total} of {flops} flops")
    print(f"{arguments.top}: {flops} flops, all on a chain")

    with open(arguments.table, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
