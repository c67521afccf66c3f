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


def read_clocks(path):
    corners = None
    paths = {}
    flops = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "corners" and corners is None:
                    corners = fields[1:]
                elif fields[0] == "leaf" and corners and len(fields) > 2:
                    steps = [step.split(",") for step in fields[2:]]
                    if any(len(step) != 1 + len(corners) for step in steps):
                        raise ValueError
                    paths[fields[1]] = [(step[0], [float(value) for value in step[1:]]) for step in steps]
                elif fields[0] == "flop" and corners and len(fields) == 3 + 2 * len(corners):
                    flops[plain(fields[1])] = (fields[2], [float(value) for value in fields[3:]])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: not a corners, leaf or flop line")
    if not corners or not paths or not flops:
        fail(f"{path}: no corners, leaves or flops")
    for leaf, _ in flops.values():
        if leaf not in paths:
            fail(f"{path}: leaf {leaf} has no clock path")
    return corners, paths, flops


# HOLD GAPS
# A link between leaves launches at the early clock arrival of its flop and captures at the late one of the next,
# with the late less early arrival of the last clock pin they share given back. At the hold corner, the last one,
# that gap may not fall below the limit. A link between two of the root's branches shares the root alone and loses
# most, and a chain must cross between its leaves' branches one time fewer than it has branches. It may cross at
# most twice that often.
def check_hold_gaps(chains, corners, paths, flops, limit):
    gaps = {corner: [] for corner in corners}
    hold = len(corners) - 1
    crossings = needed = 0
    for chain in sorted(chains):
        members = chains[chain]
        for name in members:
            if name not in flops:
                fail(f"chain {chain}: {name} has no clock arrival")
        branch = {leaf: [pin for pin, _ in paths[leaf]][:2] for leaf in {flops[name][0] for name in members}}
        chain_crossings = sum(branch[flops[launch][0]] != branch[flops[capture][0]]
                              for launch, capture in zip(members, members[1:]))
        chain_needed = len({tuple(path) for path in branch.values()}) - 1
        if chain_crossings > 2 * chain_needed:
            fail(f"chain {chain} crosses between the root's branches {chain_crossings} times, where its "
                 f"{chain_needed + 1} branches need {chain_needed}")
        crossings += chain_crossings
        needed += chain_needed
        for position, (launch, capture) in enumerate(zip(members, members[1:]), 1):
            (launch_leaf, launch_times), (capture_leaf, capture_times) = flops[launch], flops[capture]
            if launch_leaf == capture_leaf:
                continue
            shared = [0.0] * len(corners)
            for (launch_pin, pessimism), (capture_pin, _) in zip(paths[launch_leaf], paths[capture_leaf]):
                if launch_pin != capture_pin:
                    break
                shared = pessimism
            for index, corner in enumerate(corners):
                gap = launch_times[2 * index] - capture_times[2 * index + 1] + shared[index]
                gaps[corner].append(gap)
                if index == hold and gap < -limit:
                    fail(f"chain {chain} position {position}: {launch} to {capture} has a hold gap of {gap:.1f} ps "
                         f"at {corner}, below -{limit:g} ps")
    print("scan order: hold gap of the links between leaves, " + "; ".join(
        f"{corner} mean {sum(values) / len(values):.1f}, worst {min(values):.1f} ps"
        for corner, values in gaps.items() if values) + f"; {crossings} crossings between the root's branches, "
          f"{needed} needed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", metavar="CHAINS", help="chain file: chain, position from scan_in, instance and cell")
    parser.add_argument("netlist", metavar="NETLIST", help="flat netlist of the same layout")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port bus")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port bus")
    parser.add_argument("--clocks", metavar="FILE",
                        help="clock figures of the order: each leaf's clock pins with their late less early arrival, "
                             "and each flop's leaf with its early and late arrival, at every corner")
    parser.add_argument("--hold-gap-limit", type=float, metavar="PS",
                        help="lowest hold gap, less than zero by this much, of a link between leaves at the hold corner")
    arguments = parser.parse_args()
    if (arguments.clocks is None) != (arguments.hold_gap_limit is None):
        fail("--clocks and --hold-gap-limit go together")

    try:
        chains = read_chains(arguments.chains)
        cells, ports, loads = read_netlist(arguments.netlist)
        if arguments.clocks:
            clocks = read_clocks(arguments.clocks)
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

    if arguments.clocks:
        check_hold_gaps(chains, *clocks, arguments.hold_gap_limit)

    lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
    print(f"scan order: {len(chains)} chains of {lengths} flops, every link of {arguments.chains} found in "
          f"{arguments.netlist}")


if __name__ == "__main__":
    main()
