#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scanshift_chains.py
# Scan chain lengths traced through a netlist
# ------------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|[.(){},=\[\]:]|\d+")


def fail(message):
    print(f"scanshift: {message}")
    sys.exit(1)


def name_of(token):
    return re.sub(r"\s+", "", token)


# Pin directions and flop cells of the library
def read_liberty(path):
    directions = defaultdict(dict)
    flops = set()
    cell = pin = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if cell and re.match(r"ff\s*\(", line):
                flops.add(cell)
    return directions, flops


def expression_nets(tokens):
    return [name_of(token) for token in tokens if token not in "{},()" and not re.match(r"\d", token)]


def read_netlist(path, directions):
    text = open(path).read()
    drivers = defaultdict(list)
    loads = defaultdict(list)
    masters = {}
    pins = defaultdict(dict)
    module = None

    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]

        if keyword == "module":
            module = tokens[1]
            continue
        if keyword in ("input", "output"):
            bits = [None]
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                bits = range(min(high, low), max(high, low) + 1)
                names = tokens[6:]
            else:
                names = tokens[1:]
            for port in expression_nets(names):
                for bit in bits:
                    net = port if bit is None else f"{port}[{bit}]"
                    if keyword == "input":
                        drivers[net].append(("port", port if bit is None else net, ""))
                    else:
                        loads[net].append(("port", port if bit is None else net, ""))
            continue
        if keyword in ("wire", "endmodule"):
            continue
        if keyword == "assign":
            equal = tokens.index("=")
            target = expression_nets(tokens[1:equal])
            source = expression_nets(tokens[equal + 1:])
            if len(target) != 1 or len(source) != 1:
                fail(f"cannot read assignment {statement.strip()}")
            instance = f"assign {target[0]}"
            masters[instance] = "assign"
            pins[instance] = {"A": source[0], "X": target[0]}
            loads[source[0]].append((instance, "A", "assign"))
            drivers[target[0]].append((instance, "X", "assign"))
            continue

        # Instance: master, name, then .PIN(expression) groups
        master, instance = tokens[0], name_of(tokens[1])
        masters[instance] = master
        k = 2
        while k < len(tokens):
            if tokens[k] == "." and k + 2 < len(tokens) and tokens[k + 2] == "(":
                pin = tokens[k + 1]
                depth, end = 0, k + 2
                for end in range(k + 2, len(tokens)):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                nets = expression_nets(tokens[k + 3:end])
                if master in directions:
                    output = directions[master].get(pin) == "output"
                else:
                    output = "DOUT" in pin
                for net in nets:
                    (drivers if output else loads)[net].append((instance, pin, master))
                if len(nets) == 1:
                    pins[instance][pin] = nets[0]
                k = end + 1
            else:
                k += 1

    if module is None:
        fail(f"no module in {path}")
    return module, masters, pins, drivers, loads


def transparent(master):
    if master == "assign" or re.match(r"sg13g2_(buf|dlygate\w*)_", master):
        return False
    if re.match(r"sg13g2_inv_", master):
        return True
    return None


def main():
    if len(sys.argv) != 4:
        fail("usage: scanshift_chains.py LIBERTY NETLIST DEFINES")
    directions, flop_cells = read_liberty(sys.argv[1])
    module, masters, pins, drivers, loads = read_netlist(sys.argv[2], directions)

    scan_flops = {inst for inst, master in masters.items() if "SCD" in directions.get(master, {})}
    flops = {inst for inst, master in masters.items() if master in flop_cells}

    def single_driver(net):
        if len(drivers[net]) != 1:
            names = ", ".join(f"{inst}/{pin}" if pin else inst for inst, pin, _ in drivers[net]) or "none"
            fail(f"net {net} has {len(drivers[net])} drivers ({names})")

    # Next scan inputs and ports reached from a net through buffers and inverters
    def reach(net, inverted, out_port):
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            single_driver(net)
            for inst, pin, master in loads[net]:
                if inst == "port":
                    if pin == out_port:
                        found.append(("port", inverted))
                elif pin == "SCD" and inst in scan_flops:
                    found.append((inst, inverted))
                elif pin == "A" and transparent(master) is not None:
                    output = pins[inst].get("X") or pins[inst].get("Y")
                    if output:
                        stack.append((output, inverted ^ transparent(master)))
        return found

    chained = set()
    defines = []
    for chain in (0, 1):
        in_port, out_port = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if in_port not in drivers:
            fail(f"{module} has no port {in_port}")
        if out_port not in loads:
            fail(f"{module} has no port {out_port}")
        net, inverted, length = in_port, False, 0
        last = in_port
        while True:
            found = reach(net, inverted, out_port)
            if not found:
                fail(f"chain {chain} ends at {last} without reaching {out_port}")
            if len(found) > 1:
                targets = ", ".join(item for item, _ in found)
                fail(f"chain {chain} forks after {last} into {targets}")
            target, inverted = found[0]
            if target == "port":
                break
            if target in chained:
                fail(f"chain {chain} enters {target} a second time")
            chained.add(target)
            length += 1
            last = target
            net = pins[target].get("Q")
            if net is None:
                fail(f"scan flop {target} drives nothing from Q")
        if length == 0:
            fail(f"chain {chain} holds no flops")
        polarity = "inverted" if inverted else "true"
        print(f"scanshift: chain {chain} {in_port} to {out_port}: {length} flops, {polarity}, last {last.lstrip(chr(92))}")
        defines += [f"+define+LENGTH{chain}={length}", f"+define+INVERT{chain}={int(inverted)}"]

    unchained = sorted(flops - chained)
    if unchained:
        fail(f"{len(unchained)} of {len(flops)} flops are on no chain, first {unchained[0]}")

    with open(sys.argv[3], "w") as file:
        file.write("\n".join(defines) + "\n")


main()
