#!/usr/bin/env python3
import argparse
import os
import re
import sys

PORT_CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)")


def fail(message):
    sys.exit(f"chains.py: {message}")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_chains(path):
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain" and len(fields) == 3:
                if int(fields[1]) != len(chains):
                    fail(f"{path}:{number}: chain {fields[1]} out of order")
                chains.append({"length": int(fields[2]), "flops": []})
            elif len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0].replace("\\", ""))
            else:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} is given as {chain['length']} long but lists {len(chain['flops'])} flops")
    return chains


# NETLIST
# Flat structural Verilog as write_verilog gives it: one statement per instance, with
# escaped names that end at white space.
def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^\s*module\s+\w+.*?;(.*)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path}: no module")
    cells = {}
    drivers = {}
    for statement in re.split(r";\s*\n", body.group(1)):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            drivers[net_name(target)] = ("assign", net_name(source))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return cells, drivers


# CHAIN TRACE
# Walks back from scan_out through buffers, inverters and scan flops to scan_in, and
# counts every inversion on the way.
def trace(index, cells, drivers):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            return flops[::-1], inversions, f"the chain loops at net {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return flops[::-1], inversions, f"net {net} has no driver"
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, connections = cells[name]
        if BUFFER.match(cell):
            net = connections.get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = connections.get("A", "")
        elif SCAN_FLOP.match(cell):
            flops.append(name)
            inversions += pin == "QN"
            net = connections.get("SI", "")
            if not net:
                return flops[::-1], inversions, f"the scan input of {name} is open"
        else:
            return flops[::-1], inversions, f"net {net} comes from {cell} {name}"
    return flops[::-1], inversions, ""


def compare(listed, traced):
    for position, (expected, found) in enumerate(zip(listed, traced)):
        if expected != found:
            return f"flop {position} is {found} in the netlist and {expected} in the chain file"
    if len(listed) != len(traced):
        return f"the netlist chain has {len(traced)} flops and the chain file {len(listed)}"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    chains = read_chains(args.chains)
    if len(chains) != PORT_CHAINS:
        fail(f"{args.chains} lists {len(chains)} chains, the ports carry {PORT_CHAINS}")
    cells, drivers = read_netlist(args.netlist)

    lines = []
    for index, chain in enumerate(chains):
        traced, inversions, problem = trace(index, cells, drivers)
        if problem:
            # Without a whole path, the parity counts the listed flops that drive QN.
            inversions = sum(cells.get(name, ("", {}))[1].get("QN") is not None for name in chain["flops"])
            note = f"trace stops after {len(traced)} flops: {problem}"
        else:
            note = compare(chain["flops"], traced)
        print(f"chain {index:2d}: {chain['length']} flops listed, {len(traced)} traced, {inversions} inversions"
              + (f", {note}" if note else ""))
        note = note.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'chain_length[{index}] = {chain["length"]};')
        lines.append(f"chain_inversions[{index}] = {inversions};")
        lines.append(f'chain_note[{index}] = "{note}";')

    with open(args.out, "w") as out:
        out.write(f"// Generated by tests/scan/chains.py from {args.chains} and {args.netlist}.\n")
        out.write(f"chain_count = {len(chains)};\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
