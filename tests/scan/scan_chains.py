#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched tge netlist.")
parser.add_argument("netlist")
parser.add_argument("--report", required=True, help="chain table, one line a chain")
parser.add_argument("--arguments", required=True, help="plusargs for the scan testbench")
parser.add_argument("--order", help="flops in chain order, one line a flop")
parser.add_argument("--listing", help="chain order that the flow wrote when it stitched the chains")
options = parser.parse_args()

# netlist
text = open(options.netlist).read()
text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)

module = re.search(r"\bmodule\s+tge\b(.*?)\bendmodule\b", text, flags=re.S)
if module is None:
    sys.exit(f"FAIL no module tge in {options.netlist}")
body = module.group(1)

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance_pattern = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(rf"\.\s*(\w+)\s*\(\s*((?:\\\S+\s|[^()\s])*?)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def net_name(expression):
    return expression.strip().replace(" ", "")


# assign statements join two names into one net
alias = {}


def find(name):
    while alias.get(name, name) != name:
        name = alias[name]
    return name


cells = {}
for statement in body.split(";"):
    assign = assign_pattern.match(statement)
    if assign:
        left = find(net_name(assign.group(1)))
        right = find(net_name(assign.group(2)))
        if left != right:
            alias[left] = right
        continue
    instance = instance_pattern.match(statement)
    if instance is None:
        continue
    master, name, connections = instance.groups()
    if master in ("input", "output", "inout", "wire", "reg", "module"):
        continue
    pins = {pin: net_name(net) for pin, net in pin_pattern.findall(connections) if net.strip()}
    cells[name] = (master, pins)

loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        loads.setdefault(find(net), []).append((name, pin))


def is_scan_flop(master):
    return master.startswith("SDFH") or master.startswith("SDFL")


def is_plain_flop(master):
    return master.startswith("DFF")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


outputs = {find(f"scan_out[{index}]"): index for index in range(CHAINS)}


# scan endpoints behind buffers and inverters
def endpoints(net, parity, seen):
    found = []
    net = find(net)
    if net in seen:
        return found
    seen.add(net)
    if net in outputs:
        found.append(("port", outputs[net], parity))
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", name, parity))
        elif is_buffer(master) and pin == "A" and "Y" in pins:
            found += endpoints(pins["Y"], parity, seen)
        elif is_inverter(master) and pin == "A" and "Y" in pins:
            found += endpoints(pins["Y"], parity ^ 1, seen)
    return found


misses = []
chains = []
for index in range(CHAINS):
    flops = []
    parity = 0
    net = f"scan_in[{index}]"
    on_chain = set()
    while True:
        found = endpoints(net, parity, set())
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else "at its scan input"
            misses.append(f"chain {index} has {len(found)} successors {where}: {found[:4]}")
            break
        kind, target, parity = found[0]
        if kind == "port":
            if target != index:
                misses.append(f"chain {index} ends at scan_out[{target}]")
            break
        if target in on_chain:
            misses.append(f"chain {index} loops back to {target}")
            break
        on_chain.add(target)
        flops.append(target)
        # SDFH has only QN, so every stage inverts
        parity ^= 1
        net = cells[target][1].get("QN") or cells[target][1].get("Q")
        if net is None:
            misses.append(f"chain {index} stops at {target}, whose output is open")
            break
    chains.append((flops, parity))

# every scan flop on exactly one chain
count = {}
for flops, parity in chains:
    for name in flops:
        count[name] = count.get(name, 0) + 1
scan_flops = [name for name, (master, pins) in cells.items() if is_scan_flop(master)]
plain_flops = [name for name, (master, pins) in cells.items() if is_plain_flop(master)]
missing = [name for name in scan_flops if name not in count]
repeated = [name for name, times in count.items() if times > 1]
if missing:
    misses.append(f"{len(missing)} scan flops on no chain, for example {missing[:3]}")
if repeated:
    misses.append(f"{len(repeated)} scan flops on two chains, for example {repeated[:3]}")
if plain_flops:
    misses.append(f"{len(plain_flops)} flops without scan, for example {plain_flops[:3]}")

# chains as the flow records them
def plain(name):
    return name.lstrip("\\").replace("\\", "")


if options.listing:
    planned = [[] for index in range(CHAINS)]
    for line in open(options.listing):
        index, name = line.split(maxsplit=1)
        planned[int(index)].append(plain(name.strip()))
    for index, (flops, parity) in enumerate(chains):
        traced = [plain(name) for name in flops]
        if traced != planned[index]:
            position = next((k for k, (a, b) in enumerate(zip(traced, planned[index])) if a != b), min(len(traced), len(planned[index])))
            misses.append(f"chain {index} differs from the flow's listing at position {position} ({len(traced)} flops traced, {len(planned[index])} listed)")

with open(options.report, "w") as report:
    report.write(f"{len(scan_flops)} scan flops, {sum(len(flops) for flops, parity in chains)} on chains\n")
    for index, (flops, parity) in enumerate(chains):
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        report.write(f"chain {index}: {len(flops)} flops, {'inverting' if parity else 'non-inverting'}, {first} to {last}\n")
    for miss in misses:
        report.write(f"MISS {miss}\n")

with open(options.arguments, "w") as arguments:
    for index, (flops, parity) in enumerate(chains):
        arguments.write(f"+length{index}={len(flops)} +invert{index}={parity}\n")

if options.order:
    with open(options.order, "w") as order:
        for index, (flops, parity) in enumerate(chains):
            for name in flops:
                order.write(f"{index} {name}\n")

print(open(options.report).read(), end="")
if misses:
    print("FAIL scan chain structure")
    sys.exit(1)
print("PASS scan chain structure")
