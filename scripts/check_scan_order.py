#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(?P<master>[A-Za-z][\w]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    sys.exit(f"scan order: FAIL {message}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = collections.defaultdict(list)
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: not 'chain position instance cell'")
            chain, position, name = int(fields[0]), int(fields[1]), plain(fields[2])
            if position != len(chains[chain]):
                fail(f"{path}:{number}: chain {chain} jumps to position {position}")
            if name in seen:
                fail(f"{path}:{number}: {name} appears twice")
            seen.add(name)
            chains[chain].append(name)
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    cells = {}
    ports = set()
    loads = collections.defaultdict(list)
    for statement in text.split(";"):
        head = statement.split(None, 1)[0] if statement.strip() else ""
        if head in ("input", "output"):
            found = PORT.match(statement)
            if found and found.group(1) == "input":
                direction, high, low, name = found.groups()
                if high is None:
                    ports.add(name)
                else:
                    bits = sorted((int(high), int(low)))
                    ports.update(f"{name}[{bit}]" for bit in range(bits[0], bits[1] + 1))
            continue
        if head in KEYWORDS or not head:
            continue
        found = STATEMENT.match(statement)
        if not found:
            continue
        name = plain(found.group("name"))
        pins = {pin: plain(net) for pin, net in PIN.findall(found.group("pins"))}
        cells[name] = (found.group("master"), pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not cells:
        fail(f"{path}: no cell instances")
    return cells, ports, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", metavar="CHAINS", help="chain file: chain, position from scan_in, instance and cell")
    parser.add_argument("netlist", metavar="NETLIST", help="flat netlist of the same layout")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port bus")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port bus")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        cells, ports, loads = read_netlist(arguments.netlist)
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")

    # DRIVERS
    # Only the cells a scan link can pass are told apart: a scan flop's QN, and the output of a buffer or inverter.
    driver = {}
    for name, (master, pins) in cells.items():
        if master.startswith("SDF") and "QN" in pins:
            driver[pins["QN"]] = name
        elif re.match(r"(BUF|INV|HB)", master) and "Y" in pins:
            driver[pins["Y"]] = name

    def source(net, where):
        inverters = 0
        for _ in range(64):
            if net in ports:
                break
            if net not in driver:
                fail(f"{where}: net {net} comes from no scan flop, buffer, inverter or input port")
            name = driver[net]
            master, pins = cells[name]
            if master.startswith("SDF"):
                break
            inverters += master.startswith("INV")
            net = pins.get("A")
            if net is None:
                fail(f"{where}: {name} ({master}) has no input A")
        else:
            fail(f"{where}: no flop or port within 64 cells")
        if inverters % 2:
            fail(f"{where}: an odd number of inverters lies on the link")
        return net if net in ports else driver[net]

    # LINKS
    flops = set()
    for chain in sorted(chains):
        members = chains[chain]
        expected = f"{arguments.scan_in}[{chain}]"
        for position, name in enumerate(members):
            if name not in cells:
                fail(f"chain {chain} position {position}: {name} is not in {arguments.netlist}")
            master, pins = cells[name]
            if not master.startswith("SDF") or "SI" not in pins:
                fail(f"chain {chain} position {position}: {name} is a {master}, not a scan flop")
            found = source(pins["SI"], f"chain {chain} position {position}")
            if found != expected:
                fail(f"chain {chain} position {position}: SI of {name} comes from {found}, not from {expected}")
            expected = name
            flops.add(name)
        port = f"{arguments.scan_out}[{chain}]"
        drivers = [cell for cell, pin in loads.get(port, []) if pin == "Y"]
        if len(drivers) != 1:
            fail(f"{port} has {len(drivers)} buffers driving it")
        found = source(cells[drivers[0]][1].get("A"), port)
        if found != expected:
            fail(f"{port} comes from {found}, not from the last flop {expected} of chain {chain}")

    left = sorted(name for name, (master, pins) in cells.items()
                  if master.startswith("SDF") and "SI" in pins and name not in flops)
    if left:
        fail(f"{len(left)} scan flops of the netlist are on no chain of the file, {left[0]} first")

    lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
    print(f"scan order: {len(chains)} chains of {lengths} flops, every link of {arguments.chains} found in "
          f"{arguments.netlist}")


if __name__ == "__main__":
    main()
